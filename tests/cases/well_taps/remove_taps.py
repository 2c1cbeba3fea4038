#!/usr/bin/env python3
# Tap cells removed from a GDS

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Write a copy of a GDS without the tap cells placed in one box")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--box", help="X0,Y0,X1,Y1 in um of the top cell; every tap placed wholly inside goes")
parser.add_argument("--all", action="store_true", help="remove every tap cell and its definition")
args = parser.parse_args()
if bool(args.box) == args.all:
    sys.exit("remove_taps: give exactly one of --box and --all")

layout = db.Layout()
layout.read(args.source)
top = layout.top_cell()
dbu = layout.dbu
taps = [cell for cell in layout.each_cell() if cell.name.startswith("TAPCELL_")]
tap_indexes = {cell.cell_index() for cell in taps}

# Select the top cell's tap instances
if args.all:
    window = None
else:
    x0, y0, x1, y1 = (float(value) for value in args.box.split(","))
    window = db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))
doomed = [instance for instance in top.each_inst()
          if instance.cell_index in tap_indexes and (window is None or window.contains(instance.bbox().p1)
                                                      and window.contains(instance.bbox().p2))]
for instance in doomed:
    instance.delete()
print(f"remove_taps: {len(doomed)} tap instances removed from {top.name}")

# Delete unplaced tap cells, so that they stand as no extra top cell
if args.all:
    for cell in taps:
        if cell.parent_cells() == 0:
            print(f"remove_taps: cell {cell.name} deleted")
            layout.delete_cell(cell.cell_index())

layout.write(args.target)
print(f"remove_taps: wrote {args.target}")
