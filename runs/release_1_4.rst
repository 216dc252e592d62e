.. ============================================================================
.. release_1_4.rst  Release 1.4: revision 2 as the new base, spares, margins
.. ============================================================================

=============================================================
Release 1.4: revision 2 as the new base, spares and margins
=============================================================

Release 1.4 lays revision 2 out from its RTL, with 45 clusters of spare
cells, and wins back the clock and hold margins that release 1.2's closure
used up. The runs below decided the flow; R23 is the release run.

Synthesis of the new base (runs S1 to S7)
=========================================

The flat synthesis of revision 2 gave 33,092 cells against release 1.2's
32,427. Both netlists were attributed to units: registers, clock gates and
macros by their names, each generated cell by the unit whose registers its
fan-out reaches, else its fan-in. Each revision was also synthesized with
one ABC run per unit, flattened after mapping. The runs are given in the
next table (standard cells without the SRAMs, slow-corner Liberty areas,
and the worst ``clk`` register-to-register slack at slow after
pre-placement buffering, with ideal clocks and no wires).

===  ===================================================  =======  ========  =========
Run  Synthesis                                            Cells    um2       Slack ns
===  ===================================================  =======  ========  =========
S1   flat, revision 1 (release 1.2)                       32,427   606,851   4.33
S2   flat, revision 2                                     33,092   611,743   4.37
S3   by unit, revision 1                                  33,589   616,529   not run
S4   by unit, revision 2                                  33,609   616,912   4.32
S5   by unit with ``opt_hier`` across units, revision 2   34,189   620,570   4.34
S6   flat, revision 1 with ``+ 16'd1`` written            32,317   606,561   4.22
     ``- 16'hffff`` in the register file
S7   flat, revision 1 with ``count == 8'd255`` written    33,267   612,563   4.40
     ``&count`` in the transform engine
===  ===================================================  =======  ========  =========

