"""Streams the final DEF to GDS with the platform's layer map and merges in the cells' layouts:
python gds.py DEF LYT OUT.gds --lef LEF.. --cells GDS.. --empty PATTERN"""
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("tech")
parser.add_argument("out")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--empty", default="")
args = parser.parse_args()

# The platform's technology gives the layer map. Its LEF paths count from the DEF's folder, so they are replaced
# with the full paths, without which the signal vias are lost.
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# Cell layouts replace the empty cells that the DEF left; the libraries' unused cells go again
for gds in args.cells:
    layout.read(gds)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.child_cells() == 0
         and not (args.empty and re.fullmatch(args.empty, cell.name))]
if empty:
    sys.exit(f"no layout for {len(empty)} cells: {' '.join(sorted(empty)[:20])}")
vias = sum(1 for layer in layout.layer_indexes() if layout.get_info(layer).layer == 21 and
           not top.begin_shapes_rec(layer).at_end())
if not vias:
    sys.exit("the design has no V1 shapes: the vias of the routes were lost")
if len(layout.top_cells()) != 1:
    sys.exit(f"{len(layout.top_cells())} top cells: {' '.join(cell.name for cell in layout.top_cells())}")

layout.write(args.out)
print(f"wrote {args.out}: top cell {top.name}, {layout.cells()} cells")
