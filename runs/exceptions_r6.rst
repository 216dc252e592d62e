.. ============================================================================
.. exceptions_r6.rst  Run R6: timing exceptions and the endpoints they cover
.. ============================================================================

=========================================================
Run R6: timing exceptions and the endpoints they cover
=========================================================

.. sectnum::

The canceller is constrained in two modes. ``constraints/func.sdc`` times
the three asynchronous clocks ``clk``, ``hclk`` and ``fe_clk`` in functional
operation, and ``constraints/shift.sdc`` times scan shift on ``clk`` alone.
Both source ``constraints/boundary.sdc`` for the port environment and the
asynchronous resets. Between them the three files hold 22 exception
statements: the two of ``boundary.sdc``, 14 of ``func.sdc`` and 6 of
``shift.sdc``, four of which are case analysis. Every ``set_max_delay`` is
8.0 ns with ``-ignore_clock_latency``, every ``set_false_path`` cuts hold
only, and none of the files has a multicycle path, a clock group or a
disabled arc.

Sign-off of run R6 (built at commit 18f3a1f, signed off at 1f27f2e) counted
these 22 exceptions and 3,152 excepted endpoints without saying which
endpoints they are. This record lists them per exception on the R6 database
and gives the reason each one is right.

Method
======

``scripts/list_exceptions.tcl`` reads the database at one corner, wraps the
exception commands and reads the SDC, so that each exception is recorded
with its file and line as it is applied. It then takes the exceptions away
one at a time, measures, and puts each back. Two counts are given.

=========  ===================================================================
Count      Endpoints counted
=========  ===================================================================
covered    Endpoints of the worst path at each endpoint among the paths that
           the exception's ``-from``, ``-through`` and ``-to`` select, found
           with ``find_timing_paths`` while the exception is taken away.
           Untimed paths count, since a bound or a cut on an unclocked port
           leaves nothing else to time.
changed    Endpoints whose worst setup or hold slack changes, or that become
           timed or untimed, when the exception alone is taken away. For case
           analysis this is also the covered count.
=========  ===================================================================

The script fails when an exception covers no endpoint, when a line holding
an exception command was never applied, when an exception has an option it
cannot take away and put back, and when any endpoint slack differs from the
first measurement once every exception is back. The two modes were run on
``build/impulse_canceller/final.odb`` with the flow's extraction at the slow
corner, as follows.

.. code-block:: text

   CHECK_DATABASE=build/impulse_canceller/final.odb \
   CHECK_SPEF=build/impulse_canceller/final_slow.spef \
   CHECK_SDC=constraints/func.sdc BUILD_DIR=<scratch folder> THREADS=2 \
   openroad -no_init -no_splash -threads 2 -exit scripts/list_exceptions.tcl

   list_exceptions: PASS, constraints/func.sdc: 16 exceptions, 9935 endpoints covered, counted once per exception
   list_exceptions: PASS, constraints/shift.sdc: 8 exceptions, 10795 endpoints covered, counted once per exception

Each mode took about one minute. ``CHECK_ENDPOINTS`` names an optional
table of every covered or changed endpoint, which the grouping below was
read from. The covered counts of the 20 path exceptions (14 in ``func``, 6
in ``shift``) equal the per-exception counts in sign-off's timing audit of
each mode at the slow corner, and their sum is its 3,152 (572 in ``func``,
2,580 in ``shift``).

Functional mode
===============

The next table gives the 16 exceptions of ``func`` in the order they are
applied. The slacks are the worst among the changed endpoints, with the
exception and without it.

==================  ======================================  =======  =======  =================  =================
Line                Exception                               Covered  Changed  With (ns)          Without (ns)
==================  ======================================  =======  =======  =================  =================
func.sdc:17         ``set_case_analysis 0 test_mode``       1,236    1,236    setup +2.676,      setup -12.437,
                                                                              hold +0.405        hold +0.147
