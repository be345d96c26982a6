"""Copy of a GDS with one standard cell of the top cell moved along its row, a bad input of the mask list."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--sites", type=int, default=3)
parser.add_argument("--site-um", type=float, default=0.054, help="width of the kit's placement site")
parser.add_argument("--instance", help="instance to move, by default the lowest and leftmost logic cell")
args = parser.parse_args()

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    sys.exit(f"mask_move_cell: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"mask_move_cell: {args.gds} has {len(tops)} top cells")
top = tops[0]

# Logic cells of the kit, without fill, decaps and taps
logic = re.compile(r"(?!FILLER|DECAP|TAPCELL)\w+_ASAP7_75t_\w+")
candidates = [instance for instance in top.each_inst() if logic.fullmatch(instance.cell.name)]
if args.instance:
    candidates = [instance for instance in candidates if instance.property(1) == args.instance]
if not candidates:
    sys.exit(f"mask_move_cell: no logic cell to move in {args.gds}")
instance = min(candidates, key=lambda candidate: (candidate.bbox().bottom, candidate.bbox().left))

old = instance.dbbox()
shift_um = args.sites * args.site_um
instance.transform(db.DCplxTrans(shift_um, 0))
layout.write(args.out)
print(
    f"mask_move_cell: {instance.property(1)} ({instance.cell.name}) moved {args.sites} sites, {shift_um:.3f} um, "
    f"from x {old.left:.3f} to {instance.dbbox().left:.3f} um at y {old.bottom:.3f} um, written to {args.out}"
)
