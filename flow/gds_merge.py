"""GDS of the final layout: the DEF streamed with the kit's cell layouts and the macros."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config

# LEF paths are given whole, because the technology file counts its own from the DEF's folder and
# a GDS streamed from elsewhere would lose its vias with only a warning.
lefdef.lef_files = args.lef
lefdef.read_lef_with_def = False
lefdef.paths_relative_to_cwd = True

# Cells and macros come in as empty cells of their own name, filled from their GDS below.
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")

placed = sorted({layout.cell(index).name for index in top.each_child_cell()})
for path in args.gds:
    layout.read(path)

# Every placed cell needs a layout, except those that are allowed to stay empty.
allowed = re.compile(args.allow_empty) if args.allow_empty else None
empty = []
for name in placed:
    cell = layout.cell(name)
    if cell.is_ghost_cell() or cell.is_empty():
        if allowed is None or not allowed.fullmatch(name):
            empty.append(name)
        else:
            print(f"gds_merge: {name} has no layout, allowed")
if empty:
    sys.exit(f"gds_merge: no layout for {len(empty)} cells: {', '.join(empty[:20])}")

# Library cells that the design does not use are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

layout.write(args.out)
print(f"gds_merge: wrote {args.out}, {len(placed)} cell types under {args.top}")
