.. ============================================================================
.. power_breakdown_r6.rst  Run R6: idle and sustained power by clock branch
.. ============================================================================

==========================================================
Run R6: idle and sustained power by clock branch and group
==========================================================

.. sectnum::

The core clock ``clk`` of the canceller feeds two kinds of register. A small
always-on group hangs on the free-running tree ahead of the root clock gate
``u_root_gate``. Every other register hangs behind it on ``clk_core``, where
each unit has its own clock gate and the 13 SRAM clock pins have a branch of
their own. ``hclk`` and ``fe_clk`` have their own trees behind the test
multiplexers ``u_hclk_mux`` and ``u_fe_clk_mux``.

In run R6 (built at commit 18f3a1f, signed off at 1f27f2e) the sign-off power
check gives 31.814 mW of standard-cell power on the sustained run and
4.690 mW on the idle run. The ratio is 14.74% against the limit of 15%, which
leaves 0.082 mW of headroom. This record splits both figures by clock branch
and by cell group, and names the registers that the root gate does not stop.

Clock branches
==============

``scripts/clock_branches.tcl`` walks each clock from its port through
buffers, inverters, clock gates and the test multiplexers. It labels every
instance on a clock net with a branch and a role and writes them as a table.
The branches are the following.

=====================  ======================================================
Branch                 Content
=====================  ======================================================
port_to_root_gate      ``clk`` buffers on the way from the port to the root
                       gate, which also feed the ungated tree
ungated:<unit>         ``clk`` buffers and chains that feed the ungated
                       registers of one unit alone
ungated                ``clk`` buffers and chains that feed ungated registers
                       of several units
test_clock             ``clk`` chains in front of the test inputs (A1) of the
                       two multiplexers
root_gate              ``u_root_gate.u_cell``
register_delay         ``register_clock_delay_*`` in front of the register
                       tree
sram_branch            ``sram_clock_root`` and everything below it up to the
                       SRAM clock pins, the macros included
gated_upper            ``clk_core`` tree between the root gate and the unit
                       gates, chains in front of the gates included
gated:<gate>           a clock gate with its subtree and its registers
hclk, fe_clk           the trees of ``hclk`` and ``fe_clk`` from the port
                       through the multiplexer, with their ungated registers
=====================  ======================================================

The roles are ``clock_buffer``, ``latency_chain`` (``clock_latency_*``,
``register_clock_delay_*``, ``sram_clock_delay_*`` and the ECO's
``eco_sram_trim_*``), ``clock_gate``, ``clock_mux``, ``register``, ``macro``
and ``antenna``. Any other pin on a clock net fails the script, as do a
buffer that feeds no clock sink, a clock net without exactly one driver, a
clock net that reaches an output port and a net marked as clock that no
clock port reaches. A register counts as ungated when no clock gate lies
between the clock's port and its clock pin, that is on the branches ``ungated``,
``ungated:<unit>``, ``hclk`` and ``fe_clk``.

Method
======