By unit, revision 2 adds 20 cells and 383 um2, all in the register file, and
every other unit maps exactly as in revision 1 (u_ahb_slave differs by five
cells of the ID constant's wiring). The flat mapping adds 665 cells, 631 of
them in the transform engine (160, 232 and 203 in its three complex
multipliers), whose RTL did not change. S6 and S7 leave the logic as it is
and move the flat mapping by -110 and +840 cells, while a repeated run, a
reversed file list and a renamed signal gave the same netlist. The new base
is synthesized by unit (``flow/synth.tcl``); the comparison scripts were
trials and are not part of the flow.

Run R21: flat synthesis, first layout with spares
==================================================

R21 built the flat synthesis of revision 2 with the spare clusters and the
new clone rule through routing. On the routed extraction the ``clk``
registers spread from 3.614 to 4.042 ns at slow (skew 0.428 ns, mean
3.816 ns), against R20's 3.852 to 4.451 ns (0.600 ns, mean 4.030 ns). The
first ECO session then stopped with a Tcl error: ``flow/eco.tcl`` was
edited while that session was reading it, since OpenROAD reads its script
as it runs. R21 was not continued, because the flat synthesis had been
replaced by the synthesis by unit.

Run R22: synthesis by unit
==========================

R22 is ``make gds`` with the synthesis by unit, at the flow of commit
a432af1. Its figures are given in the next table with R20's.

===========================================  ==============  ================
Figure                                       R20             R22
===========================================  ==============  ================
``clk`` register skew, slow                  0.600 ns        0.457 ns
``clk`` register mean, slow                  4.030 ns        3.776 ns
Setup, ``func`` slow (flow's final report)   +0.040 ns       +0.030 ns
Hold after the ECO's repair (estimate)       +0.030 ns       +0.050 ns
Longest clock wire                           296.3 um        884.1 um
Hold buffers                                 0.82%           1.47%
Sustained power (sign-off, renamed copy)     32.18 mW        31.86 mW
===========================================  ==============  ================

Three faults were found and fixed for R23:

- The clock-tree check failed on two clock nets of 884.1 and 347.2 um. The
  two 48-register read gates of the receive-buffer port had been cut by
  width into two clones each, and the feed to the clones ran west along
  ``u_rx_buffer1`` to the core's edge and back. Gates of 64 registers or
  fewer are no longer cut by width.
- Setup ended at +0.030 ns, below the goal of +0.040 ns, on
  ``u_fft_engine.u_twiddle2.im_digits[11]`` to
  ``u_fft_engine.u_multiplier2.u_real.partial[16]``, whose last two cells
  (``xnor2_1`` and ``xor2_1``, approved at drive 1 only) drive 59 and 53 fF
  with 0.79 and 0.75 ns transitions. The ECO had repaired it to +0.101 ns
  on its estimate, so the ECO's setup margin is now 0.15 ns.
- Sign-off could not read the netlist: each spare tie cell and its net had
  the same name (``spare_c00_tie_0``), which Yosys refuses in Verilog and
  which made 180 nets lose their parasitics in the SPEF name map. The tie
  nets are now ``spare_cNN_low_I``. A copy of R22's database with the nets
  renamed passed structure, equivalence, parasitics, RTL match, gate
  simulation and power (31.863 mW), and failed crossings on two registers:
  the top bits of the FIFO's Gray pointers, which the synthesis by unit
  keeps under the binary counts' names (``read_binary[3]``,
  ``write_binary[3]``). They are listed as synchroniser crossings, and the
  copy then passed crossings, 13 of 13.

Extra rules of the kit's DRC on release 1.3 (run D1)
====================================================

Sign-off's DRC leaves the kit's extra rules out at a release of a block of
over 10,000 cells. ``signoff/impulse_canceller_extra.toml`` includes the
block's configuration and sets ``[decks] extra_rules``, and
``make drc-extra`` runs its DRC alone. D1 ran it on release 1.3's final
layout (R20) with four cores: 862 rules, against 590 at a release, in
18 min 42 s, with no marker in any deck. The layout has no metal fill, so
the fill rules had nothing to judge.

Run R23: first release run
==========================

R23 is one clean checkout of commit ad97acc with an empty build folder, in
which a driver script was to run ``make gds``, ``make signoff
SIGNOFF_FLAGS=--record``, ``make handoff``, ``make test-handoff-checks``,
``make correlate``, ``make picture``, ``make eco-coincidence``, the release
run and ``make drc-extra`` in turn, with no other make in that folder. Once
sign-off had failed, the driver was stopped six minutes into ``make
handoff``, so that the machine served R24 and the next release run.
Three earlier starts of the same driver were stopped within 25 minutes,
each for a fault found meanwhile on R22 (tie-net names, the FIFO pointer
crossing, the bench's new cases) or in the spare check (scan pins judged by
net name), and begun again from a new clone.

``make gds`` took 49 minutes. Sign-off's whole run failed in two checks,
and every other check passed, DRC and LVS with the spares among them:

- setup in ``func`` at slow, -0.021 ns from
  ``u_fft_engine.u_butterfly.y_im[28]`` to
  ``u_fft_engine.u_multiplier2.u_real.partial[16]``, through
  ``sg13g2_buf_1`` fanout buffers driving 0.183 and 0.149 pF with 1.15 and
  0.77 ns transitions; the second ECO session had read +0.159 ns on its
  estimate;
- hold in ``capture`` at fast, -0.010 ns from ``hwdata[21]`` to
  ``u_ahb_slave.held_wdata[21]``, three endpoints; the capture session had
  stopped with ``RSZ-0064`` at -0.009 ns, and its extraction read the same.

The goals of +0.040 ns setup and +0.020 ns hold failed with them. The rest
of ``make signoff`` gave the figures below; its own checks passed but for
two, and so ``make signoff`` failed:

- the clock-tree check failed on two clock wires, 887.0 and 344.8 um
  against 300 um. A wire repair buffer of the feed to the receive-buffer
  port's unit gate was legalized at the core's west edge (30.2, 869.4 um)
  just above ``u_rx_buffer1``, so its wire from (891.8, 846.7 um) runs
  along the macro's top edge and back. R22 had the same two nets, with the
  read gates cut; the cause of that legalization was not found;
- the power breakdown stopped on the spare flops, which are on no clock
  tree; it now gives them a group of their own, and on R23's runs it then
  sums to sign-off's figures (idle 1.9947 mW, sustained 25.4317 mW of
  standard cells).

