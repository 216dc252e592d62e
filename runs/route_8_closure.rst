.. ============================================================================
.. route_8_closure.rst  Runs R7 and R8: clock tree, engine fence, closure
.. ============================================================================

==========================================================
Runs R7 and R8: clock tree, engine fence and closure
==========================================================

Run R6 passed the whole sign-off but missed the project's own limit on the
register clock skew of ``clk`` (0.871 ns at slow against 0.6 ns), left
0.26 points of margin on the idle-to-load ratio, and split the transform
engine across the middle macro row. Runs R7 and R8 are full rebuilds from an
empty build folder with the changes below. R7 (``make gds`` at commit
d81c852) showed two faults, which were fixed for R8. R8 is ``make gds`` at
commit 3194941 from a clean checkout, followed by ``make signoff``,
``make handoff`` and the release run, all on the same build.

Parasitic estimate against the extraction
=========================================

The placement and global-route estimate sets 2 ohm per via, a tenth of the
technology LEF's value, which the extraction uses. It was compared with the
extraction of the same routed database by ``scripts/compare_parasitics.tcl``
(each clock pin's late arrival at the slow corner, and the wire delay to every
load of one net in forty) and ``scripts/compare_parasitics.py``. The skew
column is the spread of the late arrivals (5% derate) over the ``clk``
registers and gates, so it reads higher than the project's own skew check.

==========================  ===========  =========  ===============  ===========
Database, estimate          Clock mean   Clock sd   Skew est. /      Wire delay
                            diff (ns)    (ns)       extr. (ns)       ratio
==========================  ===========  =========  ===============  ===========
R6 ``6_route``, 2 ohm       +0.105       0.069      1.186 / 0.930    1.034
R6 ``6_route``, 20 ohm      +0.171       0.071      1.215 / 0.930    1.451
R7 ``6_route``, 2 ohm       +0.041       0.073      0.410 / 0.591    0.989
R8 ``6_route``, 2 ohm       +0.002       0.080      0.409 / 0.623    1.257
==========================  ===========  =========  ===============  ===========

The 20 ohm row comes from a one-off session with ``set_layer_rc -via`` at the
LEF's value, not from the committed script. With 2 ohm the estimate meets the
extraction within 0.11 ns on the mean clock arrival and within 3% on wire
delay on R6 and R7, while 20 ohm overstates wire delay by 45%, so the estimate
was left as it is. The sampled wire delay of R8 reads 26% high with the same
settings, which a few long nets in a 1-in-40 sample can cause; it was not
followed further. The estimate was therefore not the cause of R6's skew. On
R6 the global-route estimate shows even more skew than the extraction; the
skew came from the tree itself: the transform engine's one drive-1 gate fed
1,539 registers on both sides of the middle row through a 0.5 ns wire, and
the always-on registers were balanced by 25-buffer chains each.

Changes
=======

* Floorplan: the outline of RTL freeze is fixed in the settings (die
  2,046.72 x 1,364.58 um); the synthesized area is a check of the starting
  utilization (53.9%, window 50 to 58%).
* Placement: the engine's registers and the logic that feeds only them and
  the banks (19,246 cells, 272,804 um2) are fenced into band B1 between the
  four banks for global placement, then the fence is removed.
* Clock tree, as described in the specification ("Clock gating and power"):
  gate clones per cluster of at most 64 registers, never across the middle
  row; one root buffer per band; the root gate on the port's net beside the
  always-on tree, whose one shared delay chain also delays the test inputs
  of the clock multiplexers; balance chains behind the gates; the fanout
  split on every buffer of a clock net. Lists of pin names with escaped
  brackets were silently cut short by ``get_pins``; they are looked up one by
  one now.
* Last fix: capacitance violators are repaired too, with the buffer at the
  driving pin.

Flip-flops and clock gates by band (``scripts/unit_bands.tcl``, final
databases):

==============================  ================  ================
Unit                            R6 B1 / ch / B2   R8 B1 / ch / B2
==============================  ================  ================
engine butterfly                112 / 28 / 52     192 / 0 / 0
engine multipliers              446 / 0 / 40      486 / 0 / 0
engine, other                   612 / 67 / 183    893 / 0 / 0
equalizer                       748 / 121 / 658   531 / 111 / 913
impulse detector                0 / 17 / 617      19 / 24 / 607
==============================  ================  ================

The engine now lies wholly in B1 (its counts in R8 include its 31 clock gate
clones). The equalizer is larger than the space beside its memories and
continues into the east end of B2, more so than before, since the fence
takes the west of B1. Placed wire length rose from 1.89 to 2.12 m (HPWL) and
routed wire from 2.45 to 2.53 m, while setup before repair at global route
went from -3.918 ns (R6) to -0.335 ns (R8).

