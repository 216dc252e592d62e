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

![Placed layout, run P3](runs/place_3.png)

The picture is the placed design of run P3 (flip-flops coloured by unit,
other cells grey, macros outlined). The design is **not signed off**: it has
been placed, given its clock tree and globally routed, but detailed routing
did not converge (run R1), and no GDS or whole sign-off run exists yet (see
Status).

## Targets and results

The figures below come from commit 7773064 unless the row says otherwise.
"P3" and "R1" are the runs recorded in `runs/`; R1 used the clock-tree and
routing scripts as they stood during the run, committed afterwards.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock | 115 MHz (8.695 ns), slow corner with 5% OCV | WNS +0.027 ns, TNS 0 after placement, ideal clocks | P3 |
| Symbol latency | 6,600 cycles | 6,045 cycles (worst of 5 symbols, bus saturated) | bench `workload` |
| Cells | about 32,000 | 32,385 synthesized (no buffers), 37,995 placed instances | P3 |
| Transform word length | 12 to 14 bits | 12 (already above 32,000 cells at 12) | synthesis |
| Outline | 1.5:1 at 54% starting utilization | die 2,046.72 x 1,364.58 um (2.793 mm2), 53.91% | P3 |
| Pin edges | samples west, soft output east, AHB north | held by `scripts/check_floorplan.tcl` | P3 |
| Layers | Metal1 to TopMetal1 | held by the floorplan check; no routing yet | P3 |
| Setup uncertainty, hold uncertainty | 3% of each period, 50 ps | in the SDC, `sdc` check passes | early sign-off |
| Port budgets | 16 / 3.9 / 10 and 9 ns | in the SDC, `sdc` check passes | early sign-off |
| Static IR drop | 3% per rail | 2.50% VDD, 0.77% VSS (placement estimate, default activity) | P3, not sign-off |
| Idle power | 15% of full load | not measured yet | open |
| Hold buffers | under 8% of cell area | 0.28% after the clock tree (259 buffers), before routing | R1, not sign-off |
| SRAM clock advance | 0.9 to 1.2 ns before the register mean, slow corner | 1.079 to 1.170 ns after the tree; 0.504 to 1.188 ns at global route | R1, open |
| Routing | no overflow, no violation | global route 0 overflow; detailed route stuck at 579 violations | R1, open |
| Approved cells only | 0 others in the routed netlist | 0 others in the synthesized and placed netlists | P3 |
| Bench, coverage, mutants | sign-off bars | 12 runs pass; lines 98.7%, branches 98.3%; mutants 30 of 30 and 18 of 20 | sign-off, commit 41c5ed2 |
| Gate simulation, equivalence | sign-off | pass on the synthesized and the placed netlist | sign-off, `-D layout=4_place` |
| Crossings, structure | sign-off | pass on the placed netlist | sign-off, `-D layout=4_place` |
| Scan chains | 8, balanced within one flop | 559 x 5 and 558 x 3; shift simulation passes through every chain | P3, `make scan-sim` |
| Control outputs after reset | never unknown | none X or Z in a four-state Icarus run at minimum reset lengths | `make reset-sim` |

## Status

Closed:
- specification, interface specification, unit interfaces, integration notes
  and the design review table (`doc/`);
- bit-exact reference model and the self-checking testbench, passing on RTL;
- full RTL at full size, nine SRAMs behind wrappers;
- approved-cell list and its check, constraints for `func` and `shift`;
- the flow through placement on the designed floorplan, within 5% of the
  period (it meets the period with ideal clocks);
- scan shift simulation on the placed netlist and the four-state reset
  simulation of the RTL.

Open:
- the SRAM branch's advance on routed clock wires (one pin keeps only
  0.504 ns at global route) and hold at global route (-0.295 ns);
- detailed routing (579 violations, not converging), GDS, the ECO stage and
  the hand-off views, whose scripts exist but have not produced a result;
- the whole `signoff` run in both modes, and the own checks that need a
  routed database: hold-buffer area, idle-to-load power ratio, skew and
  insertion delay, SRAM clock advance, the routed approved-cell check and
  the scan shift simulation on the routed netlist;
- RTL freeze.

## Use

The test command is `bash .ci/run`, which runs `make ci`: the sign-off
groups lock, design, bench, coverage and mutants, beside the flow through
placement with its checks and `signoff run --early` on the placed database.
`make place` builds the flow up to the placed database in `build/`.

The project needs these installed tools: `signoff` (the project's sign-off
command), Yosys with `read_slang`, OpenROAD, Verilator, Python 3 with NumPy,
GNU make, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model |
| `tb/` | self-checking testbench |
| `constraints/` | SDC for the functional and the shift mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `scripts/` | approved-cell list, checks, layout picture, CI driver |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification and integration notes (reStructuredText) |
| `runs/` | table and records of the flow runs |
| `tests/cases/` | bad inputs on which the project's own checks fail |
