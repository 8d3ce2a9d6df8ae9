import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF with the cells' own layouts into GDS.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# LEF paths are given whole, since the technology's own ones count from the DEF's folder
# and a wrong one only costs the signal vias, with a warning.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.macro_resolution_mode = 0

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no cell {args.top} in {args.def_file}")

# Cells that the DEF names are emptied and then take their content from the GDS files, so
# only the kit's and the SRAMs' own layouts stand in the result.
masters = {}
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        masters[cell.name] = cell.cell_index()
        cell.clear()
for gds in args.gds:
    layout.read(gds)

missing = sorted(name for name, index in masters.items() if layout.cell(index).is_empty())
if missing:
    sys.exit(f"{len(missing)} cells have no layout: {' '.join(missing[:20])}")

# Block pins come out on the pin purpose alone; they are copied to the drawing purpose so that
# the metal reaches them.
copied = 0
for metal in range(68, 73):
    pin_layer = layout.find_layer(metal, 16)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(metal, 20)
    shapes = top.shapes(pin_layer)
    copied += shapes.size()
    top.shapes(drawing_layer).insert(shapes)

# Only the design's own cell stays on top.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.delete()

save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
layout.write(args.out, save_options)
print(f"{args.out}: {len(masters)} masters, {copied} pin shapes copied to the drawing purpose")
