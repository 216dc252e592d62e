.. ============================================================================
.. release_1_1.rst  Runs R9 to R11 and release 1.1
.. ============================================================================

==========================================
Runs R9 to R11 and release 1.1
==========================================

.. sectnum::

Release 1.0 (run R8) was signed off, but a chip taking it into its own
timing and test flow would have met eight findings: the delivered SPEF did
not time clean at the chip, the timing model was optimistic at the inputs,
scan capture was timed in no mode, the test-mode resets rested on false
paths, two measures of the register skew disagreed, five design-review rows
on the clock tree were open, the abstract left a strip of the south edge
open, and mutant 103 was caught late and by chance. This record gives the
cause and fix of each and the runs that decided them.

Runs
====

The runs of this release are listed in the next table. Timing in the
"Flow" columns is the flow's final report on the kit's Liberty (slow corner
for setup, fast for hold); R11's sign-off figures are in "Sign-off".

=====  ==========================  =========  =========  ===========  =====================================
Run    Build                       Flow WNS   Flow hold  Instances    Outcome
=====  ==========================  =========  =========  ===========  =====================================
R9     ``make gds`` at c2a8a80,    -0.120     +0.039     133,222      setup short on the kit's Liberty;
       empty build folder                                             skew 0.615 ns; test trees 0.12 and
                                                                      0.21 ns early; 3 clock nets over
                                                                      300 um
R10    ``make gds`` at 25361d6,    -0.118     +0.036     133,189      setup short; skew 0.568 ns; test
       empty build folder                                             trees 0.11 and 0.10 ns early; one
                                                                      SRAM output over its capacitance
                                                                      limit
R11    R10's routed database,      +0.025     +0.037     133,318      release 1.1: everything passes
       ``make gds`` again at                                          (below)
       6529550 (ECO onwards)
R12    ``make gds`` at 7147937,    +0.025     +0.037     133,318      final DEF and netlist identical to
       empty build folder                                             R11's
=====  ==========================  =========  =========  ===========  =====================================

R9 and R10 were stopped after ``make gds``. R11 is R10's build folder after
the checkout moved from 25361d6 to 6529550, which changes only the ECO and
last-fix scripts and a setting of the ECO section: make found every stage
up to routing current by the content of its inputs and redid the ECO, the
last fix, the final database and the GDS. R12 is ``make gds`` of the same
flow (commit 7147937, which adds only the exceptions script) from a clean
checkout and an empty build folder; its final DEF, the date line aside, and
its netlist are byte for byte those of R11, so R11 is what a clean build of
release 1.1 gives. ``make signoff``, ``make
handoff`` and the release run then ran in the same checkout, moved on to
commit 803c0a8 for ``make signoff`` and ``make handoff`` and b235e50 for
the release run. Those later commits change only documents, records, the
exceptions script and the committed sign-off record, none of which any
layout stage reads.

The changes of the release are these (commits 7a9c5c1 to 6529550):

* Constraints: a third mode ``capture``; the three resets held inactive by
  case analysis in ``shift`` and ``capture``.
* Extraction: one nominal extraction, each corner's SPEF scaled by its
  capacitance unit (the fast corner was 10.7% low).
* Clock tree: roots at the north end of the channel between ``u_fft_bank1``
  and ``u_channel_memory``; test-input chains sized on midway arrivals; a
  buffer on each clock net that legalization left over 300 um; the stage
  fails on a late test tree.
* ECO: a ``capture`` session for hold; in the ``func`` sessions, routed skew
  and test-tree trim before repair, setup repair to 0.1 ns, weak drivers on
  short paths sized up after it; the last fix takes every violating net of
  a macro.
* Checks: ``check_clock_tree.tcl`` in all three modes with the wire, clone,
  crossing and test-tree items; ``make handoff`` with late and early models,
  their read-back check, pin access and flat timing of the hand-off set;
  ``make correlate``.
* Bench: the faint symbol of the ``detector`` run; reset and compared-output
  assertions in the scan-shift simulation.

Extraction and Liberty (I-1)
============================

``make correlate`` compares the flow's SPEF with sign-off's net by net and
times the final database on the kit's Liberty and on the Liberty that
sign-off reads (``runs/correlation_r11.rst``). On R8 the slow extractions
were equal, and the fast one held 0.88/1.12 of the nominal capacitance: the
flow extracted twice in one session, and OpenRCX's ``adjust_rc`` scales by
the new factor over the previous one. With that fixed, the extractions of
R11 are equal at both corners, as the next table shows.

======  ==========  ===========  ===========  ===========  ============
Corner  Side        Total (pF)   Ground (pF)  Coupling     Resistance
                                              (pF)         (kohm)
