.. ============================================================================
.. release_1_6.rst  Release 1.6: antennas at the SRAM inputs
.. ============================================================================

=========================================
Release 1.6: antennas at the SRAM inputs
=========================================

Release 1.6 is release 1.5 laid out anew with three flow changes and no RTL
change: the flow judges an SRAM input's antenna ratio together with the
macro's own wire, antenna rounds after each detailed route put diodes on
nets over the limit, and the last fix takes SRAM outputs within 1% of
their capacitance limit. ``make antenna-gds`` is a new own check, which
runs within ``make signoff``. R30 rebuilt release 1.5 on this machine, R31
and T1 are trials, R32 was stopped, and R33 is the release run.

Run R30: release 1.5 rebuilt
============================

R30 is one clean checkout of 98275e3, release 1.5's last commit, with an
empty build folder. ``make gds`` took 63 min 29 s. The final stage read setup
+0.152 ns and hold +0.051 ns (func), as R29's did. ``make antenna-gds``,
which did not exist at 98275e3, ran from a later checkout on R30's final
GDS and DEF (9 min 44 s with six cores) and failed:

.. code-block:: text

   gate at (888.01, 456.27) in u_fft_engine.u_unit_gate.u_cell_clone_2 (sg13g2_lgcp_1): Ant.b_Metal4 200.9, at most 200.9, 4 rules
   gate at (888.07, 454.53) in u_fft_engine.u_unit_gate.u_cell_clone_2 (sg13g2_lgcp_1): Ant.b_Metal4 200.9, at most 200.9, 4 rules
   gate at (1902.86, 180.60) in u_tone_memory.u_macro (RM_IHPSG13_1P_512x16_c2_bm_bist): Ant.b_Metal2 236.8, at most 236.8, 6 rules
   gate at (1902.86, 182.41) in u_tone_memory.u_macro (RM_IHPSG13_1P_512x16_c2_bm_bist): Ant.b_Metal2 236.8, at most 236.8, 6 rules
   check_antenna_gds: 31 rules read, 20 markers
   check_antenna_gds: FAIL

The two SRAM gates are those of ``A_ADDR[4]`` of ``u_tone_memory`` (net
``tone_addr[4]``). OpenSTA's ``check_antennas`` read 174.84 on Metal2 for
that pin on R30's routed database: the block's wire alone, since it reads
the pin's gate area but not the macro's own ratio (``ANTENNAMAXAREACAR``
61.6 for that pin). On the global-route database the pin's diode, placed
before global routing, stands 13.5 um to the side of the pin and 14.6 um
above it, beyond the macro's 10 um halo, and the router joined it to the
net on Metal3, so that it protects nothing on Metal2. With the run-time SRAM views of 1.6, the checker flags
that net on R30's routed database and no other SRAM net (19 nets over the
limit there, against 18 on the kit's LEF).

The clock gate clone's enable read 199.95 on Metal4 to the checker and
200.9 on the GDS, whose vias and wire ends add metal; the rounds after each
detailed route then repaired only nets over the limit. A diffusion joins
that net only on Metal5.

R30's report is kept as a bad input of the check
(``tests/cases/antenna_gds/release_1_5.lyrdb``).

Run R31: trial of the SRAM views
================================

R31 is a build of 98275e3 with the changes that a554cfa then committed
(the run-time SRAM views and the GDS check, nothing else), from an empty
build folder: ``make gds`` 61 min 38 s, its synthesized netlist equal R30's.
``make antenna-gds`` found no marker (9 min 21 s, eight cores). ``make
signoff`` failed on one item: sign-off's capacitance check read 64.01 fF
on ``u_fft_bank1.u_macro/A_DOUT[1]`` against its limit of 64 fF, in all
three modes at slow. Every other check of sign-off and every own check
passed, the GDS antenna check among them (0 markers); setup +0.067 ns,
hold +0.036 ns (capture, fast), 31.97 mW, 46,301 placed cells.

The net read 64.02 fF on the extraction of the ECO database already, but
the last fix's scan for loads within 1% of a limit read only the standard
cells' Liberty, and listed its candidates under a design-wide limit 1%
below the lowest one; OpenSTA's violator list leaves out loads within about
1 fF of a limit. The scan now reads every slow Liberty of the flow, an
SRAM's bus limit for each bit, and lists candidates a tenth below the
lowest limit, and it runs again after the weak drivers are resized
(2138859).

Trial T1: the new last fix on R31's ECO database
================================================

T1 ran the last fix of 2138859 on a copy of R31's ECO database and its
extraction. It took ``A_DOUT[1]`` beside ``A_DOUT[4]``, put an
``sg13g2_buf_8`` behind each, resized the same 23 weak drivers, and its
second scan found nothing new. Setup read +0.155 ns before the new wires.
On the extraction of its database the two SRAM outputs drive 12.4 and
12.8 fF, and the flow's setup figure is +0.066 ns (func).

Run R32: stopped
================

R32 was a clean checkout of 7334f7a (the SRAM views and the antenna rounds
with the margin, without the last-fix change), stopped in its first ECO
session once R31 had shown the capacitance fault. Its first antenna round
added 30 diodes for the 22 nets over the limit.

Run R33: release run
====================

R33 is one clean checkout of 2138859 with an empty build folder. ``make
gds`` ran alone in that folder, with CI running in another checkout beside
it; ``make test-clock-tree-checks`` and ``make drc-extra`` ran beside
``make signoff``, and the checks on the stored reports of ``make handoff``
and ``make correlate`` beside each other, with the picture. The steps are
given in the next table.

