# ============================================================================
# power_breakdown.py  Idle and sustained power by clock branch and group
# ============================================================================
import argparse
import csv
import json
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("load", help="instances.tsv of the power check on the sustained run")
parser.add_argument("idle", help="instances.tsv of the power check on the idle run")
parser.add_argument("branches", help="table of clock_branches.tcl")
parser.add_argument("--load-report", required=True, help="report.json of the sustained run")
parser.add_argument("--idle-report", required=True, help="report.json of the idle run")
parser.add_argument("--rst", help="write the tables to this file as reStructuredText")
parser.add_argument("--tolerance-mw", type=float, default=1e-4)
args = parser.parse_args()

RUNS = ("idle", "load")
MACRO = re.compile(r"^RM_IHPSG13_")
SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|lgcp)")
# Spare cells for metal-only changes, tied off and on no clock tree
SPARE_PREFIX = "spare_"


def fail(message):
    sys.exit(f"FAIL {message}")


def read_table(path, columns):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            missing = [name for name in columns if name not in (reader.fieldnames or [])]
            if missing:
                fail(f"{path}: no column {', '.join(missing)}")
            rows = list(reader)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if not rows:
        fail(f"{path}: no rows")
    return rows


# Dynamic and leakage power of every instance, in mW
def read_power(path):
    power = {}
    for row in read_table(path, ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")):
        try:
            internal, switching, leakage, total = (
                1e3 * float(row[name]) for name in ("internal_w", "switching_w", "leakage_w", "total_w"))
        except ValueError:
            fail(f"{path}: {row['instance']} has a power that is not a number")
        if abs(internal + switching + leakage - total) > 1e-6:
            fail(f"{path}: {row['instance']} components do not add up to its total")
        if row["instance"] in power:
            fail(f"{path}: {row['instance']} appears twice")
        power[row["instance"]] = (row["cell"], internal + switching, leakage)
    return power


# The standard-cell total of check_idle_power.py
def reported_power(path):
    try:
        figures = json.load(open(path)).get("figures", {})
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    missing = [name for name in ("power_mw", "macro_power_mw") if name not in figures]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}")
    return figures["power_mw"] - figures["macro_power_mw"], figures["macro_power_mw"]


power = {"idle": read_power(args.idle), "load": read_power(args.load)}
reported = {"idle": reported_power(args.idle_report), "load": reported_power(args.load_report)}
if power["idle"].keys() != power["load"].keys():
    fail("the idle and sustained tables hold different instances")

branch_rows = read_table(args.branches, ("instance", "master", "clock", "branch", "role"))
label = {}
for row in branch_rows:
    for run in RUNS:
        found = power[run].get(row["instance"])
        if found is None:
            fail(f"{row['instance']} of the branch table is not in the {run} power table")
        if found[0] != row["master"]:
            fail(f"{row['instance']} is {row['master']} in the branch table, {found[0]} in the {run} power table")
    label[row["instance"]] = row

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------


def ungated(row):
    return row["branch"].startswith("ungated") or row["branch"] in ("hclk", "fe_clk")


def unit_of(instance):
    return instance.split(".")[0]


groups = defaultdict(lambda: {"count": 0, "idle": 0.0, "load": 0.0})
branches = defaultdict(lambda: {"clock": "", "cells": 0, "chains": 0, "idle": 0.0, "load": 0.0})
ungated_units = defaultdict(lambda: {"count": 0, "idle": 0.0, "load": 0.0})


def add(table, key, instance, dynamic=True):
    table[key]["count"] += 1
    for run in RUNS:
        cell, active, leakage = power[run][instance]
        table[key][run] += active if dynamic else leakage


for instance, (cell, _, _) in power["load"].items():
    if MACRO.match(cell):
        add(groups, "macros", instance)
        for run in RUNS:
            groups["macros"][run] += power[run][instance][2]
        continue
    add(groups, "leakage", instance, dynamic=False)
    row = label.get(instance)
    if row is None and instance.startswith(SPARE_PREFIX):
        add(groups, "spares", instance)
    elif row is None:
        if SEQUENTIAL.match(cell):
            fail(f"{instance} ({cell}) is on no clock tree of the branch table")
        add(groups, "other", instance)
    elif row["role"] == "register":
        kind = "registers_ungated" if ungated(row) else "registers_gated"
        add(groups, kind, instance)
        if kind == "registers_ungated":
            add(ungated_units, (unit_of(instance), row["clock"]), instance)
    elif row["role"] == "clock_gate":
        add(groups, "gates", instance)
    else:
        add(groups, "tree", instance)
        if row["role"] == "latency_chain":
            add(groups, "chains", instance)
        branch = branches[row["branch"]]
        branch["clock"] = row["clock"]
        branch["cells"] += 1
        branch["chains"] += row["role"] == "latency_chain"
        for run in RUNS:
            branch[run] += power[run][instance][1]

# ----------------------------------------------------------------------------
# Totals
# ----------------------------------------------------------------------------

