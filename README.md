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

![Routed layout, run R11](runs/route_11.png)

The picture is the routed design of run R11, the release run of release 1.1
(flip-flops and clock gates coloured by unit, other cells grey, macros
outlined). R11 is `make gds` from an empty build folder at commit 25361d6
through routing, with the ECO and the later stages redone at commit 6529550
in the same folder; a clean `make gds` at 7147937 (run R12) gave a final DEF
and netlist identical to R11's. On R11 the whole `signoff run`, in the
three modes at every corner, ends `SIGNOFF PASS` (29 checks passed; frozen,
rebuilt, levels, faults and record have nothing to judge), every own check
of `make signoff` passes, `make handoff` and `make correlate` pass, the
release run ends `SIGNOFF PASS` with 30 checks, and `signoff/pending` is
empty. The block is signed off; see "Release 1.1".

## Targets and results

The figures come from run R11 unless a row says otherwise; `runs/runs.rst`
holds the table of runs and their records, and `runs/release_1_1.rst` the
record of R9 to R12. "Sign-off" is the whole `signoff run` of R11; "own" is
a project script that `make signoff` or `make handoff` runs on the final
database.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, setup | 115 MHz (8.695 ns), 5% OCV, every mode and corner | +0.248 ns worst (func, slow corner); shift +4.545 ns; capture +24.735 ns; on the kit's own Liberty +0.025 ns | sign-off R11; own flat timing of the hand-off set |
| Hold | 0 ns, every mode and corner | +0.059 ns worst (fast corner, shift and capture); func +0.063 ns; on the kit's Liberty +0.033 ns | sign-off R11; own flat timing |
| Symbol latency | 6,600 cycles | 6,045 cycles (worst of 5 symbols, bus saturated) | sign-off bench R11 |
| Cells | about 32,000 | 32,393 synthesized; 43,648 placed cells with buffers, clock tree and ties | sign-off R11 |
| Transform word length | 12 to 14 bits | 12 (already above 32,000 cells at 12) | synthesis |
| Outline | die area at most 2,793,000 um2 (outline of RTL freeze) | die 2,046.72 x 1,364.58 um (2,792,913 um2), 53.9% at start, 57.6% routed | sign-off goals R11, own floorplan check |
| Pin edges, macro orientation, halos | plan's floorplan | 101 items pass on the final database | own `check_floorplan.tcl` R11 |
| Layers | Metal1 to TopMetal1 | no shape on TopVia2 or TopMetal2, routed wires included | own R11, sign-off routing |
| Clock uncertainty, port budgets | 3% of each period for setup, 50 ps for hold; 16 / 3.9 / 10 and 9 ns; capture 20 ns | in the SDC; `sdc` and `clocks` pass; port skew 0.124 ns | sign-off R11 |
| Routing, DRC, LVS, antennas | no violation, no waiver | 0 router markers; DRC, LVS and antenna checks pass | sign-off R11 |
| Slew, capacitance, fanout | Liberty and SDC limits | pass at every corner | sign-off R11 |
| Static IR drop | 3% per rail | 0.06% (ideal supplies at the TopMetal1 pins) | sign-off R11 |
| Idle power | at most 15% of full load | 7.28% | own `check_idle_power.py` R11 |
| Hold buffers | under 8% of cell area | 0.77% (5,320 um2) | own `check_clock_tree.tcl` R11 |
| SRAM clock advance | 0.9 to 1.2 ns before the register mean, slow corner | 0.996 to 1.103 ns at slow; 0.427 to 0.469 ns at fast | own R11 |
| Register clock skew, `clk` | project's own limit 0.6 ns, every mode | 0.548 ns at slow, 0.230 ns at fast, in all three modes (sign-off's `clock_skew_ns` 0.548 ns) | own R11, sign-off R11 |
| Test trees in shift and capture | within 0.1 ns of the `clk` mean (own) | `hclk` +0.012 ns, `fe_clk` +0.015 ns at slow | own R11 |
| Clock wires | within 300 um of their driver (own) | longest 299.7 um over 2,102 clock nets | own R11 |
| Clock insertion, `clk` | none stated | mean 3.592 ns at slow, 1.512 ns at fast (R8: 3.805 and 1.577) | own R11 |
| Approved cells only | 0 others in the routed netlist | 0 others | own `check_cells.py` R11 |
| Bench, coverage, mutants | sign-off bars, coverage 90% | 12 runs pass; lines 98.7%, branches 98.3%; mutants 100% and 90% | sign-off R11 |
| Gate simulation, equivalence, RTL match | sign-off | pass on the routed netlist | sign-off R11 |
| Crossings, structure | sign-off | pass on the routed netlist | sign-off R11 |
| Scan chains | 8, balanced within one flop | 559 x 5 and 558 x 3; shift simulation passes through every chain of the routed netlist, resets high at every shift edge | own `make scan-sim` R11 |
| Control outputs after reset | never unknown | none X or Z in a four-state Icarus run at minimum reset lengths | own `make reset-sim` R11 |
| Timing models | never optimistic against the flat block | 2,376 figures a corner, none more than 5 ps optimistic | own `make handoff` R11 |
| Abstract | every pin reachable from outside | 173 signal and 2 supply pins | own `make handoff` R11 |
| Flow against sign-off | same extraction; same slack on the same Liberty within 5 ps | extractions equal net by net; 12 figures within 0.1 ps | own `make correlate` R11 |
| Power, sustained run | none stated | 38.70 mW in all, 6.59 mW of it in the macros, 12.49 mW clock | sign-off R11 |

