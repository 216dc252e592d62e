# Impulse-noise canceller

`impulse_canceller` removes impulse noise from the symbols of a broadband
powerline OFDM receiver. It transforms each 512-carrier symbol with a
memory-based radix-4 engine, makes tentative QPSK or 16-QAM decisions, and
runs two iterations that remodulate the decisions, find the samples whose
residual exceeds a scaled mean, replace them and transform again. Soft values
leave on a 32-bit valid/ready stream to the FEC, and an AHB-Lite slave gives
access to the registers and the channel and tone memories. The block is one
flat level on IHP SG13G2, restricted to the yield-approved cell subset, at a
115 MHz core clock, with nine SRAM macros.

![Routed layout of release 1.6, R33, with the spare clusters ringed](runs/release_1_6.png)

The picture is the routed design of run R33, the release run of release
1.6 (flip-flops and clock gates coloured by unit, other cells grey, macros
outlined, each of the 45 spare clusters ringed in black at its flop).
Release 1.6 is release 1.5's RTL laid out anew with three flow changes:
the flow judges an SRAM input's antenna ratio together with the macro's
own wire, antenna rounds after each detailed route put diodes on nets over
the limit, and the last fix takes SRAM outputs within 1% of their
capacitance limit. A new own check, `make antenna-gds`, runs the
kit's antenna deck on the GDS with the SRAMs' drawn metal, a diode or
driver counting only from the metal that joins it; release 1.5's layout
fails it on one SRAM input (236.8 against 200). Its release run ends
`SIGNOFF PASS`. See "Release 1.6".

## Targets and results

The figures come from run R33, the release run of release 1.6: one clean
checkout of commit 2138859 with an empty build folder, whose whole sign-off
run ended `SIGNOFF PASS` (29 checks passed) and whose `make signoff` passed
every part, the antenna check on the GDS among them. The row of the extra
DRC rules comes from run D5 on R33's final files, the rows of the forced
splits and the clearing writes from CI's run at 2138859, and the mutant
draws of seeds 1 to 3 from runs on commit 6aee5ea, whose RTL and bench are
release 1.6's. `runs/runs.rst` holds the table of runs and
`runs/release_1_6.rst` the records of R30 to R33, T1 and D5. "Sign-off" is the whole `signoff run`; "own" is a project
script that `make signoff` or `make handoff` runs on the final database.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, setup | 115 MHz (8.695 ns), 5% OCV, every mode and corner | +0.066 ns worst (func, slow corner); shift +4.366 ns; capture +24.415 ns | sign-off R33 |
| Setup margin (goal of release 1.4) | at least +0.040 ns | +0.066 ns | sign-off goals R33 |
| Hold | 0 ns, every mode and corner | +0.036 ns worst (capture, fast); func +0.050 ns; shift +0.050 ns | sign-off R33 |
| Hold margin (goal of release 1.4) | at least +0.020 ns at fast, every mode | +0.036 ns | sign-off goals R33 |
| Sustained power | at most 33.0 mW (typical corner, workload load window) | 31.98 mW: clock tree 7.85, registers 11.06, logic 6.48, SRAMs 6.59 (release 1.5: 31.98) | sign-off R33 |
| Idle power | at most 15% of full load | 7.47% (1.8964 mW of 25.38 mW of standard cells) | own `check_idle_power.py` R33 |
| Symbol latency | 6,600 cycles | 6,045 cycles (worst of 5 symbols, bus saturated) | sign-off bench R33 |
| Cells | about 32,000 | 33,612 synthesized by unit; 46,302 placed cells with buffers, clock tree, ties, diodes and spares | sign-off R33 |
| Spare cells | about 1 to 2% of standard-cell area, clusters over every unit | 45 clusters, 675 spares and 180 tie cells, 10,369 um2, 1.50% of 689,757 um2; every unit of 50 or more registers holds one; farthest register 235.6 um from a spare of each kind (limit 250); all tied, outputs open, none moved, resized or removed, none on a clock or chain | own `check_spares.tcl` R33 |
| Transform word length | 12 to 14 bits | 12 (already above 32,000 cells at 12) | synthesis |
| Outline | die area at most 2,793,000 um2 (outline of RTL freeze) | die 2,046.72 x 1,364.58 um (2,792,913 um2), 57.5% utilisation | sign-off goals R33, own floorplan check |
| Pin edges, macro orientation, halos | plan's floorplan | 101 items pass on the final database | own `check_floorplan.tcl` R33 |
| Layers | Metal1 to TopMetal1 | no shape on TopVia2 or TopMetal2, routed wires included | own R33, sign-off routing R33 |
| Clock uncertainty, port budgets | 3% of each period for setup, 50 ps for hold; 16 / 3.9 / 10 and 9 ns; capture 20 ns | in the SDC; `sdc` and `clocks` pass; port skew 0.107 ns | sign-off R33 |
| Routing, DRC, LVS, antennas | no violation, no waiver | 0 router markers; DRC, LVS and antenna checks pass (the antenna check reads SRAM input gate areas that allow for the macro's own wire) | sign-off R33 |
| Antennas on the GDS, SRAMs' metal and gates included | the kit's rules, a diode or driver counting from the metal that joins it | 0 markers in 31 rules (release 1.5's layout, R30: 20 markers on 4 gates, at most 236.8 against 200) | own `make antenna-gds` R33 |
| DRC with the kit's extra rules | none flagged | no marker in any deck (D5, on R33's final files: 21 min 16 s) | `make drc-extra` D5 |
| Slew, capacitance, fanout | Liberty and SDC limits | pass at every corner | sign-off R33 |
| Static IR drop | 3% per rail | passes (ideal supplies at the TopMetal1 pins) | sign-off R33 |
| Hold buffers | under 8% of cell area | 0.90% (6,162 um2): 849 buffers marked by the step that inserted them, the ECO's 235 included | own `check_clock_tree.tcl` R33 |
| SRAM clock advance | 0.9 to 1.2 ns before the register mean, slow corner | 1.002 to 1.071 ns at slow; 0.433 to 0.465 ns at fast | own R33 |
| Register clock skew, `clk` | project's own limit 0.55 ns, every mode | 0.379 ns at slow, 0.170 ns at fast, in all three modes (sign-off's `clock_skew_ns` 0.379 ns) | own R33, sign-off R33 |
| Clock insertion, `clk` | at most 4.03 ns at slow (own) | mean 3.851 ns at slow, 1.614 ns at fast | own R33 |
| Test trees in shift and capture | within 0.1 ns of the `clk` mean (own) | `hclk` -0.019 ns, `fe_clk` -0.046 ns at slow | own R33 |
| Clock wires | within 300 um of their driver (own) | farthest load 298.4 um over 2,580 clock nets | own R33 |
| Approved cells only | 0 others in the routed netlist | 0 others | own `check_cells.py` R33 |
| Bench, coverage, mutants | sign-off bars, coverage 90% | 12 runs pass; lines 98.7%, branches 98.4%; sign-off draw 97% and 90%; draws of seeds 1 to 3 meet both bars (seed 1: 100% and 95%, seed 2: 97% and 85%, seed 3: 93% and 80%) | sign-off R33; draws of seeds 1 to 3 on 6aee5ea |
| fe_rst_n at a symbol's last sample | every later symbol processed in order (interface specification, Resets) | each of 3 forced splits of the capture passes (the RTL of release 1.4 fails 2 of 3) | own `make front-split`, CI at 2138859 |
| Clearing write against an abandon | the bench's sweep reaches the abandon's own core cycle | 8 of 83 clearing writes, ABANDON set after each | own `make eco-coincidence`, CI at 2138859 |
| Gate simulation, equivalence, RTL match | sign-off | pass on the routed netlist, spares included | sign-off R33 |
| Crossings, structure | sign-off | pass on the routed netlist | sign-off R33 |
| Scan chains | 8, balanced within one flop | 559 x 7 and 558 x 1, spare flops on none; shift simulation passes through every chain of the routed netlist, resets high at every shift edge | own `make scan-sim` R33 |
| Control outputs after reset | never unknown | none X or Z in a four-state Icarus run of the RTL at minimum reset lengths | own `make reset-sim` R33 |
| Timing models, hand-off constraints, abstract | never optimistic; equal to the block's own; every pin reachable | func 2,460 and shift 888 model figures a corner, none optimistic; 316 (func), 180 (shift) and 328 (capture) port slacks a corner within 0.05 ps; 173 signal and 2 supply pins reachable; spare list written and checked | own `make handoff` R33 |
| Flow against sign-off | same extraction; same slack on the same Liberty within 5 ps | extractions equal net by net (43,321 nets at each corner); 12 figures compared, 0 failures (`runs/correlation_r33.rst`) | own `make correlate` R33 |