========================================  ===========  ================================
Step                                      Time         Result
========================================  ===========  ================================
``make gds``                              66 min 7 s   final WNS +0.066 ns, hold WNS
                                                       +0.050 ns (func), 0 slew,
                                                       capacitance and fanout
                                                       violations on the flow's
                                                       extraction
``make signoff SIGNOFF_FLAGS=--record``   33 min 32 s  PASS: sign-off 29 passed; idle
                                                       power, power breakdown, routed
                                                       cells, floorplan, scan shift,
                                                       clock tree at both corners,
                                                       spares, reset simulation and
                                                       the GDS antenna check (0
                                                       markers, deck 10 min 21 s)
                                                       passed
``make test-clock-tree-checks``           9 min 0 s    PASS: all 12 bad inputs fail
``make drc-extra`` (run D5)               21 min 16 s  PASS: no marker in any deck
``make handoff``                          10 min 40 s  PASS: models read back (2,460
                                                       func and 888 shift figures a
                                                       corner, none optimistic), 175
                                                       pins reachable, flat port
                                                       slacks within 0.05 ps, spare
                                                       list written and checked
``make test-handoff-checks``              2 min 17 s   PASS: all 11 bad inputs fail
``make correlate``                        4 min 0 s    PASS: extractions equal (43,321
                                                       nets), 12 figures, 0 failures
``make picture``                          3 s          ``runs/release_1_6.png``
``signoff run ... --release``             10 min 27 s  PASS: 30 passed; record 20 of
                                                       20 against the checkout's
                                                       renewed file
========================================  ===========  ================================

The whole sign-off run measured 31.98 mW of sustained power (clock tree
7.85, registers 11.06, logic 6.48, SRAMs 6.59 mW), 1.8964 mW of idle
standard-cell power (7.47% of 25.38 mW), setup +0.066 ns (func, slow) and
hold +0.036 ns (capture, fast), 46,302 placed cells and 57.5% utilisation.
The clock-tree check read a ``clk`` skew of 0.379 ns and a mean of 3.851 ns
at slow, SRAM clock advance of 1.002 to 1.071 ns at slow and 0.433 to 0.465
ns at fast, and the farthest clock load 298.4 um from its driver. The spare
check found 45 whole clusters, 1.50% of 689,757 um2 of standard cells, and
the farthest register 235.6 um from a spare of each kind. The hold buffers
are 849 (global-route repair 15, tree stage 179, scan-path repair 420, ECO
75, 1, 159 and 0 by session, endpoint buffers 0), 6,161.7 um2, 0.90% of
685,402 um2 of cells. ``runs/signoff.csv`` is R33's ``--record`` output.

The last fix of R33 took ``A_DOUT[1]`` and ``A_DOUT[4]`` of
``u_fft_bank1`` within 1% of their limit and put a buffer behind each, as
T1 did. The antenna rounds of its ECO sessions added 32 diodes in the
first session, 2 in the second, 1 in the third and none in the fourth, and
each session's last round added no diode. The ECO database's extraction
equals R31's, and the last fix's figures equal T1's, so on this layout the
new rounds repaired what the former rounds did and no more. Their ratio
margin scales only the cut layers' partial ratios, while the kit's metal
rules are cumulative, so a metal net under 200 is not repaired. On R33's
final database, ``check_antennas -net`` reads 198.79 on Metal3 for the
enable of ``u_impulse_detector.u_unit_gate.u_cell_clone_10`` (a diode joins
from Metal4 up), and ``repair_antennas sg13g2_antennanp -iterations 1
-ratio_margin 10`` finds no violation and adds no diode (2,705 diodes
before and after). The deck of ``make antenna-gds`` with the Ant.b limit
lowered to 190 by hand, run on R33's GDS (9 min 39 s, 8 threads), marks
10 gates from 190.1 to 199.76; the highest, 199.76 on Metal3 and every
layer above, is that enable. The unchanged check passes.

Release 1.5 against release 1.6
===============================

The figures of the two release runs are compared in the next table.

==================================  ==============  ==============
Figure                              R29 (1.5)       R33 (1.6)
==================================  ==============  ==============
setup, func slow                    +0.152 ns       +0.066 ns
hold, worst (capture fast)          +0.033 ns       +0.036 ns
sustained power                     31.98 mW        31.98 mW
idle ratio                          7.47%           7.47%
``clk`` skew, slow                  0.379 ns        0.379 ns
``clk`` mean, slow                  3.860 ns        3.851 ns
SRAM advance, slow                  1.009-1.078 ns  1.002-1.071 ns
farthest clock load                 298.4 um        298.4 um
hold buffers                        0.91%           0.90%
placed cells                        46,312          46,302
GDS antenna markers                 20 (R30)        0
==================================  ==============  ==============

R30 is release 1.5 built again on this machine; its final figures equal
R29's. Each release run is one layout, and how much of each difference
comes from the SRAM views rather than from the placement and routing that
they disturb was not measured.

Not run
=======

The kit's own antenna deck, unchanged, was not run on R30's or R33's GDS.
``make eco-coincidence`` and ``make front-split`` were not run in R33's
checkout; they read the RTL alone, which 2138859 shares with 6aee5ea, and
CI ran both at 2138859 (PASS). No mutant draw with another seed was run.
