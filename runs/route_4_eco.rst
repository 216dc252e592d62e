.. ============================================================================
.. route_4_eco.rst  Runs R4 and R5: clean routing and the ECO rounds
.. ============================================================================

==================================================
Runs R4 and R5: clean routing and the ECO rounds
==================================================

Run R4 (commit f1170dc) rebuilt the flow from the floorplan with the
TopMetal1 tracks at the LEF pitch, through the clock tree, routing, one
functional and one shift ECO session, the final database and the GDS. Run
R5 added a second functional ECO session on the extraction of the first
one's routing, with the ECO scripts of commit 18f3a1f and a reroute stage
that found no marker and passed the database through (it has since been
replaced by the last-fix stage). Timing below is
the flow's own extraction (``flow/extract.tcl``) at the slow corner unless
said otherwise; the sign-off lines are the tool's own.

Placement and clock tree
========================

Placement repeated run P3 exactly (same netlist, scripts and thread count).

.. code-block:: text

   place: WNS 0.027 ns, TNS 0.0 ns, hold WNS -0.675 ns, 37995 instances
   cts: WNS 0.059 ns, TNS 0.0 ns, hold WNS 0.030 ns, 40218 instances
   scan_hold: WNS 2.239 ns, TNS 0.0 ns, hold WNS 0.030 ns, 40784 instances
   clk      slow          4.624      4.389      5.038      0.649   (mean, min, max, skew on placement estimates)

Routing
=======

.. code-block:: text

   placed 2630 SRAM pin diodes
   Metal1..TopMetal1 global route: 0 overflow on every layer (TopMetal1 4.99%)
   global_route_first: WNS -3.918 ns, TNS -148.2 ns, hold WNS -0.630 ns, 43414 instances
   global_route: WNS 0.021 ns, TNS 0.0 ns, hold WNS -0.369 ns, 44605 instances
   global_route: SRAM clock advance at slow 1.030 to 1.369 ns over 13 pins
   detailed route, violations by iteration: 13660 1586 1230 23 1 1 0
   [INFO DRT-0267] cpu time = 00:59:41, elapsed time = 00:08:16
   [INFO ANT-0002] Found 14 net violations.

Detailed routing ended clean in its seventh iteration, in about eight
minutes on eight threads (the first run, R1, had stalled at 579). The 14
antenna nets that it left were repaired in the ECO sessions.

ECO sessions
============

Each session reads the extraction of the database before it.

.. code-block:: text

   eco_func_before: WNS -1.250 ns, TNS -9.7 ns, hold WNS -0.166 ns
   eco_func_before: 47 slew, 4 capacitance and 5 fanout violations
   eco_func_before: SRAM clock advance at slow 0.780 to 1.671 ns over 13 pins
   eco: func, 158 new or changed instances, 24 SRAM clock trim buffers added, 10 removed
   [INFO RSZ-0038] Inserted 22 buffers in 42 nets.
   [INFO RSZ-0051] Resized 30 instances: 30 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 61 hold buffers.
   eco: func, antenna round 0, 20 nets
   eco: func, antenna round 1, 1 nets
   eco: func, antenna round 2, 1 nets
   [INFO DRT-0199]   Number of violations = 7.

R4 ended here, after a shift session that added 14 hold buffers and left one
short on TopMetal1 at the north edge of ``u_fft_bank1``. Its whole sign-off
run (``--record``) ended:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed   (13 slew pins at slow, worst 2.855 ns against 2.507)
   FAIL  slack        38 of 39 items passed   (setup -0.30654 ns at slow, 4 of 9573 endpoints)
   OPEN  routing      4 of 6 items passed     (one TopMetal1 short: _00591_ and u_fft_engine.count[4])
   OPEN  lvs          12 of 13 items passed   (the same short)
   FAIL  drc          3 of 4 items passed     (no rule violation; the pending row had to go)
   SIGNOFF FAIL impulse_canceller (not signed off): 24 passed; failed: drc, slack, electrical; open: routing, lvs

R5 ran the functional session a second time and the shift session after it:

.. code-block:: text

   7_2_eco_before: WNS -0.492 ns, TNS -1.7 ns, hold WNS 0.027 ns
   7_2_eco_before: 13 slew, 0 capacitance and 2 fanout violations
   7_2_eco_before: SRAM clock advance at slow 0.985 to 1.150 ns over 13 pins
   [INFO RSZ-0038] Inserted 10 buffers in 20 nets.
   [INFO RSZ-0051] Resized 6 instances: 6 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 3 hold buffers.
   7_eco_before: WNS 2.010 ns, TNS 0.0 ns, hold WNS -0.024 ns   (shift mode)
   [INFO RSZ-0032] Inserted 12 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   reroute: 0 markers in build/impulse_canceller/reports/7_eco_drc.rpt, 0 nets
   final: WNS -0.073 ns, TNS -0.1 ns, hold WNS 0.030 ns, 136363 instances
   final: 9 slew, 0 capacitance and 0 fanout violations

Its whole sign-off run passed slack in both modes at every corner, routing,
LVS and DRC (each of the last three failing only because its pending row was
still listed), and failed electrical on nine pins:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
         fail slew/func/slow_1p08V_125C: 9 pins over; worst u_fft_engine.u_butterfly.u_im[43]$_DFF_P_/D 2.856 ns (at most 2.507)
         fail slew/func/typ_1p20V_25C: 1 pins over; worst u_residual_buffer.u_macro/A_DIN[62] 0.4962 ns (at most 0.476)
   PASS  slack        39 of 39 items passed

The nine pins sit on three nets that cross ``u_fft_bank1`` or run 400 um to an
SRAM input, each driven by a drive-1 cell: ``_29575_`` (``xnor2_1``) to a
butterfly register 330 um away across the macro, the scan-enable buffer
``fanout16885`` (``buf_1``) to four buffers on both sides of the macro, and
``wire20669`` (``buf_1``) to ``u_residual_buffer``'s ``A_DIN[62]``. The
ECO's resizer had modelled the nets that it changed without wires (its log
says ``EST-0027 no estimated parasitics. Using wire load models``), so it
left these three as they were. The last-fix stage of run R6 mends them by
rule on the extraction.

Both runs show the transform engine's butterfly placed on both sides of the
middle macro row (``u_fft_engine.u_butterfly``: 163 flip-flops in band B1,
86 in band B2, 38 in the channel between), which is where the worst setup
paths and the long nets are; a placement region for the engine in band B1
is the next change to try.
