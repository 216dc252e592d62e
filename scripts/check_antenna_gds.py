#!/usr/bin/env python3
# ============================================================================
# check_antenna_gds.py  Antenna rules on the final GDS, a diode or driver
#                       counting only from the metal that joins it
# ============================================================================
"""Antenna check of a layout, macros' own metal and gates included.

The kit's antenna deck (libs.tech/klayout/tech/drc/rule_decks/antenna.drc)
passes a gate against its cumulative metal ratio whenever any diffusion
joins its net on some layer, even one above the layer judged. This check
runs a copy of that deck, derived at run time into the output folder, in
which the metal of a layer counts towards a gate's ratio unless a diode or
driver diffusion of at least the kit's minimum diode area (Ant.g, 0.16 um2)
is joined to the gate by that layer and those below it. The rule values
are the kit's (sg13g2_tech_default.json); nothing else changes.

OpenROAD's check_antennas reads a macro only through its LEF; this check
reads the GDS with the SRAMs' drawn metal and gates. Every marker fails.
Each is printed with its rule, place, ratio and the instance that holds
it; a gate inside an SRAM is named by the SRAM.

A deck that does not match the expected text, a klayout run that fails or
times out, a report without every rule's category, or an item that cannot
be read, fails the check.
"""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

KIT_DECK = "libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

# Text of the kit's deck and what replaces it, each expected exactly once.
EDITS = [
    # The per-net flag "some diode somewhere" no longer relaxes Ant.b to
    # Ant.e, nor Ant.d to Ant.f.
    ("area(d) > 0.16 ? 1 : 0", "0"),
    # Each layer's ratio sees the diffusion joined so far ...
    ("{ var => eval(layer.to_s) }", '{ "d" => diode, var => eval(layer.to_s) }'),
    # ... and the layer's metal counts only while none of it is.
    ("area(#{var}) / area", "area(d) > 0.16 ? 0 : area(#{var}) / area"),
]

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CATEGORIES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
              + [f"Ant.{rule}_{metal}" for rule in "be" for metal in METALS]
              + [f"Ant.{rule}_{via}" for rule in "df" for via in VIAS])


def fail(message):
    print(f"check_antenna_gds: FAIL, {message}")
    sys.exit(1)


def derive_deck(kit, out):
    source = os.path.join(kit, KIT_DECK)
    if not os.path.isfile(source):
        fail(f"no kit deck {source}")
    text = open(source).read()
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            fail(f"the kit's deck holds '{old}' {count} times, expected once")
        text = text.replace(old, new)
    # The rule values are read beside the kit's deck.
    pattern = re.compile(r"^(\s*)script_dir = .*$", re.M)
    if len(pattern.findall(text)) != 1:
        fail("the kit's deck sets script_dir other than once")
    deck_dir = os.path.dirname(source)
    text = pattern.sub(lambda match: f"{match.group(1)}script_dir = '{deck_dir}'", text)
    deck = os.path.join(out, "antenna_strict.drc")
    with open(deck, "w") as handle:
        handle.write("# Derived at run time by scripts/check_antenna_gds.py from the kit's antenna.drc\n")
        handle.write(text)
    return deck


def read_macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(def_path, sizes):
    """Placed instances as (name, master, x0, y0, x1, y1) in microns."""
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        fail(f"no units or COMPONENTS in {def_path}")
    dbu = float(units.group(1))
    boxes = []
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master.startswith(("sg13g2_fill", "sg13g2_decap")) or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / dbu, int(y) / dbu
        boxes.append((name.replace("\\", ""), master, x0, y0, x0 + width, y0 + height))
    return boxes


def owner(boxes, x, y):
    for name, master, x0, y0, x1, y1 in boxes:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return f"{name} ({master})"
    return "no instance"


def read_items(lyrdb):
    try:
        root = ElementTree.parse(lyrdb).getroot()
    except (ElementTree.ParseError, OSError) as error:
        fail(f"cannot read {lyrdb}: {error}")
    categories = set()
    for category in root.iter("category"):
        name = category.find("name")
        if name is not None and name.text:
            categories.add(name.text.strip().strip("'"))
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        values = [value.text or "" for value in item.iter("value")]
        items.append((category, values))
    return categories, items


NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"

# The property of a marker that holds the ratio its rule judged
RATIO_OF = {"Ant.b_Metal1": "m1_ratio", "Ant.e_Metal1": "m1_ratio"}
for _rule in "be":
    for _metal, _name in zip(METALS[1:], ["m2", "m3", "m4", "m5", "tm1", "tm2"]):
        RATIO_OF[f"Ant.{_rule}_{_metal}"] = f"sum_m1_{_name}"