func.sdc:19         ``set_case_analysis 0 scan_en``         8,127    8,127    setup -0.073,      setup -0.073,
                                                                              hold +0.139        hold +0.139
boundary.sdc:18     max delay from ``rst_n fe_rst_n``       8        8        setup +6.765       untimed
boundary.sdc:20     hold cut from ``rst_n fe_rst_n``        8        0        no change          no change
func.sdc:49         max delay from ``scan_in*``             9        9        setup +6.072       untimed
func.sdc:51         hold cut from ``scan_in*``              9        0        no change          no change
func.sdc:53         max delay to ``scan_out*``              8        8        setup +5.964       untimed
func.sdc:55         hold cut to ``scan_out*``               8        0        no change          no change
func.sdc:60         max delay ``clk`` to ``hclk``           64       64       setup +5.900       setup -6.060
func.sdc:62         max delay ``hclk`` to ``clk``           73       73       setup +6.368       setup +1.251
func.sdc:65         max delay ``clk`` to ``fe_clk``         50       50       setup +5.663       setup -7.337
func.sdc:67         max delay ``fe_clk`` to ``clk``         74       74       setup +4.718       setup +1.982
func.sdc:69         hold cut ``clk`` to ``hclk``            64       32       hold untimed       hold +3.504
func.sdc:71         hold cut ``hclk`` to ``clk``            73       73       hold untimed       hold -2.644
func.sdc:73         hold cut ``clk`` to ``fe_clk``          50       50       hold untimed       hold +3.541
func.sdc:75         hold cut ``fe_clk`` to ``clk``          74       74       hold +0.825        hold -2.968
==================  ======================================  =======  =======  =================  =================

The covered endpoints of the crossings fall into three kinds, listed in the
next table with their counts for the four directions (c>h is ``clk`` to
``hclk``, f>c is ``fe_clk`` to ``clk`` and so on).

=========================================  ====  ====  ====  ====  ===================================
Kind                                       c>h   h>c   c>f   f>c   Registers
=========================================  ====  ====  ====  ====  ===================================
first stage of a ``sync_2ff`` (D)          4     1     5     4     ``u_sync_core_ready``,
                                                                   ``u_sync_irq``, ``u_sync_state``,
                                                                   ``u_sync_request``,
                                                                   ``u_sync_read_pointer``,
                                                                   ``u_sync_read_ready``,
                                                                   ``u_sync_write_pointer``
qualified word (D)                         32    44    0     25    ``hrdata`` from ``response_data``,
                                                                   ``window_wdata``, ``word``,
                                                                   ``region`` and ``window_write``
                                                                   from the held request, FIFO
                                                                   ``read_data`` from ``entry_data``
scan input between trees (SCD)             28    28    45    45    chain links, ``SCE`` at 0
=========================================  ====  ====  ====  ====  ===================================

Every startpoint of a D endpoint is ``response_data``, ``held_wdata``,
``held_addr``, ``held_write``, ``entry_data`` or the source of the
synchronizer, as found by ``find_timing_paths`` between each pair of clocks.
Only 32 of the 64 endpoints of ``func.sdc:69`` change, since the others
have a worse hold path from their own clock either way. For the same reason
some endpoints of ``func.sdc:75`` keep a timed hold slack with the cut in
place.

Shift mode
==========

The next table gives the 8 exceptions of ``shift`` in the same form.

==================  ======================================  =======  =======  =================  =================
Line                Exception                               Covered  Changed  With (ns)          Without (ns)
==================  ======================================  =======  =======  =================  =================
shift.sdc:15        ``set_case_analysis 1 test_mode``       806      806      setup untimed,     setup +41.997,
                                                                              hold untimed       hold +0.458
shift.sdc:17        ``set_case_analysis 1 scan_en``         7,409    7,409    setup +6.355,      setup +5.808,
                                                                              hold +0.136        hold +0.136