Run R7
======

The register clock tree met its targets (skew 0.540 ns at slow, mean
3.975 ns) and the first sign-off run failed one check, before DRC had
finished, when it was stopped:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_fft_bank2.u_macro/A_DOUT[7] 65.82 fF (at most 64)

The flow's extraction showed the same pin over its limit, but the last-fix
stage looked at slew alone. The hand-off model then showed 148 fF on the
``clk`` pin at slow (R6: 35 fF): the always-on delay chain had been placed at
the root gate, which the tree builder moves to the middle of the die, so the
port's net ran about 900 um to the chain and back (design review DR-18). Both
were fixed for R8. A repeat of ``make signoff`` in the first checkout rebuilt
that folder from the clock tree on, since the committed fix changed the
clock-tree script, and was stopped; R8 was built in a fresh clone instead.

Run R8
======

Clock tree of ``clk`` at the slow corner (``scripts/check_clock_tree.tcl``:
mid-point of early and late arrival over 4,148 registers, gates and SRAMs
left out):

==============================  =================  =================  =================
Stage and parasitics            R6 mean / skew     R7 mean / skew     R8 mean / skew
==============================  =================  =================  =================
clock tree, placement estimate  4.624 / 0.649      3.898 / 0.467      3.718 / 0.467
routed, extracted               4.657 / 0.873      3.976 / 0.553      3.805 / 0.577
final, extracted                4.658 / 0.871      3.975 / 0.540      3.805 / 0.562
final, extracted, fast corner   1.915 / 0.392      1.623 / 0.205      1.577 / 0.206
==============================  =================  =================  =================

Sign-off's own ``clock_skew_ns`` figure of R8 is 0.722 ns (R6: 0.871 ns, equal
to the project's check then). The two measures disagree on R8 and the cause
was not found; the project's limit of 0.6 ns is judged on its own measure.

.. code-block:: text

   last_fix: 2 pins over their slew limit: {u_residual_buffer.u_macro/A_DIN[37]} {u_channel_memory.u_macro/A_DIN[16]}
   last_fix: 3 pins over their capacitance limit: {u_fft_bank1.u_macro/A_DOUT[3]} fanout16370/X {u_fft_bank2.u_macro/A_DOUT[9]}
   last_fix: 5 slew fixes, 7 nets lose their wires
   final: WNS -0.034 ns, TNS -0.0 ns, hold WNS 0.031 ns, 133282 instances   (flow's own extraction)
   final: 0 slew, 0 capacitance and 0 fanout violations

   SIGNOFF PASS impulse_canceller: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS idle_to_load_pct 7.04 (limit 15)
   check_floorplan: PASS, 101 items on the final database
   scan_shift_sim: PASS 8 chains, 1182 shifts, lengths 559 559 559 559 559 558 558 558
   check_clock_tree: PASS at slow      (SRAM advance 0.9 to 1.2 ns, hold buffers 0.64%)
   check_clock_tree: PASS at fast
   reset_sim: PASS 6 outputs and 6 reads known
   make signoff: PASS

=====================================  ================  ================
Figure                                 R6                R8
=====================================  ================  ================
Setup, worst (func, slow)              +0.150 ns         +0.188 ns
Hold, worst (fast)                     +0.028 ns         +0.059 ns
Placed cells                           44,838            43,475
Utilization, routed                    57.2%             57.5%
Power, sustained run                   38.39 mW          38.87 mW
Clock power, sustained run             12.24 mW          12.69 mW
Standard cells, idle / sustained       4.690 / 31.814    2.274 / 32.282
Idle-to-load ratio                     14.74%            7.04%
Latency chain buffers toggling idle    479 on ``clk``    78 on ``clk``
Port skew (sign-off)                   0.249 ns          0.149 ns
Static IR drop                         0.17%             0.07%
=====================================  ================  ================

The idle power fell by half because the always-on registers now share one
chain: the chains left on free-running ``clk`` branches are the shared chain
and the remainders of the sample-input groups, 0.57 mW in all against
3.05 mW in R6. The breakdown is in ``power_breakdown_r8.rst``. The sustained
power rose slightly, since the balance chains behind the gates run whenever
their unit runs.

Not done or left open
=====================

* The review of the changed clock plan (design review DR-16 to DR-24) left
  DR-19, DR-20, DR-21, DR-23 and DR-24 open: the roots still sit above
  ``u_fft_bank1`` rather than in the channel, clusters are formed by count
  and not by diameter, the test inputs get no tap on the shared chain,
  the clock-tree report mixes parasitic views, and the own clock-tree check
  does not cover the new structure.
* The sample-input groups still get 45 chain buffers of their own behind
  the shared chain, which run when idle.
* The skew margin is 38 ps against the project's own limit.
