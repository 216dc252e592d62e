#!/usr/bin/env python3
# ============================================================================
# compare_extraction.py  Net-by-net comparison of two SPEF files
# ============================================================================

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("first", help="SPEF file, the flow's extraction")
parser.add_argument("second", help="SPEF file to compare against, sign-off's extraction")
parser.add_argument("--relative", type=float, default=0.001,
                    help="allowed difference as a fraction of the larger value (default 0.1%%)")
parser.add_argument("--capacitance-floor", type=float, default=1e-6,
                    help="allowed capacitance difference in pF when larger than the fraction (default 1 aF)")
parser.add_argument("--resistance-floor", type=float, default=1e-3,
                    help="allowed resistance difference in ohm when larger than the fraction")
parser.add_argument("--largest", type=int, default=10, help="differences listed per quantity")
parser.add_argument("--summary", help="JSON file for the totals and the verdict")
args = parser.parse_args()

CAPACITANCE_UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}
RESISTANCE_UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
QUANTITIES = ("total", "ground", "coupling", "resistance", "segments")
UNITS = {"total": "pF", "ground": "pF", "coupling": "pF", "resistance": "ohm", "segments": ""}


def fail(message):
    print(f"compare_extraction: FAIL {message}")
    sys.exit(1)


def unit(fields, table, path, number):
    try:
        return float(fields[1]) * table[fields[2].upper()]
    except (IndexError, KeyError, ValueError):
        fail(f"{path}:{number}: unreadable unit line")


# Parsing
# Coupling capacitors are listed under both of their nets, so the coupling
# column counts each of them twice across the design.
def read(path):
    capacitance_unit = resistance_unit = None
    names = {}
    nets = {}
    net = section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            keyword = fields[0]
            try:
                if keyword == "*C_UNIT":
                    capacitance_unit = unit(fields, CAPACITANCE_UNITS, path, number)
                elif keyword == "*R_UNIT":
                    resistance_unit = unit(fields, RESISTANCE_UNITS, path, number)
                elif keyword == "*NAME_MAP":
                    section = "names"
                elif keyword == "*PORTS":
                    section = "ports"
                elif keyword == "*D_NET":
                    if capacitance_unit is None or resistance_unit is None:
                        fail(f"{path}:{number}: net before *C_UNIT and *R_UNIT")
                    name = names.get(fields[1], fields[1])
                    if name in nets:
                        fail(f"{path}:{number}: net {name} listed twice")
                    net = nets[name] = dict.fromkeys(QUANTITIES, 0.0)
                    net["listed"] = float(fields[2]) * capacitance_unit
                    section = None
                elif keyword in ("*CONN", "*CAP", "*RES"):
                    if net is None:
                        fail(f"{path}:{number}: {keyword} outside a net")
                    section = keyword
                elif keyword == "*END":
                    net = section = None
                elif section == "names" and keyword.startswith("*"):
                    names[keyword] = fields[1]
                elif section == "ports" and len(fields) >= 2:
                    continue
                elif section == "*CAP":
                    value = float(fields[-1]) * capacitance_unit
                    if len(fields) == 3:
                        net["ground"] += value
                    elif len(fields) == 4:
                        net["coupling"] += value
                    else:
                        raise ValueError
                elif section == "*RES":
                    if len(fields) != 4:
                        raise ValueError
                    net["resistance"] += float(fields[3]) * resistance_unit
                    net["segments"] += 1
                elif section == "*CONN" and keyword in ("*I", "*P"):
                    continue
                elif net is None and section is None and keyword.startswith("*"):
                    continue
                else:
                    raise ValueError
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unreadable line: {line.strip()[:80]}")
    if not nets:
        fail(f"{path}: no nets")
    for name, net in nets.items():
        net["total"] = net["ground"] + net["coupling"]
        if abs(net["total"] - net["listed"]) > max(1e-6, 1e-4 * net["listed"]):
            fail(f"{path}: net {name} lists {net['listed']:.6f} pF but its capacitors sum to {net['total']:.6f} pF")
    return nets


def allowed(quantity, first, second):
    if quantity == "segments":
        return 0
    floor = args.resistance_floor if quantity == "resistance" else args.capacitance_floor
    return max(floor, args.relative * max(abs(first), abs(second)))


first = read(args.first)
second = read(args.second)

# Totals
print(f"{'':<10} {'nets':>8} {'total pF':>12} {'ground pF':>12} {'coupling pF':>12} {'resistance ohm':>16} {'segments':>10}")
totals = {}
for label, nets in (("first", first), ("second", second)):
    totals[label] = {quantity: sum(net[quantity] for net in nets.values()) for quantity in QUANTITIES}
    totals[label]["nets"] = len(nets)
    row = totals[label]
    print(f"{label:<10} {row['nets']:>8} {row['total']:>12.3f} {row['ground']:>12.3f} {row['coupling']:>12.3f} "
          f"{row['resistance']:>16.1f} {row['segments']:>10.0f}")
print(f"first is {args.first}, second is {args.second}")
print("SPEF carries no layer, so per-layer figures are not available from these files.")

# Per net
failures = []
for name in sorted(set(first) ^ set(second)):
    failures.append(f"net {name} is in the {'first' if name in first else 'second'} file only")
common = sorted(set(first) & set(second))
for quantity in QUANTITIES:
    differences = sorted(common, key=lambda name: -abs(first[name][quantity] - second[name][quantity]))
    scale, label = (1e6, "aF") if UNITS[quantity] == "pF" else (1.0, UNITS[quantity] or "count")
    print(f"\nLargest {quantity} differences, first minus second in {label}")
    for name in differences[:args.largest]:
        difference = (first[name][quantity] - second[name][quantity]) * scale
        print(f"  {name:<60} {first[name][quantity]:>14.6g} {second[name][quantity]:>14.6g} {difference:>+12.3f}")
    for name in differences:
        a, b = first[name][quantity], second[name][quantity]
        if abs(a - b) > allowed(quantity, a, b):
            failures.append(f"net {name} {quantity} {a:.6f} against {b:.6f}")

print()
for line in failures[:50]:
    print(f"FAIL {line}")
if len(failures) > 50:
    print(f"FAIL and {len(failures) - 50} more")
verdict = "FAIL" if failures else "PASS"
print(f"compare_extraction: {verdict}, {len(common)} nets in common, {len(failures)} failures, tolerance "
      f"{args.relative:.1%} or {args.capacitance_floor * 1e6:g} aF ({args.resistance_floor:g} ohm), segments exact")

if args.summary:
    with open(args.summary, "w") as handle:
        json.dump({"first": args.first, "second": args.second, "totals": totals, "common": len(common),
                   "failures": len(failures), "verdict": verdict,
                   "relative": args.relative, "capacitance_floor_pf": args.capacitance_floor}, handle, indent=1)
sys.exit(1 if failures else 0)
