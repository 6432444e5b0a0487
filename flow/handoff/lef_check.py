# ==============================================================================
# lef_check.py
# Read-back check of the hitorg block abstract
# ==============================================================================

import argparse
import re
import sys

# ------------------------------------------------------------------------------
# Outline and pin edges
# ------------------------------------------------------------------------------

# Die and notch of the specification, section 12.3, in um. The die is a 2:1
# rectangle with its north-east quarter removed, so its width gives the rest;
# another outline comes with --die-width.
WIDTH = 6128.64
HEIGHT = 3064.32
NOTCH_X = 3064.32
NOTCH_Y = 1532.16


def set_die(width):
    global WIDTH, HEIGHT, NOTCH_X, NOTCH_Y
    WIDTH = width
    HEIGHT = NOTCH_X = width / 2
    NOTCH_Y = width / 4

# A pin counts as on a face when its outer side is this close to it. The road
# pins end one routing spacing (0.24 um) inside the notch faces.
FACE_TOLERANCE = 0.5

# A supply tap counts as on an edge when it lies within this distance of it,
# which holds the two TopMetal2 straps nearest each edge.
TAP_BAND = 100.0
TAP_LAYER = "TopMetal2"
TAPS_PER_EDGE = 3

# Edge of each port, by the first pattern that matches its name
EDGES = [
    (r"^road_data\[(4[89]|[5-7][0-9])\]$", "notch_south"),
    (r"^road_", "notch_west"),
    (r"^pkt_", "west"),
    (r"^(hit_|spill_|apb_|tap_|scan_)", "south"),
    (r"^(clk|rst_n|pclk|presetn|tck|trst_n)$", "south"),
]

EDGE_TEXT = {
    "south": "south edge",
    "west": "west edge of the north-west quarter",
    "notch_west": "west face of the notch",
    "notch_south": "south face of the notch",
}


def on_edge(edge, rect):
    x1, y1, x2, y2 = rect
    if edge == "south":
        return y1 <= FACE_TOLERANCE
    if edge == "west":
        return x1 <= FACE_TOLERANCE and y1 >= NOTCH_Y and y2 <= HEIGHT
    if edge == "notch_west":
        return abs(x2 - NOTCH_X) <= FACE_TOLERANCE and y1 >= NOTCH_Y and y2 <= HEIGHT
    if edge == "notch_south":
        return abs(y2 - NOTCH_Y) <= FACE_TOLERANCE and x1 >= NOTCH_X and x2 <= WIDTH
    raise ValueError(edge)


def edge_of(rect):
    names = [edge for edge in EDGE_TEXT if on_edge(edge, rect)]
    return " and ".join(EDGE_TEXT[edge] for edge in names) if names else "no edge"


def in_notch(rect):
    x1, y1, x2, y2 = rect
    return x2 > NOTCH_X and y2 > NOTCH_Y and x1 < WIDTH and y1 < HEIGHT


def in_die(rect):
    x1, y1, x2, y2 = rect
    return x1 >= 0 and y1 >= 0 and x2 <= WIDTH and y2 <= HEIGHT


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_ports(netlist, top):
    with open(netlist) as handle:
        text = handle.read()
    start = re.search(r"^module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        raise SystemExit("lef check: no module %s in %s" % (top, netlist))
    end = text.index("endmodule", start.end())
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)
    for match in declaration.finditer(text, start.end(), end):
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
            continue
        high, low = int(high), int(low)
        for bit in range(min(high, low), max(high, low) + 1):
            ports["%s[%d]" % (name, bit)] = direction
    return ports


