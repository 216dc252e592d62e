.. ============================================================================
.. exceptions_r11.rst  Run R11: timing exceptions in three modes
.. ============================================================================

=========================================================
Run R11: timing exceptions and the endpoints they cover
=========================================================

.. sectnum::

The canceller is constrained in three modes. ``constraints/func.sdc`` times
the three asynchronous clocks ``clk``, ``hclk`` and ``fe_clk`` in functional
operation. ``constraints/shift.sdc`` and ``constraints/capture.sdc`` time
scan shift and scan capture on ``clk`` alone, which feeds all three trees in
test mode. All three source ``constraints/boundary.sdc`` for the port
environment and the asynchronous resets. Between them the four files hold 26
exception statements: the two of ``boundary.sdc``, 14 of ``func.sdc``, 7 of
``shift.sdc`` and 3 of ``capture.sdc``. Eight of them are case analysis.
Every ``set_max_delay`` is 8.0 ns with ``-ignore_clock_latency``, every
``set_false_path`` cuts hold only, and none of the files has a multicycle
path, a clock group or a disabled arc.

Run R11 starts from the routed database of run R10, whose stages up to
routing were built at commit 25361d6 from an empty build folder. The ECO and
every later stage were run again at commit 6529550, which sizes up weak
drivers on short paths, delays early clock leaves, trims the test inputs of
the clock multiplexers and fixes every SRAM output over the capacitance
limit. The constraints and the script are those of R10. This record lists
the exceptions of all three modes on the final database of R11 and gives the
reason each one is right. Every path exception and the case analysis on
``test_mode`` and the resets cover exactly the endpoints they covered on R10
at both corners, and only the count of the case analysis on ``scan_en``
moved, by 74 endpoints or fewer in each mode. Every endpoint that entered or
left that count changes its slack by less than 1 ps when ``scan_en`` is left
free.

Since run R6 the capture mode was added, and both test modes hold ``rst_n``,
``fe_rst_n`` and ``hresetn`` at 1 by case analysis. ``hresetn`` is no longer
among the functional inputs that ``shift.sdc`` bounds. Findings F1 and F2 of
the R6 record were closed on R10 and stay closed.

Method
======

``scripts/list_exceptions.tcl`` works as in R6. It reads the database at one
corner, wraps the exception commands and reads the SDC, takes the exceptions
away one at a time, measures, and puts each back. The next table defines the
three counts it gives.

=========  ===================================================================
Count      Endpoints counted
=========  ===================================================================
covered    Endpoints of the worst path at each endpoint among the paths that
           the exception's ``-from``, ``-through`` and ``-to`` select, found
           with ``find_timing_paths`` while the exception is taken away.
           Untimed paths count.
changed    Endpoints whose worst setup or hold slack changes, or that become
           timed or untimed, when the exception alone is taken away. For case
           analysis this is also the covered count.
held       For a path exception that covers nothing while case analysis of
           the same mode holds one of its points constant: the endpoints it
           covers once that case analysis is taken away as well.
=========  ===================================================================

Two rules were added for R10 and are unchanged. First, OpenSTA keeps the
endpoint list of its first query when case analysis is taken away, so the
clear pins that the reset case analysis holds constant were missing from the
list and lifting it changed nothing. The script therefore also lists the
endpoints before the constraints are read. Every check pin held constant in
the mode is measured, and the counts of the case analysis lines are larger
than in R6 and not comparable with them. Second, an exception that covers no
endpoint still fails, unless
case analysis on one of its own ``-from``, ``-through`` or ``-to`` objects
explains it and the exception covers endpoints once that case analysis is
lifted. The two reset exceptions of ``boundary.sdc`` are of this kind in
shift and capture.

Each mode was run at the slow and the fast corner with the flow's extraction,
six sessions in all, as follows.

