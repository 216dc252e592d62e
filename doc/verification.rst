.. ============================================================================
.. verification.rst  Testbench runs and mutant survivors
.. ============================================================================

==================================================
Impulse-noise canceller: verification
==================================================

.. sectnum::

The testbench ``impulse_canceller_tb`` drives the ports of
``impulse_canceller`` alone and does not look inside it. The reference model
(``canceller_model_pkg``) predicts every soft word, decision byte, counter and
status field, and the first difference ends the run with ``BENCH FAIL``. A
run is selected with ``+test=NAME`` and ends with ``BENCH PASS`` when every
check has held.

Testbench
=========

The three clocks start at different phases and are asynchronous to each
other. The front-end driver offers one sample every two ``fe_clk`` cycles.
The soft output is taken with ``soft_ready`` held high, toggling at random or
held low, and ``soft_data`` must hold still while a word waits. Every output
must change only at a rising edge of its own clock. A watchdog ends a run
that exceeds its time limit.

The AHB-Lite master is pipelined. The address phase of the next transfer is
presented while the previous one is in its data phase and is held through
that phase's wait states. The bench also models a second slave on the same
bus. The master addresses it with ``hsel`` at 0, and it holds ``hready`` low
for up to 6 cycles of its data phase. Ahead of an address phase the master
can present IDLE cycles with a random address, ``hsel`` and control, which
AHB-Lite allows during wait states and between transfers. The master checks
the following in each ``hclk`` cycle:

* An ERROR response takes two cycles.
* ID and BUS_STATUS are served without wait states.
* ``hreadyout`` is 1 and ``hresp`` is 0 whenever the block has no transfer in
  its data phase, including the data phase of the second slave.
* ``hreadyout``, ``hresp`` and ``irq`` are 1, 0 and 0 during ``hresetn``.

Runs
====

The runs are listed in the next table.

==============  ==============================================================
Run             Content and checks
==============  ==============================================================
workload        Five symbols back to back at the real sample rate with window
                and register traffic. Checks every soft word, decision reads
                during the passes, IMPULSE_COUNT against the pass timeline and
                the latency figure.
idle            RUN at 1 with no symbols, for the idle power window. Checks
                that no symbol, interrupt or status change appears.
registers       Register fields, reset values and access errors, every channel
                and tone word, window writes during a decision pass, writes in
                the first cycle after ``hresetn`` and register extremes. The
                pipelined traffic with the second slave comes last.
backpressure    ``soft_ready`` toggling, then held low until symbols overrun.
                Checks each symbol that is output and the overrun count.
reset_core      ``rst_n`` alone mid-symbol with a window access pending and
                one issued during the reset. Both end with ERROR.
reset_front     ``fe_rst_n`` alone at several points of a symbol in each
                buffer. Checks the next whole symbols.
reset_bus       ``hresetn`` alone at each of 8 cycles of a window write.
                Checks that the write is done completely or not at all.
reset_all       All resets together at each cycle of a window handshake.
                Checks reset values and two whole symbols afterwards.
resync          Misplaced ``fe_first`` in both buffers and symbols without a
                guard. Checks abandon and overrun counts and resynchronization.
wake            A symbol and a window read, each from idle with the root gate
                closed.
detector        A faint symbol whose 16-QAM threshold is E shifted right by
                eF, then residuals at the impulse threshold, ALPHA 0 and the
                estimate at the sat16 limit.
test_mode       ``test_mode`` at 1 with ``hclk`` and ``fe_clk`` held low. Bus
                transfers and samples run on ``clk``, and each reset is
                applied alone.
==============  ==============================================================

Pipelined traffic
-----------------

The pipelined traffic posts 160 transfers to the block at once, so that each
address phase meets the data phase of the transfer before it. Each one is a
window write to a channel word of a carrier that is off or to a spare tone
word, an ALPHA write, or a read of a word, ALPHA, ID or BUS_STATUS whose value
is known. About half of them follow a transfer to the second slave, and about
a third follow 1 to 4 IDLE cycles. Each read must return the value of the last
write before it. Afterwards all 512 channel words and the tone words written
are read back, which finds a write that went to a wrong address or took the
wrong data.

The run fails unless each of the bus situations in the next table occurred in
at least one cycle.

==========================================  ===================================
Situation                                   Bus in that cycle
==========================================  ===================================
window after window in wait states          window access in data phase with
                                            ``hreadyout`` 0, next window
                                            address phase on the bus
register after window in wait states        as above, with a register address
                                            phase on the bus
window held while another slave waits       second slave's data phase with
                                            ``hready`` 0, NONSEQ to a window
                                            address held on the bus
register held while another slave waits     as above, with a register address
IDLE selected while another slave waits     ``hready`` 0, IDLE with ``hsel`` 1
                                            and a random address
