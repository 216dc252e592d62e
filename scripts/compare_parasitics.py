#!/usr/bin/env python3
# ============================================================================
# compare_parasitics.py  Estimate against extraction, from two arrival tables
# ============================================================================

import argparse
import statistics
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reference", help="table from the extracted parasitics")
parser.add_argument("estimates", nargs="+", help="tables from estimates")
parser.add_argument("--clock-above", type=float, default=0.0,
                    help="registers whose reference arrival exceeds this many ns count as clk registers")
args = parser.parse_args()


def read(path):
    tables = {"clock": {}, "wire": {}}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 3 or fields[0] not in tables:
            sys.exit(f"FAIL {path}:{number}: unreadable line")
        tables[fields[0]][fields[1]] = float(fields[2])
    if not tables["clock"] or not tables["wire"]:
        sys.exit(f"FAIL {path}: no clock or wire rows")
    return tables


reference = read(args.reference)
registers = [pin for pin, time in reference["clock"].items()
             if time > args.clock_above and not pin.endswith(("A_CLK", "B_CLK"))]
print(f"{'view':<28} {'clock pins':>10} {'mean diff':>10} {'sd':>7} {'skew':>7} {'wire ratio':>11}")
for path in [args.reference] + args.estimates:
    table = read(path)
    common = [pin for pin in reference["clock"] if pin in table["clock"]]
    differences = [table["clock"][pin] - reference["clock"][pin] for pin in common]
    skew_pins = [table["clock"][pin] for pin in registers if pin in table["clock"]]
    loads = [pin for pin in reference["wire"] if pin in table["wire"]]
    if not common or not skew_pins or not loads:
        sys.exit(f"FAIL {path}: no pins in common with the reference")
    ratio = sum(table["wire"][pin] for pin in loads) / sum(reference["wire"][pin] for pin in loads)
    print(f"{path.split('/')[-1]:<28} {len(common):>10} {statistics.mean(differences):>+10.3f} "
          f"{statistics.pstdev(differences):>7.3f} {max(skew_pins) - min(skew_pins):>7.3f} {ratio:>11.3f}")
