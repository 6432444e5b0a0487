#!/usr/bin/env python3
# ==============================================================================
# cell_count.py
# Instances of a routed DEF by kind
# ==============================================================================

import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("defs", nargs="+", metavar="LEVEL=DEF")
parser.add_argument("--copies", action="append", default=[], metavar="LEVEL=N",
                    help="instances of a level in the block")
parser.add_argument("--spares", action="store_true", help="fail on a level without spare cells")
args = parser.parse_args()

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


def count(path):
    kinds = Counter()
    groups = set()
    inside = False
    with open(path) as source:
        for line in source:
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
                groups.add(int(spare.group(1)))
                continue
            for kind, rule in KINDS:
                if rule(name, master):
                    kinds[kind] += 1
                    break
    if not kinds:
        sys.exit(f"cell_count: no components in {path}")
    if args.spares and not groups:
        sys.exit(f"cell_count: no spare cells in {path}")
    kinds["spare groups"] = len(groups)
    return kinds


levels = {}
for item in args.defs:
    level, _, path = item.partition("=")
    levels[level] = count(path)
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
