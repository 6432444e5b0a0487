#!/usr/bin/env python3
# ==============================================================================
# cell_count.py
# Instances of a routed DEF by kind, and with the cells' LEFs their area by
# kind and its bounds
# ==============================================================================

# With --lef, each kind's cell area (um2, from the masters' SIZE) stands
# beside its count, and the placed area (every kind but fill, decap, macros
# and partitions, spare cells included) is bounded:
#   --utilization LEVEL=PCT  placed cells and macros within PCT of the core,
#                            the core being the rows' bounding box
#   --within LEVEL=DEF:FACTOR  placed area within FACTOR times that of DEF
# A bound that is exceeded, a master without a SIZE or a DEF without rows
# fails the check.

import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("defs", nargs="+", metavar="LEVEL=DEF")
parser.add_argument("--copies", action="append", default=[], metavar="LEVEL=N",
                    help="instances of a level in the block")
parser.add_argument("--spares", action="store_true", help="fail on a level without spare cells")
parser.add_argument("--lef", action="append", default=[], help="LEF with the masters' SIZE")
parser.add_argument("--utilization", action="append", default=[], metavar="LEVEL=PCT")
parser.add_argument("--within", action="append", default=[], metavar="LEVEL=DEF:FACTOR")
parser.add_argument("--stage", default="routed", help="name of the layouts' stage in the verdict lines")
args = parser.parse_args()
if (args.utilization or args.within) and not args.lef:
    sys.exit("cell_count: an area bound needs the cells' LEFs (--lef)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    if paths and not sizes:
        sys.exit("cell_count: no MACRO SIZE in " + " ".join(paths))
    return sizes


SIZES = read_sizes(args.lef)

# Kinds in the order of the table. The first rule that matches wins.
KINDS = [
    ("fill and decap",      lambda name, master: re.match(r"sg13g2_(fill|decap)_", master)),
    ("SRAM macros",         lambda name, master: master.startswith("RM_IHPSG13")),
    ("partitions",          lambda name, master: master == "layer_pair"),
    ("antenna diodes",      lambda name, master: master.startswith("sg13g2_antenna")),
    ("tie cells",           lambda name, master: re.match(r"sg13g2_tie(hi|lo)", master)),
    ("clock tree",          lambda name, master: re.match(r"(clkbuf_|clkload|sram_clk_)", name)),
    ("lockup latches",      lambda name, master: name.startswith("scan_lockup")),
    ("scan enable tree",    lambda name, master: name.startswith("scan_en_")),
    ("hold buffers",        lambda name, master: name.startswith("hold") or master.startswith("sg13g2_dlygate")),
    ("port buffers",        lambda name, master: re.match(r"(input|output)\d", name)),
    ("repair buffers",      lambda name, master: re.match(r"(rebuffer|fanout|load_slew|max_cap|max_length|split|wire|remap)\d", name)),
    ("flops",               lambda name, master: re.match(r"sg13g2_s?dfr", master)),
    ("logic",               lambda name, master: True),
]
NOT_PLACED = {"fill and decap", "SRAM macros", "partitions"}

# Spare cells are counted apart from every kind above, and their groups by
# the number in the name.
SPARE = re.compile(r"spare_g(\d+)_")


def area_of(master, path):
    if master not in SIZES:
        sys.exit(f"cell_count: {master} of {path} has no SIZE in the LEFs")
    return SIZES[master]


def count(path):
    kinds = Counter()
    areas = Counter()
    groups = set()
    inside = False
    rows = []
    units = None
    with open(path) as source:
        for line in source:
            unit = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if unit:
                units = int(unit.group(1))
            row = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
            if row:
                rows.append(tuple(int(value) for value in row.groups()))
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line) if inside else None
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            master = match.group(2)
            spare = SPARE.match(name)
            if spare:
                kinds["spare cells"] += 1
                if SIZES:
                    areas["spare cells"] += area_of(master, path)
                groups.add(int(spare.group(1)))
                continue
            for kind, rule in KINDS:
                if rule(name, master):
                    kinds[kind] += 1
                    if SIZES:
                        areas[kind] += area_of(master, path)
                    break
    if not kinds:
        sys.exit(f"cell_count: no components in {path}")
    if args.spares and not groups:
        sys.exit(f"cell_count: no spare cells in {path}")
    kinds["spare groups"] = len(groups)
    core = None
    if rows and units:
        # Rows of one site height; the core is their bounding box.
        site_height = min(abs(b[1] - a[1]) for a, b in zip(rows, rows[1:]) if b[1] != a[1]) \
            if len({r[1] for r in rows}) > 1 else None
        if site_height:
            x0 = min(r[0] for r in rows)
            y0 = min(r[1] for r in rows)
            x1 = max(r[0] + r[2] * r[4] for r in rows)
            y1 = max(r[1] for r in rows) + site_height
            core = (x1 - x0) * (y1 - y0) / units / units
    return kinds, areas, core