boundary.sdc:18     max delay from ``rst_n fe_rst_n``       811      811      setup +2.010       untimed
boundary.sdc:20     hold cut from ``rst_n fe_rst_n``        811      0        no change          no change
shift.sdc:36        max delay from the functional inputs    410      410      setup +4.341       setup +41.380
shift.sdc:38        hold cut from the functional inputs     410      0        no change          no change
shift.sdc:41        max delay to the functional outputs     69       69       setup +6.790       untimed
shift.sdc:43        hold cut to the functional outputs      69       0        no change          no change
==================  ======================================  =======  =======  =================  =================

In test mode the reset synchronizers pass ``rst_n`` and ``fe_rst_n``
straight through, so the two resets reach 809 clear pins (and 2 antenna
diodes) directly. Of the 410 endpoints of the functional inputs, 356 are D
pins of scan flip-flops, 45 are clear pins of the ``hresetn`` registers of
the AHB slave, 8 are enable inputs of the FIFO entries' clock gates, held
open by ``scan_en``, and 1 is an antenna diode. Without the bound at
``shift.sdc:36`` the worst remaining path at those endpoints has
+41.380 ns.

Reasons
=======

The next table gives the reason for each group of exceptions and where it is
stated or checked. Sign-off checks and bench runs named here passed in run
R6.

=====================  ========================================  ==============================================
Exceptions             Reason                                    Stated or checked in
=====================  ========================================  ==============================================
func.sdc:17, 19        Functional operation keeps scan off and   Interface specification, section Ports.
                       the clock multiplexers on their own       Sign-off's equivalence checks use the same
                       clocks.                                   values.
shift.sdc:15, 17       Shift selects ``clk`` at every clock      Block specification, section Clocks, resets
                       multiplexer, bypasses the reset           and modes. Integration notes, section Test.
                       synchronizers and shifts every
                       flip-flop.
boundary.sdc:18, 20    Reset assertion reaches the clear arcs    Block specification, section Clocks, resets
in ``func``            of the three ``reset_sync`` instances     and modes. The ``reset`` crossing entry of
                       (6 pins) at any time and release passes   ``signoff/impulse_canceller.toml`` and the
                       two stages. The other 2 endpoints are     crossings check. Bench runs ``reset_core``,
                       inputs of the bypass multiplexer and of   ``reset_front`` and ``reset_all``, and the
                       a gate, both blocked by ``test_mode``.    four-state reset simulation.
func.sdc:49 to 55      The scan ports carry no data in           Interface specification, section Ports. Unit
                       functional operation. Every covered SCD   interfaces, section Top level (``scan_out``
                       pin has ``SCE`` at 0.                     tied to 0 in the RTL). Sign-off's RTL check
                                                                 proves all 4,518 register next states and 69
                                                                 outputs equal to the RTL, which has no scan
                                                                 path, with ``scan_en`` and ``test_mode`` at 0.
func.sdc:60 to 75      The clocks are asynchronous. Every        Block specification, section Clocks, resets
                       functional crossing ends on a             and modes. The synchroniser and qualified
                       synchronizer's first stage or on a word   crossing entries of
                       that is used only after its qualifier     ``signoff/impulse_canceller.toml``, and the
                       has passed a ``sync_2ff``. That is more   crossings check (300 crossings, none
                       than two receiving periods after the      unlisted). Bench runs ``registers``,
                       word was launched (17.4 ns at ``clk``),   ``reset_bus`` and ``workload`` check every
                       against the bound of 8.0 ns.              word end to end.
boundary.sdc:18, 20    Resets are held high while shifting.      Integration notes, section Test. See finding
in ``shift``                                                     F1.
shift.sdc:36, 38       The D pins are deselected by ``scan_en``  ``SCE`` at 1 on all 356 D pins by constant
                       and ``hresetn`` is held high.             propagation. ``hresetn``: integration notes,
                                                                 section Test, see finding F1.
shift.sdc:41, 43       The functional outputs show chain data    The SDC comment alone. See finding F2.
                       while shifting.
