.. ============================================================================
.. release_1_0.rst  Release 1.0: the release run of the sign-off command
.. ============================================================================

==========================
Release 1.0: release run
==========================

Release 1.0 is run R8: ``make gds`` at commit 3194941 from a clean checkout,
then, in the same checkout moved on to commit ee9b903 during the build (it
empties ``signoff/pending`` and changes a report script's title only), ``make signoff SIGNOFF_FLAGS=--record``, ``make handoff``, and
``signoff run signoff/impulse_canceller.toml --release`` on the same build,
with its own output folder. The own checks of ``make signoff`` and the
figures of the build are in ``route_8_closure.rst``, and the layout picture
is ``route_8.png``. The hand-off set is that of ``make handoff`` on this
build, described in the integration notes.

The release run, in the tool's words (check lines and its verdict):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    7 of 7 items passed, 16 s
   PASS  antenna      1 of 1 items passed, 35 s
   PASS  equiv        6 of 6 items passed, 48 s
   PASS  crossings    10 of 10 items passed, 55 s
   PASS  grid         7 of 7 items passed, 88 s
   PASS  placement    3 of 3 items passed, 89 s
   PASS  bench        17 of 17 items passed, 108 s
   PASS  parasitics   3 of 3 items passed, 139 s
   PASS  corners      12 of 12 items passed, 139 s
   PASS  electrical   19 of 19 items passed, 139 s
   PASS  slack        39 of 39 items passed, 140 s
   PASS  clocks       16 of 16 items passed, 188 s
   PASS  constrained  19 of 19 items passed, 188 s
   PASS  exceptions   3 of 3 items passed, 188 s
   PASS  sdc          24 of 24 items passed, 188 s
   PASS  coverage     3 of 3 items passed, 190 s
   PASS  gatesim      24 of 24 items passed, 226 s
   PASS  macros       19 of 19 items passed, 228 s
   PASS  power        5 of 5 items passed, 238 s
   PASS  routing      6 of 6 items passed, 246 s
   PASS  rtl          6 of 6 items passed, 254 s
   PASS  ir           2 of 2 items passed, 290 s
   PASS  mutants      2 of 2 items passed, 304 s
   PASS  lvs          13 of 13 items passed, 352 s
   PASS  drc          3 of 3 items passed, 354 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS impulse_canceller: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars left nothing open: ``signoff/pending`` is empty, and the
``record`` check compared the run's figures with ``signoff.csv`` as written
by ``make signoff`` on the same build. The tool notes that the kit's extra
rule decks were not run, since the block has over 10,000 cells; they were not
run here either.