Of ``make handoff``, the func model's read-back at the slow corner had
passed (2,456 port figures, none optimistic, 175 pins reachable) when the
driver was stopped. The later steps did not run on R23.

=====================================  ==============  ==============
Figure                                 R20 (1.3)       R23
=====================================  ==============  ==============
Setup, func, slow                      +0.040 ns       -0.021 ns
Hold, func, fast                       +0.031 ns       +0.052 ns
Hold, shift, fast                      +0.017 ns       +0.047 ns
Hold, capture, fast                    +0.007 ns       -0.010 ns
``clk`` register skew, slow            0.600 ns        0.539 ns
``clk`` register mean, slow            4.030 ns        3.930 ns
SRAM clock advance, slow               1.098-1.159 ns  1.072-1.183 ns
Sustained power                        32.18 mW        32.02 mW
Idle power, share of load              7.70%           7.84%
Synthesized cells                      33,092          33,609
Placed cells                           44,421          46,917
Spare cells and ties                   none            855, 10,369 um2
Spares' share of standard-cell area    none            1.49%
Utilisation                            56.8%           57.7%
Hold buffers                           0.82%           1.51%
Longest clock wire                     296.3 um        887.0 um
Scan chains                            559 x 7, 558    559 x 7, 558
=====================================  ==============  ==============

Run R24: the ECO stages again on R23's routed database
======================================================

Two fixes were made on copies of R23's stage databases and then run by
``make gds`` at commit 8c7a2e4 in a folder that holds a copy of R23's
build, so that the stages up to routing are R23's and the ECO, last fix
and final stages run anew:

- the ECO puts a weak buffer (``sg13g2_buf_1``) in front of each endpoint
  that hold repair leaves under its margin, round by round; on a copy of
  R23's capture session 37 were added, and the extraction then read
  +0.043 ns of capture hold at fast;
- the last fix gives each weak buffer or inverter on a path under 0.15 ns
  drive 4 on the extraction; on a copy of R23's last-fix stage the worst
  setup went from -0.021 to +0.024 ns (a margin of 0.3 ns gave +0.014 ns,
  since more nets were routed anew).

R24 took 31 minutes from the ECO to the GDS. Its capture session added 37
buffers in front of endpoints that hold repair had left under the margin,
and the last fix resized 21 weak drivers. Sign-off's timing check of R24's
final database (``--only slack``) passed every mode and corner, and the
figures below are from it and from the project's checks:

=====================================  ==============  ==============
Figure                                 R23             R24
=====================================  ==============  ==============
Setup, func, slow                      -0.021 ns       +0.024 ns
Hold, capture, fast                    -0.010 ns       +0.045 ns
Hold, shift, fast                      +0.047 ns       +0.048 ns
Hold, func, fast                       +0.052 ns       +0.052 ns
``clk`` register skew, slow            0.539 ns        0.539 ns
``clk`` register mean, slow            3.930 ns        3.935 ns
Hold buffers                           1.51%           1.51%
Longest clock wire                     887.0 um        887.0 um
=====================================  ==============  ==============

