.. ============================================================================
.. release_1_5.rst  Release 1.5: FIFO reset crossing, assertions, hold count
.. ============================================================================

==================================================================
Release 1.5: FIFO reset crossing, assertions and hold-buffer count
==================================================================

Release 1.5 is release 1.4 with three RTL repairs, laid out anew from its
RTL with the flow of release 1.4. The read side of the sample FIFO takes
``fe_rst_n`` on ``clk`` edges, and two RTL assertions read history that
``rst_n`` clears. The hold-buffer figure now counts every buffer that a hold
step inserts. R28 is the first clean build, and R29 is the release run.

1. Reset crossing at a symbol's last sample
===========================================

``u_fifo_read_reset`` cleared the FIFO's read side, ``filling`` and the
sample index as soon as ``fe_rst_n`` fell. That state feeds, through logic,
the write request, its last flag, address and half, and the ping-pong
pointer ``target``, which only ``rst_n`` resets. A reset that fell just
before the ``clk`` edge that takes a symbol's 512th sample could therefore
reach some of these registers before the edge and others after it. When
``target`` toggled and the last flag did not, buffer 0 was never marked full
and the sequencer's pointer and ``target`` parted for good. Nothing in
sign-off judges a reset-domain crossing, and a zero-delay simulation never
splits a capture.

``reset_sync`` has a second input, ``request_n``, that asserts and releases
the output on the second clock edge. ``u_fifo_read_reset`` takes ``rst_n``
at once and ``fe_rst_n`` as that request, so the read side changes only at
``clk`` edges. The write side is unchanged. Synthesis grew by 3 cells and 38
um2 (33,612 cells, 616,950 um2).

``make front-split`` forces the split on the bench. The results on the RTL
of release 1.4 and of release 1.5 are given in the next table
(*Impulse-noise canceller: verification*, fe_rst_n at the last sample).

======  ===========  ================================  ============
Split   RTL          Symbols output                    End of run
======  ===========  ================================  ============
target  release 1.4  0, 1, 4, then a wrong one         BENCH FAIL
last    release 1.4  0, 1, 2, 5, then a wrong one      BENCH FAIL
none    release 1.4  0, 1 and 3 to 11                  BENCH PASS
target  release 1.5  0 to 11                           BENCH PASS
last    release 1.5  0 to 11                           BENCH PASS
none    release 1.5  0 to 11                           BENCH PASS
======  ===========  ================================  ============

2. Assertions across rst_n
==========================

``a_soft_held`` (equalizer) and ``a_cancel_latency`` (impulse detector) used
``$past`` on a clock that the root gate stops during ``rst_n``. The first
edge after a reset was compared with the last edge before it. Both now read
history registers that ``rst_n`` clears. The reset_core run ends with a
minimum ``rst_n`` while a soft word waits, then a register read. On the RTL
of release 1.4, sign-off's bench check failed that run with the line below,
and on release 1.5 all twelve runs pass.

.. code-block:: text

   %Error: equalizer.sv:876: Assertion failed in impulse_canceller_tb.dut.u_equalizer.a_soft_held: 'assert' failed.

3. Hold-buffer count
====================

The clock-tree check counted instances named ``hold<N>`` only, so the
buffers that each ECO session puts in front of endpoints still under the
hold margin (``eco_hold_<session>_<n>``) were left out. Every hold step now
marks what it inserts with the properties ``inserted_for`` and
``inserted_by``, and the check counts marked instances by step. An instance
named as a hold buffer without a mark fails the check (``hold_mark``). On
the tree database of R28, the bad input ``hold_area_eco`` (the repair's hold
buffers taken out, 7,489 ECO hold buffers put in) gave the lines below with
the check of release 1.5 and of release 1.4.

.. code-block:: text

   release 1.5:  hold buffers 7489 (7_1_eco_endpoints 7489), 54352.2 um2, 8.15 % of 667108 um2 of cells
                 FAIL  hold_area 8.15 % over 8.0 %
   release 1.4:  hold buffers 0.0 um2, 0.00 % of 667108 um2 of cells

Run R28: first clean build
==========================

R28 is a clean checkout of dec2a01 with an empty build folder. ``make gds``
took 69 min 21 s. Sign-off's slack, clocks and electrical checks passed with
setup +0.152 ns and hold +0.033 ns. At e799435 (checks and bad inputs only
changed), ``make signoff`` ended with sign-off's 29 checks passed and the
record failed on one figure (1,448 excepted endpoints against release 1.4's
1,456), as expected before a new record. Every own check passed but the
clock-tree check:

.. code-block:: text

   FAIL  hold_mark 15 instances named as hold buffers carry no mark of the step that inserted them (hold20276, hold20277, hold20278, hold20279, hold20280)

The hold repair after global routing in ``flow/route.tcl`` had called the
resizer directly. It now runs through the marking procedure like the others
(b0c6ee0). All twelve bad inputs of the clock-tree check, the two new ones
among them, failed as expected on R28's tree database.

Run R29: release run
====================

