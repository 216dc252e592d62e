# ============================================================================
# bad_view.py  Hand-off views spoilt as a case file says
# ============================================================================
import argparse
import re
import shutil
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("case", help="case file under tests/cases/handoff")
parser.add_argument("good", help="folder of the hand-off set")
parser.add_argument("out", help="folder for the spoilt views")
parser.add_argument("--design", default="impulse_canceller")
args = parser.parse_args()

settings = {}
for line in Path(args.case).read_text().splitlines():
    if line.strip() and not line.startswith("#"):
        key, value = line.split(None, 1)
        settings[key] = value.strip()
corner = settings["corner"]
mode = settings.get("mode", "func")
model = args.design if mode == "func" else f"{args.design}_{mode}"
good, out = Path(args.good), Path(args.out)
out.mkdir(parents=True, exist_ok=True)
names = {
    "late": f"{model}_{corner}.lib",
    "early": f"{model}_{corner}_early.lib",
    "lef": f"{args.design}.lef",
}
for name in names.values():
    shutil.copy(good / name, out / name)


def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    sys.exit(f"bad_view: unbalanced group at {start}")


# Shift every value of one table of one arc, the first of its type or the
# one from the related pin that the case names
if "model" in settings:
    path = out / names[settings["model"]]
    text = path.read_text()
    pin = text.index(f'pin("{settings["pin"]}")')
    pin_end = block_end(text, pin)
    for timing in re.finditer(r"timing\s*\(\s*\)", text[pin:pin_end]):
        start = pin + timing.start()
        end = block_end(text, start)
        group = text[start:end]
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
        if "related" in settings and (not related or related.group(1) != settings["related"]):
            continue
        if re.search(rf"timing_type\s*:\s*{settings['arc']}\s*;", group) and "min_delay_flag" not in group:
            table = group.index(settings["table"])
            table_end = block_end(group, table)
            shift = float(settings["shift"])
            values = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group()) + shift:.5f}",
                            group[group.index("values", table):table_end])
            group = group[:group.index("values", table)] + values + group[table_end:]
            path.write_text(text[:start] + group + text[end:])
            break
    else:
        sys.exit(f"bad_view: no {settings['arc']} arc at {settings['pin']} {settings.get('related', '')}")

# Obstruct a pin's shapes on their own layer
if "cover" in settings:
    path = out / names["lef"]
    text = path.read_text()
    pin = re.search(rf"^  PIN {re.escape(settings['cover'])}\n(.*?)^  END ", text, re.S | re.M)
    shapes = re.findall(r"(LAYER \S+ ;\s*(?:RECT [^;]+;\s*)+)", pin.group(1))
    obstruction = text.index("\n  OBS\n") + len("\n  OBS\n")
    text = text[:obstruction] + "".join(f"    {shape.strip()}\n" for shape in shapes) + text[obstruction:]
    path.write_text(text)

# Cover a whole layer, as write_abstract_lef -bloat_occupied_layers does
if "fill" in settings:
    path = out / names["lef"]
    text = path.read_text()
    width, height = re.search(r"SIZE (\S+) BY (\S+) ;", text).groups()
    layer = settings["fill"]
    obstruction = text.index("\n  OBS\n")
    tail, count = re.subn(rf"(\n    LAYER {layer} ;\n)(?:\s*RECT [^;]+;\n)+",
                          rf"\g<1>      RECT  0 0 {width} {height} ;\n", text[obstruction:])
    if not count:
        sys.exit(f"bad_view: no obstruction on {layer}")
    path.write_text(text[:obstruction] + tail)

print(f"HANDOFF_CORNER={corner} HANDOFF_MODE={mode}")
