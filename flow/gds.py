# ============================================================================
# gds.py  Stream the final DEF to GDS and draw the layout
# ============================================================================

import argparse
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--masters", nargs="+", required=True)
parser.add_argument("--pictures", required=True)
args = parser.parse_args()

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
stdcell = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
sram = os.path.join(kit, "libs.ref", "sg13g2_sram")
tech = os.path.join(kit, "libs.tech", "klayout", "tech")

# TopMetal2 belongs to the chip; prBoundary outlines every cell.
TOP_METAL2 = (134, 0)
BOUNDARY = (189, 4)

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

macro_layouts = []
gds_files = [os.path.join(stdcell, "gds", "sg13g2_stdcell.gds")]
gds_files += [os.path.join(sram, "gds", master + ".gds") for master in args.masters]
for path in gds_files:
    if not os.path.exists(path):
        sys.exit(f"gds.py: missing {path}")
    layout = db.Layout()
    layout.read(path)
    macro_layouts.append(layout)

# ----------------------------------------------------------------------------
# DEF with the kit's layer map
# ----------------------------------------------------------------------------

# LEF and map paths are given absolute, so that nothing depends on the
# folder that the DEF sits in; a relative LEF path loses the vias silently.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(tech, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [os.path.join(stdcell, "lef", "sg13g2_tech.lef"),
                    os.path.join(stdcell, "lef", "sg13g2_stdcell.lef")]
config.lef_files += [os.path.join(sram, "lef", master + ".lef") for master in args.masters]
config.macro_layouts = macro_layouts
# Every cell takes its drawn layout, never its LEF abstract.
config.macro_resolution_mode = 2

top = db.Layout()
top.read(args.def_file, options)
top_cell = top.top_cell()

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

problems = []
empty = [cell.name for cell in top.each_cell()
         if cell.is_empty() and cell.cell_index() != top_cell.cell_index()
         and not cell.name.startswith("RM_IHPSG13_") and not cell.name.startswith("sg13g2_fill")]
if empty:
    problems.append(f"{len(empty)} cells have no layout, first {empty[0]}")

top_metal2 = top.find_layer(*TOP_METAL2)
if top_metal2 is not None:
    shapes = top_cell.begin_shapes_rec(top_metal2)
    count = 0
    while not shapes.at_end():
        count += 1
        shapes.next()
    if count:
        problems.append(f"{count} shapes on TopMetal2")

vias = sum(1 for cell in top.each_cell() if cell.name.startswith("via") or "_VIA" in cell.name.upper())
if vias == 0:
    problems.append("no via cells: the DEF was streamed without its vias")

if problems:
    for problem in problems:
        print(f"gds.py: {problem}")
    sys.exit(1)

top.write(args.gds_file)
print(f"gds.py: {args.gds_file}, top cell {top_cell.name}, {top.cells()} cells")

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

def draw(path, layers):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.load_layout(args.gds_file, True)
    view.load_layer_props(os.path.join(tech, "sg13g2.lyp"))
    view.max_hier()
    if layers is not None:
        cursor = view.begin_layers()
        while not cursor.at_end():
            node = cursor.current()
            node.visible = (node.source_layer, node.source_datatype) in layers
            view.set_layer_properties(cursor, node)
            cursor.next()
    view.zoom_fit()
    box = view.active_cellview().layout().top_cell().dbbox()
    width = 1000
    view.save_image(path, width, int(width * box.height() / box.width()))


os.makedirs(args.pictures, exist_ok=True)
# Placement: cell outlines, active area and poly only
draw(os.path.join(args.pictures, "layout_placed.png"), {BOUNDARY, (1, 0), (5, 0)})
draw(os.path.join(args.pictures, "layout_routed.png"), None)
print(f"gds.py: pictures in {args.pictures}")
