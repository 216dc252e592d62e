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

![Routed layout of release 1.3, run R20, with the ECO's new cells ringed](runs/eco_1_3.png)

The picture is the routed design of run R20, the release run of release
1.3 (flip-flops and clock gates coloured by unit, other cells grey, macros
outlined, the 11 cells of the revision-2 ECO ringed in black). Release 1.3
is revision 2 of the block: IRQ_STATUS and IRQ_ENABLE gain bit 2, ABANDON,
and ID reads revision 2. It is made as an ECO on release 1.2's routed
database, which `make gds` rebuilds unchanged, and it is signed off as its
own configuration, `signoff/impulse_canceller_eco1.toml`. R20 is one clean
checkout of commit 75d551f with an empty build folder, in which `make gds`,
`make eco`, `make -j2 signoff SIGNOFF_FLAGS=--record`, `make handoff`,
`make correlate` and the release runs of both configurations ran in turn,
with no other make in that folder. See "Release 1.3" for the verdicts.

## Targets and results

The figures come from run R20, the release run of release 1.3, made in
one clean checkout of commit 75d551f, and are those of the ECO's
configuration unless a row says otherwise; R20's run of release 1.2's
configuration gave every figure of R15 again, and every figure of the ECO
equals that of the earlier run R19. `runs/runs.rst` holds the table of runs
and their records, and `runs/eco_1_3.rst` the record of R16 to R20 with the
figures of release 1.2 beside the ECO's.
"Sign-off" is the whole `signoff run`; "own" is a project script that
`make signoff` or `make handoff` runs on the final database.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, setup | 115 MHz (8.695 ns), 5% OCV, every mode and corner | +0.040 ns worst (func, slow corner); shift +4.120 ns; capture +24.111 ns | sign-off R20 |
| Hold | 0 ns, every mode and corner | +0.007 ns worst (capture, fast corner); func +0.031 ns; shift +0.017 ns | sign-off R20 |
| ECO margins | every slack by mode and corner, and `clk` skew, within 2 ps of release 1.2's | 19 figures within 2 ps (largest loss 0.05 ps, capture hold at fast) | own `compare_margins.py` R20 |
| ECO extent | no start cell moved, at most 20 cells added, none removed | 11 added (two registers, nine gates), 0 removed, 0 resized, 0 moved; 12 antenna diodes; 58 nets rerouted; ports, pins, pin order, outline, placement and clock tree kept | sign-off frozen and goals R20 |
| ECO logic | the patched database equals the resynthesized revision-2 RTL | equivalence passes | sign-off R20 |
| Sustained power | at most 33.0 mW (typical corner, workload load window) | 32.18 mW: clock tree 8.18, registers 11.05, logic 6.36, SRAMs 6.59 (release 1.2: 32.18) | sign-off R20 |
| Idle power | at most 15% of full load, and no more than release 1.2's | 7.70% (1.9716 mW of 25.60 mW of standard cells); 1.97155 mW against release 1.2's 1.97159 mW | own `check_idle_power.py` R20 |
| Symbol latency | 6,600 cycles | 6,045 cycles (worst of 5 symbols, bus saturated) | sign-off bench R20 |
| Cells | about 32,000 | 33,092 synthesized from the revision-2 RTL (release 1.2: 32,427); 44,421 placed cells with buffers, clock tree, ties and diodes | sign-off R20 |
| Transform word length | 12 to 14 bits | 12 (already above 32,000 cells at 12) | synthesis |
| Outline | die area at most 2,793,000 um2 (outline of RTL freeze) | die 2,046.72 x 1,364.58 um (2,792,913 um2), 56.8% utilisation | sign-off goals R20, own floorplan check |
| Pin edges, macro orientation, halos | plan's floorplan | 101 items pass on the final database | own `check_floorplan.tcl` R20 |
| Layers | Metal1 to TopMetal1 | no shape on TopVia2 or TopMetal2, routed wires included | own R20, sign-off routing |
| Clock uncertainty, port budgets | 3% of each period for setup, 50 ps for hold; 16 / 3.9 / 10 and 9 ns; capture 20 ns | in the SDC; `sdc` and `clocks` pass; port skew 0.152 ns | sign-off R20 |
| Routing, DRC, LVS, antennas | no violation, no waiver | 0 router markers; DRC, LVS and antenna checks pass | sign-off R20 |
| Slew, capacitance, fanout | Liberty and SDC limits | pass at every corner; clock-pin slew 100.3 ps at typical | sign-off R20 |
| Static IR drop | 3% per rail | 0.05% (ideal supplies at the TopMetal1 pins) | sign-off R20 |
| Hold buffers | under 8% of cell area | 0.82% (5,480 um2) | own `check_clock_tree.tcl` R20 |
| SRAM clock advance | 0.9 to 1.2 ns before the register mean, slow corner | 1.098 to 1.159 ns at slow; 0.467 to 0.506 ns at fast | own R20 |
| Register clock skew, `clk` | project's own limit 0.6 ns, every mode | 0.600 ns at slow, 0.261 ns at fast, in all three modes (sign-off's `clock_skew_ns` 0.5998 ns) | own R20, sign-off R20 |
| Test trees in shift and capture | within 0.1 ns of the `clk` mean (own) | `hclk` +0.020 ns, `fe_clk` -0.005 ns at slow | own R20 |
| Clock wires | within 300 um of their driver (own) | longest 296.3 um over 2,778 clock nets | own R20 |
| Clock insertion, `clk` | none stated | mean 4.030 ns at slow, 1.681 ns at fast | own R20 |
| Approved cells only | 0 others in the routed netlist | 0 others | own `check_cells.py` R20 |
| Bench, coverage, mutants | sign-off bars, coverage 90% | 12 runs pass with the revision-2 cases; lines 98.7%, branches 98.3%; mutants 100% and 85% | sign-off R20 |
| Clearing write against an abandon | the bench's sweep reaches the abandon's own core cycle | 8 of 83 clearing writes, ABANDON set after each | own `make eco-coincidence` R20 |
| Gate simulation, equivalence, RTL match | sign-off | pass on the routed netlist | sign-off R20 |
| Crossings, structure | sign-off | pass on the routed netlist | sign-off R20 |
| Scan chains | 8, balanced within one flop | 559 x 7 and 558 x 1; shift simulation passes through every chain of the routed netlist, resets high at every shift edge | own `make scan-sim` R20 |
| Control outputs after reset | never unknown | none X or Z in a four-state Icarus run of the revision-2 RTL at minimum reset lengths | own `make reset-sim` R20 |
| Timing models | never optimistic against the flat block | func 2,456 figures and shift 888 a corner, none optimistic | own `make handoff` R20 |
| Hand-off constraints | resolved files equal the block's own, port by port | 316 (func), 180 (shift) and 328 (capture) port slacks a corner within 0.05 ps | own `make handoff` R20 |
| Abstract | every pin reachable from outside | 173 signal and 2 supply pins | own `make handoff` R20 |
| Flow against sign-off | same extraction; same slack on the same Liberty within 5 ps | extractions equal net by net; 12 figures within 0.1 ps | own `make correlate` R20 |