R29 is one clean checkout of b0c6ee0 with an empty build folder, driven
step by step with no other make in that folder. After ``make gds`` the
checkout moved to 6aee5ea, which adds the bench's two tests, ``make
front-split`` and their documents; no flow file changed, so no stage ran
again.
The steps are given in the next table.

========================================  ===========  ================================
Step                                      Time         Result
========================================  ===========  ================================
``make gds``                              62 min 18 s  final DEF, netlist and
                                                       synthesized netlist equal R28's
``make signoff SIGNOFF_FLAGS=--record``   31 min 46 s  PASS: sign-off 29 passed; idle
                                                       power, power breakdown, routed
                                                       cells, floorplan, scan shift,
                                                       clock tree at both corners,
                                                       spares and reset simulation
                                                       passed
``make handoff``                          11 min 57 s  PASS: models read back (2,460
                                                       func and 888 shift figures a
                                                       corner, none optimistic), 175
                                                       pins reachable, flat port
                                                       slacks within 0.05 ps, spare
                                                       list written and checked
``make test-handoff-checks``              3 min 14 s   PASS: all 11 bad inputs fail
``make test-clock-tree-checks``           9 min 22 s   PASS: all 12 bad inputs fail,
                                                       ``hold_area_eco`` and
                                                       ``hold_unmarked`` among them
``make correlate``                        5 min 20 s   PASS: extractions equal, 12
                                                       figures, 0 failures
``make picture``                          5 s          ``runs/release_1_5.png``
``make eco-coincidence``                  8 min 15 s   PASS: 8 of 83 clearing writes
                                                       in an abandon's core cycle
``make front-split``                      8 min 40 s   PASS: 3 of 3 splits, symbols 0
                                                       to 11 in order, the overwrite
                                                       changed no register
``signoff run ... --release``             11 min 5 s   PASS: 30 passed; record 20 of
                                                       20 against the checkout's
                                                       renewed file
========================================  ===========  ================================

The whole sign-off run measured 31.98 mW of sustained power (clock tree
7.85, registers 11.06, logic 6.48, SRAMs 6.59 mW), 1.8975 mW of idle
standard-cell power (7.47% of 25.39 mW), setup +0.152 ns (func, slow) and
hold +0.033 ns (capture, fast), 46,312 placed cells and 57.5% utilisation.
The clock-tree check read a ``clk`` skew of 0.379 ns and a mean of 3.860 ns
at slow, SRAM clock advance of 1.009 to 1.078 ns at slow and 0.435 to 0.471
ns at fast, and the farthest clock load 298.4 um from its driver. The spare
check found 45 whole clusters, 1.50% of 689,741 um2 of standard cells, and
the farthest register 235.6 um from a spare of each kind.
``runs/signoff.csv`` is R29's ``--record`` output.

The hold buffers of the final database, by the step that inserted them, are
given in the next table.

==========================================  =======
Step                                        Buffers
==========================================  =======
global-route repair (``route``)             15
clock-tree stage (``cts``)                  179
scan-path repair (``scan_hold``)            420
ECO, func (``7_1_eco``)                     73
ECO, second func session (``7_2_eco``)      1
ECO, capture (``7_3_eco``)                  165
ECO, shift (``7_eco``)                      2
ECO endpoint buffers (``eco_hold_*``)       0
total                                       855
==========================================  =======

The 855 buffers hold 6,205.2 um2, 0.91% of 685,375 um2 of cells (limit 8%).

Release 1.4 against release 1.5
===============================

The figures of the two release runs are compared in the next table.

==================================  ==============  ==============
Figure                              R27 (1.4)       R29 (1.5)
==================================  ==============  ==============
setup, func slow                    +0.156 ns       +0.152 ns
hold, worst (capture fast)          +0.037 ns       +0.033 ns
sustained power                     31.79 mW        31.98 mW
idle ratio                          7.60%           7.47%
``clk`` skew, slow                  0.322 ns        0.379 ns
``clk`` mean, slow                  3.873 ns        3.860 ns
SRAM advance, slow                  0.927-1.142 ns  1.009-1.078 ns
farthest clock load                 299.5 um        298.4 um
hold buffers                        1.08% (names)   0.91% (marks)
placed cells                        46,328          46,312
synthesized cells                   33,609          33,612
mutants, sign-off draw              30/30, 17/20    29/30, 18/20
==================================  ==============  ==============

R27's hold-buffer figure counted ``hold<N>`` names only and is not
comparable. Each release run is one layout, and how much of each change
comes from the RTL rather than from placement noise was not measured.

Run D4: the kit's extra DRC rules
=================================

``make drc-extra`` ran on R28's final files, whose DEF, netlist and
synthesized netlist equal R29's and whose GDS equals R29's record for
record but for the time stamps of the library and its cells. It took 23
min 38 s with four cores, ran 862 KLayout rules and left no marker in any
deck (the macros are black boxes, and density was not checked).

Not run
=======

Sign-off's power check on an unrouted database was not tried again.