## Status

Release 1.6 is signed off: its release run, R33, ends `SIGNOFF PASS`
(`signoff run signoff/impulse_canceller.toml --release`: 30 passed),
`make signoff` passes every part, the antenna check on the GDS among them,
and `signoff/pending` is empty. The commits after 2138859 change
documents, records and comments only (in `flow/last_fix.tcl`,
`flow/load.tcl`, `flow/settings.tcl` and the Makefile); no command
changed.

Closed:
- specification, interface specification, unit interfaces, integration
  notes, verification notes and the design review (`doc/`), with the
  spare-cell, synthesis and margin sections of the plan and their review
  (DR-35 to DR-42, each settled by a named check or run);
- revision 2 in `rtl/`, with the read side of the sample FIFO reset on
  `clk` edges and the reset-domain crossings that remain listed with their
  reasons in the block specification, its model and the self-checking
  testbench, passing on RTL and on the routed netlist with the RTL
  assertions on, the forced splits of `make front-split`, and every mutant
  draw (sign-off and seeds 1 to 3) meeting sign-off's bars, coverage 98.7%
  of lines and 98.4% of branches;
- the flow from synthesis to GDS in own Yosys and OpenROAD scripts, one per
  stage with a saved database: synthesis by unit, fixed outline, transform
  engine fenced into band B1, scan, spare clusters with their record, clock
  tree with gate clones, tree buffers at the weakest drive within the slew
  target, band roots in the channel, a shared always-on chain and the SRAM
  branch, wire repair that keeps every clock wire within 300 um, routing, a
  four-session timing ECO on extracted parasitics with routed skew and
  test-tree trim and hold mending after repair, antenna rounds after each
  detailed route that put diodes on nets over the limit, a
  last-fix stage that strengthens the weak drivers of every path under
  0.15 ns and buffers every output within 1% of its capacitance limit, an
  SRAM's included, final database, GDS and the hand-off views (`make
  handoff`) with the spare list;
- antennas: run-time SRAM views whose input gate areas allow for the
  macro's own wire, so that the flow's checks and repairs and sign-off's
  antenna check judge an SRAM input with it, a diode beside every SRAM
  input and every gate that an SRAM output drives, and `make
  antenna-gds` on the GDS (R33: no marker; its three bad inputs fail);
- the goals of release 1.4, met in release 1.6: setup +0.066 ns against
  +0.040 ns, hold +0.036 ns against +0.020 ns, `clk` skew 0.379 ns at
  slow against the limit of 0.55 ns, insertion 3.851 ns against 4.03 ns
  (R33);
- the power goal of 33.0 mW (31.98 mW) and the idle ratio (7.47%);
- the own checks: approved cells, floorplan and layers, scan shift
  simulation with reset assertions, reset simulation, idle-to-load power
  ratio with its breakdown by clock branch (spares as a group of their
  own), the clock-tree check in every mode with the insertion limit and
  the hold buffers counted by the mark of the step that inserted them, the
  spare-cell check with its 15 bad inputs, the constraint check with the
  spare flops' tied clock pins counted apart, model read-back, pin access,
  flat timing of the hand-off set, the correlation with sign-off, and the
  antenna check on the GDS;
- the kit's extra DRC rules, run once on release 1.3 (D1: none flagged),
  on R24's final database (D2), on release 1.4's final files (D3, on R26's
  build, equal to R27's), on release 1.5's (D4, on R28's build, equal
  to R29's) and on release 1.6's (D5, on R33's): no marker in any deck.

Open:
- Mutant survivors of the sign-off draw, 24, 93 and 95, and survivor 104
  of seed 1 are shown in `doc/verification.rst` to be unkillable at the
  ports, as are 10 survivors of the draws of seeds 2 and 3; the reasoning
  rests on the structure (for 24, a reset stage one cycle late inside
  `rst_n`), the macro's write-through (104) and trace comparisons, not on
  a proof.
- The reset-domain crossing of the FIFO's write pointer into the read side
  under `fe_rst_n` is safe by the order of two paths (the write side's
  reset synchronizer and tree against one wire to the read side's
  synchronizer), argued in the block specification and not timed; a
  symbol whose last sample is still in the FIFO when `fe_rst_n` falls is
  abandoned without a count, which the interface specification allows.
- Sign-off's power check on an unrouted database stops at extraction
  ("extraction found no routed net"); `make power-estimate` stands in.
- Sign-off's timing sessions read the kit's standard-cell Liberty, revision
  0.1.4, which the configuration names for every corner (as in release
  1.2).
- The four ECO sessions time the nets they change on estimates, and
  closure rests on the last fix, not on the ECO's own figure (R33: the
  last fix read +0.002 ns on the extraction of the ECO database and ended
  at +0.066 ns).
- The antenna check on the GDS is stricter than the kit's deck in one
  point only (a diode or driver counts from the metal that joins it); the
  kit's own antenna deck was not run on release 1.6's GDS. The flow's
  margin for an SRAM input rests on the macro's LEF figure
  (`ANTENNAMAXAREACAR`); on the one pin that failed in R30, the GDS read
  236.8 against 174.8 of block wire to OpenROAD's checker plus 61.6
  stated (236.4). The other pins' figures were not measured apart.

## Release 1.6

Release 1.6 repairs an antenna fault of release 1.5's layout that sign-off
did not show, and lays the block out anew from the same RTL. Function,
ports, clocks, memories, outline, cell list, spare cells and every target
are release 1.5's. What changed, each with its run in
`runs/release_1_6.rst`:
- OpenROAD's antenna checker reads an SRAM input's gate area but not the
  ratio that the macro's own wire takes on Metal2 (`ANTENNAMAXAREACAR`,
  3.2 to 82.4 of the limit of 200), so the flow and sign-off judged a net
  into an SRAM by the block's wire alone. On release 1.5's layout (R30),
  `tone_addr[4]` into `u_tone_memory`'s `A_ADDR[4]` read 174.8 to the
  checker and 236.8 on the GDS, its diode joined to the net only on
  Metal3. The flow now reads run-time copies of the SRAM LEFs
  (`flow/sram_views.py`) whose input gate areas are scaled by
  (200 - own ratio) / 200, and every antenna check and repair, sign-off's
  check of the final database included, allows for the macro's wire;
- antenna rounds after each detailed route of the ECO and the last fix put
  diodes on nets over the limit and route again; the ratio margin scales
  only the cut layers' partial ratios, since the kit's metal rules are
  cumulative, so a metal net just under 200 to the checker stays as it is
  and the check on the GDS holds the result (R30: a clock gate's enable
  at 199.95 to the checker, 200.9 on the GDS);
- `make antenna-gds` runs the kit's antenna deck, derived at run time so
  that a diode or driver counts only from the metal that joins it, on the
  final GDS with the SRAMs' drawn metal and gates, and fails on any
  marker; `make signoff` runs it beside the rest. R30's GDS fails it (20
  markers on 4 gates); CI checks the derivation and three bad inputs;
- the last fix takes every output within 1% of its capacitance limit, an
  SRAM's too, and scans again after its resizing: the trial R31 had failed
  sign-off on `u_fft_bank1`'s `A_DOUT[1]` (64.01 fF against 64), which the
  scan had left to OpenSTA's tolerance.

The release run R33 is one clean checkout of 2138859 with an empty build
folder. `make gds` took 66 min 7 s, with CI and trial T1 running beside
it for part of the time. Then `make
signoff SIGNOFF_FLAGS=--record` passed (sign-off 29 passed, every own
check, the GDS antenna check with no marker; 33 min 32 s), with `make
test-clock-tree-checks` (every one of 12 bad inputs fails) and `make
drc-extra` (D5: no marker, 21 min 16 s) beside it; `make handoff` (PASS,
10 min 40 s); `make test-handoff-checks` (every one of 11 bad inputs
fails), `make correlate` (PASS, 12 figures) and `make picture` beside each
other; and `signoff run signoff/impulse_canceller.toml --release`, which
ended `SIGNOFF PASS impulse_canceller: 30 passed` (frozen, rebuilt, levels
and faults have nothing to judge; the record check passed 20 of 20 against
the checkout's renewed `runs/signoff.csv`, committed after it). `make
eco-coincidence` and `make front-split`, which read the RTL alone, passed
in CI at 2138859 and were not run in R33's checkout.

Release 1.6's setup margin is +0.066 ns against release 1.5's +0.152 ns:
the new layout's last fix met its ECO database at +0.002 ns and ended at
+0.066 ns, above the goal of +0.040 ns. R31, with the SRAM views alone,
ended at +0.067 ns, so the drop came with them, through a layout that
changed from the global route on (one more net repaired there); which
paths moved was not traced.

## Release 1.5

Release 1.5 repairs two RTL faults of release 1.4 and the count of hold
buffers, and lays the block out anew. Function, ports, clocks, memories,
outline, cell list, spare cells and every target are release 1.4's. What
changed, each with its run in `runs/release_1_5.rst`:
- `fe_rst_n` cleared the FIFO's read side, `filling` and the sample index
  at once, and that state feeds registers that only `rst_n` resets (the
  write request and `target`). A reset falling just before the capture of
  a symbol's 512th sample could split that capture and part `target` from
  the sequencer's pointer until `rst_n`. `reset_sync` now has a request
  input that asserts on the second clock edge, and `u_fifo_read_reset`
  takes `fe_rst_n` there, so the read side changes only at `clk` edges; the
  block specification lists the reset-domain crossings that remain;
- `a_soft_held` and `a_cancel_latency` used `$past` on a clock that the
  root gate stops during `rst_n`, and fired at the first access after a
  reset; they now read history registers that `rst_n` clears;
- `make front-split` forces each split of that capture in a wrapper around
  the bench (two of the three splits fail on the RTL of release 1.4), and the reset_core run
  ends with `rst_n` while a soft word waits, which sign-off's bench check
  failed on the RTL of release 1.4;
- every hold step (global-route repair, tree stage, scan-path repair and
  each ECO session, its endpoint buffers included) marks the buffers it
  inserts, and the clock-tree check counts the marks and fails on a buffer
  named as a hold buffer without one; the former check counted the
  resizer's names alone and missed the ECO's endpoint buffers;
- the interface specification gives the bounds and rules that it had left
  open, and the block specification says when a symbol is complete.

R28, the first clean build (dec2a01), passed sign-off's 29 checks, but its
clock-tree check failed: the hold repair after global routing had left 15
buffers unmarked. The release run R29 is one clean checkout of b0c6ee0 with
an empty build folder, driven step by step with no other make in that
folder; its final DEF, netlist and synthesized netlist equal R28's. After
`make gds` (62 min 18 s) the checkout moved to 6aee5ea (the bench's two
tests, the front-split target and their documents). In turn: `make signoff SIGNOFF_FLAGS=--record` (PASS: sign-off 29
passed, and every own check; 31 min 46 s), `make handoff` (PASS, 11 min
57 s), `make test-handoff-checks` (every one of 11 bad inputs fails), `make
test-clock-tree-checks` (every one of 12 fails), `make correlate` (PASS, 12
figures), `make picture`, `make eco-coincidence` (PASS), `make
front-split` (PASS, 3 of 3 splits) and `signoff run
signoff/impulse_canceller.toml --release`, which ended `SIGNOFF PASS
impulse_canceller: 30 passed` (frozen, rebuilt, levels and faults have
nothing to judge; the record check passed 20 of 20 against the checkout's
renewed `runs/signoff.csv`, committed after it). The GDS equals R28's but
for the time stamps of its library and cell records.

No metal-only change was made. The repair would likely have fitted one
(the reset and data pins of the read side's reset synchronizer rewired, no
spare cell needed), but the block was laid out anew from its RTL, so that
the netlist, sign-off's equivalence and the hand-off views follow the RTL
directly; the spare cells stay unused. The metal-only path of release 1.4
(`make spare-trial`, run T1) stays in the tree outside the build and CI
and runs at the current commit on a final database.

## Release 1.4

Release 1.4 is revision 2 built in full as the tape-out base, with spare
cells for a metal-only change after masks and the clock and hold margins
that release 1.2's closure had used up won back. Function, ports, clocks,
memories, outline, cell list and every target of the specification are
release 1.3's. What changed, each with its run in `runs/release_1_4.rst`:
- revision 2 is in `rtl/`, with its model and bench; the release-1.3 ECO
  level (`eco/`, its configuration and the margin comparison) is retired
  from main and builds at commit 696ef69;
- synthesis maps each unit with ABC on its own and flattens after (runs S1
  to S7): revision 2 then changes 20 cells of the register file and no
  other unit, where the flat mapping of release 1.2 moved 665 cells all over
  the transform engine; the cost is 517 cells (0.85% of cell area);
- 45 clusters of spare cells (a scan flop with reset, two inverters, two
  NAND2, two NOR2, a NAND2B, an AND-OR invert, XOR2, XNOR2, a 2:1 mux, a
  buffer, tie-high and tie-low) on a 9 x 5 grid, created after scan
  stitching, tied low through their own tie cells, outputs open, fixed and
  dont_touch; 855 cells, 10,369 um2, 1.51% of the standard-cell area of
  the final layout (R27), 0.13 uW of leakage at the typical corner and no
  dynamic power in R27's breakdown; `make check-spares` holds the final database to
  the record of their insertion, and `make handoff` lists them;
- the clock tree: clusters of cloned gates wider than 600 um are halved
  (R20's ten latest registers hung on one 646 um clone); a clock wire split
  whose point falls in a macro halo moves to the nearest point outside
  every halo (until R25 it went to the macro's far side, 870 um from its
  driver); the ECO repairs hold to 0.05 ns, keeping the setup margin in
  `func`, and setup to 0.15 ns; the clock-tree check's skew limit is
  0.55 ns and it fails on a `clk` mean over 4.03 ns at slow;
- the last fix reads up to ten paths an endpoint under 0.15 ns on the
  extraction, gives their weak buffers and inverters drive 4 and their
  slow two-input gates drive 2, and buffers slow XOR and XNOR outputs,
  which the approved list has at drive 1 only (trial F1 on R24's ECO
  database: +0.024 to +0.196 ns); setup of +0.040 ns and hold of
  +0.020 ns are goals of the sign-off configuration;
- the kit's extra DRC rules run from `signoff/impulse_canceller_extra.toml`
  (`make drc-extra`): none flagged on release 1.3 (run D1, 18 min 42 s);
  on R24's final database (run D2) and on R26's, equal to R27's (run D3),
  no marker in any deck;
- the metal-only path was tried once on a copy of R24's final database
  (`make spare-trial`, run T1): a spare buffer wired in front of a
  register input changed three nets on Metal1 to Metal3 and Via1 and Via2
  only, with components, pins and special nets unchanged; its sign-off run
  passed 29 checks, frozen among them (base layers, placement, pins and
  outline kept), and ended `SIGNOFF FAIL` on the setup goal, the layout's
  own +0.024 ns, and on the record check, which has no row for the trial's
  configuration;
- the bench answers the survivors of the mutant draws of seeds 2 and 3 and
  survivor 98 of seed 1 (ABANDON_COUNT past 2,048), and every draw meets
  sign-off's bars (`doc/verification.rst`);
- a fresh review of the spare-cell and clock plan found four serious and
  four minor faults (DR-35 to DR-42), each settled by a named check or run.

The first release run, R23 (one clean checkout of ad97acc), failed
sign-off on setup (-0.021 ns) and capture hold (-0.010 ns). R24 ran the
ECO, last-fix and final stages again on R23's routed database with two
fixes and R25 repeated it from a clean checkout: timing passed, but setup
(+0.024 ns) missed its goal and one clock wire ran 887 um. R26, a clean
checkout of af8ff4e with the wire repair and last-fix changes, passed every
check but the goals check, which failed only on the pending row of the
setup goal, since met. The release run R27 is one clean checkout of
1d2a5c1 with an empty build folder, driven step by step with no other make
in that folder; its final DEF, netlist, synthesized netlist and GDS equal
R26's byte for byte. In turn: `make gds` (68 min 42 s, with CI and D3 running
in other folders beside it), `make signoff SIGNOFF_FLAGS=--record` (PASS:
sign-off 29 passed, and every own check; 30 min 41 s), `make handoff` (PASS,
10 min 51 s), `make test-handoff-checks` (every one of 11 bad inputs
fails), `make correlate` (PASS, 12 figures), `make picture`, `make
eco-coincidence` (PASS) and `signoff run signoff/impulse_canceller.toml
--release`, which ended `SIGNOFF PASS impulse_canceller: 30 passed`
(frozen, rebuilt, levels and faults have nothing to judge; the record
check passed 20 of 20 against the checkout's renewed `runs/signoff.csv`,
committed after it). The GDS differs from R26's only in the time stamps
of its library and cell records.

## Release 1.3

Release 1.3 is revision 2: IRQ_STATUS bit 2, ABANDON (RW1C, set in the core
cycle in which ABANDON_COUNT counts), IRQ_ENABLE bit 2 to let it onto
`irq`, and ID bits 15:8 reading 2. Ports, clocks, memories, the other
registers, throughput and latency are release 1.2's. The text below
describes it at its commit, 696ef69, where it builds as it says. It was
made as chip teams make a change once a block's layout is frozen:
- `rtl/`, `constraints/`, `flow/`, `design.json` and
  `signoff/impulse_canceller.toml` stay as release 1.2's, so `make gds`
  rebuilds release 1.2's database; in runs R16, R19 and R20 its final
  DEF and netlist equal R15's byte for byte (`runs/eco_1_3.rst`);
- every change lives in `eco/`: patches of the RTL, the model, the
  testbench and the design view, which make applies to copies under
  `build/impulse_canceller_eco1/src`, and the scripts that patch release
  1.2's final database (`make eco`): the patch found by query and written
  by hand (11 cells: two registers and nine gates, six pins moved, no cell
  removed), its placement in free sites with every start cell locked and
  its incremental global route, detailed routing and antennas, timing
  repair in each mode (none was needed), final views and GDS;
- the ECO is signed off as its own configuration,
  `signoff/impulse_canceller_eco1.toml`, with the same limits, the patched
  views, the resynthesized patched RTL as `files.synth`, and a `[frozen]`
  table on release 1.2's final database that keeps ports, pins, pin order,
  outline, placement and clock tree, except the two new clock sinks;
  its goals hold the extent to no cell moved, at most 20 added and none
  removed;
- the plan's ECO section (`doc/plan.rst`, "Revision 2 ECO"), its review
  (DR-31 to DR-34 in `doc/design_review.rst`), the interface
  specification's new bit and revision, and the integration notes'
  "Revision 2" say what changed, how far and why no spare cells were there
  to use;
- the patched bench adds the revision-2 cases to the existing twelve runs,
  and `make eco-coincidence` shows that the bench's sweep reaches a
  clearing write in an abandon's own core cycle (`doc/verification.rst`,
  "Revision 2 (ECO) tests").

The release run R20 is one clean checkout of commit 75d551f, cloned anew,
with an empty build folder and no other make in that folder while it ran.
In turn, `make gds` rebuilt release 1.2's database (final DEF, netlist and
synthesized netlist equal to R15's byte for byte), `make eco` made the
ECO's (equal to R19's byte for byte, no timing repair needed),
`make -j2 signoff SIGNOFF_FLAGS=--record` passed both levels, every own
check and the ECO's comparison with its base, and rewrote
`runs/signoff.csv` unchanged; `make handoff` wrote and read back release
1.3's views and `make test-handoff-checks` saw all 11 bad inputs fail;
`make correlate` and `make eco-coincidence` passed; and the release runs
ended `SIGNOFF PASS impulse_canceller: 30 passed` (frozen, rebuilt, levels
and faults have nothing to judge) and `SIGNOFF PASS impulse_canceller_eco1:
31 passed` (rebuilt, levels and faults have nothing to judge). Every figure
that sign-off printed equals that of R19, the first release run, whose
checkout had moved from 0001ead to d100667 after `make signoff` stopped at
once on a Makefile fault (`runs/eco_1_3.rst` has both runs' steps and
times). The commits after 75d551f change only documents and records.

At that commit `make signoff` signs off both levels, release 1.2's and
the ECO's, with their own checks, and then holds the ECO to its base: idle
power no higher, and every setup and hold slack by mode and corner and the
`clk` skew within 2 ps. `make handoff` and `make correlate` work on the
ECO's database there.

## Release 1.2

Release 1.2 lowers the sustained-load power from 39.17 mW (release 1.1's
layout judged on the kit's Liberty, run R13) to 32.18 mW, against the
specification's new goal of 33.0 mW, at the same clock, function,
throughput, outline and cell list, and signs the block off on the Liberty
that the flow, the ECO and the hand-off read. Each step is recorded with its
run in `runs/power_1_2.rst`:
- sign-off reads the kit's Liberty (standard cells 0.1.4 and the kit's SRAM
  views), named for the three corners and each SRAM in the configuration;
  run R13 re-judged release 1.1 on it (setup +0.025 ns, 39.17 mW), and
  `make correlate` now compares one Liberty with itself (every slack equal,
  `runs/correlation_r13.rst`);
- the power tables by unit, class, clock branch, tree level, gate, register
  bank and SRAM port (`make power-analysis`, `runs/power_analysis_r13.rst`)
  and the plan's measures P-1 to P-7 with their trials at the clock-tree
  stage (`make power-estimate`); the review of the plan added DR-25 to
  DR-30;
- P-1: the tree builder's buffers, which it left at drive 16, are resized
  to the weakest drive that keeps the slew at their loads within 0.15 ns at
  slow (5.34 mW at the tree stage);
- P-2: a pipeline clock gate in the transform engine, open only while a
  token is in its pipeline, for the token index, twiddle, butterfly,
  multiplier and delay registers (2.30 mW at the tree stage);
- the ECO, the last fix and the final report read the extraction ahead of
  the constraints, as sign-off does, and the test-mode hold sessions load
  the fast corner alone; the last fix also takes loads within 1% of their
  capacitance limit (both found on the routed trial R14);
- the shift and capture resolved constraints are compared port by port with
  the block's own, shift-mode models are delivered, and the model read-back
  compares reset recovery and removal and the scan ports.

The release run, `signoff run signoff/impulse_canceller.toml --release`
on R15's build at commit c6da56f, ends
`SIGNOFF PASS impulse_canceller: 30 passed` (frozen, rebuilt, levels and
faults have nothing to judge; the record check passes against
`runs/signoff.csv`, renewed by `make signoff SIGNOFF_FLAGS=--record` on the
same build). `make signoff`'s whole run, `make handoff` and
`make correlate` ran in the same checkout. `make signoff`'s own checks were
run by their recipe commands on R15's final files, after a mistaken
`make picture THREADS=2` had rebuilt the folder's earlier stages; the final
database, GDS, netlist and SPEF were not touched (`runs/power_1_2.rst`).
The commits after c6da56f change only documents, records and the script
that writes the power tables. The figures of release 1.2 come from that
build and those runs, and R19 and R20 gave them again.

## Release 1.1

Release 1.1 is run R11 (above). It fixes the findings of integrating
release 1.0, each recorded with its run in `runs/release_1_1.rst`:
- the delivered SPEF now times clean: the two extractions were already
  equal at slow, the flow's fast-corner SPEF held 10.7% too little
  capacitance (fixed), and the rest of the 0.22 ns was the Liberty revision;
  the ECO closes on the kit's Liberty by sizing weak drivers, since its
  repair read new nets optimistic, and the hand-off set timed flat has
  setup and hold of 0 or more in every mode at both corners;
- late and early timing models per corner that are never optimistic by more
  than 5 ps, with a read-back table (`runs/model_readback_r11.rst`);
- scan capture is a third sign-off mode, timed in the ECO too;
- the resets are held inactive by case analysis in shift and capture, the
  scan-shift simulation asserts it and compares only `scan_out`, and the
  exceptions table is redone (`runs/exceptions_r11.rst`);
- the two skew measures agree (0.548 ns): the own check now measures all
  three modes, and the tree's test-input chains and the routed skew were
  corrected, not the measure;
- design review rows DR-19 to DR-24 are settled (DR-20 without a change);
- the abstract cuts each pin out of its layer's obstruction, and every pin
  is reachable;
- mutant 103 is caught at 128 us by the `detector` run.

The release run, `signoff run signoff/impulse_canceller.toml --release` on
R11's build at commit b235e50, ends
`SIGNOFF PASS impulse_canceller: 30 passed` (frozen, rebuilt, levels and
faults have nothing to judge; the record check passes against
`runs/signoff.csv`, renewed by `make signoff SIGNOFF_FLAGS=--record` on the
same build). `make signoff` and `make handoff` ran in the same checkout at
commit 803c0a8. The commits between 6529550 and those change only
documents, records and checks that run after the layout. The figures of
release 1.1 come from that build and those runs.

## Release 1.0

Release 1.0 is run R8, built by `make gds` at commit 3194941 from a clean
checkout. In the same checkout, moved on to commit ee9b903 (which only
empties `signoff/pending` and relabels a report script) while the build ran,
`make signoff` passes (the whole sign-off run and
every own check), `make handoff` writes and reads back the hand-off set, and
`signoff run signoff/impulse_canceller.toml --release` ends
`SIGNOFF PASS impulse_canceller: 30 passed` (frozen, rebuilt, levels and
faults have nothing to judge; the record check passes against
`runs/signoff.csv`). The block is signed off at the specification's targets,
its routed netlist holds only approved cells, and its idle-to-load ratio is
7.04% on the idle and sustained bench runs. The tool notes that the kit's
extra rule decks were not run for a block of over 10,000 cells. What stayed
open then is settled by release 1.1. The release run's lines are in
`runs/release_1_0.rst`, and its layout picture is `runs/route_8.png`.

## RTL freeze and outline

The RTL in `rtl/` is frozen. It was frozen at commit 7773064, changed in
release 1.2 for the transform-engine pipeline gate (commits 05ea3c5 and
337cff1), and holds revision 2 since release 1.4: the ABANDON interrupt
and revision 2 of ID, which release 1.3 had carried as a patch applied to a
copy and as an ECO on release 1.2's database. Release 1.5 changed it at
commit 80498aa for two failing tests: the forced splits of `make
front-split`, in which `fe_rst_n` at a symbol's last sample parted the
receive-buffer pointers (`reset_sync`, `impulse_canceller`), and the
reset_core run, in which `a_soft_held` fired after `rst_n` (assertions of
`equalizer` and `impulse_detector`). A later RTL change needs a reason from
a report, a review or a failing test. Coverage of the frozen RTL is 98.7%
of lines and 98.4% of branches (limit 90%).

At 54% starting utilization the netlist frozen at 7773064 (606,703 um2 of
standard cells, 789,637 um2 of macros) gave a die of 2,046.72 x 1,364.58
um, that is 2,792,913 um2 (2.793 mm2), with a core of 1,986.24 x 1,304.10
um. This outline is now fixed in the flow's settings and is the
specification's goal for `die_area_um2`; the flow checks that a
synthesized netlist starts between 50% and 58% in it (54.3% for revision
2 synthesized by unit).

## Use

The test command is `bash .ci/run`, which runs `make ci`: the sign-off
groups lock, design, bench, coverage and mutants, `make eco-coincidence`
and `make front-split`, beside the flow through placement with its checks
(the spare-cell check on the placed database among them) and their bad
inputs (the antenna check's among them), and `signoff run --early` on the
placed database. It took 11 to 33 minutes on a clean clone (32 min 18 s at
35b0434, 20 min 33 s at 2138859).

| Command | What it does |
|---|---|
| `make place` | synthesis (ABC by unit), floorplan, power grid and placement with the spare cells in `build/` |
| `make gds` | clock tree, routing, timing ECO, last fixes, final database and GDS |
| `make signoff` | the whole `signoff run`, then the idle power run, the ratio and the power breakdown by clock branch, the routed cell, floorplan and scan checks, the clock-tree check in three modes at both corners, the spare-cell check, the reset simulation and, beside them, the antenna check on the GDS; it fails if any part fails (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make antenna-gds` | the kit's antenna deck on the final GDS, the SRAMs' metal and gates included, derived at run time so that a diode or driver counts only from the metal that joins it; each marker is named by its gate's instance and ratio, and any marker fails (about 10 minutes) |
| `make handoff` | GDS, LEF, late and early Liberty models of func and shift (one corner a session), netlist, SPEF, resolved SDC for each mode and corner, the cell-list script and the spare-cell list in `build/impulse_canceller/handoff`; then the models read back beside the flat block (resets and scan ports included), the pin access of the abstract, and the hand-off set timed flat in every mode and corner with every port's slack against the block's own constraints |
| `make correlate` | after `make signoff`: the flow's extraction against sign-off's net by net, and the final database timed on the kit's Liberty and on the files that sign-off's timing sessions read, against sign-off's figures |
| `make check-spares`, `make test-spare-checks` | the spare cells of a database (`SPARE_DATABASE`, the final one by default) against the record of their insertion: kinds, ties, open outputs, no clock net or chain, reach, units; and the check's 15 bad inputs |
| `make drc-extra` | sign-off's DRC with the kit's extra rules on the final layout (`signoff/impulse_canceller_extra.toml`) |
| `make spare-trial` | a metal-only trial on a copy of the final database: a spare buffer wired into a net, incremental routing, the layers that changed, and sign-off with base layers, placement, pins and outline frozen |
| `make eco-coincidence` | the bench's resync run on the RTL in a wrapper that counts clearing writes of ABANDON in an abandon's own core cycle; it fails if there is none |
| `make front-split` | the bench's front_split test in a wrapper that drives `fe_rst_n` low just before the capture of a symbol's 512th sample and splits that capture three ways, with the RTL assertions on; it fails unless every later symbol is processed in order (`RTL_FILES=` runs it on other RTL) |
| `make power-analysis RUN=name` | after `make signoff`: power tables by class, tree cell, level, branch, gate, register bank, unit and SRAM port from sign-off's instance power and activity |
| `make power-estimate STAGE=5_cts` | the same tables for an unrouted stage, on the activity that sign-off's power check simulates there and placement parasitics |
| `make test-clock-tree-checks`, `make test-handoff-checks` | the bad inputs of the clock-tree and hand-off checks, on a built tree stage and hand-off set |
| `make picture` | the layout picture by unit, with each spare cluster ringed |