for _rule in "df":
    for _index, _via in enumerate(VIAS):
        names = ["v1", "v2", "v3", "v4", "tv1", "tv2"]
        RATIO_OF[f"Ant.{_rule}_{_via}"] = "sum_v1" if _index == 0 else f"sum_v1_{names[_index]}"


def describe(category, values):
    """Centre of a marker's shape, and the ratio that its rule judged."""
    points = []
    properties = {}
    for value in values:
        named = re.match(rf"\[#(\w+)\] float: ({NUMBER})$", value.strip())
        if named:
            properties[named.group(1)] = float(named.group(2))
        elif value.startswith(("polygon:", "box:", "edge-pair:", "path:")):
            pairs = re.findall(rf"({NUMBER}),({NUMBER})", value)
            points += [(float(x), float(y)) for x, y in pairs]
        else:
            fail(f"item of {category} with an unread value: {value}")
    if not points:
        fail(f"item of {category} without a shape: {values}")
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    name = RATIO_OF.get(category)
    if name is not None and name not in properties:
        fail(f"item of {category} without its ratio {name}")
    ratio = properties.get(name) if name else None
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2, ratio


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds")
    parser.add_argument("--top")
    parser.add_argument("--def", dest="def_path", help="placed DEF, to name the instance of each marker")
    parser.add_argument("--lef", action="append", default=[], help="LEFs for the instances' sizes")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds")
    parser.add_argument("--lyrdb", help="judge this report, without running the deck")
    parser.add_argument("--derive-only", action="store_true", help="write the deck and stop")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2")
    lyrdb = args.lyrdb
    if args.derive_only:
        print(f"check_antenna_gds: deck written to {derive_deck(kit, args.out)}")
        return
    if lyrdb is None:
        if not args.gds or not os.path.isfile(args.gds) or not args.top:
            fail(f"no GDS file or top cell given: {args.gds} {args.top}")
        deck = derive_deck(kit, args.out)
        lyrdb = os.path.join(args.out, "antenna_strict.lyrdb")
        if os.path.exists(lyrdb):
            os.remove(lyrdb)
        log = os.path.join(args.out, "antenna_strict.log")
        command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
                   "-rd", f"topcell={args.top}", "-rd", f"report={os.path.abspath(lyrdb)}",
                   "-rd", f"threads={args.threads}", "-rd", f"log={os.path.abspath(log)}.deck"]
        start = time.time()
        try:
            with open(log, "w") as handle:
                result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"klayout did not finish in {args.timeout} s")
        except OSError as error:
            fail(f"cannot run klayout: {error}")
        if result.returncode != 0:
            fail(f"klayout exited with {result.returncode}, see {log}")
        print(f"check_antenna_gds: deck ran in {time.time() - start:.0f} s")
    if not os.path.isfile(lyrdb):
        fail(f"no report {lyrdb}")

    categories, items = read_items(lyrdb)
    missing = [name for name in CATEGORIES if name not in categories]
    if missing:
        fail(f"report lacks categories {' '.join(missing)}")
    boxes = []
    if args.def_path:
        boxes = read_components(args.def_path, read_macro_sizes(args.lef))

    # One line for each marked gate: its first rule and ratio, then how many
    # rules mark it.
    counts = {}
    gates = {}
    for category, values in items:
        if category not in CATEGORIES:
            fail(f"item of unknown category '{category}'")
        x, y, ratio = describe(category, values)
        counts[category] = counts.get(category, 0) + 1
        gates.setdefault((round(x, 2), round(y, 2)), []).append((CATEGORIES.index(category), category, ratio))
    for (x, y), marks in sorted(gates.items()):
        marks.sort()
        _, first, ratio = marks[0]
        shown = "-" if ratio is None else f"{ratio:.1f}"
        worst = max((mark[2] for mark in marks if mark[2] is not None), default=None)
        place = owner(boxes, x, y) if boxes else "instance not looked up"
        print(f"  gate at ({x:.2f}, {y:.2f}) in {place}: {first} {shown}"
              f"{'' if worst is None else f', at most {worst:.1f}'}, {len(marks)} rules")

    for category in CATEGORIES:
        if counts.get(category):
            print(f"check_antenna_gds: {category}: {counts[category]} markers")
    total = sum(counts.values())
    print(f"check_antenna_gds: {len(CATEGORIES)} rules read, {total} markers")
    print(f"check_antenna_gds: {'PASS' if total == 0 else 'FAIL'}")
    sys.exit(0 if total == 0 else 1)


if __name__ == "__main__":
    main()