IDLE unselected while another slave waits   ``hready`` 0, IDLE with ``hsel`` 0
                                            and a random address
IDLE transfer to the block                  ``hready`` 1, IDLE with ``hsel`` 1
==========================================  ===================================

Mutant survivors
================

The mutants check of the sign-off command draws 30 mutants over all modules
and 20 more in control logic. Its results are given in the next table. Run R6
and a later run of the check on the frozen RTL with the pipelined traffic gave
the same figures.

=============  =========  ========
Draw           Bar        Caught
=============  =========  ========
all modules    26 of 30   30 of 30
control logic  14 of 20   18 of 20
=============  =========  ========

The two survivors of the control draw are listed in the next table.

======  ==============================  =========================================
Number  Place                           Change
======  ==============================  =========================================
93      ``rtl/ahb_slave.sv`` line 118   ``~request`` stuck at 1 in
                                        ``handshake_start``
109     ``rtl/impulse_detector.sv``     ``output_index`` is never reset
        line 396
======  ==============================  =========================================

Survivor 93
-----------

``handshake_start`` opens the clock gate of the held address, direction and
write data. Without ``~request`` the gate also opens on the two or three
``hclk`` edges after ``request`` rises, until the core state reaches the bus
side as Access. The held fields then load ``phase_addr``, ``phase_write`` and
``hwdata`` again. ``phase_addr`` and ``phase_write`` change only on a transfer,
which needs ``hready`` at 1, and the block holds ``hreadyout`` at 0 for the
whole handshake. On an AHB-Lite bus ``hready`` is the ``hreadyout`` of the
slave whose transfer is in its data phase, which is this block. The master
must hold ``hwdata`` through the wait states of a write. A read does load new
``hwdata``, but the core uses ``held_wdata`` only for writes. The extra loads
therefore take the values that are already held.

A test that kills the mutant needs one of two bus sequences:

* ``hready`` at 1 with a new address phase on the bus while the block drives
  ``hreadyout`` at 0, which no AHB-Lite interconnect produces.
* ``hwdata`` changed during the wait states of a write after the handshake has
  started, which the AHB-Lite master must not do.

A copy of the testbench that inverts ``hwdata`` of a write once the
handshake has started fails the registers run on the mutant and passes on the
RTL. The sign-off proof treats all inputs as free, so it cannot use these
rules and leaves the mutant undecided. The term stays in the RTL because it keeps the held fields
stable while the core reads them, whatever the master does.

Survivor 109
------------

``output_index`` numbers the words of the cancel stream. ``start_cancel``
clears it on the same edge that sets ``cancel_pass``, and it is read only
while ``cancel_pass`` is 1. ``rst_n`` clears ``cancel_pass``, so a pass that a
reset cuts short does not resume with the old index. The reset value of
``output_index`` is therefore never read and reaches no output, and no test
at the ports can catch the mutant. The sign-off proof did not decide it within
its time limit.

Mutant 103
----------

Mutant 103 (``rtl/equalizer.sv`` line 132, ``start`` stuck at 0 in the load
of ``energy_right_amount``) keeps the right-shift amount of the 16-QAM
threshold at 0. Whenever ENERGY_SHIFT is below eF, the threshold becomes
``rsh(E, 1)`` instead of ``rsh(E, eF - ENERGY_SHIFT)``, which differs once
the difference is 2 or more. A realistic channel sets ENERGY_SHIFT well above
eF, so only the register extremes of the registers run (ENERGY_SHIFT 0 with
SOFT_SHIFT 31) reached the case, and they caught the mutant by one decision
byte at 794 us.

The detector run therefore begins with a faint symbol. Its channel words are
1, j, -1 or -j with E at 255, its gain is 2^7, ENERGY_SHIFT is 0 and
SOFT_SHIFT is 2. At eF = 2 the threshold of 64 lies midway between the inner
(32) and outer (96) points, and every 16-QAM soft word depends on it. Before
the symbol is sent, the bench requires that eF exceeds ENERGY_SHIFT by at
least 2, that no sample is an impulse and that 98% of the model's decisions
are right. On a copy of the RTL with the mutant built in, the detector run
fails within the first eight soft words of the faint symbol, 128 us into the
run, for seeds 1 to 4. It passes on the RTL, and the whole bench passes. The
mutants check has not been run again with this test.

Revision 2 (ECO) tests
======================

Release 1.3 adds the ABANDON bit to IRQ_STATUS and IRQ_ENABLE and raises the
revision in ID to 2. Its bench is the bench of release 1.2 with the checks
below added to the existing runs, so it still has twelve runs. The revision,
the ID value and the IRQ field masks come from the reference model package.
All twelve runs together took 8.3 s of simulation in the sign-off bench check.

