#!/usr/bin/env python3
# ============================================================================
# correlate_timing.py  Kit against sign-off views, and sign-off's figures
# ============================================================================

import argparse
import csv
import hashlib
import json
import re
import statistics
import sys
import textwrap

parser = argparse.ArgumentParser()
parser.add_argument("tables", nargs="+", help="endpoint tables from correlate_timing.tcl")
parser.add_argument("--signoff-report", help="sign-off's report.json")
parser.add_argument("--constraints", default="constraints",
                    help="folder of the mode constraints that the tables were timed with")
parser.add_argument("--tolerance", type=float, default=0.005,
                    help="allowed difference from sign-off's worst slack in ns (default 5 ps)")
parser.add_argument("--worst", type=int, default=300, help="size of the worst group, ranked by the kit views")
parser.add_argument("--extraction", action="append", default=[], metavar="CORNER=JSON",
                    help="summary from compare_extraction.py, flow first and sign-off second")
parser.add_argument("--rst", help="report to write")
args = parser.parse_args()

COLUMNS = ["mode", "corner", "library_corner", "views", "check", "endpoint", "slack_ns"]
EQUAL_NS = 0.001
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# Endpoint tables
# {(mode, corner, check): {views: {endpoint: slack}}}
slacks = {}
library_corners = {}
for path in args.tables:
    with open(path) as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0] != COLUMNS or len(rows) < 2:
        sys.exit(f"FAIL {path}: not an endpoint table")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(COLUMNS) or row[3] not in ("kit", "signoff") or row[4] not in ("setup", "hold"):
            sys.exit(f"FAIL {path}:{number}: unreadable row")
        mode, corner, library_corner, views, check, endpoint, slack = row
        library_corners[corner] = library_corner
        slacks.setdefault((mode, corner, check), {}).setdefault(views, {})[endpoint] = float(slack)

# Kit against sign-off views
print(f"{'mode':<8} {'corner':<6} {'check':<6} {'ends':>5} {'mean':>8} {'min':>8} {'max':>8} "
      f"{'worst':>8} {'kit+':>5} {'so+':>5} {'kit wns':>8} {'so wns':>8}")
correlation = []
for key in sorted(slacks):
    mode, corner, check = key
    views = slacks[key]
    if set(views) != {"kit", "signoff"}:
        fail(f"{mode} {corner} {check}: only the {' and '.join(views)} views")
        continue
    kit, signoff = views["kit"], views["signoff"]
    common = sorted(set(kit) & set(signoff), key=lambda endpoint: kit[endpoint])
    if not common:
        fail(f"{mode} {corner} {check}: no endpoint in both tables")
        continue
    differences = [kit[endpoint] - signoff[endpoint] for endpoint in common]
    worst = differences[:args.worst]
    row = {
        "mode": mode, "corner": corner, "check": check, "endpoints": len(common),
        "mean": statistics.mean(differences), "min": min(differences), "max": max(differences),
        "worst_mean": statistics.mean(worst),
        "kit_better": sum(difference > EQUAL_NS for difference in differences),
        "signoff_better": sum(difference < -EQUAL_NS for difference in differences),
        "kit_wns": min(kit.values()), "signoff_wns": min(signoff.values()),
    }
    correlation.append(row)
    print(f"{mode:<8} {corner:<6} {check:<6} {row['endpoints']:>5} {row['mean']:>+8.3f} {row['min']:>+8.3f} "
          f"{row['max']:>+8.3f} {row['worst_mean']:>+8.3f} {row['kit_better']:>5} {row['signoff_better']:>5} "
          f"{row['kit_wns']:>8.3f} {row['signoff_wns']:>8.3f}")
print(f"Differences are kit minus sign-off views in ns over the endpoints in both tables; 'worst' is the mean "
      f"over the {args.worst} worst by the kit views; kit+ and so+ count endpoints more than {EQUAL_NS * 1000:g} ps "
      f"better on that side.")

# Sign-off's figures
comparison = []
not_compared = []
design = None
if args.signoff_report:
    try:
        report = json.load(open(args.signoff_report))
        figures, inputs = report["figures"], report["inputs"]
        design = report.get("name")
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"FAIL {args.signoff_report}: no figures or inputs ({error})")
    reported = {}
    for name, value in figures.items():
        match = re.fullmatch(r"(setup|hold)_slack_(\w+?)_((?:slow|typ|fast)_\w+?)_ns", name)
        if match:
            reported[(match.group(2), match.group(3), match.group(1))] = value
    timed_modes = {mode for mode, _, _ in reported}
    corner_of = {library: corner for corner, library in library_corners.items()}
    for (mode, library_corner, check), value in sorted(reported.items()):
        if library_corner not in corner_of:
            not_compared.append(f"{mode} {library_corner} {check}: no flow corner")
    for mode, corner, check in sorted(slacks):
        library_corner = library_corners[corner]
        if mode not in timed_modes:
            not_compared.append(f"{mode} {library_corner} {check}: not timed by sign-off")
            continue
        if (mode, library_corner, check) not in reported:
            fail(f"{mode} {library_corner} {check}: no figure in {args.signoff_report}")
            continue
        if "signoff" not in slacks[(mode, corner, check)]:
            continue
        # Figures from other constraints say nothing about the views.
        constraint = f"constraints/{mode}.sdc"
        with open(f"{args.constraints}/{mode}.sdc", "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        if inputs.get(constraint) != digest:
            fail(f"{mode} {library_corner} {check}: {args.constraints}/{mode}.sdc is not the {constraint} "
                 f"that sign-off timed")
            continue
        own = min(slacks[(mode, corner, check)]["signoff"].values())
        theirs = reported[(mode, library_corner, check)]
        verdict = "PASS" if abs(own - theirs) <= args.tolerance else "FAIL"
        comparison.append({"mode": mode, "library_corner": library_corner, "check": check,
                           "own": own, "theirs": theirs, "verdict": verdict})
        if verdict == "FAIL":
            fail(f"{check}_slack_{mode}_{library_corner}_ns: {own:.4f} ns on the sign-off views, "
                 f"sign-off {theirs:.4f} ns")
    for mode in sorted(timed_modes - {mode for mode, _, _ in slacks}):
        fail(f"{mode}: timed by sign-off, but no endpoint table")
    print(f"\n{'mode':<8} {'library corner':<16} {'check':<6} {'flow':>9} {'sign-off':>9} {'diff ps':>8}")
    for row in comparison:
        print(f"{row['mode']:<8} {row['library_corner']:<16} {row['check']:<6} {row['own']:>9.4f} "
              f"{row['theirs']:>9.4f} {(row['own'] - row['theirs']) * 1000:>+8.1f} {row['verdict']}")
    for line in not_compared:
        print(f"not compared: {line}")

# Extraction summaries
extraction = []
for item in args.extraction:
    corner, _, path = item.partition("=")
    try:
        summary = json.load(open(path))
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL {path}: no extraction summary ({error})")
    extraction.append((corner, summary))


# Report
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule, ""])


