#!/usr/bin/env python3
# ==============================================================================
# channel_width.py
# Channels between the partitions of a top DEF
# ==============================================================================

import argparse
import re
import sys

PARTITIONS = 4

parser = argparse.ArgumentParser()
parser.add_argument("top_def", metavar="DEF")
parser.add_argument("partition_lef", metavar="LEF")
parser.add_argument("report", metavar="REPORT")
parser.add_argument("--max", type=float, required=True, help="widest channel in um")
args = parser.parse_args()

lines = [f"channel check of {args.top_def}", f"partition abstract {args.partition_lef}, channels at most {args.max:g} um"]
faults = []


def finish():
    verdict = "FAIL" if faults else "PASS"
    lines.extend(f"  {fault}" for fault in faults)
    lines.append(f"{verdict} channel width")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    with open(args.report, "w") as target:
        target.write(text)
    sys.exit(1 if faults else 0)


# ------------------------------------------------------------------------------
# Partition size and placements
# ------------------------------------------------------------------------------

try:
    lef = open(args.partition_lef).read()
    top = open(args.top_def).read()
except OSError as error:
    faults.append(str(error))
    finish()

size = re.search(r"^MACRO layer_pair\b.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", lef, re.S | re.M)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", top, re.M)
if not size or not units:
    faults.append("no SIZE of layer_pair in the LEF" if not size else "no UNITS in the DEF")
    finish()
width, height = float(size.group(1)), float(size.group(2))
scale = int(units.group(1))

# Every instance of the partition, each on one component line
placed = re.findall(r"^\s*- (\S+) layer_pair \+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", top, re.M)
named = re.findall(r"^\s*- (\S+) layer_pair\b", top, re.M)
if len(named) != PARTITIONS or len(placed) != PARTITIONS:
    faults.append(f"{len(named)} partition instances, {len(placed)} of them read as placed, expected {PARTITIONS}")
    finish()
boxes = []
for name, status, x, y, orient in placed:
    if orient not in ("N", "S", "FN", "FS"):
        faults.append(f"{name} is turned ({orient}), so its width is not the abstract's")
    x0, y0 = int(x) / scale, int(y) / scale
    boxes.append((x0, name, y0, x0 + width, y0 + height))
boxes.sort()

# ------------------------------------------------------------------------------
# Channels, west to east
# ------------------------------------------------------------------------------

lines.append(f"partition {width:.2f} x {height:.2f} um")
lines.append(f"{'west':8s} {'east':8s} {'width um':>9s}  verdict")
for (x0, west, y0, x1, y1), (x2, east, y2, x3, y3) in zip(boxes, boxes[1:]):
    gap = x2 - x1
    bad = gap > args.max + 1e-6 or gap < 0
    if y0 != y2:
        faults.append(f"{west} and {east} stand at different heights ({y0:.2f} and {y2:.2f} um)")
    if bad:
        faults.append(f"channel {west} to {east} is {gap:.2f} um")
    lines.append(f"{west:8s} {east:8s} {gap:9.2f}  {'FAIL' if bad else 'PASS'}")
finish()
