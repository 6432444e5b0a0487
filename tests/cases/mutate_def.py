#!/usr/bin/env python3
# ==============================================================================
# mutate_def.py
# DEF copy with a pin, macro, partition or spare flop changed
# ==============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_in")
parser.add_argument("def_out")
group = parser.add_mutually_exclusive_group(required=True)
group.add_argument("--move-pin", metavar="PORT", help="mirror the pin to the opposite edge, north and south")
group.add_argument("--flip-macro", metavar="INSTANCE", help="swap the orientation between N and FS")
group.add_argument("--spare-on-chain", metavar="FLOP", help="put the spare flop before the first scan input")
group.add_argument("--shift-east", metavar="INSTANCE", help="move the instance east by --by um")
parser.add_argument("--by", type=float, metavar="UM", help="distance of --shift-east")
args = parser.parse_args()
if args.shift_east and not args.by:
    parser.error("--shift-east needs --by")

with open(args.def_in) as source:
    lines = source.readlines()

die = next(re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line) for line in lines
           if line.startswith("DIEAREA"))
die_low, die_high = int(die.group(2)), int(die.group(4))
changed = None

# Pins: the PLACED line after the pin's own "- NAME + NET" line
if args.move_pin:
    inside = False
    for index, line in enumerate(lines):
        if re.match(r"\s+- " + re.escape(args.move_pin) + r" \+ NET ", line):
            inside = True
        elif inside and re.match(r"\s+- ", line):
            break
        elif inside:
            match = re.match(r"(\s+\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) .*)", line)
            if match:
                y = die_low + die_high - int(match.group(3))
                lines[index] = f"{match.group(1)}{match.group(2)} {y}{match.group(4)}\n"
                changed = f"pin {args.move_pin}: y {match.group(3)} -> {y}"
                break

# Macros: one component line with its placement and orientation
if args.flip_macro:
    swap = {"N": "FS", "FS": "N", "S": "FN", "FN": "S"}
    for index, line in enumerate(lines):
        match = re.match(r"(\s+- " + re.escape(args.flip_macro) + r" \S+ .*\+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(\w+)( ;.*)", line)
        if match:
            lines[index] = f"{match.group(1)}{swap[match.group(2)]}{match.group(3)}\n"
            changed = f"macro {args.flip_macro}: {match.group(2)} -> {swap[match.group(2)]}"
            break

# Spare flop on a chain: its scan input leaves the tie net for the net of
# the first scan input in NETS, and its output drives that scan input.
if args.spare_on_chain:
    flop = re.escape(args.spare_on_chain)
    start = next((index for index, line in enumerate(lines) if re.match(r"NETS \d+ ;", line)), None)
    end = next((index for index, line in enumerate(lines) if line.startswith("END NETS")), None)
    placed = any(re.match(r"\s+- " + flop + r" \S+ ", line) for line in lines[:start or 0])
    tied = [index for index in range(start or 0, end or 0) if re.search(r"\( " + flop + r" SCD \)", lines[index])]
    driving = any(re.search(r"\( " + flop + r" Q \)", lines[index]) for index in range(start or 0, end or 0))
    link = None
    for index in range(start or 0, end or 0):
        for match in re.finditer(r"\( (\S+) SCD \)", lines[index]):
            if not match.group(1).startswith("spare_"):
                link = (index, match.group(0), match.group(1))
                break
        if link:
            break
    if start is not None and end is not None and placed and len(tied) == 1 and not driving and link:
        index, text, target = link
        lines[tied[0]] = re.sub(r"\( " + flop + r" SCD \) ?", "", lines[tied[0]])
        lines[index] = lines[index].replace(text, f"( {args.spare_on_chain} SCD )", 1)
        lines.insert(end, f"    - spare_on_chain ( {args.spare_on_chain} Q ) ( {target} SCD ) + USE SIGNAL ;\n")
        count = int(lines[start].split()[1])
        lines[start] = f"NETS {count + 1} ;\n"
        changed = f"spare {args.spare_on_chain} on a chain before {target}"

# Instance moved east: one component line with its placement
if args.shift_east:
    units = next(int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))
    for index, line in enumerate(lines):
        match = re.match(r"(\s+- " + re.escape(args.shift_east) + r" \S+ .*\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \) .*)",
                         line)
        if match:
            x = int(match.group(2)) + round(args.by * units)
            lines[index] = f"{match.group(1)}{x}{match.group(3)}\n"
            changed = f"instance {args.shift_east}: x {match.group(2)} -> {x}"
            break

if changed is None:
    sys.exit("nothing in the DEF matched")
with open(args.def_out, "w") as target:
    target.writelines(lines)
print(changed)