The bench requires ``irq`` to follow a register write within 6 ``hclk``
cycles of the end of that write, and to follow an abandon within 10 ``hclk``
cycles of the ``fe_first`` that causes it. The RTL took 0 and 6 cycles.

Cases
-----

The checks added for revision 2 are listed in the next table.

========================  ===========  ==========================================
Case                      Run          Check
========================  ===========  ==========================================
ID                        every run    ID reads 0x4943_02WW at the start of
                                       the run, and again in registers,
                                       reset_core and test_mode.
IRQ_ENABLE width          registers    All ones written, 0x7 read back.
ABANDON enabled alone     registers    With SYMBOL_DONE pending and only ABANDON
                                       enabled, ``irq`` stays 0 for 6 cycles.
Abandon while masked      resync       Three misplaced ``fe_first`` with only
                                       OVERRUN enabled. ``irq`` stays 0,
                                       ABANDON_COUNT reads 3 and IRQ_STATUS
                                       reads exactly 0x5.
ABANDON enabled when set  resync       ``irq`` rises. A write of 0x4 to
                                       IRQ_STATUS drops it and leaves 0x1.
Abandon while enabled     resync       ``irq`` rises after the ``fe_first`` and
                                       falls after the clearing write.
                                       ABANDON_COUNT reads 4.
Clear against abandon     resync       The sweep of the next section.
Every field               resync       IRQ_STATUS reads exactly 0x7 after the
                                       sweep. A write of all ones leaves 0 and
                                       drops ``irq``.
``rst_n`` alone           reset_core   ABANDON is set and enabled and ``irq`` is
                                       1 before the reset, ``irq`` is 0 during
                                       it, and IRQ_STATUS and IRQ_ENABLE read 0
                                       after it.
``rst_n`` in assembly     reset_core   ABANDON is enabled after the reset.
                                       ``irq`` stays 0 and ABANDON_COUNT reads
                                       0 through three symbols and a second
                                       ``rst_n``.
``fe_rst_n`` in assembly  reset_front  ABANDON is enabled for the whole run. The
                                       four cuts leave ``irq`` at 0,
                                       ABANDON_COUNT at 0 and IRQ_STATUS at 0x1.
``hresetn`` alone         reset_bus    ABANDON is set and enabled before eight
                                       ``hresetn`` pulses, and ``irq`` returns
                                       after each. IRQ_STATUS reads 0x5,
                                       IRQ_ENABLE 0x4 and ABANDON_COUNT 1 at the
                                       end.
========================  ===========  ==========================================

Clearing write against an abandon
---------------------------------

A clearing write of ABANDON in the core cycle of an abandon must leave the
bit set. The resync run posts writes of 0x4 to IRQ_STATUS against partial
symbols, each cut after two samples by the ``fe_first`` of the next. The write
is posted 5 to 12 ``hclk`` cycles after an ``fe_clk`` edge and the ``fe_first``
4 ``fe_clk`` cycles after it, ten times at each offset, which gives 80 trials.
The bench's ``fe_clk`` period is exactly twice the ``hclk`` period, so every
``fe_first`` would arrive at the same distance from the ``hclk`` edges, and
such sweeps reached the write's core cycle once at most. The ``fe_clk``
period is therefore 40.0625 ns during the sweep, and the ten repeats of each
offset move across one ``hclk`` period.

The ports do not show the core cycle of the write or of the abandon. The
bench requires ABANDON to be kept in some trials and cleared in others, and
it fails if a trial ends cleared although its ``fe_first`` came more than one
``clk`` period later, relative to the write, than in a trial that kept the
bit. ABANDON_COUNT must count every trial.

The coincidence is shown by ``make eco-coincidence``, which runs the resync
run of the patched bench on the patched RTL inside
``tests/eco_coincidence_tb.sv``. That wrapper reads the register file and
counts the core cycles in which a register write to IRQ_STATUS with bit 2 set
meets ``abandon``. It fails when there is none, or when ABANDON is 0 in the
cycle after one. The results are given in the next table.

===========================================  ===============================
Figure                                       Value
===========================================  ===============================
Trials, ABANDON kept                         80, 45
Latest separation cleared, earliest kept     14.8 ns, 15.9 ns
Clearing writes in the abandon's core cycle  8 of 83
ABANDON set in the cycle after               8 of 8
===========================================  ===============================

The target fails on a copy of the bench whose sweep takes only the first and
the last offset. That copy passes the resync run with ABANDON kept in 10 of
20 trials, and the target then reports 0 of 23 clearing writes in an
abandon's cycle.

Mutants
-------

The mutants check on the patched RTL gave the results in the next table. The
draw of seed 1 is the one that sign-off makes. Coverage in the same run was
98.69% of lines (1,281 of 1,298) and 98.34% of branches (534 of 543), with
no uncovered line in the register file.