## Status

Closed:
- specification, interface specification, unit interfaces, integration
  notes, verification notes and the design review (`doc/`), with the plan's
  revision-2 ECO section and its review (DR-31 to DR-34);
- bit-exact reference model and the self-checking testbench, passing on RTL
  and on the routed netlist, with pipelined AHB-Lite traffic, a second slave
  on the bus, and a faint symbol that catches mutant 103 early; for
  revision 2, their patches with the ABANDON, IRQ_ENABLE, reset and ID
  cases and the clearing-write sweep, and `make eco-coincidence`;
- RTL at full size, frozen (below), with release 1.2's pipeline clock gate
  in the transform engine, and revision 2 as a patch in `eco/`;
- the flow from synthesis to GDS in own Yosys and OpenROAD scripts, one per
  stage with a saved database: fixed outline, transform engine fenced into
  band B1, scan, clock tree with gate clones, tree buffers at the weakest
  drive within the slew target, band roots in the channel, a shared
  always-on chain and the SRAM branch, routing, a four-session timing ECO
  on extracted parasitics (func twice, capture, shift) with routed skew and
  test-tree trim, a last-fix stage, final database, GDS and the hand-off
  views (`make handoff`);
- the revision-2 ECO on release 1.2's database (`make eco`): patch by
  query, placement with every start cell locked, incremental routing,
  antennas, repair by mode, final views and GDS;
