.. ============================================================================
.. power_1_2.rst  Release 1.2: baseline on the kit's Liberty and power trials
.. ============================================================================

=============================================================
Release 1.2: baseline on the kit's Liberty and power trials
=============================================================

Baseline (run R13)
==================

Sign-off read the flow platform's copy of the Liberty (standard cells
0.1.3) until release 1.1, while the flow, the ECO and the hand-off read the
kit's (0.1.4). The configuration now names the kit's Liberty for the three
corners and for each SRAM. Run R13 is the whole sign-off run of release
1.1's routed layout (the build of R11, commit 1565f37's flow) on the kit's
views, made with ``make signoff`` at commit 50441dc. Its figures against R11
are given in the next table.

==========================  ==============  ==============
Figure                      R11 (0.1.3)     R13 (0.1.4)
==========================  ==============  ==============
Setup slack, worst mode     +0.248 ns       +0.025 ns
Hold slack, worst mode      +0.059 ns       +0.033 ns
Sustained power             38.70 mW        39.17 mW
Idle power, standard cells  2.34 mW         2.36 mW
Idle-to-load ratio          7.28%           7.23%
==========================  ==============  ==============

R11's idle power follows from its recorded ratio and load (7.28% of
32.11 mW of standard cells). Every check of R13 passed but two. ``goals`` is open on ``power_mw`` (39.17 against
33.0), which ``signoff/pending`` lists, and ``record`` failed because the
recorded setup slack of R11 (+0.248 ns) lies beyond its tolerance of the
new figure. The record is renewed by the release run. Setup on the kit's
Liberty is +0.025 ns, as the flow's own final report of R11 read it, so the
two now time one Liberty. ``make signoff``'s own checks (idle ratio, cells,
floorplan, scan shift, clock tree at both corners, reset simulation)
passed.

The power of R13 by unit, class, clock branch, tree level, gate, register
bank and SRAM port is in `power_analysis_r13.rst`_ (``make
power-analysis``).

Trials at the clock-tree stage
==============================

The sign-off power check extracts the routed layout and stops on a placed
or clock-tree database ("extraction found no routed net"), after it has
simulated the stage's own netlist. ``make power-estimate`` takes that
activity and estimates the power on placement parasitics
(``scripts/power_estimate.tcl``). On R11's routed database the estimate read
39.02 mW against sign-off's 39.17 mW. The SRAM output bits (734 pins) take
no activity from the table in OpenSTA, so their nets' switching is left out
of every estimate alike.

Each trial is listed below with its estimate at the clock-tree stage.

=====  ==================================================  ========  ==========  =========
Trial  Change                                              Start     Sustained   Idle
=====  ==================================================  ========  ==========  =========
R11    release 1.1 (baseline at the same stage)            place     38.94 mW    2.32 mW
T1     builder options ``-tree_buf sg13g2_buf_8`` and      place     39.09 mW    not run
       ``-sink_clustering_buffer sg13g2_buf_4``
T2     T1 and the transform engine's pipeline gate         synth     36.99 mW    not run
T3     tree buffers resized to the weakest drive           place     33.60 mW    not run
       within 0.15 ns of slew at slow
T4     T3 and the pipeline gate                            synth     31.30 mW    1.87 mW
=====  ==================================================  ========  ==========  =========

T1 changed nothing: the builder still left 970 of its buffers at drive 16
(``clkbuf_*``), whatever its tree and sink buffers were, and the options
were dropped. T3 resizes them after the tree is built. It left 984 at drive
4, 19 at drive 8 and 3 at drive 16, and the clock buffers fell from 10.55 to
5.34 mW. The register skew of ``clk`` on placement estimates fell from 0.467
to 0.406 ns, and the mean insertion rose from 3.49 to 3.69 ns.

T2 against T1 gives the pipeline gate alone. The engine's registers fell
from 8.62 to 6.77 mW and its logic from 5.47 to 4.60 mW, since the
multipliers' inputs hold while no token is present. Its clock tree rose by
0.5 mW, because the unit gate's registers now need their own clones and
leaves. With T3's drives the gate saves 2.30 mW (T4 against T3).

T4 keeps the idle-to-load ratio at 7.6% on these estimates (1.87 mW of
standard cells idle against 24.75 mW under load) and lowers idle power.
Both measures were kept. T4 is routed as run R14.

Routed trial (run R14)
======================

R14 is T4's build (``make gds`` at commit 05ea3c5, whose pipeline gate is
open while any of ``token_valid[8:0]`` is set) taken through routing, the
ECO and the GDS, and judged by the whole sign-off run. Its flow report on
the kit's Liberty read +0.131 ns of setup and +0.032 ns of hold in ``func``.
Sign-off gave 31.57 mW of sustained power (24.99 mW of standard cells,
6.58 mW of macros), 7.60 mW below R13, and failed two checks:

- ``slack``: hold at the fast corner in ``capture`` (-0.019 ns,
  ``hwdata[4]`` to ``u_ahb_slave.held_wdata[4]``, 18 endpoints) and in
  ``shift`` (-0.009 ns, ``scan_in[7]`` to
  ``u_impulse_detector.rx_index[3]``). The ECO's capture session had
  repaired 206 endpoints and its shift session found none. Both sessions
  loaded the slow and fast corners together, and the port budgets count from
  the register nearest the clock mean, which such a session picks for both
  corners at once. Sign-off times one corner a session and picks it at the
  fast corner alone, 0.05 ns apart.
