.. ============================================================================
.. eco_1_3.rst  Release 1.3: revision-2 ECO on release 1.2's database
.. ============================================================================

=====================================================
Release 1.3: revision-2 ECO on release 1.2's database
=====================================================

Base rebuilt (run R16)
======================

Release 1.3 starts from release 1.2's final database, which ``make gds``
rebuilds from the unchanged RTL, constraints, flow and settings. R16 is
``make gds`` from an empty build folder at commit cf2cca1 (the last commit
of release 1.2), at the pinned thread counts. R15's final files were still
on the build machine, and their checksums were taken before R16 began.
The next table gives both runs' SHA-256 sums.

==============  ================  ================  =======
File            R15               R16               Equal
==============  ================  ================  =======
``final.def``   8e69db0c...6012   8e69db0c...6012   yes
``final.v``     683013d9...d2d3   683013d9...d2d3   yes
``synth.v``     6191ba20...d676   6191ba20...d676   yes
``final.gds``   70d46917...44ab   01fe4bce...fe7a   no
==============  ================  ================  =======

The GDS differs in its header's time stamps only, since it is streamed from
the equal DEF. R16 took 61 minutes.

First ECO run (R17)
===================

R17 ran the ECO's scripts by hand on R15's final database. The patch
(11 cells, 6 pins moved) was saved, and a second session opened it, called
``global_route -start_incremental``, connected every patched net's pins
anew and ended the incremental round. Sign-off's equivalence check passed
(the hand patch equals the synthesized revision-2 RTL), as did frozen
(11 cells added, none moved or removed), but routing failed:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 306 s
           fail opens: 11 of 42154 signal nets open: u_ahb_slave.u_register_file.eco_status_n
           (u_ahb_slave.u_register_file.eco_status_clear/B1 on Metal1 at 948.462 992.140 um
           does not reach u_ahb_slave.u_register_file.eco_status_inverter/Y), ...

The new nets had no guide and no wire. The global router's incremental
round sees only the changes made after ``-start_incremental`` in its own
session, and pins connected again are not such a change. The fix moves the
incremental global route into the patch session, around the edits, as in
the base's ECO, and leaves detailed routing to the next script. The
guides are saved with the database, and the detailed router reads them
there.

Second ECO run (R18)
====================

