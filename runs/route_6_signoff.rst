.. ============================================================================
.. route_6_signoff.rst  Run R6: last fixes and the whole sign-off run
.. ============================================================================

==================================================
Run R6: last fixes and the whole sign-off run
==================================================

Run R6 is ``make gds`` at commit 18f3a1f: the databases of runs R4 and R5
up to the ECO stage (same scripts, inputs and thread counts), then the
last-fix stage, the final database and the GDS. ``make signoff`` then ran
the whole sign-off, the idle power run and the own checks; the sign-off run
was repeated once (``build/signoff/r6_whole``) after the rows for routing,
DRC and LVS had been taken off ``signoff/pending``, since the first run had
failed those three checks only because the rows were still listed.

Last fixes
==========

.. code-block:: text

   last_fix: 9 pins over their slew limit: {u_fft_engine.u_butterfly.u_im[43]$_DFF_P_/D} ANTENNA_2/A
             _29575_/Y {u_residual_buffer.u_macro/A_DIN[62]} fanout16877/A fanout16872/A fanout16884/A
             fanout16879/A fanout16885/X
   last_fix: 0 markers in build/impulse_canceller/reports/7_eco_drc.rpt, 0 signal nets
   last_fix: sg13g2_buf_8 behind _29575_ (sg13g2_xnor2_1) on _00538_
   last_fix: wire20669 sg13g2_buf_1 to sg13g2_buf_8
   last_fix: fanout16885 sg13g2_buf_1 to sg13g2_buf_8
   last_fix: 3 slew fixes, 5 nets lose their wires
   [INFO DRT-0199]   Number of violations = 30.  4.  4.  0.
   last_fix: antenna round 0, 0 nets
   final: WNS -0.073 ns, TNS -0.1 ns, hold WNS 0.030 ns, 136359 instances   (flow's own extraction)
   final: 0 slew, 0 capacitance and 0 fanout violations

Whole sign-off run
==================

The repeated run, in the tool's words:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 28 s
           note: unread inputs that are listed: 1
   PASS  antenna      1 of 1 items passed, 42 s
   PASS  equiv        6 of 6 items passed, 52 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  grid         7 of 7 items passed, 88 s
   PASS  placement    3 of 3 items passed, 172 s
   PASS  bench        17 of 17 items passed, 189 s
   PASS  electrical   19 of 19 items passed, 191 s
   PASS  parasitics   3 of 3 items passed, 191 s
   PASS  corners      12 of 12 items passed, 193 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  slack        39 of 39 items passed, 195 s
   PASS  crossings    10 of 10 items passed, 199 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  coverage     3 of 3 items passed, 207 s
           note: 10 points in constant functions, or in code that constants switch off, are not counted
   PASS  routing      6 of 6 items passed, 228 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   PASS  gatesim      24 of 24 items passed, 235 s
   PASS  macros       19 of 19 items passed, 236 s
   PASS  clocks       16 of 16 items passed, 254 s
   PASS  constrained  19 of 19 items passed, 254 s
           note: timed by set_max_delay alone, with no port budget: fe_rst_n, rst_n
   PASS  exceptions   3 of 3 items passed, 254 s
   PASS  sdc          24 of 24 items passed, 255 s
   PASS  power        5 of 5 items passed, 258 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 108974 to 448232 ns of the run's 533454
   PASS  rtl          6 of 6 items passed, 289 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  ir           2 of 2 items passed, 314 s
           note: static, with ideal supplies: VDD over its 49 pin shapes on TopMetal1; VSS over its 50 pin shapes on TopMetal1
   PASS  mutants      2 of 2 items passed, 315 s
           note: all: set aside by rule, without proof, and redrawn: 26. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: control: set aside by rule, without proof, and redrawn: 91. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 93 (control): rtl/ahb_slave.sv:118: '~request' stuck at 1, in the logic of u_ahb_slave.handshake_start
           note: survivor 109 (control): rtl/impulse_detector.sv:396: u_impulse_detector.output_index is never reset
   PASS  lvs          13 of 13 items passed, 399 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 1182 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS impulse_canceller: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The first run of R6 gave the same results for every check, with routing,
DRC and LVS failing on their stale pending rows alone:

.. code-block:: text

   SIGNOFF FAIL impulse_canceller (not signed off): 26 passed; failed: routing, drc, lvs; not applicable: frozen, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.1497 hold_slack_ns=0.028 power_mw=38.388 drc_violations=0 router_violations=0
            clock_skew_ns=0.8708 clock_latency_ns=4.6597 port_skew_ns=0.2485 ir_drop_pct=0.1687 placed_cells=44838

Worst paths
===========

Setup, functional mode, slow corner (``timing/func/slow_1p08V_125C/setup.rpt``
of the sign-off run): the asynchronous group's worst is the core reset's
recovery at ``u_fft_engine.plan_address[20]`` (+2.004 ns); the clock group's
worst runs from ``u_fft_engine.u_butterfly.y_im[22]`` to
``u_fft_engine.u_multiplier1.u_imag.partial[12]``, +0.150 ns. The other
corners have at least +2.03 ns (typical) and +2.94 ns (fast); shift mode has
+2.02 ns at the slow corner.

Hold: the worst is +0.028 ns at the fast corner in both modes; the slow and
typical corners have +0.177 ns and +0.103 ns.

Own checks
==========

.. code-block:: text

   PASS idle_to_load_pct 14.74 (limit 15)
       load: 31.8139 mW of standard cells (38.3876 mW in all)
       idle: 4.6898 mW of standard cells (4.6913 mW in all)
   check_cells: PASS   (final.v: 136359 instances of 43 masters, 9 macros)
   check_floorplan: PASS, 102 items on the final database
   scan_shift_sim: PASS 8 chains, 1182 shifts, lengths 559 559 559 559 559 558 558 558, final.odb (58 s)
   clk    slow   4148 registers  mean 4.658  min 4.383  max 5.254  skew 0.871 ns
   FAIL  skew/clk 0.871 ns over 0.600 ns
   clk    fast   4148 registers  mean 1.915  min 1.797  max 2.189  skew 0.392 ns
   hold buffers 15074.0 um2, 2.23 % of 677337 um2 of cells
   SRAM clock advance: 0.982 to 1.151 ns at slow, 0.380 to 0.453 ns at fast (13 pins each)
   check_clock_tree: FAIL, 1 items at slow
   check_clock_tree: PASS at fast
   reset_sim: PASS 6 outputs and 6 reads known, checked 320.000 to 1665.284 ns
   make signoff: FAIL

The only own miss is the register clock skew at the slow corner, which
stands in ``signoff/pending``.

Hand-off views
==============

``make handoff`` wrote the GDS, the LEF abstract, Liberty models for the
slow and the fast corner (each in a session of its own), the netlist, SPEF
for both corners, the functional and shift SDC with a resolved copy for
each corner, and the approved-cell script with its list.

Picture
=======

The picture shows the routed design, with the flip-flops coloured by unit
(transform engine red, equalizer blue, detector green, sample input yellow,
receive-buffer port brown, AHB slave purple, sequencer pink) and all other
cells grey. Macros are the outlined boxes. It was drawn by ``make picture``
(``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py``) from the
final database.

.. image:: route_6.png
