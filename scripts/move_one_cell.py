#!/usr/bin/env python3
# Copy of a GDS with one cell moved

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--in", dest="source", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--prefix", default="NAND2", help="first standard cell whose name starts so is moved")
parser.add_argument("--dx-um", type=float, default=0.054, help="shift in x, one placement site by default")
args = parser.parse_args()

# Read the layout and find the first cell of the kind
layout = db.Layout()
layout.read(args.source)
top = layout.top_cell()
moved = None
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name.startswith(args.prefix):
        moved = instance
        break
if moved is None:
    sys.exit(f"move_one_cell: no instance of {args.prefix}* in {args.source}")

# Shift it and write the copy
name = layout.cell(moved.cell_index).name
before = moved.trans.disp
moved.transform(db.Trans(db.Vector(int(round(args.dx_um / layout.dbu)), 0)))
layout.write(args.out)
print(f"move_one_cell: {name} at ({before.x * layout.dbu:.3f}, {before.y * layout.dbu:.3f}) um "
      f"moved by {args.dx_um} um, written to {args.out}")