Hold now meets its goal with +0.025 ns to spare. Setup stays under its goal
of +0.040 ns after three attempts (the ECO's margin at 0.1 and 0.15 ns, and
the last fix's resizing), so the goal is on the pending list with R24's
figure, R22's best and its causes. The clock wire of 887.0 um is R23's,
since R24 keeps R23's tree and routing.

Release 1.3 against release 1.4
===============================

The next table sets release 1.3's release run (R20) against release 1.4's
(R27). The extra-rule DRC of release 1.4 ran as D3 on R26's final files,
whose DEF, netlist and synthesized netlist equal R27's.

=====================================  ==============  ==============
Figure                                 R20 (1.3)       R27 (1.4)
=====================================  ==============  ==============
Setup, func, slow                      +0.040 ns       +0.156 ns
Setup, shift, slow                     +4.120 ns       +4.422 ns
Setup, capture, slow                   +24.111 ns      +24.424 ns
Hold, func, fast                       +0.031 ns       +0.050 ns
Hold, shift, fast                      +0.017 ns       +0.041 ns
Hold, capture, fast                    +0.007 ns       +0.037 ns
``clk`` register skew, slow            0.600 ns        0.322 ns
``clk`` register mean, slow            4.030 ns        3.873 ns
SRAM clock advance, slow               1.098-1.159 ns  0.927-1.142 ns
Sustained power                        32.18 mW        31.79 mW
Idle power, share of load              7.70%           7.60%
Synthesized cells                      33,092          33,609
Placed cells                           44,421          46,328
Spare cells and ties                   none            855
Spare area, share of standard cells    none            1.51%
Utilisation                            56.8%           57.5%
Hold buffers, share of cell area       0.82%           1.08%
DRC with the extra rules               none (D1)       none (D3)
=====================================  ==============  ==============

Extra DRC rules on the release layout (run D2)
==============================================

D2 is ``make drc-extra`` on R24's final database, whose DEF, netlist and
synthesized netlist equal those of the release run R25 byte for byte. It
took 20 min 39 s with four cores (the DRC check itself 1,237 s) and found
no marker in any deck: wells, front end, back end and the six parts of the
extra rules (latch-up, enclosures, fill, slots). The nine SRAMs are the
kit's black boxes, and density was not checked, since the block has no
metal fill.

Metal-only trial (run T1)
=========================

T1 is ``make spare-trial`` on a copy of R24's final database:
``spare_c22_buf_0`` was cut from its tie net and wired in front of
``u_pass_sequencer.pass_stage[1]``'s data input, 8.5 um away (net
``_27080_``, setup slack over 2 ns, hold over 0.3 ns), with no cell placed,
sized or removed, then routed incrementally and detailed-routed. The
router changed three nets, the two that were cut and the new one, on
Metal1, Metal2 and Metal3 and the Via1 and Via2 cuts; components, pins and
special nets are unchanged, and no antenna net was found. The layers it
changed, per net, are in the trial's route report
(``reports/spare_trial_routes.txt``).

Its sign-off run (``signoff/impulse_canceller_spare_trial.toml``, which
includes the block's configuration and freezes base layers, placement,
pins and outline against the final database) passed 29 checks, frozen
4 of 4 among them, and ended ``SIGNOFF FAIL`` on two: the setup goal, at
the copy's +0.024 ns as on the final database, and the record check, since
``runs/signoff.csv`` has no row for the trial's configuration. It is a
trial, not a release item.

Run R25: release run
====================

R25 is one clean checkout of commit 0fcea14 with an empty build folder,
driven step by step with no other make in that folder (the same steps as
R23's but ``make drc-extra``, which ran as D2 on R24's equal files). Its
steps are given in the next table.

========================================  ===========  ================================
Step                                      Time         Result
========================================  ===========  ================================
``make gds``                              52 min 40 s  final DEF, netlist and
                                                       synthesized netlist equal R24's
``make signoff SIGNOFF_FLAGS=--record``   27 min 52 s  FAIL: sign-off 28 passed, goal
                                                       ``setup_slack_ns`` failed
                                                       (+0.0237 ns); clock-tree check
                                                       failed on two wires (887.0 and
                                                       344.8 um); idle power, power
                                                       breakdown, routed cells,
                                                       floorplan, scan shift, spares
                                                       and reset simulation passed
``make handoff``                          8 min 43 s   PASS: models read back (2,456
                                                       func and 888 shift figures a
                                                       corner, none optimistic), 175
                                                       pins reachable, flat port
                                                       slacks within 0.05 ps, spare
                                                       list written