## Status

Closed:
- specification, interface specification, unit interfaces, integration
  notes, verification notes and the design review (`doc/`);
- bit-exact reference model and the self-checking testbench, passing on RTL
  and on the routed netlist, with pipelined AHB-Lite traffic, a second slave
  on the bus, and a faint symbol that catches mutant 103 early;
- RTL at full size, frozen (below);
- the flow from synthesis to GDS in own Yosys and OpenROAD scripts, one per
  stage with a saved database: fixed outline, transform engine fenced into
  band B1, scan, clock tree with gate clones, band roots in the channel, a
  shared always-on chain and the SRAM branch, routing, a four-session ECO on
  extracted parasitics (func twice, capture, shift) with routed skew and
  test-tree trim, a last-fix stage, final database, GDS and the hand-off
  views (`make handoff`);
- the whole sign-off run on the routed design in three modes (R11) and the
  release run (below);
- the own checks: approved cells, floorplan and layers, scan shift
  simulation with reset assertions, reset simulation, idle-to-load power
  ratio with its breakdown by clock branch, the clock-tree check in every
  mode (skew, SRAM advance, hold-buffer area, wire length, clones, middle-row
  crossings, test trees), model read-back, pin access, flat timing of the
  hand-off set, and the correlation with sign-off.

Open, none of which is on the pending list:
- Mutant survivors 93 and 109 remain; `doc/verification.rst` shows why
  neither can be killed by legal traffic or at the ports.
- The model check covers four driver and load points; the resets and scan
  ports, which the functional constraints only bound, are not compared.
- Sign-off reads an earlier revision of the standard-cell Liberty than the
  kit's own, 0 to 0.36 ns more optimistic at slow; the flow closes on the
  kit's revision and the hand-off is timed on it.
- The kit's extra rule decks are not run by the release for a block of over
  10,000 cells.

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
this README come from that build and those runs.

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

The RTL is frozen; it last changed in commit 7773064. A later RTL change needs a reason from a report, a review or a
failing test. Coverage of the frozen RTL is 98.7% of lines and 98.3% of
branches (limit 90%).

At 54% starting utilization the frozen netlist (606,703 um2 of standard
cells, 789,637 um2 of macros) gave a die of 2,046.72 x 1,364.58 um, that
is 2,792,913 um2 (2.793 mm2), with a core of 1,986.24 x 1,304.10 um. This
outline is now fixed in the flow's settings and is the specification's goal
for `die_area_um2`; the flow checks that a synthesized netlist starts
between 50% and 58% in it.

## Use

The test command is `bash .ci/run`, which runs `make ci`: the sign-off
groups lock, design, bench, coverage and mutants, beside the flow through
placement with its checks and their bad inputs, and `signoff run --early` on
the placed database. It took 11 to 18 minutes on a clean clone.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid and placement in `build/` |
| `make gds` | clock tree, routing, ECO, last fixes, final database and GDS |
| `make signoff` | the whole `signoff run`, then the idle power run, the ratio and the power breakdown by clock branch, the routed cell, floorplan and scan checks, the clock-tree check in three modes at both corners and the reset simulation; it fails if any part fails (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | GDS, LEF, late and early Liberty models (one corner a session), netlist, SPEF, resolved SDC for each mode and corner and the cell-list script in `build/impulse_canceller/handoff`; then the models read back beside the flat block, the pin access of the abstract, and the hand-off set timed flat in every mode and corner |
| `make correlate` | after `make signoff`: the flow's extraction against sign-off's net by net, and the final database timed on the kit's and on sign-off's Liberty against sign-off's figures |
| `make test-clock-tree-checks`, `make test-handoff-checks` | the bad inputs of the clock-tree and hand-off checks, on a built tree stage and hand-off set |
| `make picture` | the layout picture by unit |

Stages run at fixed thread counts (4, and 8 for routing and the ECO) so
that a run repeats exactly (R12 repeated R11's final DEF and netlist byte
for byte), and a stage is redone when the content of its inputs changes.
Run times vary between machines by nearly a factor of two. `make gds` from
an empty build folder took 51 to 54 minutes here (R10, R12) and 93 minutes
in a release check of release 1.0; `make signoff` took 27 to 46 minutes,
most of it the DRC deck; `make handoff` about 6 minutes and the release run
about 8.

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
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification and integration notes (reStructuredText) |
| `runs/` | table and records of the flow runs, `signoff.csv` from the whole run |
| `tests/` | bad inputs on which the project's own checks fail |