R18 is the fixed scripts, run by hand from R15's final database and then
judged by the whole sign-off run of ``signoff/impulse_canceller_eco1.toml``
with the patched bench, and by ``make signoff``'s own checks of the ECO's
level. Every patched net was routed, and the antenna round put 12 diodes on
``window_wdata[2]``, whose wire to the SRAMs' data inputs was routed anew.
The timing repair found no violation in any mode and passed the database
through. Every sign-off check passed but ``record``, which had no row of
the ECO's configuration in ``runs/signoff.csv`` yet. The own checks
passed: cells, floorplan and layers (101 items), scan shift through the
eight chains (559 x 7 and 558), the clock tree at both corners in three
modes, the reset simulation, and idle power (1.9716 mW, equal to release
1.2's). ``make correlate`` passed on the ECO's database. ``make eco`` then
repeated R18 in R16's folder, where it found the base's stage keys and
started from the patch: its final DEF and netlist equal R18's byte for
byte.

First release run (R19)
=======================

R19 was the first release run of release 1.3. It began as one clean checkout of
commit 0001ead with an empty build folder. Its steps are listed in the next
table with their start and end times (UTC) and results.

================================================  ============  ==============================
Step                                              Time          Result
================================================  ============  ==============================
``make gds``                                      11:31-12:32   pass; final DEF and netlist
                                                                equal R15's
``make eco``                                      12:32-12:42   pass; 11 cells, no repair
``make -j2 signoff SIGNOFF_FLAGS=--record``       12:42         stopped at once (below)
``make handoff``                                  12:42-12:49   pass
``make test-handoff-checks``                      12:49-12:50   all 11 bad inputs fail
checkout moved to d100667                         12:50
``make -j2 signoff SIGNOFF_FLAGS=--record``       12:50-13:19   pass, both levels
``make correlate``                                13:19-13:23   pass
``make eco-picture``                              13:23         picture ``eco_1_3.png``
``make eco-coincidence``                          13:23-13:26   pass, 8 coincidences
``signoff run ... --release``, release 1.2         13:26-13:35   SIGNOFF PASS, 30 checks
``signoff run ... --release``, ECO                 13:26-13:35   SIGNOFF PASS, 31 checks
================================================  ============  ==============================

``make signoff`` stopped at 0001ead before it ran anything:

.. code-block:: text

   make: *** No rule to make target '/final.gds', needed by 'signoff-eco'.  Stop.

The ECO level's rule named ``$(ECO_DIR)`` among its prerequisites, which
make expands as it reads the rule, while ``ECO_DIR`` was set further down,
so the prerequisite lost its folder. Commit d100667 sets ``ECO_DIR`` at the
top of the Makefile and changes nothing else that a stage or a check reads
(the commit between, 5a3641c, changes the verification notes and CI only).
The checkout was moved to d100667 by a fast-forward pull, and the remaining
steps ran there in the same folder, with no other make in it. The stage
keys did not change, so no stage of ``make gds`` or ``make eco`` ran again.
R19 is therefore not the single clean checkout that the release asks for:
its builds come from 0001ead and its sign-off, correlation and release
runs from d100667.

On R19, ``make signoff`` passed: sign-off ended ``SIGNOFF PASS`` for both
configurations (29 checks for release 1.2's, 30 for the ECO's, the record
being written), every own check passed on both final databases, the ECO's
idle power (1.97155 mW of standard cells) was below release 1.2's
(1.97159 mW), and its 19 slack and skew figures were within 2 ps of the
base's.

The release runs of both configurations ended as below. The record check
compared each run with ``runs/signoff.csv`` as ``make signoff`` had just
written it, the ECO's rows being new.

.. code-block:: text

   SIGNOFF PASS impulse_canceller: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS impulse_canceller_eco1: 31 passed; not applicable: rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 157 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
           note: clock_tree: frozen.except allows 2 changes
           note: the kit's extra rules were not run: this is a release of over 10,000 cells

The three check lines and the first note are the ECO's run; the note on
the extra rules was printed by both runs. The kit's extra rule decks were
not run, as in every release of this block.

Release run (R20)
=================

R20 is the release run of release 1.3: one clean checkout of commit
75d551f, cloned anew, with an empty build folder and no other make in that
folder while it ran. Its steps ran in turn from one script, each logging
its start, end and exit status.

================================================  ============  ==============================
Step                                              Time          Result
================================================  ============  ==============================
``make gds``                                      14:22-15:20   pass; final DEF, netlist and
                                                                ``synth.v`` equal R15's
``make eco``                                      15:20-15:30   pass; final DEF, netlist and
                                                                ``synth.v`` equal R19's
``make -j2 signoff SIGNOFF_FLAGS=--record``       15:30-15:59   pass, both levels; record
                                                                unchanged
``make handoff``                                  15:59-16:06   pass
``make test-handoff-checks``                      16:06-16:06   all 11 bad inputs fail
``make correlate``                                16:06-16:09   pass, 12 figures; report
                                                                equal to R19's
``make eco-picture``                              16:09         picture equal to R19's
``make eco-coincidence``                          16:09-16:12   pass, 8 coincidences
``signoff run ... --release``, release 1.2         16:12-16:21   SIGNOFF PASS, 30 checks
``signoff run ... --release``, ECO                 16:12-16:21   SIGNOFF PASS, 31 checks
================================================  ============  ==============================

The SHA-256 sums of the final files of both levels are given in the next
table against those of R15 (base) and R19 (ECO).

=============================  ================  ================  =======
File                           Earlier run       R20               Equal
=============================  ================  ================  =======
base ``final.def``             8e69db0c...6012   8e69db0c...6012   yes
base ``final.v``               683013d9...d2d3   683013d9...d2d3   yes
base ``synth.v``               6191ba20...d676   6191ba20...d676   yes
ECO ``final.def``              533de167...154d   533de167...154d   yes
ECO ``final.v``                d895effd...c808   d895effd...c808   yes
ECO ``synth.v``                aca15dea...1a45   aca15dea...1a45   yes
=============================  ================  ================  =======

``make signoff`` passed both levels and every own check on both final
databases; its record left ``runs/signoff.csv`` byte for byte as R19 had
written it. The ECO's idle power (1.97155 mW of standard cells) was below
release 1.2's (1.97159 mW) and its 19 slack and skew figures were within
2 ps of the base's, the largest loss being 0.05 ps (capture hold at
fast). ``make handoff`` compared 2,456 (func) and 888 (shift) port figures
of the timing models at each corner, none optimistic, and its flat timing
matched the block's own port slacks within 0.05 ps in every mode and
corner. The release runs ended as below.