.. code-block:: text

   CHECK_DATABASE=<R11 build>/final.odb \
   CHECK_SPEF=<R11 build>/final_slow.spef CHECK_CORNER=slow \
   CHECK_SDC=constraints/func.sdc CHECK_ENDPOINTS=<scratch>/func_slow.tsv \
   BUILD_DIR=<scratch folder> THREADS=2 \
   openroad -no_init -no_splash -threads 2 -exit scripts/list_exceptions.tcl

   list_exceptions: PASS, constraints/func.sdc: 16 exceptions, 10138 endpoints covered, counted once per exception, 0 held without a path by case analysis
   list_exceptions: PASS, constraints/shift.sdc: 9 exceptions, 10131 endpoints covered, counted once per exception, 2 held without a path by case analysis
   list_exceptions: PASS, constraints/capture.sdc: 5 exceptions, 8808 endpoints covered, counted once per exception, 2 held without a path by case analysis

The lines above are from the slow corner, and the fast corner passed as
well. Each session took 54 s to 81 s. Every path exception covers the same
endpoints at both corners. The tables below give slow-corner slacks, with the
exception and without it, as the worst among the changed endpoints.

Functional mode
===============

The next table gives the 16 exceptions of ``func`` in the order they are
applied.

==================  ======================================  =======  =======  =================  =================
Line                Exception                               Covered  Changed  With (ns)          Without (ns)
==================  ======================================  =======  =======  =================  =================
func.sdc:17         ``set_case_analysis 0 test_mode``       1,683    1,683    setup +2.355,      setup -12.161,
                                                                              hold +0.399        hold +0.201
func.sdc:19         ``set_case_analysis 0 scan_en``         7,901    7,901    setup +0.025,      setup +0.025,
                                                                              hold +0.183        hold +0.183
boundary.sdc:18     max delay from ``rst_n fe_rst_n``       8        8        setup +6.744       untimed
boundary.sdc:20     hold cut from ``rst_n fe_rst_n``        8        0        no change          no change
func.sdc:49         max delay from ``scan_in*``             8        8        setup +6.283       untimed
func.sdc:51         hold cut from ``scan_in*``              8        0        no change          no change
func.sdc:53         max delay to ``scan_out*``              8        8        setup +5.866       untimed
func.sdc:55         hold cut to ``scan_out*``               8        0        no change          no change
func.sdc:60         max delay ``clk`` to ``hclk``           64       64       setup +3.154       setup -8.066
func.sdc:62         max delay ``hclk`` to ``clk``           73       73       setup +6.499       setup +0.492
func.sdc:65         max delay ``clk`` to ``fe_clk``         46       46       setup +6.722       setup -5.035
func.sdc:67         max delay ``fe_clk`` to ``clk``         70       70       setup +5.006       setup +1.346
func.sdc:69         hold cut ``clk`` to ``hclk``            64       32       hold untimed       hold +2.490
func.sdc:71         hold cut ``hclk`` to ``clk``            73       73       hold untimed       hold -1.762
func.sdc:73         hold cut ``clk`` to ``fe_clk``          46       46       hold untimed       hold +2.529
func.sdc:75         hold cut ``fe_clk`` to ``clk``          70       70       hold +1.041        hold -2.146
==================  ======================================  =======  =======  =================  =================

The 8 endpoints of ``boundary.sdc:18`` are the clear pins of the three
``reset_sync`` instances (6) and two inputs of the bypass multiplexer and of
a gate, both blocked by ``test_mode``. The covered endpoints of the crossings
fall into three kinds, given in the next table with their counts for the four
directions (c>h is ``clk`` to ``hclk``, f>c is ``fe_clk`` to ``clk`` and so
on).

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
scan input between trees (SCD)             28    28    41    41    chain links, ``SCE`` at 0
=========================================  ====  ====  ====  ====  ===================================

Every startpoint of a D endpoint is ``response_data``, ``held_wdata``,
``held_addr``, ``held_write``, ``entry_data`` or the source of a
synchronizer (``state``, ``irq_level``, ``core_ready``, ``request``,
``read_gray``, ``read_side_ready``, ``write_gray``). All 146 covered SCD
pins of ``func.sdc:49`` to ``67`` have ``SCE`` at 0. Only 32 of the 64
endpoints of ``func.sdc:69`` change, since the others have a worse hold path
from their own clock either way.

