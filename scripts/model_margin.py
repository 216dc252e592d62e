# ============================================================================
# model_margin.py  Late and early timing models from OpenSTA's raw model
# ============================================================================
import argparse
import math
import re
import sys
import textwrap
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("raw", help="model written by write_timing_model")
parser.add_argument("--sdc", required=True, help="resolved constraints whose derates the model takes")
parser.add_argument("--readback", help="read-back table of a model made without it")
parser.add_argument("--late", required=True, help="model for max analysis")
parser.add_argument("--early", required=True, help="model for min analysis")
args = parser.parse_args()


def fail(message):
    sys.exit(f"model_margin: FAIL {message}")


# ----------------------------------------------------------------------------
# Liberty as a tree
# ----------------------------------------------------------------------------

# OpenSTA writes one statement or group head a line; a group is a list
# [head, children], a statement a string.
def parse_liberty(path):
    root = ["", []]
    stack = [root]
    pending = ""
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = pending + line.strip()
        pending = ""
        if not text:
            continue
        if text.endswith("\\"):
            pending = text[:-1]
        elif text.endswith("{"):
            group = [text[:-1].strip(), []]
            stack[-1][1].append(group)
            stack.append(group)
        elif text == "}":
            if len(stack) == 1:
                fail(f"{path}:{number}: unbalanced brace")
            stack.pop()
        else:
            stack[-1][1].append(text)
    if len(stack) != 1 or len(root[1]) != 1:
        fail(f"{path}: not one library group")
    return root[1][0]


def write_liberty(group, lines, depth=0):
    indent = "  " * depth
    lines.append(f"{indent}{group[0]} {{")
    for child in group[1]:
        if isinstance(child, list):
            write_liberty(child, lines, depth + 1)
        else:
            lines.append(f"{indent}  {child}")
    lines.append(f"{indent}}}")


def attribute(group, name):
    for child in group[1]:
        if isinstance(child, str):
            match = re.match(rf'{name}\s*:\s*"?([^";]*)"?\s*;', child)
            if match:
                return match.group(1).strip()
    return None


def groups(group, kind):
    return [child for child in group[1] if isinstance(child, list) and child[0].split("(")[0].strip() == kind]


def group_name(group):
    match = re.match(r'\w+\s*\(\s*"?([^")]*)"?\s*\)', group[0])
    return match.group(1) if match else ""


def shift_table(table, scale, offset):
    for index, child in enumerate(table[1]):
        if isinstance(child, str) and child.startswith("values"):
            rows = re.findall(r'"([^"]*)"', child)
            if not rows:
                fail(f"no values in {table[0]}")
            shifted = []
            for row in rows:
                values = [float(value) * scale + offset for value in row.split(",")]
                shifted.append('"' + ",".join(f"{value:.5f}" for value in values) + '"')
            table[1][index] = f"values({', '.join(shifted)});"
            return
    fail(f"table {table[0]} has no values")


# ----------------------------------------------------------------------------
# Derates of the constraints
# ----------------------------------------------------------------------------

# Cell and net delays of a path take the same factor here, so one factor
# a side scales a whole arc. Where they differ, the wider one is taken.
early, late = [], []
for line in Path(args.sdc).read_text().splitlines():
    if not line.startswith("set_timing_derate"):
        continue
    words = line.split()
    if "[" in line or "-cell_check" in words:
        fail(f"{args.sdc}: derate the model cannot fold: {line}")
    factor = float(words[-1])
    (early if "-early" in words else late).append(factor)
early_derate = min(early, default=1.0)
late_derate = max(late, default=1.0)

# ----------------------------------------------------------------------------
# Read-back margins
# ----------------------------------------------------------------------------

