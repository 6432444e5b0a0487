#!/usr/bin/env python3
# ==============================================================================
# shift_spare.py
# GDS copy with one spare cell moved along its row
# ==============================================================================

import argparse
import sys

import klayout.db as db

# The layout writer keeps each DEF component's name as GDS property 1 of its
# placement in the top cell.
NAME_PROPERTY = 1

parser = argparse.ArgumentParser()
parser.add_argument("gds_in")
parser.add_argument("gds_out")
parser.add_argument("--instance", required=True, help="spare cell placed in the top cell")
parser.add_argument("--dx", type=float, default=0.48, help="shift in um, one site by default")
parser.add_argument("--top", default="hitorg")
args = parser.parse_args()

if not args.instance.startswith("spare_g"):
    sys.exit(f"shift spare: {args.instance} is not a spare cell")

layout = db.Layout()
layout.read(args.gds_in)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"shift spare: no cell {args.top} in {args.gds_in}")

found = [instance for instance in top.each_inst() if instance.property(NAME_PROPERTY) == args.instance]
if len(found) != 1:
    sys.exit(f"shift spare: {len(found)} placements named {args.instance} in {args.top}")

instance = found[0]
before = instance.trans
instance.transform(db.Trans(db.Point(round(args.dx / layout.dbu), 0)))
layout.write(args.gds_out)
print(f"shift spare: {args.instance} ({instance.cell.name}) from {before} to {instance.trans}, "
      f"written to {args.gds_out}")