Shift mode
==========

The next table gives the 9 exceptions of ``shift`` in the same form.

==================  ======================================  =======  =======  =================  =================
Line                Exception                               Covered  Changed  With (ns)          Without (ns)
==================  ======================================  =======  =======  =================  =================
shift.sdc:15        ``set_case_analysis 1 test_mode``       806      806      setup untimed,     setup +42.421,
                                                                              hold untimed       hold +0.801
shift.sdc:17        ``set_case_analysis 1 scan_en``         7,648    7,648    setup +6.649,      setup +6.080,
                                                                              hold +0.182        hold +0.182
shift.sdc:23        ``set_case_analysis 1`` on the three    811      811      setup untimed      setup +1.878
                    resets
boundary.sdc:18     max delay from ``rst_n fe_rst_n``       0        0        no change          no change
                                                            (held
                                                            811)
boundary.sdc:20     hold cut from ``rst_n fe_rst_n``        0        0        no change          no change
                                                            (held
                                                            811)
shift.sdc:42        max delay from the functional inputs    364      364      setup +4.396       setup +42.450
shift.sdc:44        hold cut from the functional inputs     364      0        no change          no change
shift.sdc:47        max delay to the functional outputs     69       69       setup +6.826       untimed
shift.sdc:49        hold cut to the functional outputs      69       0        no change          no change
==================  ======================================  =======  =======  =================  =================

The 806 endpoints of ``test_mode`` are 803 clear pins and the three inputs
through which the reset synchronizers are bypassed. Lifting the reset case
analysis at ``shift.sdc:23`` brings back 809 clear pins and 2 antenna diodes
reached from ``rst_n`` and ``fe_rst_n``, which ``boundary.sdc:18`` then
bounds at 8.0 ns. ``hresetn`` reaches 90 clear pins, but it has no input
delay in shift, so those stay untimed either way. Of the 364 endpoints of
the functional inputs, 356 are D pins of scan flip-flops (208 in
``u_sample_input``, 79 in ``u_ahb_slave``, 69 in ``u_equalizer``), all with
``SCE`` at 1, and 8 are inputs of the NAND gates that enable the FIFO
entries' clock gates. Their other input is held at 0 by ``scan_en``, so
every gate is open. The 69 endpoints of the functional outputs are the
output ports other than ``scan_out``.

Capture mode
============

The next table gives the 5 exceptions of ``capture``. The mode has no path
exception of its own, because every path between the three trees is timed
as a path within ``clk``, and its functional ports have input and output
delays against the test clock.

==================  ======================================  =======  =======  =================  =================
Line                Exception                               Covered  Changed  With (ns)          Without (ns)
==================  ======================================  =======  =======  =================  =================
capture.sdc:16      ``set_case_analysis 1 test_mode``       806      806      setup untimed,     setup +42.421,
                                                                              hold untimed       hold +0.801
capture.sdc:19      ``set_case_analysis 0 scan_en``         7,191    7,191    setup +27.650,     setup +27.649,
                                                                              hold +0.183        hold +0.183
capture.sdc:25      ``set_case_analysis 1`` on the three    811      811      setup untimed      setup +1.878
                    resets
boundary.sdc:18     max delay from ``rst_n fe_rst_n``       0        0        no change          no change
                                                            (held
                                                            811)
boundary.sdc:20     hold cut from ``rst_n fe_rst_n``        0        0        no change          no change
                                                            (held
                                                            811)
==================  ======================================  =======  =======  =================  =================

The case analysis covers the same endpoints as in shift, apart from
``scan_en``, which here selects the functional D inputs and lets the clock
gates follow their enables.

Hold cuts at both corners
=========================

The hold cuts between asynchronous clocks are the only exceptions that
remove a negative hold slack. The next table gives their worst changed hold
slack at the fast corner beside the slow one.

