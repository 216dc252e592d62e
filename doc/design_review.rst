.. ============================================================================
.. design_review.rst  Faults found in the plan and their cover
.. ============================================================================

============================================
Impulse-noise canceller: design review
============================================

The plan was reviewed against the requirements before design work started.
The review worked concrete cases through the plan and kept only faults that
it could show with a failing case. Each fault and its fix is listed below
with the test or run that covers it. The status column gives ``pass`` where
that test passed in run R6 (the whole sign-off run on the routed design and
the project's own checks on it), which the README names. DR-6 rests on the
SRAM clock advance of R6 on extracted parasitics (0.982 to 1.151 ns at the
slow corner, 0.380 to 0.453 ns at the fast one), sign-off hold at every
corner (worst +0.028 ns) and 2.23% of hold-buffer area. DR-9 rests on the
routing of runs R4 to R6: global route without overflow, Metal4 closed over
the macros, and a clean detailed route. DR-10 rests on the clock-tree stage
report of R4, which lists all 13 pins.

Findings
========

The findings of the first review are given in the next table.

=====  ========  ==================================  ==================================  ==============================  ==========
Id     Severity  Failing case                        Fix                                 Test or run                     Status
=====  ========  ==================================  ==================================  ==============================  ==========
DR-1   serious   ``fe_rst_n`` alone mid-symbol       Either reset clears both FIFO       bench ``reset_front`` and       pass
                 resets the write pointer while the  sides, ``fe_ready`` is low until     ``reset_core``
                 read side runs, and stale samples   both are out of reset, and
                 reach the receive buffer.           samples are dropped until the
                 ``rst_n`` alone leaves              next ``fe_first``.
                 ``fe_ready`` high.
DR-2   serious   ``rst_n`` alone during a window     A core-ready flag is synchronized   bench ``reset_core``            pass
                 read stalls the bus for the whole   into ``hclk``, and new and pending
                 reset.                              window accesses end with ERROR.
DR-3   serious   A synchronizer on ``hresetn``       ``hresetn`` drives the bus          bench ``registers`` and         pass
                 loses a write in the first cycle    interface directly and is timed by  ``reset_bus``
                 after reset.                        recovery and removal.
DR-4   serious   The root gate closes as the FIFO    Every valid bit of a stage behind   bench ``wake``, RTL assertion   pass
                 pops its last entry, so that        the gate holds it open.             in ``impulse_canceller``
                 sample's write, or a window
                 response, waits for ever.
DR-5   serious   Long soft-output back-pressure      Owner flag per receive buffer, and  bench ``backpressure``          pass
                 lets a new symbol overwrite a       a symbol that meets an owned
                 buffer that is still being read.    buffer is dropped and counted.
DR-6   serious   An SRAM clock advance of 0.6 ns     Advance of 0.9 to 1.2 ns at the     clock-tree stage report, hold   pass
                 leaves SRAM input hold short on     slow corner, checked at the fast    at both corners, hold-buffer
                 about 800 pins.                     corner, the rest by buffers.        area script
DR-7   serious   The listed butterfly stages add up  Write crossbar ahead of the write   RTL assertion in                pass
                 to 11 cycles, so the reserve gives  register: 10 cycles, 2 in reserve.  ``fft_engine``, pipeline table
                 13 against the limit of 12.                                             of the block specification
DR-8   minor     30 pass starts were budgeted as     Budget restated as 6,144 cycles.    ``FIGURE latency_cycles`` of    pass
                 15 hand-offs.                                                           bench ``workload``, goal
                                                                                         ``bench_latency_cycles``
DR-9   minor     Metal5 runs east-west and cannot    Crossing through the 124 um         global-route congestion in the  pass
                 carry the north-south traffic over  channel on Metal2 and Metal4, and   first routed run record
                 the macros.                         over macros on TopMetal1 only.
DR-10  minor     The SRAM branch has 13 clock pins   13 pins on a two-level branch, and  clock-tree stage report         pass
                 up to 2 mm apart, not one level     the register insertion delay set
                 under the fanout limit of 8.        from its latency.
DR-11  minor     The latency was stated without      Bound stated with the bus           bench ``workload``              pass
                 window traffic.                     saturated (6,314 cycles).
DR-12  minor     Receive-buffer reuse was given as   Figure corrected to 9,430 cycles.   none needed
                 9,420 cycles.
=====  ========  ==================================  ==================================  ==============================  ==========

One watch item had no failing case. The cancel stream crosses from band B2 to
band B1 with registers on both sides and adds compare and select stages, so
its read-to-write depth may reach 11 or 12 cycles. As built it is exactly 12
cycles with no reserve: 5 in the impulse detector, from its read request to
``cancel_valid``, and 7 in the engine, from ``cancel_valid`` to the bank
write. An RTL assertion in each unit holds its part.

Second review
=============

A second reading of the plan found three further cases. Each held for the
plan and changed the specification as listed below.

=====  ========  ==================================  ==================================  ==============================  ==========
Id     Severity  Failing case                        Fix                                 Test or run                     Status
=====  ========  ==================================  ==================================  ==============================  ==========
DR-13  serious   A symbol cut short by ``fe_rst_n``  The owner flag is the filling       bench ``reset_front`` and       pass
                 or an early ``fe_first`` keeps its  state (reset with the FIFO's read   ``resync``, which check every
                 buffer owned for ever, so every     side) or the full flag. An          later symbol in both buffers
                 later symbol in it is dropped.      incomplete symbol is abandoned and
                                                     the next one starts in the same
                                                     buffer.
DR-14  serious   ``hresetn`` alone clears the held   The held address, data and write    bench ``reset_bus``, which      pass
                 address and data of a window write  flag are not reset and are loaded   checks every channel word
                 whose request has reached the       only when the previous handshake
                 core, which then writes word 0.     is idle. ``hresetn`` lasts at
                                                     least 8 ``hclk`` cycles.
DR-15  serious   ``rst_n`` asserted near an SRAM     ``rst_n`` makes the channel and     bench ``reset_core``, which     pass
                 edge during a window write can      tone memories undefined. CTRL.RUN   reloads the tables and checks
                 corrupt other channel or tone       is reset, and no symbol starts      that nothing starts before
                 words, and software does not know.  until software has reloaded both    RUN is set
                                                     memories and set it.
=====  ========  ==================================  ==================================  ==============================  ==========

Review of the changed clock plan
================================

The clock plan was changed after run R6. The root gate now hangs on the
``clk`` port's net, the always-on group has one shared delay chain with the
test inputs of both clock multiplexers behind it, the register tree has one
root buffer for each band, unit gates are cloned by clusters of up to 64
registers, and balance chains sit behind the gates. This review was made of
the plan and of the flow's clock-tree script. No flow stage was run for it.
Its figures come from the clock-tree stage of the build made with the changed
script (placement estimates, slow corner), read from that stage's log and
reports and from its database in separate timing sessions with the functional
constraints.

No fault was found in the function of the clones (each takes its gate's
enable ORed with ``scan_en``, so it is open in shift and follows the enable in
capture), in the resets, in the declared crossings or in hold at the fast
corner (+0.032 ns after 182 hold buffers, 0.19% of the cell area). The cases
that were found are listed in the next table.

=====  ========  ==================================  ==================================  ==============================  ==========
Id     Severity  Failing case                        Fix                                 Test or run                     Status
=====  ========  ==================================  ==================================  ==============================  ==========
DR-16  serious   With the chains behind the gates,   Each gated group's chain goes back  setup at the ``GATE`` pins in   pass
                 every unit gate and clone takes     in front of its gate's ``CLK``,     sign-off timing (func, slow),
                 its clock at a band root, 2.0 ns    shared with the clones. Behind the  clock-tree stage log
                 before the registers that launch    root gate it still stops when
                 its enable (2.08 against 4.10 ns    idle. The clones of each band get
                 at slow). The impulse detector's    their own copy of the enable OR,
                 enable reaches its 17 clones        placed among them, and the root
                 through two drive-1 buffers that    gate's OR is placed beside it with
                 add 1.5 ns. Before repair the       buffered inputs. The stage fails
                 worst endpoint of the block is a    on clock-gating setup slack under
                 clone's ``GATE`` (-1.71 ns), and    0.3 ns.
                 after it clone ``GATE`` pins are
                 15 of the 83 endpoints within 0.5
                 ns of failing (worst +0.17 ns),
                 before routing. The root gate sees
                 its clock 3.3 ns before the
                 registers of its enable and keeps
                 +0.69 ns through a drive-1 NOR
                 with 1.6 ns of transition. A late
                 enable cuts the gated pulse short.
DR-17  serious   The builder skips ``clk_core`` and  The band nets and every gate's      ``report_check_types            pass
                 both band-root nets (CTS-0105, net  output net are named in             -max_fanout`` at the
                 already has a clock buffer), so no  ``clock_tree_synthesis              clock-tree stage, sign-off
                 tree is built below                 -clk_nets``, or the split covers    electrical check
                 ``clock_band_B1`` and               every buffer on a clock net and
                 ``clock_band_B2``. Wire repair and  runs after wire repair. The stage
                 the split by x order make that      fails on a clock net above fanout
                 level, and the split leaves out     8.
                 the wire-repair buffers. Two clock
                 nets below ``clock_band_B2`` keep
                 12 and 11 loads against the fanout
                 limit of 8, which sign-off applies
                 to clocks too.
DR-18  minor     The shared chain is placed at the   The chain is placed beside          length of every clock net at    pass
                 root gate, which the builder put    ``ungated_clock_root``, and wire    the clock-tree stage, idle
                 at (1,203, 707) um above            repair runs again after the last    power run
                 ``u_fft_bank1``. The port's net     insertion.
                 runs 910 um to the chain's head,
                 and the chain's last
                 ``sg13g2_buf_4`` drives 863 um
                 back to ``ungated_clock_root``
                 beside the port. Both wires are
                 made after wire repair, exceed its
                 limit of 300 um and toggle when
                 idle.
DR-19  minor     The plan says no tree wire crosses  The roots are placed at the north   a check that lists the clock    pass
                 the middle macro row. The root      end of the 124 um channel between   nets routed across the middle
                 gate, ``clock_core_root``,          ``u_fft_bank1`` and                 row
                 ``register_clock_root`` and         ``u_channel_memory``, and the B1
                 ``sram_clock_root`` sit at y = 707  feed runs down the channel. The
                 to 722 um in the halo above         plan names the crossings that
                 ``u_fft_bank1``, so the feed to     remain: that feed, the SRAM branch
                 ``clock_band_B1``, from (1,222,     and the enable nets.
                 707) to (1,134, 525) um, crosses
                 that bank, where only TopMetal1
                 carries north-south wires. The
                 enables of the cloned equalizer
                 and sequencer gates cross the row
                 too.
DR-20  minor     The script clones every gate below  A cluster is also split when its    a line for each clone in the    no change
                 the root gate whose registers lie   diameter exceeds a limit (200 um,   stage log with its loads and
                 in both bands, however few (the     say), and the plan states the rule  diameter
                 sequencer's gate, 23 registers),    as the script applies it.
                 and it forms clusters by count,
                 not by distance. The 18
                 impulse-detector registers in band
                 B1 share one clone with 609 um of
                 average sink wire, and the
                 uncloned read gate of receive port
                 0 has 481 um for 48 registers.
DR-21  minor     Behind the shared chain, the        The test inputs are taken from the  test-input lines of the stage   pass
                 chains on the test inputs can only  chain at the tap that leaves each   log, shift hold at both
                 add delay. In shift the ``fe_clk``  test-input chain at least two       corners in sign-off
                 registers already arrive 0.005 ns   buffers, and the stage fails when
                 after the ``clk`` mean with no      a test input would need a negative
                 buffer, so a deeper ``fe_clk`` or   count.
                 ``hclk`` tree leaves them late
                 with nothing to trim. Capture
                 (``test_mode`` 1, ``scan_en`` 0)
                 is no sign-off mode, so hold
                 between the trees in capture is
                 not timed.
DR-22  minor     The chains behind the unit gates    The plan lists what toggles when    idle power run,                 pass
                 save nothing when idle, since       idle: the port's net, three         ``check_idle_power.py``, power
                 every unit gate is behind the       repeaters and the root gate's       breakdown by clock branch
                 closed root gate. They lower only   ``CLK``, the shared chain and its
                 the load figure, the denominator    wires, the always-on tree, the
                 of the idle-to-load ratio (R6:      test inputs with their chains, and
                 14.74% against 15%). The idle       the ``hclk`` and ``fe_clk`` trees.
                 saving comes from the shared        The ratio is measured on the next
                 chain: the free-running part of     routed build.
                 ``clk`` is 93 buffers (54 in
                 chains) and 9,152 um of wire,
                 against 559 cells on the
                 free-running ``clk`` branches of
                 R6. The ratio of the new tree is
                 not measured.
DR-23  minor     The stage checks the SRAM advance   The report gives the advance with   clock-tree stage report,        pass
                 on global-route parasitics (0.992   the parasitics of the check and     ``check_clock_tree.tcl`` on
                 to 1.099 ns at slow) but writes     names them.                         the routed design, which
                 its clock-tree report on placement                                      decides
                 estimates, where 6 of the 13 pins
                 show 1.54 to 1.81 ns, outside 0.9
                 to 1.2 ns.
DR-24  minor     Sign-off sees DR-16 in setup at     ``check_clock_tree.tcl`` also       the extended check on the       pass
                 the gate pins and DR-17 in fanout   fails on a clock net above fanout   clock-tree stage and routed
                 on clocks. Equivalence takes the    8 or the wire limit, a clone        databases
                 clones as enables of their          cluster across the middle row or
                 registers, and structure and        above 64 registers, gating setup
                 crossings see nothing new. No       under the margin, and a shift-mode
                 check sees DR-18 to DR-21, and      mean of the ``hclk`` or ``fe_clk``
                 ``check_clock_tree.tcl`` measures   registers more than 0.1 ns from
                 skew, SRAM advance and hold-buffer  the ``clk`` mean. Each item is
                 area in the functional mode only.   seen to fail once on a bad input.
=====  ========  ==================================  ==================================  ==============================  ==========

The rows marked pass were settled by runs R7 and R8 (built at commit
3194941), as follows. DR-16: the proposed rework was not made; the whole
sign-off run of R8 passes setup at every clock-gate pin (gating checks
included, worst setup slack +0.188 ns at slow). DR-17: the fanout split now
covers every buffer on a clock net, and the clock-tree stage and sign-off's
electrical check of R8 find no fanout violation. DR-18: the shared chain sits
by its root at the port, and the ``clk`` pin of R8's timing model loads its
driver with 43.0 fF at slow (R7, before the fix: 148 fF). DR-22: the
idle-to-load ratio of R8 is 7.04% (R6: 14.74%), and what runs when idle is
listed by branch in the run record's power breakdown.

The other rows were settled for release 1.1 (runs R9 to R11, records in
``runs/release_1_1.rst``), as follows.

DR-19
   The root gate and the roots of the core tree, the register tree and the
   SRAM branch are placed at the north end of the channel between
   ``u_fft_bank1`` and ``u_channel_memory``. ``check_clock_tree.tcl`` lists
   every clock net over the middle row and fails on one that the plan does
   not name (the B1 feed, the SRAM branch). See the run record for the nets
   of R11.

DR-20
   Two cluster rules were tried on R8's placement at the clock-tree stage.
   A diameter limit of 200 um made 155 clones instead of 77, 81 of 187
   clusters held fewer than 16 registers and nine only one, setup before
   repair fell from -2.61 to -4.37 ns, and 642 more balance buffers were
   needed, for a skew of 0.363 against 0.467 ns. A cut at gaps wider than
   100 um made 92 clones, setup fell to -3.53 ns, and the skew stayed at
   0.467 ns. Neither was kept. Clusters stay by count, the stage log gives
   each cluster's diameter, and the routed skew is brought within the limit
   by the ECO (below).

DR-21
   The test-input chains are sized on midway arrivals (on late arrivals
   before, one buffer short each). The clock-tree stage fails when the
   ``hclk`` or ``fe_clk`` registers would arrive more than 0.1 ns after the
   ``clk`` mean in test mode with no buffer, and the ECO trims both test
   inputs on the extraction. Capture is a sign-off mode, so hold between the
   trees is timed there. The chains start from the shared chain's end, as
   before; they held four and two buffers at the tree stage of R10, so
   neither needs a negative count.

DR-23
   The clock-tree report gives the SRAM clock advance with the global-route
   parasitics of the stage's own window check, and names the placement
   estimates of its other figures. The routed check decides.

DR-24
   ``check_clock_tree.tcl`` fails on a clock net longer than the wire
   limit, a clone with registers on both sides of the middle row or more
   than 64, a test-mode mean of the ``hclk`` or ``fe_clk`` registers more
   than 0.1 ns from the ``clk`` mean, a clock net over the middle row that
   the plan does not name, and a register skew of ``clk`` above 0.6 ns in
   any of the three modes. Each has a bad input under
   ``tests/cases/clock_tree``. Fanout on clock nets and gating setup are
   not repeated, since sign-off's electrical and slack checks judge them.

Review of the power plan
========================

The plan of release 1.2 (section "Sustained power" of the specification,
with the pipeline gate of the transform engine and the resized tree
buffers) was reviewed against the requirements, apart from its writing,
while the clock-tree trials T1 to T4 and the first routed trial (R14) ran.
Its findings were taken into the release build. The review walked the registers behind the new gate through the
load, cancel, radix-2 and radix-4 passes, back-to-back passes, the drain at
a pass end and the user accesses of the decision passes, ran the 12 bench
runs on the changed RTL with the assertions live, and walked scan shift and
capture, reset, idle and wake with the new gate. It found no fault in
function or at the mode changes. Its findings against the budgets and the
plan's own figures are listed in the next table.

=====  ========  ==================================  ==================================  ==============================  ==========
Id     Severity  Failing case                        Fix                                 Test or run                     Status
=====  ========  ==================================  ==================================  ==============================  ==========
DR-25  minor     The gate's enable holds             The enable ends at                  bench runs and mutants on the   pass
                 ``token_valid[8]``, although no     ``token_valid[7]``.                 changed RTL
                 register behind the gate loads
                 from stage 8, so its 32 clones
                 stay open a cycle longer after
                 every burst.
DR-26  minor     The plan called the gate "one more  The plan gives the clone count,     ``make power-estimate`` at the  pass
                 gate" and its duty 46%. The 1,072   the duty and each measure's         clock-tree stage, trials T1 to
                 registers behind it make 32         saving from a trial, against the    T4
                 clones, and the 467 left on the     6.17 mW needed.
                 unit gate 8, 40 in all against 32,
                 and the enable is high in 48.7% of
                 the window. The low ends of the
                 estimates (5.0 mW) fell short of
                 the 6.17 mW needed.
DR-27  minor     "No access is unused" is wrong.     P-3 is stated at 0.13 mW and not    none needed                     closed
                 The decision passes read frame 0    taken.
                 and the channel word of the 42
                 carriers that the tone map turns
                 off: 252 reads a symbol, about
                 0.13 mW.
DR-28  minor     73 chain cells (0.39 mW) sit on     P-6 is weighed at 0.4 mW at most    clock-branch table of the       not taken
                 always-running branches and grow    and not taken.                      release build
                 with the register mean, so a lower
                 insertion saves something there.
DR-29  minor     The plan claimed a setup margin of  The plan gives R13's real margin    sign-off slack of the release   pass
                 0.1 ns, but release 1.1 on the      and the endpoints to watch, and     run
                 kit's Liberty ends at +0.025 ns,    the release record gives what the
                 on a path whose both registers      ECO reached.
                 move behind the new gate.
DR-30  minor     A comment of the clock-tree script  The comment cites the plan's        none needed                     closed
                 cited a review row that did not     measure.
                 exist.
=====  ========  ==================================  ==================================  ==============================  ==========

These rows were settled on run R15, the release run of release 1.2
(records in ``runs/power_1_2.rst``). DR-25: the enable ends at
``token_valid[7]``, and R15's sign-off passes all 12 bench runs, gate
simulation and the mutant bars on that RTL. DR-28: R15 has 88 chain cells on
the always-running branches of ``clk`` (27 ungated, 50 on the sample input,
11 on the test inputs), 0.45 mW in load and idle alike; P-6 stays untaken.
DR-29: R15's sign-off reads +0.040 ns of setup in ``func`` at slow, where the
ECO's own final report read +0.040 ns on the same Liberty.

Revision 2 ECO
==============

The ECO section of the specification was reviewed against the requirements
and the change request by a reviewer who had no part in it, with the first
ECO database at hand. The review walked the patched logic cell by cell
(write and read selects, the event winning over a clear, the ID bits), the
unit clock gate's enable in the abandon cycle, each reset alone and
together, the scan chains, the crossings of ``irq_level`` and the read
response, the fan-out of every touched net, the frozen layout and the
timing figures. It found no fault in the logic, clocking, resets, scan or
crossings. Its findings are listed in the next table.

=====  ========  ==================================  ==================================  ==============================  ==========
Id     Severity  Failing case                        Fix                                 Test or run                     Status
=====  ========  ==================================  ==================================  ==============================  ==========
DR-31  serious   The ECO changed no test: every      A bench and model patch for         the 12 bench runs, coverage     pass
                 bench run reads ID and expects      revision 2 (ID, IRQ_ENABLE read     and mutants on the patched
                 revision 1, the ``registers`` run   back, ABANDON set with and          RTL; the coincidence run
                 expects IRQ_ENABLE to read 0x3,     without its enable, RW1C, resets
                 and no test sets or clears the new  alone and together, a clearing
                 bit, so the bench fails and         write swept against an abandon)
                 mutants on it would survive. The    and an RTL run that shows the
                 same-cycle rule cannot be hit from  coincidence reached.
                 the ports by a fixed offset.
DR-32  minor     The configuration's goals allowed   Goals of 20 cells added and 0       the goals of the ECO's          pass
                 40 cells added and 5 removed,       removed.                            sign-off run
                 against the plan's 20 and none.
DR-33  minor     The ECO's repair acts only below    The plan states the acceptance      ``make signoff``'s margin       pass
                 0 ns, so a rerouted net could take  rule, and ``make signoff``          comparison of the two runs
                 capture hold from +0.007 ns to      compares the ECO's slack in every
                 +0.002 ns unnoticed.                mode and corner and its skew with
                                                     release 1.2's, within 2 ps.
DR-34  minor     The plan placed the two clock       The plan says that they end about   clock-tree check of the ECO's   closed
                 leaves in the middle of the         0.55 ns before the latest register  database
                 arrival spread; the base ECO had    and that hold into them tightens.
                 delayed them because they were
                 early, and they still end near the
                 early end.
=====  ========  ==================================  ==================================  ==============================  ==========

These rows were settled on run R19, the first release run of release 1.3,
and R20, the release run from one clean checkout, gave every figure below
again (records in ``runs/eco_1_3.rst``). DR-31: the patched bench passes its 12
runs on the revision-2 RTL and on the ECO's routed netlist, coverage is
98.7% of lines and 98.3% of branches, the mutant bars are met, and
``make eco-coincidence`` found 8 clearing writes in an abandon's own core
cycle, each leaving ABANDON set. DR-32: the goals are 20 and 0, and R19
added 11 cells and removed none. DR-33: ``make signoff`` compared 19 slack
and skew figures, the largest loss being 0.05 ps.

Release 1.4: spare cells and clock margins
==========================================

The spare-cell section, the clock-tree paragraphs, the margins of release
1.4 and the synthesis section of the specification were reviewed against
the requirements and the request for release 1.4 by a reviewer who had no
part in them, with a placed database of the new base and the flow's
scripts at hand. The review worked through ordinary operation, scan shift
and capture, reset, the clock trees and the budgets, and recomputed the
cluster count, the area shares, the pitch, the leakage and the hold margin,
which it found correct. It found no fault in the tie nets, open outputs,
clock nets, chains or dont_touch marking of the spares, or in the test-mode
offsets of the ``hclk`` and ``fe_clk`` trees. Its findings are listed in
the next table.

=====  ========  ==================================  ==================================  ================================  ==========
Id     Severity  Failing case                        Fix                                 Test or run                       Status
=====  ========  ==================================  ==================================  ================================  ==========
DR-35  serious   The floorplan check counts the 45   The check leaves out flops named    ``make check-floorplan`` on the   pass
                 spare flops as scan flops whose     with the spare prefix and counts    placed and final databases
                 enable is not ``scan_en`` and that  them apart; the spare check holds
                 lie on no chain, so it fails on     their ties. The interface
                 every database with spares.         specification excepts them from
                                                     the chains.
DR-36  serious   OpenSTA's ``check_setup`` reports   None in the design, since the       ``signoff run --early`` on the    pass
                 45 unclocked register pins, the     request keeps spare flops off the   placed database and the whole
                 spare flops' clock pins, which      clock tree; sign-off's judgement    sign-off run of the release
                 sign-off's constrained check could  of the spare flops is taken as it
                 fail.                               comes.
DR-37  serious   The ECO's hold repair takes no      Hold repair in the ``func``         sign-off setup of the release     pass
                 setup margin, so a hold buffer can  sessions keeps the setup margin     run, every mode and corner
                 take a path at +0.10 ns setup to    (``-setup_margin``); the release
                 +0.01 ns, and rerouting can then    run's setup is read at sign-off.
                 cost up to 0.055 ns more.
DR-38  serious   The rule that a used spare flop     A used spare flop takes the clock   specification text; no run        closed
                 takes the nearest ``clk`` leaf and  leaf of the same gate and domain
                 the ``rst_n`` tree puts a fix       as the registers it joins, their
                 register of the sequencer or the    reset net where it has room, and
                 register file on a detector gate's  the shortest scan chain.
                 leaf, or crosses into ``hclk`` or
                 ``fe_clk`` unsynchronized.
DR-39  minor     The 600 um split rule does not      The rule stays, and the routed      clock-tree check of the release   pass
                 bound a clone's reach from its      skew and insertion of the release   run
                 centre: 17 gates reach registers    run judge it.
                 over 300 um away.
DR-40  minor     Nothing fails when the ``clk``      The clock-tree check fails on a     ``make check-clock-tree`` and     pass
                 register mean rises above the       mean over 4.03 ns at slow in every  its bad input
                 4.03 ns target.                     mode.
DR-41  minor     The distance limit of 250 um is     The specification derives the       ``make check-spares`` on the      pass
                 not a property of the grid: a free  limit from the fix's wire load and  final database
                 corner could be 266 um from a       says that the grid does not bound
                 point, and the middle row's points  it; the check measures it.
                 move up to 153 um.
DR-42  minor     Figures and statements did not      The spare section gives the placed  specification text                closed
                 match the flow: clusters per unit,  utilization and LEF areas, and the
                 placed utilization, LEF against     power section speaks of release
                 Liberty areas, and the power        1.2's margins in the past.
                 section's margins.
=====  ========  ==================================  ==================================  ================================  ==========

These rows were settled on runs R22 to R27 (records in
``runs/release_1_4.rst``). DR-35: ``make check-floorplan`` passes on the
placed and final databases with 4,471 scan flops and 45 spare flops
counted apart. DR-36: sign-off's constrained check passed on the placed
database (``--early``) and in the whole runs of R23 and R27, and the
project's own constraint check counts the 45 tied clock pins apart, failing
on any other unclocked register (bad input: the ``hclk`` mux cut). DR-37:
hold repair keeps the setup margin in ``func``. R24 still ended at +0.024
ns of setup, under the goal, because the last fix read one path an
endpoint. With that mended, the release run R27 reads +0.156 ns of setup
and +0.037 ns of hold, and both goals pass. DR-39: R22 to R25 failed the
clock-tree check on one feed of the receive-buffer port (887 um), which
came from the wire repair rule, not from the split. In R27 every clock net
keeps its loads within 300 um (the farthest 299.5 um) and the ``clk``
registers spread over 0.322 ns at slow. DR-40: the clock-tree check fails
on a mean over 4.03 ns (bad input ``insertion``), and R27's mean is 3.873
ns. DR-41: the spare check measured 242 um at placement and on the final
databases of R22, R23 and R27.
