#!/usr/bin/env python3
# ==============================================================================
# spare_flops.py
# Spare flop taps and a bad spare reset
# ==============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
taps = commands.add_parser("taps", help="include file with the Q pin of every spare flop")
taps.add_argument("top", help="top netlist")
taps.add_argument("pair", help="partition netlist")
taps.add_argument("output", help="include file for the reset bench")
tie = commands.add_parser("tie-high", help="netlist copy with one spare flop's reset on its group's tiehi")
tie.add_argument("netlist")
tie.add_argument("output")
tie.add_argument("--group", type=int, required=True)
tie.add_argument("--flop", default="dff0", help="flop of the group")
args = parser.parse_args()

SPARE_FLOP = re.compile(r"^\s*(\w+)\s+\\?(spare_g(\d+)_dff\d+)\s*\(", re.M)
FLOP_CELL = re.compile(r"sg13g2_s?dfrbpq?_\d+$")
PARTITION = re.compile(r"^\s*layer_pair\s+\\?(\S+)\s*\(", re.M)


def read(path):
    with open(path) as source:
        return source.read()


def spare_flops(path, text):
    found = []
    for match in SPARE_FLOP.finditer(text):
        cell, name = match.group(1), match.group(2)
        if not FLOP_CELL.match(cell):
            sys.exit(f"{path}: {name} is a {cell}, not a flop with a Q pin")
        found.append(name)
    if not found:
        sys.exit(f"{path}: no spare flop")
    return found


# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

def write_taps():
    top = read(args.top)
    partitions = PARTITION.findall(top)
    if not partitions:
        sys.exit(f"{args.top}: no layer_pair instance")
    names = spare_flops(args.top, top)
    pair_flops = spare_flops(args.pair, read(args.pair))
    names += [f"{partition}.{flop}" for partition in partitions for flop in pair_flops]

    lines = [f"// Q pins of the spare flops of {args.top} and its partitions from {args.pair}",
             f"localparam int SPARE_COUNT = {len(names)};",
             "",
             "string spare_names [SPARE_COUNT] = '{"]
    lines += [f'  "{name}"' + ("," if index < len(names) - 1 else "") for index, name in enumerate(names)]
    lines += ["};", "", "wire [SPARE_COUNT-1:0] spare_q;"]
    lines += [f"assign spare_q[{index}] = dut.{name}.Q;" for index, name in enumerate(names)]
    with open(args.output, "w") as target:
        target.write("\n".join(lines) + "\n")
    print(f"{len(names)} spare flops: {len(names) - len(partitions) * len(pair_flops)} in the top, "
          f"{len(pair_flops)} in each of {len(partitions)} partitions")


# ------------------------------------------------------------------------------
# Reset on the tiehi net
# ------------------------------------------------------------------------------

def instance(text, name):
    header = re.compile(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s*\(", re.M)
    match = header.search(text)
    if not match:
        sys.exit(f"{args.netlist}: no instance {name}")
    return match.start(), text.index(";", match.end()) + 1


def tie_high():
    text = read(args.netlist)
    prefix = f"spare_g{args.group}_"
    flop, tiehi = prefix + args.flop, prefix + "tiehi"
    low, high = prefix + "lo", prefix + "hi"

    # The flop's reset moves from the group's tie-low net to the tiehi output.
    start, end = instance(text, flop)
    statement = text[start:end]
    reset = re.compile(r"\.RESET_B\s*\(\s*" + re.escape(low) + r"\s*\)")
    if len(reset.findall(statement)) != 1:
        sys.exit(f"{flop} has no RESET_B on {low}")
    text = text[:start] + reset.sub(f".RESET_B({high})", statement) + text[end:]

    # The tiehi drives no net in the layout, so it is given one.
    start, end = instance(text, tiehi)
    statement = text[start:end]
    if not re.fullmatch(r"\s*sg13g2_tiehi\s+\\?" + re.escape(tiehi) + r"\s*\(\s*\)\s*;", statement):
        sys.exit(f"{tiehi} is not an unconnected sg13g2_tiehi: {statement.strip()}")
    text = text[:start] + f" sg13g2_tiehi {tiehi} (.L_HI({high}));" + text[end:]

    first = min(instance(text, flop)[0], instance(text, tiehi)[0])
    text = text[:first] + f" wire {high};\n" + text[first:]
    with open(args.output, "w") as target:
        target.write(text)
    print(f"{flop}.RESET_B: {low} -> {high}, driven by {tiehi}")


if args.command == "taps":
    write_taps()
else:
    tie_high()