==================  =================  =================  =================  =================
Line                Slow, with (ns)    Slow, without      Fast, with (ns)    Fast, without
==================  =================  =================  =================  =================
func.sdc:69         untimed            +2.490             untimed            +1.010
func.sdc:71         untimed            -1.762             untimed            -0.791
func.sdc:73         untimed            +2.529             untimed            +1.018
func.sdc:75         +1.041             -2.146             +0.367             -0.937
==================  =================  =================  =================  =================

The other hold cuts change no slack at either corner, because their ports
have no clock in that mode.

Reasons
=======

The next table gives the reason for each group of exceptions and where it is
stated or checked.

=====================  ========================================  ==============================================
Exceptions             Reason                                    Stated or checked in
=====================  ========================================  ==============================================
func.sdc:17, 19        Functional operation keeps scan off and   Interface specification, section Ports.
                       the clock multiplexers on their own
                       clocks.
shift.sdc:15, 17,      Test mode selects ``clk`` at every clock  Interface specification, section Test mode
capture.sdc:16, 19     multiplexer and bypasses the reset        and scan. Integration notes, section Test.
                       synchronizers. Shift shifts every
                       flip-flop with every clock gate open,
                       capture takes the functional inputs.
shift.sdc:23,          The tester holds all three resets         Interface specification, section Test mode
capture.sdc:25         inactive through shift and capture.       and scan. Integration notes, section Test.
                                                                 Scan-shift bench assertion
                                                                 (``tests/scan_shift_tb.sv``). Settles F1.
boundary.sdc:18, 20    Reset assertion reaches the clear arcs    Block specification, section Clocks, resets
in ``func``            of the three ``reset_sync`` instances at  and modes. The ``reset`` crossing entry of
                       any time and release passes two stages.   ``signoff/impulse_canceller.toml``.
                       The other 2 endpoints are blocked by
                       ``test_mode``.
boundary.sdc:18, 20    No path while the resets are held at 1.   Case analysis at ``shift.sdc:23`` and
in shift and capture   Lifted, they bound the same 811           ``capture.sdc:25``, as above.
                       endpoints as in R6.
func.sdc:49 to 55      The scan ports carry no data in           Interface specification, section Ports.
                       functional operation. Every covered SCD   ``SCE`` at 0 on all 8 SCD pins by constant
                       pin has ``SCE`` at 0.                     propagation.
func.sdc:60 to 75      The clocks are asynchronous. Every        Block specification, section Clocks, resets
                       functional crossing ends on a             and modes. The synchronizer and qualified
                       synchronizer's first stage or on a word   crossing entries of
                       that is used only after its qualifier     ``signoff/impulse_canceller.toml``.
                       has passed a ``sync_2ff``, more than two
                       receiving periods (17.4 ns at ``clk``)
                       after launch, against the bound of
                       8.0 ns.
shift.sdc:42, 44       The D pins are deselected by ``scan_en``  ``SCE`` at 1 on all 356 D pins, and the 8
                       and the FIFO clock gates are held open.   gate inputs blocked, by constant propagation.
shift.sdc:47, 49       The functional outputs are undefined in   Interface specification, section Test mode
                       shift and are not compared.               and scan. Integration notes, section Test.
                                                                 Scan-shift bench compares ``scan_out``
                                                                 alone. Settles F2.
=====================  ========================================  ==============================================

In ``func`` the only functional paths that exceptions cover are the
crossings and the reset assertion into the synchronizers. In shift they cover
only ports, deselected D pins and the enables of open clock gates, and in
capture only case analysis remains.

Findings F1 and F2
==================

Both findings of the R6 record are settled. The next table gives what
settles each.

=======  ======================================  ====================================================
Finding  R6 state                                Settled by
=======  ======================================  ====================================================
F1       ``rst_n`` and ``fe_rst_n`` reached 809  ``shift.sdc:23`` and ``capture.sdc:25`` hold all
         clear pins in shift, bounded at 8.0 ns  three resets at 1, so no clear arc is timed in
         with no hold check, and ``hresetn``     either test mode. The interface specification
         45, on an unchecked claim that the      (section Test mode and scan) requires the tester
         resets stay high.                       to hold them high from before the first shift edge
                                                 to after the last. The scan-shift bench judges each
                                                 reset at every shift clock edge and counts a fall
                                                 between edges, and fails otherwise.