=====================  ========================================  ==============================================

In ``func`` the only functional paths that exceptions cover are the
crossings and the reset assertion into the synchronizers. In ``shift`` they
cover only ports, clear pins, deselected D pins and pins without a check.

False paths inside one clock
============================

Neither SDC has a multicycle path. All ten false paths cut hold only. The
four of ``func.sdc:69`` to ``75`` lie between asynchronous clocks and are
covered in the previous section. The others start or end at a port and stay
within one clock domain, and the next table gives the proof or testbench
check behind each.

=====================  ======================================  ================================================  ==========
Exception              Endpoints                               Proof or check                                    Status
=====================  ======================================  ================================================  ==========
boundary.sdc:20        6 ``reset_sync`` clear pins             Two-stage ``reset_sync`` (``rtl/reset_sync.sv``)  backed
in ``func``                                                    and the bench reset runs
func.sdc:51            8 SCD pins                              ``SCE`` at 0 on all 8, and sign-off's RTL         proved
                                                               equivalence with ``scan_en`` at 0
func.sdc:55            8 ``scan_out`` ports                    Shift-mode outputs in the interface               specified
                                                               specification, tied to 0 in the RTL
boundary.sdc:20        809 clear pins                          Integration notes only, no assertion              finding F1
in ``shift``
shift.sdc:38           356 D pins, 45 clear pins               ``SCE`` at 1 on all 356 D pins. Clear pins as     proved,
                                                               for F1                                            finding F1
shift.sdc:43           69 functional outputs                   The SDC comment alone                             finding F2
=====================  ======================================  ================================================  ==========

The findings are listed below. The SDC was left as it is.

F1
   In shift mode ``rst_n`` and ``fe_rst_n`` reach 809 clear pins and
   ``hresetn`` 45, bounded at 8.0 ns and with no hold check. That is right
   only while all three are held high during shift, as the integration notes
   require. No assertion checks it. ``tests/scan_shift_tb.sv`` drives them
   high as constants and compares only chain data, and the bench run
   ``test_mode`` applies resets with ``scan_en`` at 0.

F2
   The 69 functional outputs are bounded and their hold cut during shift on
   the claim that nobody samples them while shifting. Only the SDC comment
   says so. Neither the integration notes nor a testbench state or check it.

Five hold cuts (``boundary.sdc:20`` in both modes, ``func.sdc:51``,
``func.sdc:55``, ``shift.sdc:38`` and ``shift.sdc:43``) change no slack.
Their ports have no clock in that mode, so OpenSTA times no hold check at
those endpoints with or without them. They cover endpoints and pass.

Not checked
===========

Only the slow corner was timed, with the flow's extraction. Its functional
setup WNS is -0.073 ns, as in the final stage's report, where sign-off's own
extraction gives +0.150 ns. The hold slacks above are slow-corner figures,
and the typical and fast corners were not run. The ``SCE`` values and the
startpoints of the crossings come from single queries in an OpenROAD session
on the same database, with the same constraints, and are not part of the
script. The bench checks that the qualified words arrive whole, but neither
the RTL nor the bench asserts that they stay stable while their qualifier
crosses. Sign-off's crossings check is structural and leaves that to the
bench.

The script was seen to fail on a bad input. An SDC that sources
``func.sdc`` and adds ``set_false_path -setup -from [get_clocks hclk] -to
[get_clocks fe_clk]``, a pair of clocks with no path between them, ends as
follows (paths shortened), with exit status 1.

.. code-block:: text

   FAIL  .../nothing.sdc:4 matches no endpoint: set_false_path -setup -from [get_clocks hclk] -to [get_clocks fe_clk]
   list_exceptions: FAIL, .../nothing.sdc: 1 findings, first: .../nothing.sdc:4 matches no endpoint: ...

An unnamed ``set_clock_groups`` and an exception line inside ``if {0}``
failed likewise, as a line that cannot be parsed and a line that was never
applied.