======  ==========  ===========  ===========  ===========  ============
slow    flow        455.314      268.886      186.428      6742.5
slow    sign-off    455.314      268.886      186.428      6742.5
fast    flow        357.747      211.267      146.479      6742.5
fast    sign-off    357.747      211.267      146.479      6742.5
======  ==========  ===========  ===========  ===========  ============

The 0.22 ns between the flow's and sign-off's reading of R8's worst path
was therefore not the extraction. The flow reads the kit's standard-cell
Liberty (revision 0.1.4) and sign-off an earlier revision (0.1.3) from the
flow scripts' platform folder, whose tables and pin capacitances differ.
Over the 2,000 worst endpoints of R11, the kit's slack is lower than
sign-off's by 0.161 ns on average at slow setup (up to 0.363 ns, 0.241 ns on
the worst 300) and by 0.019 ns at fast hold (up to 0.055 ns); it is higher on
none of them by more than 1 ps in ``func``. The flow therefore closes on the
kit's revision, which the chip will time the block with. Timed on sign-off's
views with the flow's SPEF, the flow gives every setup and hold figure of
sign-off in all three modes at both corners to within 0.1 ps (tolerance
5 ps).

The ECO did not reach zero on the kit's Liberty in R9 and R10 (-0.120 and
-0.118 ns). Its setup repair read -0.009 ns, but the new nets of a repair
carry no extraction until they are routed, and the routed result was
0.11 ns worse. Sizing keeps every net and its extraction, so after the
repair the ``func`` sessions give drive 4 to weak buffers and inverters on
the paths still under the margin. On R9's database one buffer of drive 1
with eight loads (``fanout14542``) was 0.14 ns of the shortfall. R11's first
``func`` session sized 13 drivers; its final report reads +0.025 ns.