def paragraph(words):
    return textwrap.fill(words, 100, break_on_hyphens=False) + "\n"


def heading(title, rule):
    return [title, rule * len(title), ""]


if args.rst:
    modes = sorted({mode for mode, _, _ in slacks})
    corners = sorted(library_corners, reverse=True)
    mode_list = " and ".join([", ".join(modes[:-1]), modes[-1]]) if len(modes) > 1 else modes[0]
    text = heading(f"Timing correlation of {design}" if design else "Timing correlation", "=")
    text.append(paragraph(
        f"The final database is timed in modes {mode_list} at the {' and '.join(corners)} corners on two "
        f"Liberty sets, each with the flow's SPEF of the corner. The sessions time as sign-off's do, with "
        f"propagated clocks, on-chip variation, and recovery, removal and clock-gating checks, and keep the worst "
        f"endpoints of every check."))
    number = 0

    if extraction:
        number += 1
        text += heading(f"{number} Extraction", "-")
        text.append(paragraph(
            "The flow's SPEF and sign-off's SPEF of the same database are compared net by net, with each file's "
            "C_UNIT applied. Coupling is summed per net, so every coupling capacitor counts twice. SPEF carries no "
            "layer, so no per-layer figures are given."))
        rows = []
        for corner, summary in extraction:
            for side, label in (("first", "flow"), ("second", "sign-off")):
                totals = summary["totals"][side]
                rows.append([corner, label, totals["nets"], f"{totals['total']:.3f}", f"{totals['ground']:.3f}",
                             f"{totals['coupling']:.3f}", f"{totals['resistance'] / 1000:.1f}",
                             f"{summary['failures']} {summary['verdict']}" if side == "second" else ""])
        text.append(table(["Corner", "Extraction", "Nets", "Total pF", "Ground pF", "Coupling pF",
                           "Resistance kohm", "Failures"], rows))
        tolerance = extraction[0][1]
        text.append(paragraph(
            f"A net fails when its total, ground or coupling capacitance differs by more than "
            f"{tolerance['relative']:.1%} or {tolerance['capacitance_floor_pf'] * 1e6:g} aF, whichever is larger, "
            f"when its resistance differs by more than {tolerance['relative']:.1%}, when its segment count "
            f"differs, or when it is in one file only."))

    number += 1
    text += heading(f"{number} Kit and sign-off Liberty views", "-")
    text.append(paragraph(
        "The kit views are the flow's own Liberty files, the sign-off views the files that the sign-off run's "
        "timing session of each mode and corner read. Differences are kit minus sign-off slack in ns over the endpoints in both lists, the worst group "
        f"being the {args.worst} worst endpoints by the kit views. An endpoint counts as better on one side when "
        f"it is more than {EQUAL_NS * 1000:g} ps ahead."))
    text.append(table(["Mode", "Corner", "Check", "Endpoints", "Mean", "Min", "Max", f"Mean worst {args.worst}",
                       "Kit better", "Sign-off better", "WNS kit", "WNS sign-off"],
                      [[row["mode"], row["corner"], row["check"], row["endpoints"], f"{row['mean']:+.3f}",
                        f"{row['min']:+.3f}", f"{row['max']:+.3f}", f"{row['worst_mean']:+.3f}", row["kit_better"],
                        row["signoff_better"], f"{row['kit_wns']:.3f}", f"{row['signoff_wns']:.3f}"]
                       for row in correlation]))

    if args.signoff_report:
        number += 1
        text += heading(f"{number} Sign-off views against the sign-off run", "-")
        text.append(paragraph(
            "The worst slack on the sign-off views with the flow's SPEF is set against the sign-off run's figure "
            f"for each mode and corner. A difference beyond {args.tolerance * 1000:g} ps fails."))
        text.append(table(["Mode", "Corner", "Check", "Flow ns", "Sign-off ns", "Difference ps", "Verdict"],
                          [[row["mode"], row["library_corner"], row["check"], f"{row['own']:.4f}",
                            f"{row['theirs']:.4f}", f"{(row['own'] - row['theirs']) * 1000:+.1f}", row["verdict"]]
                           for row in comparison]))
        if not_compared:
            text += ["These figures were not compared:", ""] + [f"- {line}" for line in not_compared] + [""]

    with open(args.rst, "w") as handle:
        handle.write("\n".join(text))

print(f"correlate_timing: {'FAIL' if failures else 'PASS'}, {len(comparison)} sign-off figures compared, "
      f"{len(failures)} failures")
sys.exit(1 if failures else 0)