.. code-block:: text

   SIGNOFF PASS impulse_canceller: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS impulse_canceller_eco1: 31 passed; not applicable: rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 143 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
           note: clock_tree: frozen.except allows 2 changes
           note: the kit's extra rules were not run: this is a release of over 10,000 cells

As in R19, the three check lines and the first note are the ECO's run, and
the note on the extra rules was printed by both. Every figure that the two
release runs printed equals R19's, so the table below holds for both runs.

Release 1.2 against the ECO
---------------------------

The figures of R15's whole sign-off run and of R20's run of the ECO's
configuration are given in the next table; R19's were the same. R19's and
R20's runs of release 1.2's configuration gave every figure of R15 again.

===================================  ==============  ==============
Figure                               R15             R20 (ECO)
===================================  ==============  ==============
Setup, func, slow / typ / fast       +0.0404 ns      +0.0403 ns
                                     +1.8404 ns      +1.8404 ns
                                     +2.8251 ns      +2.8251 ns
Hold, func, slow / typ / fast        +0.1618 ns      +0.1618 ns
                                     +0.0820 ns      +0.0820 ns
                                     +0.0305 ns      +0.0305 ns
Setup, shift, slow / typ / fast      +4.1198 ns      +4.1198 ns
                                     +5.6284 ns      +5.6284 ns
                                     +6.5220 ns      +6.5220 ns
Hold, shift, slow / typ / fast       +0.1306 ns      +0.1306 ns
                                     +0.0821 ns      +0.0821 ns
                                     +0.0168 ns      +0.0168 ns
Setup, capture, slow / typ / fast    +24.1105 ns     +24.1105 ns
                                     +25.8014 ns     +25.8169 ns
                                     +26.7921 ns     +26.7921 ns
Hold, capture, slow / typ / fast     +0.1308 ns      +0.1308 ns
                                     +0.0727 ns      +0.0820 ns
                                     +0.0075 ns      +0.0074 ns
``clk`` skew, sign-off               0.5998 ns       0.5998 ns
``clk`` skew, own, slow / fast       0.600 / 0.261   0.600 / 0.261
SRAM advance at slow                 1.098-1.166 ns  1.098-1.159 ns
Sustained power                      32.180 mW       32.185 mW
Idle power, standard cells           1.97159 mW      1.97155 mW
Hold buffers                         0.82%           0.82%
Placed cells                         44,398          44,421
Cells added / removed                                11 / 0
Cells resized / moved                                0 / 0
Antenna diodes added                                 12
Nets rerouted                                        58
DRC violations, router markers       0, 0            0, 0
Wire length                          2,508,620 um    2,509,519 um
===================================  ==============  ==============

Placed cells count the 11 new cells and the 12 antenna diodes, which the
frozen comparison leaves out as physical cells. The rerouted nets are the
29 whose pins changed and neighbours that the router moved. At the typical
corner, capture setup improved by 15.5 ps and capture hold by 9.3 ps. The
paths behind these two figures were not traced, and the typical corner is
not among the corners that the flow times. Every other slack moved by
0.1 ps at most. The ECO's logic cell count in sign-off (33,082) is that of the
resynthesized revision-2 RTL, its ``files.synth``, not of the layout.