Release 1.3 (revision 2 as an ECO on release 1.2's database) builds at its
commit 696ef69 with `make gds`, then `make eco`, `make -j2 signoff` and
`make handoff`; its `eco/` scripts, its ECO configuration and the margin
comparison against release 1.2 were retired from main in release 1.4,
since the RTL they patch is no longer release 1.2's.

Stages run at fixed thread counts (4, and 8 for routing and the ECO) so
that a run repeats exactly (R12 repeated R11's final DEF and netlist byte
for byte), and a stage is redone when the content of its inputs changes.
The thread count is part of each stage's key, so `THREADS=` or
`ROUTE_THREADS=` on make's command line in a built folder rebuilds it.
OpenROAD reads a stage's script as it runs, so a script must not be
edited while its stage runs (R21 stopped so). Run times vary between
machines by nearly a factor of two. `make gds` from
an empty build folder took 51 to 61 minutes here (R10, R12, R16, R19, R20),
61 to 69 minutes with the flows of releases 1.4 to 1.6 and other runs
beside it (R26 to R31, R33) and 93 minutes in a release check of release 1.0; `make eco` took 10 minutes;
`make signoff` took 20 to 46 minutes for one level, most of it the DRC
deck, and 29 minutes for both with `-j2` (R19, R20); `make handoff` about 7
minutes and a release run 9 to 15.

The project needs these installed tools: `signoff` (the project's sign-off
command), Yosys with `read_slang`, OpenROAD, KLayout with its Python module,
Verilator, Icarus Verilog, Python 3 with NumPy, GNU make, and the IHP SG13G2
kit in `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model |
| `tb/` | self-checking testbench |
| `constraints/` | SDC for the functional, shift and capture modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `scripts/` | approved-cell list, checks, layout picture, CI driver |
| `signoff/` | the block's sign-off configuration, its variants with the kit's extra DRC rules and for the metal-only trial, the specification's limits and the open items |
| `doc/` | specification and integration notes (reStructuredText) |
| `runs/` | table and records of the flow runs, `signoff.csv` from the whole run |
| `tests/` | bad inputs on which the project's own checks fail |