``make test-handoff-checks``              2 min 14 s   PASS: every bad input fails
``make correlate``                        3 min 37 s   PASS: extractions equal, 12
                                                       figures, 0 failures
``make picture``                          4 s          equal to R24's picture
``make eco-coincidence``                  2 min 50 s   PASS: 8 of 83 clearing writes
                                                       in an abandon's core cycle
``signoff run ... --release``             8 min 3 s    FAIL: 29 passed, goal
                                                       ``setup_slack_ns`` failed;
                                                       record 20 of 20 against the
                                                       checkout's renewed file
========================================  ===========  ================================

R25's whole sign-off run measured 32.03 mW of sustained power (clock tree
7.97, registers 11.04, logic 6.43, SRAMs 6.59 mW), 2.0020 mW of idle
standard-cell power (7.87% of the 25.44 mW sustained), setup +0.0237 ns and
hold +0.0454 ns, 46,952 placed cells and 57.7% utilisation. The spare
check found 45 whole clusters, 1.49% of 694,946 um2 of standard cells, and
the farthest register 242.4 um from a spare flop. Its ``--record`` rewrote
``runs/signoff.csv`` in the release checkout; since the run failed, the
committed file still holds release 1.3's figures.

Last-fix trial on R24's ECO database (run F1)
=============================================

R25's setup miss lies on one endpoint: ``u_fft_engine.u_multiplier2.
u_real.partial[16]`` ends at +0.0237 ns, and the next endpoint at +0.197
ns. On the ECO database the butterfly path into that register read -0.021
ns, and the last fix mended it. The twiddle path into the same register was
never read, since the stage took one path an endpoint, and it kept its
drivers:

========================  =============  ========  ========  ========
Driver                    Cell           Load      Slew      Delay
========================  =============  ========  ========  ========
``fanout16250``           ``buf_1``      212 fF    1.335 ns  1.023 ns
``fanout15506``           ``buf_1``      190 fF    0.978 ns  0.961 ns
``_45118_``               ``xnor2_1``    62 fF     0.824 ns  0.694 ns
``_45119_``               ``xor2_1``     64 fF     0.889 ns  1.038 ns
========================  =============  ========  ========  ========

The last XOR is 300 um from the register (633, 259 um against 334, 210 um).
F1 ran the last fix of commit af8ff4e (up to ten paths an endpoint, slow
two-input gates to drive 2, a drive-4 buffer at each slow XOR or XNOR
output) and the final stage by their recipe commands on R24's ECO database
in the development folder. The stage resized 37 drivers and added 4 load
buffers, estimated +0.205 ns before new wires, and routed 51 nets anew in
8 min 54 s. Sign-off's timing and goals checks of the result (``--only
timing,goals``) read setup +0.1956 ns and hold +0.0465 ns over every mode
and corner. The goals check failed there on the figures that only the whole
run measures (power, die area, latency), so F1 is no sign-off.

Run R26: release run of af8ff4e, stopped after sign-off
=======================================================

R26 is one clean checkout of commit af8ff4e with an empty build folder,
driven as R25. Besides the last fix of F1 it carries the new wire repair
rule of the tree stage. That stage's log shows the feed of the receive-buffer
port's unit gate now split 130 um from its driver, at (783.6, 866.9) um
above ``u_rx_buffer1``, in place of (19.2, 857.5) um, 870 um away:

.. code-block:: text

   clock net net18286: 1 loads beyond 300 um, buffer at (783.6, 866.9) um, 130 um from the driver
   clock nets split after legalization: 5
   clock nets split after legalization: 0

``make gds`` took 67 min 1 s and ``make signoff SIGNOFF_FLAGS=--record``
30 min 57 s. Sign-off passed 28 checks and failed the goals check on one
item alone: the pending row of the setup goal, with nothing failing under
it ("remove the row"). Setup read +0.156 ns and hold +0.037 ns. Every own
check of ``make signoff`` passed, the clock-tree check among them (farthest
clock load 299.5 um, ``clk`` skew 0.322 ns at slow). The row was removed at
commit 1d2a5c1, and the run was stopped during ``make handoff``; R27 repeats
it in full.

