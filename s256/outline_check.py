#!/usr/bin/env python3
# ==============================================================================
# outline_check.py
# Derivative's outline and pins held to the derived figures
# ==============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "g125"))
from outline_check import Def, Lef, ParseError, Report, nanometres, pin_order, size_text, um  # noqa: E402

PARTITIONS = ["u_pair0", "u_pair1", "u_pair2", "u_pair3"]


def bit(name):
    match = re.fullmatch(r"[a-z_]+\[(\d+)\]", name)
    return int(match.group(1)) if match else None


def partition_boxes(path, width, height):
    """Each partition's placed box from the DEF's components, in nm."""
    boxes = {}
    scale = None
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = 1000.0 / float(line.split()[3])
            match = re.match(r"\s*- (u_pair\d) layer_pair \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match and scale is not None:
                x = nanometres(match.group(2), scale, path)
                y = nanometres(match.group(3), scale, path)
                boxes[match.group(1)] = (x, y, x + width, y + height, match.group(4))
    return boxes


def expected_south(name):
    """Where on the south edge a port belongs: a partition or a channel mouth."""
    if name.startswith("hit_"):
        index = bit(name)
        layer = index // 25 if name.startswith("hit_data") else index
        return f"u_pair{layer // 2}"
    if name in ("pclk", "presetn") or name.startswith("apb_"):
        return "west mouth"
    if name in ("tck", "trst_n") or name.startswith("tap_"):
        return "east mouth"
    if name.startswith("scan_in") or name.startswith("scan_out"):
        return "middle mouth" if bit(name) < 10 else "east mouth"
    if name in ("clk", "rst_n", "scan_en") or name.startswith("spill_"):
        return "middle mouth"
    return None


def check(args):
    report = Report()
    width, height = (round(value * 1000) for value in args.die)
    part_width, part_height = (round(value * 1000) for value in args.part_size)
    files = {}
    for label, path, kind in (("partition", args.part_lef, Lef), ("top DEF", args.top_def, Def)):
        try:
            files[label] = kind(path)
            report.item(True, "reading", f"{label}: {path}, {len(files[label].pins)} pins")
        except (OSError, ParseError, ValueError, StopIteration) as error:
            report.item(False, "reading", f"{label}: {error}")

    if "partition" in files:
        size = files["partition"].size
        same = size == (part_width, part_height)
        report.item(same, "part_size", size_text(size) + ("" if same else f", not {size_text((part_width, part_height))}"))
    else:
        report.item(False, "part_size", "not checked, the partition LEF could not be read")

    if "top DEF" not in files:
        for item in ("top_die", "partitions", "pin_sides", "pin_order"):
            report.item(False, item, "not checked, the top's DEF could not be read")
        return finish(report, args.report)
    layout = files["top DEF"]

    # Die: a 2:1 rectangle with its north-east quarter notched out
    corners = [(0, 0), (width, 0), (width, height // 2), (width // 2, height // 2), (width // 2, height), (0, height)]
    expected = Def.outline(type("Outline", (), {"die": corners})())
    same = layout.outline() == expected
    report.item(same, "top_die", f"{len(layout.die)} corners, {um(width)} x {um(height)} um"
                + ("" if same else f": {layout.outline()}, not {expected}"))

    # Partitions along the south edge in index order, channels of at most 40 um
    boxes = partition_boxes(args.top_def, part_width, part_height)
    faults = [f"{name} is not placed" for name in PARTITIONS if name not in boxes]
    if not faults:
        for left, right in zip(PARTITIONS, PARTITIONS[1:]):
            channel = boxes[right][0] - boxes[left][2]
            if not 0 < channel <= args.channel * 1000:
                faults.append(f"channel between {left} and {right} is {um(channel)} um")
        for name in PARTITIONS:
            if boxes[name][4] != "N" or boxes[name][1] > args.edge_margin * 1000:
                faults.append(f"{name} stands {boxes[name][4]} at y {um(boxes[name][1])}")
    report.item(not faults, "partitions", f"{len(boxes)} partitions, channels within {args.channel} um")
    report.details(faults)

    # Pins by edge and in the interface's order
    order, stray = pin_order(layout.pins, layout.die)
    faults = [f"pin {name} is on no edge of the outline" for name in stray]
    west = f"west edge at x {um(0)}"
    notch_west = f"east edge at x {um(width // 2)}"
    notch_south = f"north edge at y {um(height // 2)}"
    south = f"south edge at y {um(0)}"
    packets = ["pkt_valid", "pkt_eoe", "pkt_ready"] + [f"pkt_data[{index}]" for index in range(552)]
    roads_west = ["road_valid", "road_ready", "road_eoe"] + [f"road_data[{index}]" for index in range(48)]
    roads_south = [f"road_data[{index}]" for index in range(48, 80)]
    sequences = {west: packets, notch_west: roads_west, notch_south: roads_south}
    for side, names in order.items():
        if side in sequences:
            continue
        if side != south:
            faults.append(f"{side} holds {len(names)} signal pins, such as {names[0]}")
    for side, wanted in sequences.items():
        found = order.get(side, [])
        if found != wanted:
            step = next((index for index, (a, b) in enumerate(zip(found, wanted)) if a != b), min(len(found), len(wanted)))
            here = found[step] if step < len(found) else "the end"
            there = wanted[step] if step < len(wanted) else "the end"
            faults.append(f"{side}: {len(found)} pins against {len(wanted)}, position {step + 1} holds {here}, not {there}")
    report.item(not faults, "pin_order", f"{len(packets)} packet pins on the west edge, {len(roads_west)} and "
                f"{len(roads_south)} road pins on the notch faces, in order")
    report.details(faults)

    # South edge: each hit pin under its partition, the rest at their channel mouths
    faults = []
    regions = {}
    if len(boxes) == 4:
        for index, name in enumerate(PARTITIONS):
            regions[name] = (boxes[name][0], boxes[name][2])
        for label, left, right in (("west mouth", "u_pair0", "u_pair1"), ("middle mouth", "u_pair1", "u_pair2"),
                                   ("east mouth", "u_pair2", "u_pair3")):
            regions[label] = (boxes[left][2], boxes[right][0])
    south_pins = order.get(south, [])
    for name in south_pins:
        place = expected_south(name)
        if place is None:
            faults.append(f"pin {name} belongs on no south-edge place")
            continue
        if place not in regions:
            continue
        layer, (x1, y1, x2, y2) = layout.pins[name].geometry()[0]
        centre = (x1 + x2) / 2
        low, high = regions[place]
        if not low <= centre <= high:
            faults.append(f"pin {name} at x {um(centre)}, outside {place} ({um(low)} to {um(high)})")
    wanted_south = [name for name in layout.pins if expected_south(name) is not None and not layout.pins[name].supply()]
    for name in sorted(set(wanted_south) - set(south_pins)):
        faults.append(f"pin {name} is not on the south edge")
    if len(regions) != 7:
        faults.append("the partitions' places are unknown")
    report.item(not faults, "pin_sides", f"{len(south_pins)} pins on the south edge, under their partitions "
                "or at their channel mouths")
    report.details(faults)
    return finish(report, args.report)


def finish(report, path):
    report.lines.append(f"outline check: {report.failures} items failed" if report.failures else "outline check: passed")
    text = "\n".join(report.lines) + "\n"
    sys.stdout.write(text)
    if os.path.dirname(path):
        os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as target:
        target.write(text)
    return 1 if report.failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part-lef", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--part-size", type=float, nargs=2, required=True, metavar=("W", "H"))
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("W", "H"))
    parser.add_argument("--channel", type=float, default=40.0)
    parser.add_argument("--edge-margin", type=float, default=21.0)
    parser.add_argument("--report", required=True)
    return check(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
