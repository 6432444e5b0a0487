#!/usr/bin/env python3
# ==============================================================================
# splice.py
# Tie net wiring from the scratch route into the placed DEF
# ==============================================================================

import argparse
import re
import sys


def net_entries(path):
    """Entries of the NETS section by net name, and the section's lines."""
    with open(path) as file:
        lines = file.readlines()
    start = next((index for index, line in enumerate(lines) if re.match(r"\s*NETS\s+\d+\s*;", line)), None)
    end = next((index for index, line in enumerate(lines) if line.strip() == "END NETS"), None)
    if start is None or end is None or end < start:
        sys.exit(f"splice: {path} has no NETS section")
    entries = {}
    order = []
    current = None
    for index in range(start + 1, end):
        text = lines[index].strip()
        if current is None:
            if not text:
                continue
            if not text.startswith("- "):
                sys.exit(f"splice: {path}:{index + 1}: cannot read '{text}'")
            current = text.split()[1]
            entries[current] = [index, index]
            order.append(current)
        entries[current][1] = index
        if text.endswith(";"):
            current = None
    if current is not None:
        sys.exit(f"splice: {path}: net {current} does not end")
    return lines, entries, order


def pins(lines, span):
    text = " ".join(line.strip() for line in lines[span[0]:span[1] + 1])
    text = text.split(" + ")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))


def main():
    parser = argparse.ArgumentParser(description="Splice the tie nets' wiring into the placed DEF")
    parser.add_argument("--nets", default="spare_g", help="prefix of the nets to take")
    parser.add_argument("placed")
    parser.add_argument("scratch")
    parser.add_argument("output")
    args = parser.parse_args()

    placed_lines, placed_entries, placed_order = net_entries(args.placed)
    scratch_lines, scratch_entries, scratch_order = net_entries(args.scratch)
    names = [name for name in placed_order if name.startswith(args.nets)]
    if not names:
        sys.exit(f"splice: {args.placed} has no net named {args.nets}*")

    replaced = {}
    for name in names:
        if name not in scratch_entries:
            sys.exit(f"splice: the scratch route has no net {name}")
        span = scratch_entries[name]
        if pins(placed_lines, placed_entries[name]) != pins(scratch_lines, span):
            sys.exit(f"splice: net {name} joins other pins in the scratch route")
        entry = scratch_lines[span[0]:span[1] + 1]
        if not any("ROUTED" in line for line in entry):
            sys.exit(f"splice: net {name} has no wiring in the scratch route")
        replaced[placed_entries[name][0]] = (placed_entries[name][1], entry)

    output = []
    index = 0
    while index < len(placed_lines):
        if index in replaced:
            last, entry = replaced[index]
            output.extend(entry)
            index = last + 1
        else:
            output.append(placed_lines[index])
            index += 1
    with open(args.output, "w") as file:
        file.writelines(output)
    print(f"splice: wiring of {len(names)} nets taken from {args.scratch}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