F2       The 69 functional outputs were bounded  The interface specification (section Test mode and
         with their hold cut in shift on the     scan) states that they are undefined in shift and
         SDC comment alone.                      that only ``scan_out`` may be compared. The
                                                 scan-shift bench compares ``scan_out`` alone.
=======  ======================================  ====================================================

The two reset exceptions of ``boundary.sdc`` stay in the file that all
three modes share. They act only in ``func``, and would act again in the
test modes if the reset case analysis were dropped.

Changes from R10
================

The sets of covered endpoints were compared by name with those of R10. For
every path exception and every case analysis other than ``scan_en`` they
are the same at both corners. The next table gives the counts that differ.

=====================  ===========  ===========  ===========  ===========
Count                  R10 slow     R11 slow     R10 fast     R11 fast
=====================  ===========  ===========  ===========  ===========
func.sdc:19            7,850        7,901        9,178        9,201
shift.sdc:17           7,722        7,648        6,745        6,719
capture.sdc:19         7,142        7,191        8,529        8,548
Total ``func``         10,087       10,138       11,415       11,438
Total shift            10,205       10,131       9,228        9,202
Total capture          8,759        8,808        10,146       10,165
Endpoint pins, func    23,290       23,281       23,290       23,281
=====================  ===========  ===========  ===========  ===========

The changed count of ``scan_en`` takes in every endpoint whose slack moves
at all when the case analysis is lifted, and in ``func`` and capture every
one of them moves by less than 1 ps. Which endpoints cross that threshold
follows any change of the netlist, so this count is not a measure of the
exception. In shift at the slow corner, 7,482 of the 7,648 move by less
than 1 ps. Every mode has 9 endpoint pins fewer than on R10. In ``func``
they are the antenna diodes ``ANTENNA_77`` to ``ANTENNA_85``, which are no
longer in the database. The count of timed endpoints is the same as in R10
in every mode (10,580 in ``func``, 9,619 in shift, 9,724 in capture).

Not checked
===========

The typical corner was not run. Sign-off was not run for this record, so the
covered counts were not compared with its timing audit as in R6, and its
RTL equivalence and crossings checks were not rerun. Neither the scan-shift
simulation nor any bench run was made on the R11 database for this record.
The bench's reset assertion and its single compared output were read from
the source. The ``SCE`` values, the gate inputs, the startpoints of the
crossings and the fanout of ``hresetn`` come from separate queries in an
OpenROAD session on the same database with the same constraints, and are not
part of the script. The functional setup WNS seen here is +0.025 ns at the
slow corner with the flow's extraction, the same as in the final stage's own
report, but these tables are not a timing sign-off. As in R6, neither the
RTL nor the bench asserts that a qualified word stays stable while its
qualifier crosses.

The script was seen to fail on two bad inputs under
``tests/cases/exceptions``, run as ``tests/run_cases.sh`` runs them, on the
placement database with placement estimates. R11 shares that database
with R10, and both cases were run again on it. One adds a setup cut from
``hclk`` to ``fe_clk`` to ``func.sdc``, a pair with no path. The other adds
a bound from ``rst_n`` to ``soft_valid`` to ``shift.sdc``. ``rst_n`` is
held by case analysis and reaches no output once lifted, so the new rule
must not accept it. Each ended with exit status 1 (paths shortened).

.. code-block:: text

   FAIL  .../crossing_without_path.sdc:8 matches no endpoint: set_false_path -setup -from [get_clocks hclk] -to [get_clocks fe_clk]
   FAIL  .../held_without_path.sdc:8 matches no endpoint: set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports soft_valid]

The unnamed ``set_clock_groups`` and the line inside ``if {0}`` of the R6
record were not run again.