``scripts/power_breakdown.py`` reads the per-instance power tables that the
sign-off power check wrote for the two runs, together with the branch
table. Dynamic power (internal plus switching) is summed by group, leakage
of all standard cells makes one row, and the SRAM macros are shown apart.
The power tool books the switching power of a net to the cell that drives
it. The clock-tree rows therefore hold the clock wires and the clock-pin
load of the registers and gates, while the register rows hold the
flip-flops' own internal power. The script fails unless the groups add up to
the standard-cell figure of ``scripts/check_idle_power.py`` (``power_mw`` less
``macro_power_mw`` of each run's ``report.json``) within 0.0001 mW, and
the macros to ``macro_power_mw``.

Activity comes from a zero-delay simulation of the testbench, so glitch power
is left out. Power is computed at the typical corner, 1.2 V and 25 C
(``typ_1p20V_25C``), on the sign-off extraction. The sustained figure is the
testbench run ``workload``, counted from 108974 to 448232 ns. The idle figure
is the run ``idle`` (block enabled, no symbols), counted from 40414 to
80394 ns.

Results
=======

The tables were made by the following commands, with ``OUT`` a scratch
folder.

.. code-block:: text

   export BUILD_DIR=$OUT
   CHECK_DATABASE=build/impulse_canceller/final.odb CHECK_BRANCHES=$OUT/clock_branches.tsv \
       openroad -no_init -no_splash -threads 2 -exit scripts/clock_branches.tcl
   python3 scripts/power_breakdown.py build/signoff/impulse_canceller/power/instances.tsv \
       build/signoff/impulse_canceller_idle_power/power/instances.tsv $OUT/clock_branches.tsv \
       --load-report build/signoff/impulse_canceller/report.json \
       --idle-report build/signoff/impulse_canceller_idle_power/report.json \
       --rst $OUT/power_breakdown.rst

They reported:

.. code-block:: text

   clock_branches: PASS, 6470 instances on 48 branches
   idle: 4.6898 mW of standard cells, equal to the report's 4.6898 mW
   sustained: 31.8139 mW of standard cells, equal to the report's 31.8139 mW

The three tables below are copied unchanged from ``$OUT/power_breakdown.rst``.
The first gives the standard-cell power of both runs by group.

.. table:: Standard-cell power by group (dynamic power, leakage apart)

   ==============================  ======  =======  ======  ============  ===========
   Group                            Cells  Idle mW  Idle %  Sustained mW  Sustained %
   ==============================  ======  =======  ======  ============  ===========
   Clock tree, buffers and chains    1956    3.945    84.1        12.159         38.2
   of which latency chains            870    3.051    65.0         4.373         13.7
   Clock gates                         36    0.008     0.2         0.082          0.3
   Registers, gated                  4314    0.130     2.8        12.236         38.5
   Registers, ungated                 155    0.534    11.4         0.478          1.5
   Combinational and other cells   129889    0.064     1.4         6.850         21.5
   Leakage, all standard cells     136350    0.009     0.2         0.009          0.0
   Standard cells                  136350    4.690   100.0        31.814        100.0
   Macros                               9    0.002                 6.574
   ==============================  ======  =======  ======  ============  ===========

The second gives the clock tree by branch. The free-running branches draw
the same power in both runs, since their clocks run alike.

.. table:: Clock tree by branch (dynamic power, chains counted among the cells)

   ======  ========================================================  =====  ======  =======  ============
   Clock   Branch                                                    Cells  Chains  Idle mW  Sustained mW
   ======  ========================================================  =====  ======  =======  ============
   clk     port_to_root_gate                                             7       0    0.147         0.147
   clk     ungated                                                      92      83    0.609         0.609
   clk     ungated:u_ahb_slave                                          59      57    0.342         0.342
   clk     ungated:u_sample_input                                      354     339    2.222         2.222
   clk     test_clock                                                   47      46    0.262         0.262
   clk     register_delay                                                8       8    0.000         0.047
   clk     sram_branch                                                 117      70    0.000         0.937
   clk     gated_upper                                                 205     184    0.000         1.260
   clk     gated:u_ahb_slave.u_register_file.u_capture_gate.u_cell       9       0    0.000         0.009
   clk     gated:u_ahb_slave.u_register_file.u_response_gate.u_cell      9       0    0.000         0.009
   clk     gated:u_ahb_slave.u_register_file.u_unit_gate.u_cell         37       0    0.000         0.192
   clk     gated:u_equalizer.g_entry[0].u_channel_gate.u_cell            9       0    0.000         0.006
   clk     gated:u_equalizer.g_entry[0].u_sample_gate.u_cell             5       0    0.000         0.004
   clk     gated:u_equalizer.g_entry[1].u_channel_gate.u_cell            9       0    0.000         0.006
   clk     gated:u_equalizer.g_entry[1].u_sample_gate.u_cell             5       0    0.000         0.004
   clk     gated:u_equalizer.g_entry[2].u_channel_gate.u_cell            9       0    0.000         0.006
   clk     gated:u_equalizer.g_entry[2].u_sample_gate.u_cell             5       0    0.000         0.004
   clk     gated:u_equalizer.g_entry[3].u_channel_gate.u_cell            9       0    0.000         0.006
   clk     gated:u_equalizer.g_entry[3].u_sample_gate.u_cell             5       0    0.000         0.004
   clk     gated:u_equalizer.g_entry[4].u_channel_gate.u_cell            9       0    0.000         0.007
   clk     gated:u_equalizer.g_entry[4].u_sample_gate.u_cell             5       0    0.000         0.004
   clk     gated:u_equalizer.g_entry[5].u_channel_gate.u_cell           10       0    0.000         0.007
   clk     gated:u_equalizer.g_entry[5].u_sample_gate.u_cell             5       0    0.000         0.004
   clk     gated:u_equalizer.g_entry[6].u_channel_gate.u_cell            9       0    0.000         0.006
   clk     gated:u_equalizer.g_entry[6].u_sample_gate.u_cell             5       0    0.000         0.004
   clk     gated:u_equalizer.u_pipeline_gate.u_cell                    166       0    0.000         0.527
   clk     gated:u_equalizer.u_unit_gate.u_cell                         97       0    0.000         0.461
   clk     gated:u_fft_engine.u_unit_gate.u_cell                       340       0    0.000         4.227
   clk     gated:u_impulse_detector.u_unit_gate.u_cell                 114       0    0.000         0.249
   clk     gated:u_pass_sequencer.u_unit_gate.u_cell                     5       0    0.000         0.091
   clk     gated:u_rx_port.gen_read[0].u_read_gate.u_cell                9       0    0.000         0.016
   clk     gated:u_rx_port.gen_read[1].u_read_gate.u_cell                9       0    0.000         0.011
   clk     gated:u_rx_port.u_unit_gate.u_cell                            9       0    0.000         0.069
   clk     gated:u_sample_input.u_fifo.u_read_gate.u_cell                5       0    0.000         0.013
   hclk    hclk                                                         71      51    0.293         0.293
   hclk    gated:u_ahb_slave.u_held_gate.u_cell                          9       0    0.000         0.009
   fe_clk  fe_clk                                                       39      32    0.069         0.069
   fe_clk  gated:u_sample_input.u_fifo.gen_entry[0].u_gate.u_cell        5       0    0.000         0.002
   fe_clk  gated:u_sample_input.u_fifo.gen_entry[1].u_gate.u_cell        5       0    0.000         0.002
   fe_clk  gated:u_sample_input.u_fifo.gen_entry[2].u_gate.u_cell        5       0    0.000         0.002
   fe_clk  gated:u_sample_input.u_fifo.gen_entry[3].u_gate.u_cell        5       0    0.000         0.002
   fe_clk  gated:u_sample_input.u_fifo.gen_entry[4].u_gate.u_cell        5       0    0.000         0.002
   fe_clk  gated:u_sample_input.u_fifo.gen_entry[5].u_gate.u_cell        5       0    0.000         0.002
   fe_clk  gated:u_sample_input.u_fifo.gen_entry[6].u_gate.u_cell        5       0    0.000         0.002
   fe_clk  gated:u_sample_input.u_fifo.gen_entry[7].u_gate.u_cell        5       0    0.000         0.002
   all     all branches                                               1956     870    3.945        12.159
   ======  ========================================================  =====  ======  =======  ============

The third gives the ungated registers by unit and clock.

.. table:: Ungated registers by unit (dynamic power)

   ==================  ======  =========  =======  ============
   Unit                Clock   Registers  Idle mW  Sustained mW
   ==================  ======  =========  =======  ============
   u_ahb_slave         clk             6    0.030         0.030
   u_ahb_slave         hclk           57    0.124         0.117
   u_core_reset        clk             2    0.010         0.011
   u_fifo_read_reset   clk             2    0.010         0.010
   u_fifo_write_reset  fe_clk          2    0.002         0.002
   u_sample_input      clk            68    0.338         0.286
   u_sample_input      fe_clk         18    0.020         0.022
   Ungated registers                 155    0.534         0.478
   ==================  ======  =========  =======  ============

In the idle run 3.945 mW of the 4.690 mW (84%) is the free-running clock
tree, and 3.051 mW of that is latency chains. The tree builder balances
every register group to the latest group's mean arrival. The gated registers
sit behind the root gate, the ``register_clock_delay_*`` chain and a deeper
subtree, so the ungated groups get chains to catch up: 339 buffers in front
of the 68 registers of ``u_sample_input`` on ``clk`` alone (2.222 mW), 479 on
``clk`` in all, 51 on ``hclk`` and 32 on ``fe_clk``. The ``test_clock``
branch (47 cells, 0.262 mW) carries ``clk`` to the multiplexers' test
inputs and toggles in functional mode, though the multiplexers then select
``hclk`` and ``fe_clk``. The ungated registers draw 0.534 mW. The gated
registers draw 0.130 mW with their clocks stopped, all of it internal power
of events on their data inputs, in the FIFO entries and the bus side's held
registers. Behind the root gate the tree draws nothing.

In the sustained run the clock tree (12.159 mW) and the gated registers
(12.236 mW) take 38% each, and combinational cells 22%. The subtree of
``u_fft_engine.u_unit_gate`` is the largest branch, 340 cells and
4.227 mW. The free-running branches draw 3.944 mW, 12% of the sustained
figure.

Ungated registers
=================

The RTL places 155 registers ahead of every clock gate: 78 on ``clk``
(``clk_free`` in the RTL), 57 on ``hclk`` and 20 on ``fe_clk``. They are
listed in the next table by the RTL block that holds them.

=========================  =======  =========  =========================================
Block                      Clock    Registers  Registers of the RTL
=========================  =======  =========  =========================================
``u_sample_input``         clk      51         ``filling``, ``sample_index`` (9),
                                               ``overrun``, ``abandon``, ``write_valid``,
                                               ``write_last``, ``write_buffer``,
                                               ``write_addr`` (8), ``write_half``,
                                               ``write_sample`` (24), ``buffer_full`` (2),
                                               ``target``
``u_sample_input.u_fifo``  clk      17         read side: ``read_binary`` (3),
                                               ``read_gray`` (4), ``read_valid``,
                                               ``read_side_ready``, write-pointer
                                               synchronizer (8)
``u_ahb_slave``            clk      6          request synchronizer (2), ``state`` (2),
                                               ``access_start``, ``core_ready``
``u_core_reset``           clk      2          reset synchronizer
``u_fifo_read_reset``      clk      2          reset synchronizer
``u_ahb_slave``            hclk     57         ``hreadyout``, ``hresp``, ``hrdata`` (32),
                                               ``pending``, ``request``, ``irq``,
                                               ``phase_addr`` (11), ``phase_write``,
                                               synchronizers of ``state`` (4),
                                               ``core_ready`` (2) and ``irq`` (2)
``u_sample_input.u_fifo``  fe_clk   18         write side: ``write_binary`` (3),
                                               ``write_gray`` (4), ``write_ready``,
                                               read-pointer synchronizer (8),
                                               read-ready synchronizer (2)
``u_fifo_write_reset``     fe_clk   2          reset synchronizer
=========================  =======  =========  =========================================

Synthesis keeps three bits of each binary FIFO pointer, since bit 3 equals
Gray bit 3.

The registers of ``u_sample_input`` on ``clk`` make the terms of the root
gate's enable. ``activity`` is the FIFO's ``occupied``, ``write_valid``,
``overrun`` and ``abandon``, and both ``buffer_full`` bits enter the enable
directly. The RTL assertions of ``impulse_canceller.sv`` require the enable
whenever a write request, an overrun or an abandon is pending, so the stage
that raises them must run while the gate is closed. The FIFO's read side and
its write-pointer synchronizer tell this stage that a sample has arrived.

The six core-side registers of ``u_ahb_slave`` see a bus access while the
root gate is closed. Their ``window_activity`` (synchronized request, or
handshake not idle) opens the gate, and ``core_ready`` tells the bus side
that the core is out of reset.

The bus side of ``u_ahb_slave`` runs on ``hclk`` because an AHB-Lite slave
must answer every transfer, whatever the core does. It drives ``hreadyout``,
``hresp`` and ``hrdata``, answers the identifier and status words and error
responses without the core, and captures the address phase of every
transfer. Only the held registers (44) have a gate, ``u_held_gate``, which
opens on the start of a handshake.

The FIFO's write side runs on ``fe_clk`` and takes samples whenever the
front end sends them. Its eight entries are gated one by one by the write
that fills them.

The three reset synchronizers release ``core_rst_n``, ``fifo_read_rst_n``
and ``fifo_write_rst_n``. The registers that make the root gate's enable are
reset by them, and a synchronizer behind the closed gate would never release
its reset.

Checks and limits
=================

Both scripts were seen to fail on bad inputs:

.. code-block:: text

   clock_branches: FAIL, no database build/impulse_canceller/no_such.odb
   FAIL  dangling_clock_buffer sg13g2_buf_8 on clk feeds no clock sink
   FAIL  _26637_ pin A of sg13g2_nand2_1 on clock net clk_core is unclassified
   FAIL idle: the groups sum to 0.9701 mW, the report's standard cells to 1.0701 mW
   FAIL idle: the groups sum to 4.6898 mW, the report's standard cells to 31.8139 mW

The first line is a database path that does not exist. The second is
``tests/cases/power/clock_buffer_dangling.tcl``, applied to the placed
database by ``tests/case_wrapper.tcl``, which adds a buffer on ``clk_core``
that drives nothing. The third moved one NAND input of the final database
onto ``clk_core``. The fourth is ``power_breakdown.py`` on the small tables
``tests/cases/power/breakdown_*``, whose idle report is 0.1 mW too high. The
last is the R6 tables with the two reports swapped. Each run exited with 1.
``tests/run_cases.sh`` does not run the two new cases yet.

The split rests on the power check's activity, which is zero-delay and at the
typical corner only, so glitch power and the slow and fast corners are not
covered. Chains are recognized by their instance names. The idle figure
depends on the traffic that the testbench's ``idle`` run drives on ``hclk``
and ``fe_clk``, which was not examined here.
