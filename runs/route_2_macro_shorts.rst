.. ============================================================================
.. route_2_macro_shorts.rst  Runs R2 and R3: shorts over u_fft_bank1
.. ============================================================================

==================================================
Runs R2 and R3: routing shorts over an SRAM
==================================================

Run R2
======

Run R2 is the clock-tree database of run R1 taken through detailed routing
to its twentieth iteration, the ECO stage switched off (``ECO=0``), the
finishing stage and the GDS. The scripts were those of commit 6631f24 with
edits that were committed in part in 90e39fd (route iteration bound, ECO
switch). A whole ``signoff run`` was made on its database and GDS for
diagnosis; it is not a sign-off of the current flow.

Detailed routing ended at 235 markers, all of them over and just below
``u_fft_bank1`` (x 800 to 1,200 um, y 500 to 700 um):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13164.
   ...
       Completing 100% with 235 violations.
   150 violation type: Short          (Metal4 and Metal5, most with VDD or VSS)
    74 violation type: Metal Spacing
    10 violation type: Cut Spacing    (Via4)
     1 violation type: NS Metal

The sign-off run on this database gave, in its own words:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
   FAIL  electrical   9 of 19 items passed   (57 slew pins over at slow, worst 3.876 ns against 2.507)
   FAIL  slack        32 of 39 items passed  (setup -1.5605 ns at slow; hold -0.0616 ns at fast)
   OPEN  routing      4 of 17 items passed   (8,159 Metal2 minimum-area markers among them)
   FAIL  rtl          6 of 7 items passed    (hresetn declared synchronous, used asynchronously)
   OPEN  lvs          12 of 13 items passed  (one short, VDD with VSS and a signal)
   OPEN  drc          3 of 14 items passed   (33,479 M2.d minimum-area markers among them)
   SIGNOFF FAIL impulse_canceller (not signed off)

Bench, gate simulation, coverage, mutants, equivalence, crossings, structure,
placement, grid, IR drop, power, clocks and the SDC checks passed on it. The
power check gave 38.74 mW on the sustained run and 4.78 mW on the idle run,
of which 6.57 mW and 0.0015 mW are the macros'.

What the run showed, and what changed:

- The router laid signal wires in the narrow gaps between the SRAM's
  Metal4 supply pins and obstructions. Metal4 is now an obstruction over
  every macro (``flow/route.tcl``).
- The ECO stage had extracted parasitics and then written its database;
  extraction drops the router's minimum-area patches, hence the minimum-area
  markers. Extraction now runs in a session of its own that writes no
  database (``flow/extract.tcl``).
- The register clock skew after routing was 1.17 ns at the slow corner
  (``scripts/check_clock_tree.tcl`` on the extracted database), against
  0.597 ns on placement estimates after the tree; the engine's registers
  arrive latest. The SRAM clock advance ranged from 0.693 to 1.379 ns. The
  ECO stage now trims the SRAM branch on extracted parasitics in both
  directions.
- ``design.json`` now declares ``hresetn`` as an asynchronous reset, as the
  RTL uses it (released synchronously to ``hclk`` by the fabric).

Run R3
======

Run R3 (commit 90e39fd) rebuilt routing from the clock-tree database with
Metal4 obstructed over the macros. Global routing had no overflow; detailed
routing fell to 258 markers by its fourth iteration and stayed there
(258 in iterations 6 to 9), again over and below ``u_fft_bank1``, now as
Metal4 shorts with the obstruction: wires entering the macro from its pin
edge to reach a via stack up to TopMetal1 inside it. The run was stopped.

The cause was the TopMetal1 track grid: the floorplan made it at 2.28 um,
while the technology LEF gives TopMetal1 a pitch of 3.28 um (1.64 um wide,
1.64 um apart). Global routing therefore counted 44% more TopMetal1 tracks
over the macros than detailed routing can use, and assigned crossings that
had no legal place. A global-route trial with the LEF pitch on the same
database had no overflow (TopMetal1 demand 2,843 of 59,392), and one with
TopMetal1 closed over the macros overflowed (428), so the crossings over
the macros are needed and fit at the right pitch. Run R4 uses the LEF pitch.