On the ECO database the last fix read -0.504 ns at slow: the enable paths
of ``u_impulse_detector``'s unit gate clones run through drive-1 fanout
buffers of 48 to 158 fF (``fanout20295``, ``fanout15052``, ``fanout14992``),
which the four ECO sessions left on estimates. The last fix resized 44
drivers, added 4 load buffers at XOR and XNOR outputs and gave two drive-1
buffers at their capacitance limit drive 8; it estimated +0.157 ns before
new wires and routed 70 nets anew.

Extra DRC rules on release 1.4's final files (run D3)
=====================================================

D3 is ``make drc-extra`` on R26's final database, whose DEF, netlist and
synthesized netlist equal R27's, run while R27 built in its own folder. It
took 22 min 24 s with four cores (the DRC check itself 1,341 s) and passed
with no marker in any deck. As in D2, the nine SRAMs are the kit's black
boxes and density was not checked.

Run R27: release run
====================

R27 is one clean checkout of commit 1d2a5c1 with an empty build folder,
driven step by step with no other make in that folder. Its flow files are
af8ff4e's; the commits between changed the bench (9b6e369) and emptied the
pending list. The steps are given in the next table.

========================================  ===========  ================================
Step                                      Time         Result
========================================  ===========  ================================
``make gds``                              68 min 42 s  final DEF, netlist and
                                                       synthesized netlist equal R26's;
                                                       GDS equal but for its time
                                                       stamps
``make signoff SIGNOFF_FLAGS=--record``   30 min 41 s  PASS: sign-off 29 passed; idle
                                                       power, power breakdown, routed
                                                       cells, floorplan, scan shift,
                                                       clock tree at both corners,
                                                       spares and reset simulation
                                                       passed
``make handoff``                          10 min 51 s  PASS: models read back (2,456
                                                       func and 888 shift figures a
                                                       corner, none optimistic), 175
                                                       pins reachable, flat port
                                                       slacks within 0.05 ps, spare
                                                       list written and checked
``make test-handoff-checks``              2 min 17 s   PASS: all 11 bad inputs fail
``make correlate``                        3 min 55 s   PASS: extractions equal, 12
                                                       figures, 0 failures
``make picture``                          4 s          ``runs/release_1_4.png``
``make eco-coincidence``                  3 min 35 s   PASS: 8 of 83 clearing writes
                                                       in an abandon's core cycle
``signoff run ... --release``             9 min 19 s   PASS: 30 passed; record 20 of
                                                       20 against the checkout's
                                                       renewed file
========================================  ===========  ================================

The whole sign-off run measured 31.79 mW of sustained power (clock tree
7.69, registers 11.04, logic 6.47, SRAMs 6.59 mW), 1.9154 mW of idle
standard-cell power (7.60% of the 25.20 mW sustained), setup +0.1565 ns
(func, slow) and hold +0.0374 ns (capture, fast), 46,328 placed cells and
57.5% utilisation. The clock-tree check read a ``clk`` skew of 0.322 ns
and a mean of 3.873 ns at slow, SRAM clock advance of 0.927 to 1.142 ns,
hold buffers of 1.08% of cell area and the farthest clock load 299.5 um
from its driver. The spare check found 45 whole clusters, 1.51% of 688,978
um2 of standard cells, and the farthest register 242.4 um from a spare
flop. ``runs/signoff.csv`` is R27's ``--record`` output. ``make gds`` ran
while CI and D3 ran in other folders, which slowed it but does not change
its results, since each stage runs at a fixed thread count.

Against R25, the feed of the receive-buffer port's unit gate no longer
runs 887 um to a buffer at the west end of ``u_rx_buffer1``, and with the
new tree the register mean fell from 3.935 to 3.873 ns and the skew from
0.539 to 0.322 ns at slow. How much of the skew each change accounts for
was not measured. The last
fix resized 44 drivers and buffered 4 XOR and XNOR outputs on the
extraction of the ECO database, which read -0.504 ns.