- the whole sign-off run of both configurations in three modes, on the
  kit's Liberty (R20), and their release runs, all from one clean
  checkout with an empty build folder (below);
- the power goal of 33.0 mW (32.18 mW), with the power tables by unit and
  class (`make power-analysis`) and the estimate of unrouted stages
  (`make power-estimate`);
- the own checks, on both final databases: approved cells, floorplan and
  layers, scan shift simulation with reset assertions, reset simulation,
  idle-to-load power ratio with its breakdown by clock branch, the
  clock-tree check in every mode (skew, SRAM advance, hold-buffer area,
  wire length, clones, middle-row crossings, test trees); the ECO's idle
  power and margins against release 1.2's; model read-back in func and
  shift with resets and scan ports, pin access, flat timing of the hand-off
  set with its port slacks against the block's own constraints in every
  mode, and the correlation with sign-off, on the ECO's database.

Open, none of which is on the pending list:
- Mutant survivors of the sign-off draw on the revision-2 RTL: 93, 95 and
  110 (110 is release 1.2's 109 renumbered); `doc/verification.rst` shows
  why none can be killed at the ports. The draws of `--seed 2` and
  `--seed 3` miss one bar each on the revision-2 RTL (25 of 30, and 13 of 20
  in control logic), as they do on release 1.2's RTL with its bench; every
  survivor lies on a line that revision 2 leaves unchanged, and the base
  bench is locked, so none was answered with a test.
- No draw places a mutant on the new bits' lines; hand-made mutants on
  them are caught, one of them only by `make eco-coincidence`.
- The register skew of `clk` is 0.600 ns at slow against the project's own
  limit of 0.6 ns, which the base's skew trim keeps with no margin left.
- The kit's extra rule decks are not run by the release for a block of over
  10,000 cells.
- Sign-off's power check on an unrouted database stops at extraction
  ("extraction found no routed net"), tried again with signoff 1.6d on
  R16's clock-tree database; `make power-estimate` stands in.

## Release 1.3

Release 1.3 is revision 2: IRQ_STATUS bit 2, ABANDON (RW1C, set in the core
cycle in which ABANDON_COUNT counts), IRQ_ENABLE bit 2 to let it onto
`irq`, and ID bits 15:8 reading 2. Ports, clocks, memories, the other
registers, throughput and latency are release 1.2's. It is made as chip
teams make a change once a block's layout is frozen:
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

`make signoff` now signs off both levels, release 1.2's and the ECO's,
with their own checks, and then holds the ECO to its base: idle power no
higher, and every setup and hold slack by mode and corner and the `clk`
skew within 2 ps. `make handoff` and `make correlate` work on the ECO's
database.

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

The RTL in `rtl/` is frozen. It was frozen at commit 7773064 and last
changed in release 1.2, whose transform-engine pipeline gate came in
commits 05ea3c5 and 337cff1. Release 1.3 leaves `rtl/` as release 1.2's:
its change, the ABANDON interrupt and revision 2 of ID, is the patch
`eco/rtl.patch`, which make applies to a copy under
`build/impulse_canceller_eco1/src`, and the ECO's scripts put it into
release 1.2's routed database. A later RTL change needs a reason from a
report, a review or a failing test. Coverage of the frozen RTL is 98.7% of
lines and 98.3% of branches (limit 90%).

At 54% starting utilization the frozen netlist (606,703 um2 of standard
cells, 789,637 um2 of macros) gave a die of 2,046.72 x 1,364.58 um, that
is 2,792,913 um2 (2.793 mm2), with a core of 1,986.24 x 1,304.10 um. This
outline is now fixed in the flow's settings and is the specification's goal
for `die_area_um2`; the flow checks that a synthesized netlist starts
between 50% and 58% in it.

## Use

The test command is `bash .ci/run`, which runs `make ci`: the sign-off
groups lock, design, bench, coverage and mutants of release 1.2's
configuration and, on the patched copies, of the ECO's, with
`make eco-coincidence`, beside the flow through placement with its checks
and their bad inputs, and `signoff run --early` on the placed database. It
took 11 to 20 minutes on a clean clone (20 at commit 2414867).

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid and placement in `build/` |
| `make gds` | clock tree, routing, timing ECO, last fixes, final database and GDS of release 1.2's design |
| `make eco` | revision 2: the patched copies (`make eco-sources`), their synthesis by the base's script (`make eco-synth`), and the ECO on release 1.2's final database in `build/impulse_canceller_eco1` (patch and global route, detailed route, repair by mode, final views, GDS) |
| `make signoff` | for release 1.2's level and the ECO's: the whole `signoff run`, then the idle power run, the ratio and the power breakdown by clock branch, the routed cell, floorplan and scan checks, the clock-tree check in three modes at both corners and the reset simulation; then the ECO's idle power and timing margins against release 1.2's; it fails if any part fails (`-j2` runs the two levels side by side; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | from the ECO's database: GDS, LEF, late and early Liberty models of func and shift (one corner a session), netlist, SPEF, resolved SDC for each mode and corner and the cell-list script in `build/impulse_canceller_eco1/handoff`; then the models read back beside the flat block (resets and scan ports included), the pin access of the abstract, and the hand-off set timed flat in every mode and corner with every port's slack against the block's own constraints |
| `make eco-coincidence` | the patched bench's resync run on the patched RTL in a wrapper that counts clearing writes of ABANDON in an abandon's own core cycle; it fails if there is none |
| `make correlate` | after `make signoff`, on the ECO's database: the flow's extraction against sign-off's net by net, and the final database timed on the kit's Liberty and on the files that sign-off's timing sessions read, against sign-off's figures |
| `make power-analysis RUN=name` | after `make signoff`: power tables by class, tree cell, level, branch, gate, register bank, unit and SRAM port from sign-off's instance power and activity |
| `make power-estimate STAGE=5_cts` | the same tables for an unrouted stage, on the activity that sign-off's power check simulates there and placement parasitics |
| `make test-clock-tree-checks`, `make test-handoff-checks` | the bad inputs of the clock-tree and hand-off checks, on a built tree stage and hand-off set |
| `make picture`, `make eco-picture` | the layout picture by unit, of release 1.2's database, or of the ECO's with its new cells ringed |

Stages run at fixed thread counts (4, and 8 for routing and the ECO) so
that a run repeats exactly (R12 repeated R11's final DEF and netlist byte
for byte), and a stage is redone when the content of its inputs changes.
The thread count is part of each stage's key, so `THREADS=` or
`ROUTE_THREADS=` on make's command line in a built folder rebuilds it.
Run times vary between machines by nearly a factor of two. `make gds` from
an empty build folder took 51 to 61 minutes here (R10, R12, R16, R19, R20) and
93 minutes in a release check of release 1.0; `make eco` took 10 minutes;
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
| `eco/` | revision 2: patches of the RTL, model, testbench and design view, and the ECO's scripts on release 1.2's database |
| `scripts/` | approved-cell list, checks, layout picture, CI driver |
| `signoff/` | sign-off configurations of release 1.2's design and of the ECO, the specification's limits and the open items |
| `doc/` | specification and integration notes (reStructuredText) |
| `runs/` | table and records of the flow runs, `signoff.csv` from the whole run |
| `tests/` | bad inputs on which the project's own checks fail |