- ``electrical``: one inverter's load at 300.1 fF against its 300 fF limit
  at slow (``_32313_``), after the rerouting that followed the ECO.

Commit b75fe9a runs the capture and shift sessions with the fast corner
alone and repairs capacitance with a 5% margin. Every other check of R14
passed, bench, gate simulation, coverage, mutants, equivalence, power, IR
and LVS included.

.. _power_analysis_r13.rst: power_analysis_r13.rst

Release run (run R15)
=====================

R15 is ``make gds`` from an empty build folder at commit b75fe9a through
routing, with the ECO and every later stage redone at commit c6da56f in the
same folder. The commits between change only ``flow/eco.tcl``,
``flow/last_fix.tcl``, ``flow/finish.tcl``, the ECO section of
``flow/settings.tcl``, ``signoff/pending`` and records, so the stages up to
routing are those that an empty folder gives at c6da56f (the flow's keys
hash their inputs, and they matched). In the ECO's first session the
capture and shift hold, read now on the extraction, were -0.103 ns before
repair.

``make signoff SIGNOFF_FLAGS=--record`` ran the whole sign-off run, which
ended ``SIGNOFF PASS impulse_canceller: 29 passed`` and renewed
``runs/signoff.csv``. Its own checks did not run under make: a ``make
picture THREADS=2``, started beside it, changed the thread count that the
stage keys hold and rebuilt the placement, tree and routing stages of the
folder, and ``make idle-power`` then did the same. Both were stopped in the
ECO, before the last-fix and final stages, and the final database, GDS, netlist and SPEF files (written at
08:12 to 08:13) were left as R15 made them. The own checks were then run by
their recipe commands on those files (idle power and ratio, power
breakdown, approved cells, floorplan, scan-shift simulation, clock-tree check
at both corners, reset simulation, power tables), and all passed.
``make handoff`` and ``make correlate`` ran on the same files and passed,
and so did the release run, ``signoff run signoff/impulse_canceller.toml
--release`` at c6da56f (``SIGNOFF PASS impulse_canceller: 30 passed``, the
record check against the renewed ``runs/signoff.csv`` included). The
correlation is in `correlation_r15.rst`_.
The other stage databases of the folder are not R15's.

The figures of R15 against the baseline and release 1.1 are given in the
next table.

============================  ==============  ==============  ==============
Figure                        R11             R13             R15
============================  ==============  ==============  ==============
Liberty read by sign-off      0.1.3           0.1.4 (kit)     0.1.4 (kit)
Sustained power               38.70 mW        39.17 mW        32.18 mW
Clock tree buffers            see R13         10.50 mW        5.66 mW
Latency chains                see R13         1.85 mW         2.22 mW
Registers                     see R13         12.86 mW        11.05 mW
Combinational cells           see R13         7.07 mW         6.36 mW
SRAMs                         6.59 mW         6.59 mW         6.59 mW
Idle power, standard cells    2.34 mW         2.36 mW         1.97 mW
Idle-to-load ratio            7.28%           7.23%           7.70%
Setup slack, worst            +0.248 ns       +0.025 ns       +0.040 ns
Hold slack, worst             +0.059 ns       +0.033 ns       +0.007 ns
Register skew of ``clk``      0.548 ns        0.548 ns        0.600 ns
Mean insertion of ``clk``     3.592 ns        3.592 ns        4.030 ns
SRAM advance at slow          0.996-1.103 ns  0.996-1.103 ns  1.098-1.166 ns
Hold buffers                  0.77%           0.77%           0.82%
Placed cells                  43,648          43,648          44,398
============================  ==============  ==============  ==============

The class figures come from ``make power-analysis`` (`power_analysis_r13.rst`_
and `power_analysis_r15.rst`_). The tree's own buffers fell from 980 cells
at drive 16 to 1,280 at drive 4, 131 at drive 8 and 10 at drive 16. The
chains grew from 870 to 1,232 cells (+0.37 mW), since the slower tree moved
the register mean and the gate clones apart. The transform engine's
registers draw 6.84 mW, open in 57.1% of the cycles on average (R13: 8.62 mW,
76.9%). The skew of 0.600 ns sits at the project's limit, which the ECO's
leaf delays hold with no margin left, and the capture hold of +0.007 ns is
the smallest margin of the run.

Mutant draws for review
-----------------------

The sign-off draw of R15 passes (all 100%, control 85%, survivors 93 and
109 as before). Three more draws were run on the same RTL with
``signoff run ... --only mutants --seed N`` for review. Seed 1 passed with
three survivors. Seeds 2 and 3 missed the bars, with 10 and 11 survivors:
clock-gate enables stuck open or a gate's test input inverted (power only),
registers left out of reset, synchronizer and reset-synchronizer stages,
and equalizer window and fetch controls. None of the four draws put a
mutant on the pipeline gate's enable. The testbench is locked for this
release, so no survivor was answered with a test, and they are listed as
open.

.. _power_analysis_r15.rst: power_analysis_r15.rst
.. _correlation_r15.rst: correlation_r15.rst
