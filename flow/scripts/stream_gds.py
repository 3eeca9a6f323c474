"""Stream a routed DEF to GDS with KLayout, merging the cell layouts."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks")
parser.add_argument("--layer-map", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Layer map of the kit's KLayout technology
technology = db.Technology()
technology.load(args.layer_map)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream: {args.top} not in {args.def_file}")

# Cells come from their own layouts, not from the LEF outlines
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
# A block's layout holds its own copies of the kit cells, which replace
# rather than add to the cells already read
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for gds in args.gds:
    layout.read(gds, merge)

out = db.Layout()
out.dbu = layout.dbu
out.create_cell(args.top).copy_tree(layout.cell(args.top))

allowed = re.compile(args.allow_empty) if args.allow_empty else None
empty = []
for cell in out.each_cell():
    if cell.is_empty() and not cell.name.startswith("VIA_"):
        if allowed and allowed.fullmatch(cell.name):
            print(f"stream: {cell.name} has no layout, allowed")
        else:
            empty.append(cell.name)
if empty:
    sys.exit(f"stream: no layout for {' '.join(sorted(empty))}")

out.write(args.out)
print(f"stream: {args.out} written, {out.cells()} cells")