levels = {}
level_areas = {}
cores = {}
for item in args.defs:
    level, _, path = item.partition("=")
    levels[level], level_areas[level], cores[level] = count(path)
copies = {level: 1 for level in levels}
for item in args.copies:
    level, _, number = item.partition("=")
    copies[level] = int(number)

names = list(levels)
header = f"{'kind':<20}" + "".join(f"{name:>12}" for name in names) + f"{'block':>12}"
print(header)
print("-" * len(header))
totals = Counter()
for kind, _ in KINDS:
    row = [levels[name][kind] for name in names]
    block = sum(levels[name][kind] * copies[name] for name in names)
    if kind == "partitions":
        block = 0
    print(f"{kind:<20}" + "".join(f"{value:>12,}" for value in row) + f"{block:>12,}")
    if kind not in NOT_PLACED:
        for name in names:
            totals[name] += levels[name][kind]
print("-" * len(header))
block = sum(totals[name] * copies[name] for name in names)
print(f"{'placed, no fill':<20}" + "".join(f"{totals[name]:>12,}" for name in names) + f"{block:>12,}")
if any(levels[name]["spare cells"] for name in names):
    for kind in ("spare cells", "spare groups"):
        block = sum(levels[name][kind] * copies[name] for name in names)
        print(f"{kind:<20}" + "".join(f"{levels[name][kind]:>12,}" for name in names) + f"{block:>12,}")
print("copies: " + ", ".join(f"{name} x {copies[name]}" for name in names))


def placed_area(areas):
    return sum(value for kind, value in areas.items() if kind not in NOT_PLACED)


if SIZES:
    print()
    print(f"cell area, um2 ({args.stage})")
    header = f"{'kind':<20}" + "".join(f"{name:>14}" for name in names)
    print(header)
    print("-" * len(header))
    for kind in [kind for kind, _ in KINDS] + ["spare cells"]:
        print(f"{kind:<20}" + "".join(f"{level_areas[name][kind]:>14,.1f}" for name in names))
    print("-" * len(header))
    print(f"{'placed, no fill':<20}" + "".join(f"{placed_area(level_areas[name]):>14,.1f}" for name in names))

failed = False
for item in args.utilization:
    level, _, percent = item.partition("=")
    if level not in levels or cores[level] is None:
        sys.exit(f"cell_count: no rows to give {level}'s core")
    area = placed_area(level_areas[level])
    macros = level_areas[level]["SRAM macros"] + level_areas[level]["partitions"]
    cap = float(percent) / 100.0 * cores[level] - macros
    share = 100.0 * (area + macros) / cores[level]
    verdict = "PASS" if area <= cap else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict} cell area {level} {args.stage}: {area:,.0f} um2 with {macros:,.0f} um2 of macros, "
          f"{share:.2f}% of the {cores[level]:,.0f} um2 core; at most {cap:,.0f} um2 ({float(percent):.1f}%)")
for item in args.within:
    level, _, bound = item.partition("=")
    reference, _, factor = bound.rpartition(":")
    if level not in levels:
        sys.exit(f"cell_count: no layout given for {level}")
    _, reference_areas, _ = count(reference)
    base = placed_area(reference_areas)
    area = placed_area(level_areas[level])
    cap = float(factor) * base
    verdict = "PASS" if area <= cap else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict} cell area {level} {args.stage}: {area:,.0f} um2, {100.0 * (area / base - 1):+.2f}% "
          f"on the {base:,.0f} um2 of {reference}; at most {cap:,.0f} um2 (x {float(factor)})")
if failed:
    sys.exit(1)