def read_lef(path, macro):
    """Pins as {name: [[(layer, rect)...] per PIN entry]}, obstructions, size."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    pins = {}
    obstructions = []
    size = None
    inside = False
    pin = None
    layer = None
    in_obs = False
    for number, raw in enumerate(lines, 1):
        words = raw.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            inside = words[1] == macro
            continue
        if not inside:
            continue
        if keyword == "END" and len(words) > 1 and words[1] == macro:
            inside = False
        elif keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = words[1]
            pins.setdefault(pin, []).append([])
            layer = None
        elif keyword == "END" and pin is not None and len(words) > 1 and words[1] == pin:
            pin = None
        elif keyword == "OBS":
            in_obs = True
            layer = None
        elif keyword == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            numbers = words[3:] if words[1] == "MASK" else words[1:]
            values = [float(word) for word in numbers if word != ";"]
            if len(values) != 4:
                raise SystemExit("lef check: %s line %d: unparsed RECT" % (path, number))
            rect = (min(values[0], values[2]), min(values[1], values[3]),
                    max(values[0], values[2]), max(values[1], values[3]))
            if in_obs:
                obstructions.append((layer, rect, number))
            elif pin is not None:
                pins[pin][-1].append((layer, rect))
        elif keyword in ("POLYGON", "VIA"):
            raise SystemExit("lef check: %s line %d: %s shapes are not read" % (path, number, keyword))
    if size is None:
        raise SystemExit("lef check: no macro %s with a SIZE in %s" % (macro, path))
    return pins, obstructions, size


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_taps(name, entries, misses, lines):
    shapes = [shape for entry in entries for shape in entry]
    south = []
    north = []
    for layer, rect in shapes:
        x1, y1, x2, y2 = rect
        if layer != TAP_LAYER:
            misses.append("%s: shape on %s, expected %s only" % (name, layer, TAP_LAYER))
        elif in_notch(rect):
            continue
        elif y1 <= TAP_BAND:
            south.append(rect)
        elif y2 >= HEIGHT - TAP_BAND and x2 <= NOTCH_X:
            north.append(rect)
        else:
            misses.append("%s: tap at (%.2f %.2f %.2f %.2f) is on no tap edge" % (name, *rect))
    for edge, taps in (("south edge", south), ("north edge west of the notch", north)):
        lines.append("%-4s %d taps on the %s" % (name, len(taps), edge))
        if len(taps) != TAPS_PER_EDGE:
            misses.append("%s: %d taps on the %s, expected %d" % (name, len(taps), edge, TAPS_PER_EDGE))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("--top", default="hitorg")
    parser.add_argument("--die-width", type=float, default=WIDTH)
    args = parser.parse_args()
    set_die(args.die_width)

    ports = read_ports(args.netlist, args.top)
    pins, obstructions, size = read_lef(args.lef, args.top)
    misses = []
    lines = ["lef      %s" % args.lef, "netlist  %s" % args.netlist, ""]

    # Outline
    if abs(size[0] - WIDTH) > 0.005 or abs(size[1] - HEIGHT) > 0.005:
        misses.append("size %.2f x %.2f, expected %.2f x %.2f" % (size + (WIDTH, HEIGHT)))

    # Signal pins
    counts = {edge: 0 for edge in EDGE_TEXT}
    for port in sorted(ports):
        entries = pins.get(port, [])
        if len(entries) != 1:
            misses.append("%s: %d pins, expected 1" % (port, len(entries)))
            if not entries:
                continue
        shapes = [shape for entry in entries for shape in entry]
        if not shapes:
            misses.append("%s: pin without a shape" % port)
            continue
        edge = next(edge for pattern, edge in EDGES if re.search(pattern, port))
        for layer, rect in shapes:
            if not in_die(rect) or in_notch(rect):
                misses.append("%s: %s shape (%.2f %.2f %.2f %.2f) outside the outline" % (port, layer, *rect))
            elif not on_edge(edge, rect):
                misses.append("%s: on %s at (%.2f %.2f), expected %s"
                              % (port, edge_of(rect), rect[0], rect[1], EDGE_TEXT[edge]))
            else:
                counts[edge] += 1
    for name in sorted(set(pins) - set(ports) - {"VDD", "VSS"}):
        misses.append("%s: pin without a port in the netlist" % name)

    lines.append("ports in the netlist  %d" % len(ports))
    lines.append("signal pins in LEF    %d" % len([name for name in pins if name not in ("VDD", "VSS")]))
    for edge, count in counts.items():
        lines.append("  %-38s %4d pin shapes" % (EDGE_TEXT[edge], count))
    lines.append("")

    # Supply taps
    for name in ("VDD", "VSS"):
        if name not in pins:
            misses.append("%s: no pin" % name)
            continue
        check_taps(name, pins[name], misses, lines)
    lines.append("")

    # Notch
    notch = [entry for entry in obstructions if in_notch(entry[1])]
    for layer, rect, number in notch:
        misses.append("obstruction on %s at (%.2f %.2f %.2f %.2f), line %d, reaches into the notch"
                      % (layer, *rect, number))
    for name in ("VDD", "VSS"):
        for entry in pins.get(name, []):
            for layer, rect in entry:
                if in_notch(rect):
                    misses.append("%s: %s shape (%.2f %.2f %.2f %.2f) in the notch" % (name, layer, *rect))
    lines.append("obstructions          %d, %d of them in the notch" % (len(obstructions), len(notch)))
    lines.append("")

    for miss in misses:
        lines.append("miss: " + miss)
    verdict = "FAIL" if misses else "PASS"
    lines.append("%s lef check: %d misses" % (verdict, len(misses)))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[3:] if len(misses) < 40 else lines[3:30] + ["..."] + lines[-1:]))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
