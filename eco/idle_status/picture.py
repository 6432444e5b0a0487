#!/usr/bin/env python3
# ==============================================================================
# picture.py
# Picture of the 1.3 top with the spare groups in service
# ==============================================================================

import argparse
import importlib.util
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "flow", "checks"))
import spare_check  # noqa: E402

spec = importlib.util.spec_from_file_location("spare_picture", os.path.join(ROOT, "eco", "spares", "picture.py"))
spare_picture = importlib.util.module_from_spec(spec)
spec.loader.exec_module(spare_picture)

BLOCK = spare_picture.BLOCK
GROUP = (150, 40, 36)
IN_SERVICE = (60, 220, 90)
ENDPOINT = (255, 215, 0)
OUTLINE = (255, 255, 255)


def read_service(path):
    """Instance and endpoint of each cell in service."""
    cells = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 3:
                sys.exit(f"picture: {path}:{number}: cannot read '{line.strip()}'")
            cells[words[0]] = words[2]
    return cells


def main():
    parser = argparse.ArgumentParser(description="Draw the top with the spare groups in service")
    parser.add_argument("--lef", action="append", required=True, help="cell, macro and block LEFs")
    parser.add_argument("--in-service", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="part of the die to draw, in um")
    parser.add_argument("def_file")
    parser.add_argument("png")
    args = parser.parse_args()

    cells = {}
    for path in args.lef:
        cells.update(spare_check.read_lef(path))
    layout = spare_check.read_def(args.def_file)
    service = read_service(args.in_service)
    units = layout.units
    if args.window:
        low_x, low_y, high_x, high_y = args.window
    else:
        low_x, high_x = min(x for x, y in layout.die) / units, max(x for x, y in layout.die) / units
        low_y, high_y = min(y for x, y in layout.die) / units, max(y for x, y in layout.die) / units
    scale = args.width / (high_x - low_x)
    canvas = spare_picture.Canvas(args.width, int((high_y - low_y) * scale) + 1)

    def pixel(x, y):
        return int((x - low_x) * scale), int((y - low_y) * scale)

    # Blocks and macros, then the logic cells by density
    density = {}
    for component in layout.components.values():
        if component.master not in cells or cells[component.master]["size"] is None:
            continue
        if component.status not in spare_check.PLACED or component.name.startswith("spare_"):
            continue
        if spare_check.FILLER.match(component.master):
            continue
        box = spare_check.cell_box(component, cells, units)
        if box[2] - box[0] > 50.0:
            canvas.box(*pixel(box[0], box[1]), *pixel(box[2], box[3]), BLOCK)
            continue
        spot = pixel((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        density[spot] = density.get(spot, 0) + 1
    for (x, y), count in density.items():
        level = min(255, 60 + 40 * count)
        canvas.put(x, y, (level // 3, level // 2 + 40, level))

    # Groups, those in service larger, and a line from each to its endpoints
    groups, _ = spare_check.collect_groups(layout, cells)
    served = {}
    for instance, endpoint in service.items():
        group = instance.split("_")[1]
        served.setdefault(group, set()).add(endpoint)
    wanted = {endpoint: None for endpoints in served.values() for endpoint in endpoints}
    for component in layout.components.values():
        plain = component.name.replace("\\", "")
        for endpoint in wanted:
            if plain.startswith(f"u_apb_registers.{endpoint}$") or plain.startswith(f"u_tap_controller.{endpoint}$"):
                box = spare_check.cell_box(component, cells, units)
                wanted[endpoint] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    missing = [endpoint for endpoint, place in wanted.items() if place is None]
    if missing:
        sys.exit(f"picture: no flop of {', '.join(missing)} in {args.def_file}")
    for name, group in groups.items():
        if group.box is None:
            continue
        x, y = pixel(*group.centre)
        key = f"g{name}"
        if key in served:
            for endpoint in served[key]:
                canvas.line((x, y), pixel(*wanted[endpoint]), IN_SERVICE)
            canvas.box(x - 7, y - 7, x + 7, y + 7, IN_SERVICE)
            canvas.box(x - 8, y - 8, x + 8, y + 8, OUTLINE, fill=False)
        else:
            canvas.box(x - 3, y - 3, x + 3, y + 3, GROUP)
    for place in wanted.values():
        x, y = pixel(*place)
        canvas.box(x - 4, y - 4, x + 4, y + 4, ENDPOINT)

    corners = [pixel(x / units, y / units) for x, y in layout.die]
    for start, end in zip(corners, corners[1:] + corners[:1]):
        canvas.line(start, end, OUTLINE)
    canvas.write(args.png)
    print(f"picture: {len(groups)} groups, {len(served)} in service, {len(wanted)} endpoints drawn in {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