# A figure is optimistic where the model's setup, hold or longest
# clock-to-output falls short of the flat one, or its shortest
# clock-to-output exceeds it. A table takes the largest shortfall over the
# environments of the read-back, rounded up to the next ps. A port may be
# read back against several clocks, one arc each.
margins = {}
if args.readback:
    for number, line in enumerate(Path(args.readback).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 7:
            fail(f"{args.readback}:{number}: unexpected line: {line}")
        environment, port, figure, edge, clock, model, flat = words
        if "bounded" in (model, flat) or model == flat == "none":
            continue
        try:
            model, flat = float(model), float(flat)
        except ValueError:
            fail(f"{args.readback}:{number}: a figure on one side only: {line}")
        key = (port, figure, edge, clock)
        shortfall = model - flat if figure == "clock_to_output_min" else flat - model
        margin = max(0.0, math.ceil(round(shortfall * 1000.0, 3)) / 1000.0)
        margins[key] = max(margin, margins.get(key, 0.0))

# ----------------------------------------------------------------------------
# Arcs
# ----------------------------------------------------------------------------

def pins_of(cell):
    found = groups(cell, "pin")
    for bus in groups(cell, "bus"):
        found += groups(bus, "pin")
    return found


check_kinds = ("setup_rising", "setup_falling", "hold_rising", "hold_falling")
used = set()
moved = []
uncompared = set()


# The late model keeps the longest clock-to-output, the early one the
# shortest; both take the same setup and hold.
def make_model(side):
    library = parse_liberty(args.raw)
    if attribute(library, "time_unit") != "1ns":
        fail(f"{args.raw}: time unit is not 1ns")
    cells = groups(library, "cell")
    if len(cells) != 1:
        fail(f"{args.raw}: not one cell")
    if side == "early":
        library[0] = f"library ({group_name(library)}_early)"
    for pin in pins_of(cells[0]):
        port = group_name(pin)
        for timing in groups(pin, "timing"):
            kind = attribute(timing, "timing_type") or "combinational"
            related = attribute(timing, "related_pin")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                factor = early_derate if kind.startswith("min") else late_derate
                for table in groups(timing, "cell_rise") + groups(timing, "cell_fall"):
                    shift_table(table, factor, 0.0)
                continue
            if kind in check_kinds:
                figure, factor, sign = kind.split("_")[0], 1.0, 1.0
                tables = ("rise_constraint", "fall_constraint")
            elif kind in ("rising_edge", "falling_edge") and side == "late":
                figure, factor, sign = "clock_to_output_max", late_derate, 1.0
                tables = ("cell_rise", "cell_fall")
            elif kind in ("rising_edge", "falling_edge"):
                figure, factor, sign = "clock_to_output_min", early_derate, -1.0
                tables = ("cell_rise", "cell_fall")
            else:
                fail(f"{port}: arc of type {kind} from {related}, which the read-back does not compare")
            for table_kind in tables:
                for table in groups(timing, table_kind):
                    edge = "rise" if "rise" in table_kind else "fall"
                    key = (port, figure, edge, related)
                    offset = margins.get(key, 0.0)
                    if args.readback and key not in margins:
                        uncompared.add(port)
                    used.add(key)
                    shift_table(table, factor, sign * offset)
                    if offset > 0.0 and (side == "late" or figure == "clock_to_output_min"):
                        moved.append((offset, port, figure, edge))
    return library


late_model = make_model("late")
early_model = make_model("early")
missing = sorted(set(margins) - used)
if missing:
    fail(f"{len(missing)} read-back figures have no arc in the model, first {' '.join(missing[0])}")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

moved.sort(reverse=True)
for side, model, path in (("late", late_model, args.late), ("early", early_model, args.early)):
    comment = [
        f"{Path(path).name}  {side} timing model of {group_name(groups(model, 'cell')[0])}",
        f"Written by scripts/model_margin.py from {Path(args.raw).name} (OpenSTA write_timing_model).",
        f"Clock-to-output and clock tree arcs carry the derates of {Path(args.sdc).name}:",
        f"late {late_derate:.4f} on the longest, early {early_derate:.4f} on the shortest.",
        f"This model is meant for {'max' if side == 'late' else 'min'} analysis, beside the "
        f"{'early' if side == 'late' else 'late'} one for the other side.",
    ]
    if args.readback:
        sided = [entry for entry in moved if entry[2] != ("clock_to_output_min" if side == "late" else "clock_to_output_max")]
        comment.append(f"Margins from {Path(args.readback).name}: {len(sided)} tables moved by the read-back")
        if sided:
            offset, port, figure, edge = sided[0]
            comment.append(f"shortfall, rounded up to 1 ps; the largest {offset:.3f} ns at {port} {figure} {edge}.")
        else:
            comment.append("shortfall; none was needed.")
        if uncompared:
            comment.append(f"Not compared, arcs as written: {' '.join(sorted(uncompared))}.")
    else:
        comment.append("No read-back margins.")
    lines = ["/*", f" * {comment[0]}"]
    lines += [f" * {text}" for text in textwrap.wrap(" ".join(comment[1:]), 74)]
    lines.append(" */")
    write_liberty(model, lines)
    Path(path).write_text("\n".join(lines) + "\n")
print(f"model_margin: derates {early_derate:.4f} and {late_derate:.4f}, {len(moved)} tables moved, "
      f"{len(uncompared)} ports not compared")