parts = ("tree", "gates", "registers_gated", "registers_ungated", "other", "spares", "leakage")
for run in RUNS:
    cells = sum(groups[name][run] for name in parts)
    table = sum(active + leakage for cell, active, leakage in power[run].values() if not MACRO.match(cell))
    if abs(cells - table) > args.tolerance_mw:
        fail(f"{run}: the groups sum to {cells:.4f} mW, the table's standard cells to {table:.4f} mW")
    if abs(cells - reported[run][0]) > args.tolerance_mw:
        fail(f"{run}: the groups sum to {cells:.4f} mW, the report's standard cells to {reported[run][0]:.4f} mW")
    if abs(groups["macros"][run] - reported[run][1]) > args.tolerance_mw:
        fail(f"{run}: macros sum to {groups['macros'][run]:.4f} mW, the report gives {reported[run][1]:.4f} mW")
    if abs(sum(branch[run] for branch in branches.values()) - groups["tree"][run]) > args.tolerance_mw:
        fail(f"{run}: the branches do not sum to the clock tree")
total = {run: sum(groups[name][run] for name in parts) for run in RUNS}
if min(total.values()) <= 0.0:
    fail("the standard-cell total is not positive")

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

GROUP_NAMES = (
    ("tree", "Clock tree, buffers and chains"),
    ("gates", "Clock gates"),
    ("registers_gated", "Registers, gated"),
    ("registers_ungated", "Registers, ungated"),
    ("other", "Combinational and other cells"),
    ("spares", "Spare cells, tied off"),
    ("leakage", "Leakage, all standard cells"),
)


def group_row(key, text):
    return [text, str(groups[key]["count"]), f"{groups[key]['idle']:.3f}",
            f"{100 * groups[key]['idle'] / total['idle']:.1f}", f"{groups[key]['load']:.3f}",
            f"{100 * groups[key]['load'] / total['load']:.1f}"]


summary = [group_row(key, text) for key, text in GROUP_NAMES]
summary.insert(1, group_row("chains", "of which latency chains"))
summary.append(["Standard cells", str(groups["leakage"]["count"]), f"{total['idle']:.3f}", "100.0",
                f"{total['load']:.3f}", "100.0"])
summary.append(["Macros", str(groups["macros"]["count"]), f"{groups['macros']['idle']:.3f}", "",
                f"{groups['macros']['load']:.3f}", ""])

ORDER = ["port_to_root_gate", "ungated", "test_clock", "root_gate", "register_delay", "sram_branch", "gated_upper"]


def branch_order(name):
    clock = branches[name]["clock"]
    base = name.split(":")[0]
    rank = ORDER.index(base) if base in ORDER else len(ORDER)
    return (["clk", "hclk", "fe_clk"].index(clock), base == "gated", rank, name)


tree = [[branches[name]["clock"], name, str(branches[name]["cells"]), str(branches[name]["chains"]),
         f"{branches[name]['idle']:.3f}", f"{branches[name]['load']:.3f}"]
        for name in sorted(branches, key=branch_order)]
tree.append(["all", "all branches", str(sum(int(row[2]) for row in tree)), str(sum(int(row[3]) for row in tree)),
             f"{groups['tree']['idle']:.3f}", f"{groups['tree']['load']:.3f}"])

units = [[unit, clock, str(entry["count"]), f"{entry['idle']:.3f}", f"{entry['load']:.3f}"]
         for (unit, clock), entry in sorted(ungated_units.items())]
units.append(["Ungated registers", "", str(groups["registers_ungated"]["count"]),
              f"{groups['registers_ungated']['idle']:.3f}", f"{groups['registers_ungated']['load']:.3f}"])

# Title, header, leading text columns and rows of each table
TABLES = (
    ("Standard-cell power by group (dynamic power, leakage apart)",
     ["Group", "Cells", "Idle mW", "Idle %", "Sustained mW", "Sustained %"], 1, summary),
    ("Clock tree by branch (dynamic power, chains counted among the cells)",
     ["Clock", "Branch", "Cells", "Chains", "Idle mW", "Sustained mW"], 2, tree),
    ("Ungated registers by unit (dynamic power)",
     ["Unit", "Clock", "Registers", "Idle mW", "Sustained mW"], 2, units),
)


def widths(header, rows):
    return [max(len(line[column]) for line in [header] + rows) for column in range(len(header))]


def aligned(cells, sizes, text):
    return "  ".join(cell.ljust(size) if column < text else cell.rjust(size)
                     for column, (cell, size) in enumerate(zip(cells, sizes))).rstrip()


for title, header, text, rows in TABLES:
    sizes = widths(header, rows)
    print(title)
    print(aligned(header, sizes, text))
    for row in rows:
        print(aligned(row, sizes, text))
    print()
for run, text in (("idle", "idle"), ("load", "sustained")):
    print(f"{text}: {total[run]:.4f} mW of standard cells, equal to the report's {reported[run][0]:.4f} mW")

if args.rst:
    with open(args.rst, "w") as handle:
        for title, header, text, rows in TABLES:
            sizes = widths(header, rows)
            rule = "  ".join("=" * size for size in sizes)
            lines = [rule, aligned(header, sizes, text), rule] + [aligned(row, sizes, text) for row in rows] + [rule]
            handle.write(f".. table:: {title}\n\n")
            handle.write("".join(f"   {line}\n" for line in lines) + "\n")