The hand-off set timed flat (``scripts/handoff_flat.tcl``: hand-off netlist,
SPEF and resolved SDC, kit's Liberty) gives the figures of the next table.
No loaded net lacks parasitics.

=======  ======  ===========  ==========
Mode     Corner  Setup (ns)   Hold (ns)
=======  ======  ===========  ==========
func     slow    +0.025       +0.182
func     fast    +2.971       +0.038
shift    slow    +4.396       +0.182
shift    fast    +6.608       +0.033
capture  slow    +24.504      +0.182
capture  fast    +26.939      +0.033
=======  ======  ===========  ==========

The flow's final report and sign-off now differ only by the Liberty
revision. On the same Liberty and parasitics they agree within 0.1 ps; the
stated tolerance is 5 ps.

Timing models (I-2)
===================

``write_timing_model`` sets the derates aside, keeps one clock-to-output
arc per output edge, and counts the ports' driving cells into the arcs.
``make handoff`` therefore writes a raw model from the constraints without
the driving cell, and ``scripts/model_margin.py`` derates it and moves each
table that reads back optimistic by its shortfall, for a late model (max
analysis) and an early one (min analysis) per corner. The read-back check
(``flow/handoff_check.tcl``) times the models in a chip top against the flat
block at four driver and load points and fails on any figure more than
5 ps optimistic. On R11 both corners pass with 2,376 figures each; release
1.0's model fails all 2,376, by up to 0.33 ns. The tables of every
interface are in ``runs/model_readback_r11.rst``. Six bad views
(``make test-handoff-checks``) each fail the check, and two bad inputs fail
the flat timing.

Scan capture (I-3)
==================

``constraints/capture.sdc`` puts the test clock on all three trees through
the clock multiplexers, with ``scan_en`` at 0, the resets held inactive and
the functional ports against the test clock with the scan ports' budget of
20 ns. The ECO times it in a session of its own between the ``func`` and
``shift`` sessions. In R11 that session found 281 endpoints short of hold
by up to 0.182 ns, most of them the FIFO entries behind the sample inputs,
which arrive at the mean of ``clk`` with a minimum delay of zero while the
``fe_clk`` tree, trimmed to that mean in the same ECO, arrives with it; 18
hold buffers on the inputs brought it to +0.014 ns. Sign-off of R11 times
capture at every corner: setup +24.735 ns at slow, hold +0.059 ns at fast.

Resets in the test modes (I-4)
==============================

``shift.sdc`` and ``capture.sdc`` hold ``rst_n``, ``fe_rst_n`` and
``hresetn`` at 1 by case analysis instead of cutting their paths, which
sign-off admits since the resets are free in ``func``. The interface
specification and the integration notes state that the tester holds them
high through shift and capture and that the functional outputs are undefined
in shift. The scan-shift simulation asserts both: on R11's routed netlist
the resets were high at all 1,182 shift edges and only ``scan_out`` was
compared; a pulsed reset and an added functional output each make it fail.
The exceptions table is redone on R11 (``runs/exceptions_r11.rst``) and
marks findings F1 and F2 settled.

Register skew (I-5)
===================

Sign-off's ``clock_skew_ns`` is the largest spread of midway arrivals over
every mode and corner. On R8 it came from ``shift`` at slow, where ``clk``
reaches the ``hclk`` and ``fe_clk`` registers through the test
multiplexers; the project's check measured ``func`` alone. Both take the
same arrival (midway between early and late) and the same sinks in
``func``, and the Liberty revisions move the figure by under 1 ps. The
registers that bound each figure on R8 at slow are given in the next table.

====================  ===========================================  ===========================================
Figure                Earliest register (ns)                       Latest register (ns)
====================  ===========================================  ===========================================
sign-off 0.722,       ``u_sample_input.u_fifo.gen_entry[7].``      ``u_impulse_detector.cancel_index[7]``
shift                 ``entry_data[17]`` (``fe_clk`` tree), 3.456  4.177
own 0.562, func       ``u_sample_input.write_sample[15]``, 3.614   ``u_impulse_detector.cancel_index[7]``
                                                                   4.177
====================  ===========================================  ===========================================

The test-input chains had been sized on late arrivals at the multiplexer
pins against midway register means, one buffer short each, so in shift the
``hclk`` and ``fe_clk`` registers arrived 0.229 and 0.332 ns before the
``clk`` mean. The check now measures all three modes in sessions of their
own, the chains are sized on midway arrivals, and the ECO trims them and
delays early clock leaves on the extraction. R11's figures are given in the
next table (own check on the flow's extraction; sign-off's figure is the
largest over its modes and corners).

=====================  ============  ============  ============
Measure                R8 slow       R11 slow      R11 fast
=====================  ============  ============  ============
own, func              0.562         0.548         0.230
own, shift             0.723         0.548         0.230
own, capture           not timed     0.548         0.230
sign-off               0.722         0.548
=====================  ============  ============  ============

In the test modes the ``hclk`` and ``fe_clk`` registers of R11 arrive
+0.012 and +0.015 ns from the ``clk`` mean at slow (limit 0.1 ns). The
R11 ECO delayed 11 early leaves by one buffer each.

Clock-tree review rows (I-6)
============================

DR-19, DR-21, DR-23 and DR-24 are settled and DR-20 is closed without a
change; the design review gives each. On R11 the check finds 2,102 clock
nets, the longest 299.7 um from its driver (limit 300 um, R8 346.7 um), no
clone across the middle row or over 64 registers (the largest has 58), and
two nets over the middle row, both of kinds the plan names: the feed to
``clock_band_B1`` runs down the channel and grazes ``u_fft_bank1`` over
7.4 um, and one SRAM-branch net crosses ``u_fft_bank0`` (137 um). Each new
item of the check fails on its bad input (``make test-clock-tree-checks``
on R11's tree stage, nine cases).

Abstract (I-7)
==============

``write_abstract_lef -bloat_occupied_layers`` obstructs, on each layer, the
bounding box of everything in the block. The pins reach the west, east and
north edges, and on the south edge nothing lies below the ends of the VSS
straps at 29.61 um, so a 29.6 um strip stayed open there, while the box
covered every pin on its own layer. ``flow/handoff.tcl`` now cuts each pin
out of its layer's obstruction with the layer's spacing. The read-back
session's pin-access report (``pin_access.rpt``) reaches all 173 signal and
2 supply pins of R11; release 1.0's abstract reaches none.

Mutant 103 (I-8)
================

The ``detector`` run begins with a faint symbol at ``ENERGY_SHIFT`` 0, where
every 16-QAM soft value depends on the energy shift that mutant 103 stops
loading. The mutant now fails at 128 us of that run on symbol 0 (seeds 1 to
4), against one decision byte at 794 us of the ``registers`` run before;
both were run on a mutated copy of the RTL outside the repository.
Sign-off's mutant check of R11 passes (100% and 90%) and draws mutant 103;
it names the ``registers`` run as the one that caught it, which comes
before ``detector`` in the list of runs.

Release 1.1 against release 1.0
===============================

The main figures of both releases are compared in the next table. Sign-off
figures are the whole run's; own figures are ``make signoff``'s scripts.

==============================  =====================  ====================
Figure                          R8 (release 1.0)       R11 (release 1.1)
==============================  =====================  ====================
Setup, sign-off                 +0.188 ns              +0.248 ns
Hold, sign-off                  +0.059 ns              +0.059 ns
Capture, sign-off               not timed              +24.735 / +0.059 ns
Setup, flow on kit's Liberty    -0.034 ns              +0.025 ns
Hand-off set timed flat         -0.034 ns, func slow   0 or more everywhere
Skew of clk, sign-off           0.722 ns               0.548 ns
Skew of clk, own, slow / fast   0.562 / 0.206 ns       0.548 / 0.230 ns
Test trees from clk mean, slow  -0.229 / -0.332 ns     +0.012 / +0.015 ns
Insertion of clk, slow / fast   3.805 / 1.577 ns       3.592 / 1.512 ns
SRAM clock advance, slow        0.960 to 1.112 ns      0.996 to 1.103 ns
SRAM clock advance, fast        0.429 to 0.464 ns      0.427 to 0.469 ns
Longest clock net               346.7 um               299.7 um
Hold buffers                    0.64%                  0.77%
Idle-to-load ratio              7.04%                  7.28%
Power, sustained run            38.87 mW               38.70 mW
IR drop                         0.07%                  0.06%
Placed cells                    43,475                 43,648
Model figures optimistic        2,376 (up to 0.33 ns)  none beyond 5 ps
Abstract pins reachable         0 of 175               175 of 175
Mutant 103 caught at            794 us (registers)     128 us (detector)
==============================  =====================  ====================

Release run
===========

``signoff run signoff/impulse_canceller.toml --release`` ran on R11's build
at commit b235e50, after ``make signoff SIGNOFF_FLAGS=--record`` (SIGNOFF
PASS, 29 checks, every own check passing) had renewed ``runs/signoff.csv``
and the renewed file had been committed. Its check lines and verdict follow.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 21 s
   PASS  antenna      1 of 1 items passed, 35 s
   PASS  equiv        6 of 6 items passed, 49 s
   PASS  placement    3 of 3 items passed, 96 s
   PASS  grid         7 of 7 items passed, 107 s
   PASS  crossings    12 of 12 items passed, 122 s
   PASS  parasitics   3 of 3 items passed, 145 s
   PASS  corners      15 of 15 items passed, 146 s
   PASS  electrical   28 of 28 items passed, 146 s
   PASS  slack        51 of 51 items passed, 146 s
   PASS  bench        17 of 17 items passed, 199 s
   PASS  coverage     3 of 3 items passed, 230 s
   PASS  routing      6 of 6 items passed, 239 s
   PASS  clocks       21 of 21 items passed, 246 s
   PASS  constrained  26 of 26 items passed, 246 s
   PASS  exceptions   3 of 3 items passed, 247 s
   PASS  sdc          34 of 34 items passed, 247 s
   PASS  macros       19 of 19 items passed, 258 s
   PASS  gatesim      24 of 24 items passed, 262 s
   PASS  power        5 of 5 items passed, 276 s
   PASS  rtl          6 of 6 items passed, 293 s
   PASS  ir           2 of 2 items passed, 331 s
   PASS  mutants      2 of 2 items passed, 338 s
   PASS  drc          3 of 3 items passed, 390 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          13 of 13 items passed, 395 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS impulse_canceller: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff/pending`` is empty. The tool notes that the kit's extra rule decks
were not run, since the block has over 10,000 cells; they were not run here
either. ``make handoff`` on the same build passed at both corners (model
read-back, pin access and the flat timing above), and ``make correlate``
passed (12 sign-off figures within 5 ps).

Run times on this machine (15 cores, other runs beside): ``make gds`` from
an empty build folder 51 minutes (R10) and 54 minutes (R12), the ECO onwards
35 minutes (R11), ``make signoff`` 27 minutes, ``make handoff`` 6 minutes,
the release run 8 minutes. A release check of release 1.0 from a fresh
clone took 93 minutes for ``make gds`` and 46 for ``make signoff`` on 15
cores, so the times vary by nearly a factor of two between machines.

Not run or left open
====================

* The typical corner is timed by sign-off only; the flow and the
  correlation compare slow and fast.
* ``make test-clock-tree-checks`` (nine bad trees built from R11's
  clock-tree stage) and ``make test-handoff-checks`` (six bad views and two
  bad inputs of the flat timing, on R11's hand-off set) ran after the
  release run, at 21ae664: every bad input fails its check as intended.
* The model check covers four driver and load points; the ports that the
  functional constraints only bound (resets and scan ports, 18) are not
  compared.
* Survivors 93 and 109 of the mutant check remain, as in release 1.0.
* Sign-off, the hand-off and the release run ran on R11; R12 was compared
  with it by its final DEF and netlist only.
