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

![Routed layout, run R6](runs/route_6.png)

The picture is the routed design of run R6 (flip-flops coloured by unit,
other cells grey, macros outlined). The whole `signoff run` of R6, in both
modes at every corner, ends `SIGNOFF PASS` (29 checks passed; frozen,
rebuilt, levels, faults and record have nothing to judge). One of the
project's own checks is not met: the register clock skew of `clk` at the
slow corner, 0.871 ns against the project's own limit of 0.6 ns, so
`make signoff` fails (see Status).

## Targets and results

The figures come from run R6, made by `make gds` at commit 18f3a1f, unless a
row says otherwise; `runs/runs.rst` holds the table of runs and their
records. "Sign-off" is the whole `signoff run` of R6; "own" is a project
script that `make signoff` runs on the final database.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, setup | 115 MHz (8.695 ns), 5% OCV, both modes, every corner | +0.150 ns worst (func, slow corner); shift +2.024 ns | sign-off R6 |
| Hold | 0 ns, both modes, every corner | +0.028 ns worst (fast corner, both modes) | sign-off R6 |
| Symbol latency | 6,600 cycles | 6,045 cycles (worst of 5 symbols, bus saturated) | sign-off bench R6 |
| Cells | about 32,000 | 32,393 synthesized; 44,838 placed cells with buffers, clock tree and ties | sign-off R6 |
| Transform word length | 12 to 14 bits | 12 (already above 32,000 cells at 12) | synthesis |
| Outline | 1.5:1 at 54% starting utilization | die 2,046.72 x 1,364.58 um (2.793 mm2), 53.91% at start, 57.2% routed | sign-off R6, own floorplan check |
| Pin edges, macro orientation, halos | plan's floorplan | 102 items pass on the final database | own `check_floorplan.tcl` R6 |
| Layers | Metal1 to TopMetal1 | no shape on TopVia2 or TopMetal2, routed wires included | own R6, sign-off routing |
| Clock uncertainty, port budgets | 3% of each period for setup, 50 ps for hold; 16 / 3.9 / 10 and 9 ns | in the SDC; `sdc` and `clocks` pass; port skew 0.249 ns | sign-off R6 |
| Routing, DRC, LVS, antennas | no violation, no waiver | 0 router markers; DRC, LVS and antenna checks pass | sign-off R6 |
| Slew, capacitance, fanout | Liberty and SDC limits | pass at every corner | sign-off R6 |
| Static IR drop | 3% per rail | 0.17% (ideal supplies at the TopMetal1 pins) | sign-off R6 |
| Idle power | at most 15% of full load | 14.74% (4.690 of 31.814 mW of standard cells) | own `check_idle_power.py` R6 |
| Hold buffers | under 8% of cell area | 2.23% (15,074 um2) | own `check_clock_tree.tcl` R6 |
| SRAM clock advance | 0.9 to 1.2 ns before the register mean, slow corner | 0.982 to 1.151 ns at slow; 0.380 to 0.453 ns at fast | own R6 |
| Register clock skew, `clk` | project's own limit 0.6 ns | **0.871 ns at slow (miss)**, 0.392 ns at fast | own R6 |
| Clock insertion, `clk` | none stated | mean 4.658 ns at slow, 1.915 ns at fast | own R6 |
| Approved cells only | 0 others in the routed netlist | 0 others (136,359 instances of 43 masters, 9 macros) | own `check_cells.py` R6 |
| Bench, coverage, mutants | sign-off bars, coverage 90% | 12 runs pass; lines 98.7%, branches 98.3%; mutants 100% and 90% | sign-off R6 |
| Gate simulation, equivalence, RTL match | sign-off | pass on the routed netlist | sign-off R6 |
| Crossings, structure | sign-off | pass on the routed netlist | sign-off R6 |
| Scan chains | 8, balanced within one flop | 559 x 5 and 558 x 3; shift simulation passes through every chain of the routed netlist | own `make scan-sim` R6 |
| Control outputs after reset | never unknown | none X or Z in a four-state Icarus run at minimum reset lengths | own `make reset-sim` R6 |
| Power, sustained run | none stated | 38.39 mW in all, 6.57 mW of it in the macros | sign-off R6 |

## Status

Closed:
- specification, interface specification, unit interfaces, integration notes
  and the design review table, every finding passed but DR-12, a corrected
  figure that needs no test (`doc/`);
- bit-exact reference model and the self-checking testbench, passing on RTL
  and on the routed netlist;
- RTL at full size, frozen (below);
- the flow from synthesis to GDS in own Yosys and OpenROAD scripts, one per
  stage with a saved database: scan, clock tree with the SRAM branch,
  routing, a three-session ECO on extracted parasitics, a last-fix stage,
  final database, GDS and the hand-off views (`make handoff`);
- the whole sign-off run on the routed design in both modes (R6);
- the own checks: approved cells, floorplan and layers, scan shift
  simulation, reset simulation, idle-to-load power ratio, hold-buffer area
  and the SRAM clock advance at both corners.

Open:
- register clock skew of `clk` at the slow corner, 0.871 ns on extracted
  parasitics against the project's own limit of 0.6 ns (`signoff/pending`,
  row `clock_skew`). Timing is met with it in every mode and corner. The
  tree is balanced on placement estimates; the transform engine's registers
  arrive latest.
- The idle-to-load ratio, 14.74%, leaves 0.26 points to the limit.
- The transform engine's butterfly is placed on both sides of the middle
  macro row, which gives the longest nets and the worst setup paths; a
  placement region for the engine in band B1 is the next change to try.

## RTL freeze and outline

The RTL is frozen as of this README's commit; it last changed in commit
7773064. A later RTL change needs a reason from a report, a review or a
failing test. Coverage of the frozen RTL is 98.7% of lines and 98.3% of
branches (limit 90%).

At 54% starting utilization the frozen netlist (606,703 um2 of standard
cells, 789,637 um2 of macros) gives a die of 2,046.72 x 1,364.58 um, that
is 2,792,913 um2 (2.793 mm2), with a core of 1,986.24 x 1,304.10 um. This
outline is the goal for `die_area_um2`.

## Use

The test command is `bash .ci/run`, which runs `make ci`: the sign-off
groups lock, design, bench, coverage and mutants, beside the flow through
placement with its checks and their bad inputs, and `signoff run --early` on
the placed database. It takes about 13 minutes on a clean clone.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid and placement in `build/` |
| `make gds` | clock tree, routing, ECO, last fixes, final database and GDS |
| `make signoff` | the whole `signoff run`, then the idle power run and the ratio, the routed cell, floorplan and scan checks, the clock-tree check at both corners and the reset simulation; it fails if any part fails (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | GDS, LEF, Liberty (one corner a session), netlist, SPEF, SDC and the cell-list script in `build/impulse_canceller/handoff` |
| `make picture` | the layout picture by unit |

Stages run at fixed thread counts (4, and 8 for routing and the ECO) so
that a run repeats exactly, and a stage is redone when the content of its
inputs changes. From a clean checkout on 15 cores, `make gds` takes about
95 minutes (detailed routing about 8, the three ECO sessions about 55) and
`make signoff` about 35, most of it the DRC deck.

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
| `constraints/` | SDC for the functional and the shift mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `scripts/` | approved-cell list, checks, layout picture, CI driver |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification and integration notes (reStructuredText) |
| `runs/` | table and records of the flow runs, `signoff.csv` from the whole run |
| `tests/` | bad inputs on which the project's own checks fail |
