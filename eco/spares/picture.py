#!/usr/bin/env python3
# ==============================================================================
# picture.py
# Picture of a level with its spare groups and their reach
# ==============================================================================

import argparse
import os
import struct
import sys
import zlib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "checks"))
import spare_check  # noqa: E402

BACKGROUND = (24, 24, 28)
BLOCK = (70, 86, 112)
REACH = (150, 130, 40)
GROUP = (235, 50, 40)
OUTLINE = (255, 255, 255)


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = bytearray(BACKGROUND * (width * height))

    def put(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            index = 3 * ((self.height - 1 - y) * self.width + x)
            self.pixels[index:index + 3] = bytes(colour)

    def box(self, x0, y0, x1, y1, colour, fill=True):
        for y in range(max(0, y0), min(self.height, y1 + 1)):
            for x in range(max(0, x0), min(self.width, x1 + 1)):
                if fill or x in (x0, x1) or y in (y0, y1):
                    self.put(x, y, colour)

    def line(self, start, end, colour):
        (x0, y0), (x1, y1) = start, end
        steps = max(abs(x1 - x0), abs(y1 - y0), 1)
        for step in range(steps + 1):
            self.put(round(x0 + (x1 - x0) * step / steps), round(y0 + (y1 - y0) * step / steps), colour)

    def write(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[3 * self.width * row:3 * self.width * (row + 1)])
                        for row in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        with open(path, "wb") as file:
            file.write(b"\x89PNG\r\n\x1a\n")
            file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
            file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw a level's spare groups")
    parser.add_argument("--lef", action="append", required=True, help="cell, macro and block LEFs")
    parser.add_argument("--bound", type=float, required=True, help="reach of a group in um")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("def_file")
    parser.add_argument("png")
    args = parser.parse_args()

    cells = {}
    for path in args.lef:
        cells.update(spare_check.read_lef(path))
    layout = spare_check.read_def(args.def_file)
    units = layout.units
    die_x = [x / units for x, y in layout.die]
    die_y = [y / units for x, y in layout.die]
    scale = args.width / (max(die_x) - min(die_x))
    height = int((max(die_y) - min(die_y)) * scale) + 1
    canvas = Canvas(args.width, height)

    def pixel(x, y):
        return int((x - min(die_x)) * scale), int((y - min(die_y)) * scale)

    # Blocks and macros, then the logic cells by density
    density = {}
    for component in layout.components.values():
        if component.master not in cells or cells[component.master]["size"] is None:
            continue
        if component.status not in spare_check.PLACED or component.name.startswith("spare_"):
            continue
        box = spare_check.cell_box(component, cells, units)
        if spare_check.FILLER.match(component.master):
            continue
        if box[2] - box[0] > 50.0:
            x0, y0 = pixel(box[0], box[1])
            x1, y1 = pixel(box[2], box[3])
            canvas.box(x0, y0, x1, y1, BLOCK)
            continue
        spot = pixel((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        density[spot] = density.get(spot, 0) + 1
    for (x, y), count in density.items():
        level = min(255, 60 + 40 * count)
        canvas.put(x, y, (level // 3, level // 2 + 40, level))

    # Each group's reach as a diamond, then the group itself
    groups, strays = spare_check.collect_groups(layout, cells)
    for group in groups.values():
        if group.box is None:
            continue
        centre_x, centre_y = group.centre
        bound = args.bound
        corners = [pixel(centre_x + dx, centre_y + dy) for dx, dy in ((bound, 0), (0, bound), (-bound, 0), (0, -bound))]
        for start, end in zip(corners, corners[1:] + corners[:1]):
            canvas.line(start, end, REACH)
    for group in groups.values():
        if group.box is None:
            continue
        x, y = pixel(*group.centre)
        canvas.box(x - 4, y - 4, x + 4, y + 4, GROUP)
        canvas.box(x - 5, y - 5, x + 5, y + 5, OUTLINE, fill=False)

    # Die outline
    corners = [pixel(x / units, y / units) for x, y in layout.die]
    for start, end in zip(corners, corners[1:] + corners[:1]):
        canvas.line(start, end, OUTLINE)

    canvas.write(args.png)
    print(f"picture: {len(groups)} spare groups drawn in {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
