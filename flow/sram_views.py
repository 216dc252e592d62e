#!/usr/bin/env python3
# ============================================================================
# sram_views.py  Run-time SRAM views whose input gate areas allow for the
#                macro's own wire in the antenna rules
# ============================================================================
"""Write a run-time copy of each SRAM LEF for the flow.

Each input pin of a kit SRAM states its gate area (ANTENNAGATEAREA) and the
cumulative antenna ratio that the macro's own wire already takes on the pin
layer (ANTENNAMAXAREACAR, up to 82 of the limit of 200). OpenROAD's antenna
checker reads the gate area but not that ratio, so it judges a net into an
SRAM by the block's wire alone. In the copy, each such gate area A becomes

    A * (R - C) / R

with C the pin's ANTENNAMAXAREACAR and R the technology LEF's
ANTENNACUMAREARATIO on the pin layer. A block wire area W then reads
W / A * R / (R - C) to the checker, which stays within R only if
W / A + C does, even with other gates on the net; every check and repair of
the flow, and the antenna check of the layout, then allows for the macro's
own wire. Nothing else in the view changes.

The copies go to the build folder and are never committed.
"""

import argparse
import os
import re
import sys


def layer_ratios(tech_lef):
    """ANTENNACUMAREARATIO of each routing layer of the technology LEF."""
    ratios = {}
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            # A layer's definition opens with "LAYER name" and no ";"; a
            # via's shapes name layers on lines that end with one.
            if len(words) == 2 and words[0] == "LAYER" and layer is None:
                layer = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
            elif layer and len(words) >= 2 and words[0] == "ANTENNACUMAREARATIO":
                ratios[layer] = float(words[1])
    if not ratios:
        sys.exit(f"sram_views: no ANTENNACUMAREARATIO in {tech_lef}")
    return ratios


GATE = re.compile(r"^(\s*ANTENNAGATEAREA\s+)(\S+)(\s+LAYER\s+(\S+)\s*;.*)$")
MAX_CAR = re.compile(r"^\s*ANTENNAMAXAREACAR\s+(\S+)\s+LAYER\s+(\S+)\s*;")


def scale_pins(lines, ratios, name):
    """Scaled copy of a LEF's lines, and the factors applied."""
    out = []
    factors = []
    pin = None
    block = []

    def flush():
        direction = None
        gates = []
        cars = {}
        for index, line in enumerate(block):
            words = line.split()
            if words[:1] == ["DIRECTION"]:
                direction = words[1]
            match = GATE.match(line)
            if match:
                gates.append((index, match))
            match = MAX_CAR.match(line)
            if match:
                cars[match.group(2)] = float(match.group(1))
        if direction == "INPUT":
            for index, match in gates:
                layer = match.group(4)
                if layer not in cars:
                    continue
                if layer not in ratios:
                    sys.exit(f"sram_views: {name} pin {pin}: no ratio for layer {layer}")
                limit = ratios[layer]
                car = cars[layer]
                if car >= limit:
                    sys.exit(f"sram_views: {name} pin {pin}: own ratio {car} reaches the limit {limit}")
                factor = (limit - car) / limit
                area = float(match.group(2)) * factor
                block[index] = f"{match.group(1)}{area:.6f}{match.group(3)}\n"
                factors.append(factor)
        out.extend(block)

    for line in lines:
        words = line.split()
        if pin is None and len(words) >= 2 and words[0] == "PIN":
            pin = words[1]
            block = [line]
        elif pin is not None:
            block.append(line)
            if len(words) >= 2 and words[0] == "END" and words[1] == pin:
                flush()
                pin = None
                block = []
        else:
            out.append(line)
    if pin is not None:
        sys.exit(f"sram_views: {name}: pin {pin} has no END")
    return out, factors


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True, help="folder of the run-time copies")
    parser.add_argument("lefs", nargs="+", help="the kit's SRAM LEFs")
    args = parser.parse_args()

    ratios = layer_ratios(args.tech_lef)
    os.makedirs(args.out, exist_ok=True)
    for lef in args.lefs:
        name = os.path.basename(lef)
        with open(lef) as handle:
            lines = handle.readlines()
        scaled, factors = scale_pins(lines, ratios, name)
        if not factors:
            sys.exit(f"sram_views: {name}: no input pin states ANTENNAMAXAREACAR")
        header = [
            f"# Run-time copy of the kit's {name}, written by flow/sram_views.py:\n",
            "# each input's ANTENNAGATEAREA is scaled by (R - ANTENNAMAXAREACAR) / R.\n",
        ]
        with open(os.path.join(args.out, name), "w") as handle:
            handle.writelines(header + scaled)
        print(f"sram_views: {name}: {len(factors)} input gate areas scaled by "
              f"{min(factors):.3f} to {max(factors):.3f}")


if __name__ == "__main__":
    main()