======  ==============  ==============  ====================================
Seed    All modules     Control logic   Survivors
======  ==============  ==============  ====================================
1       30 of 30        17 of 20        93, 95, 110
2       25 of 30        16 of 20        1, 18, 20, 25, 26, 96, 97, 106, 107
3       26 of 30        13 of 20        12, 13, 16, 17, 93, 94, 98, 100,
                                        101, 106, 107
======  ==============  ==============  ====================================

Seed 2 misses the bar of the draw over all modules and seed 3 that of the
control draw. Every survivor of the three draws lies on a line that the ECO
leaves as it is in release 1.2, and the base bench stays as it is, so the
survivors of seeds 2 and 3 are only listed here. The bench of release 1.2 on
the RTL of release 1.2 misses the same bars. It catches 24 of 30 and 16 of 20
for seed 2 and 26 of 30 and 13 of 20 for seed 3, with the same survivors and
mutant 3 of seed 2 besides.

No draw places a mutant on bit 2 of ``irq_status`` or ``irq_enable``
(``rtl/register_file.sv`` lines 69 to 72, 161, 162, 201, 204, 207, 213 and
214). The ID constant of ``rtl/ahb_slave.sv`` line 64 is drawn only where
line 158 loads it into ``hrdata``, as mutant 92 of seed 1 and mutant 11 of
seed 3, and the test_mode run catches both. Mutant 3 of seed 2 leaves
``irq_level`` without reset in the interrupt block (line 211), and the
reset_core run catches it.

The new lines were therefore also checked with hand-made mutants in a
private copy of the patched RTL, each selected in turn. The results are given
in the next table, with line numbers of the patched ``rtl/register_file.sv``
unless another file is named.

====  ============================================  ==============================
Line  Change                                        Caught by
====  ============================================  ==============================
161   bit 2 of the IRQ_STATUS read stuck at 0       resync, IRQ_STATUS 0x1 for 0x5
162   bit 2 of the IRQ_ENABLE read stuck at 0       registers, 0x3 for 0x7
201   ``abandon`` stuck at 0 in the set term        resync, IRQ_STATUS 0x1 for 0x5
201   ``abandon`` stuck at 1 in the set term        resync, ``irq`` stays 1
204   bit 2 of the clear mask stuck at 0            resync, ``irq`` stays 1
204   ``abandon`` stuck at 0 in the clear term      ``make eco-coincidence`` only
207   bit 2 of the IRQ_ENABLE write stuck at 0      resync, ``irq`` stays 0
213   ``irq_status[2]`` never reset                 reset_core, IRQ_STATUS 0x4
214   ``irq_enable[2]`` never reset                 reset_core, IRQ_ENABLE 0x4
219   bit 2 of the ``irq_level`` term stuck at 0    resync, ``irq`` stays 0
64    revision bit 1 of ID inverted, in             every run, ID 0x4943_000C
      ``rtl/ahb_slave.sv``
====  ============================================  ==============================

With ``abandon`` stuck at 0 in the clear term, a clearing write wins over an
abandon in its own cycle. The bench passes, because the boundary of the sweep
moves by one ``clk`` period (cleared up to 24.7 ns and kept from 23.7 ns)
and the ports cannot tell that from an abandon one cycle earlier. The
coincidence target fails with ABANDON cleared after 8 of 8 coincidences.

Survivors of the sign-off draw
------------------------------

The survivors of seed 1 and their answers are given in the next table.

======  ===============================  =====================================
Number  Place and change                 Answer
======  ===============================  =====================================
93      ``rtl/ahb_slave.sv`` line 118,   Not killable at AHB-Lite ports, see
        ``~request`` stuck at 1 in       Survivor 93.
        ``handshake_start``
95      ``rtl/fft_engine.sv`` line 181,  Not killable at the ports, see
        ``|token_valid[Write-2:0]``      Survivor 95.
        stuck at 1 in
        ``pipeline_enable``
110     ``rtl/impulse_detector.sv``      Not killable at the ports, see
        line 396, ``output_index`` is    Survivor 109, which is the same
        never reset                      mutant under the numbering of
                                         release 1.2.
======  ===============================  =====================================

Survivor 95
-----------

With the term stuck at 1, the pipeline gate of the transform engine is open
in every ``clk`` cycle. The extra loads happen only in cycles in which no
token is in stages 0 to 7 and none enters, so each register then takes the
value of a stage that holds no token. The only token that can still be in the
pipeline is in stage 8, and the write stage takes its lanes on the edge of
the extra load. No register reads a pipeline register without a
token in that stage, so no output changes and the mutant costs only power.
Release 1.2 narrowed the enable from stage 8 to stage 7 for the same reason
(*Impulse-noise canceller: design review*, DR-25). The sign-off proof did not decide the mutant within
its time limit.
