#!/usr/bin/env python3
# ==============================================================================
# outline_check.py
# Grade abstracts held to release 1.3's outline and pins
# ==============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

SUPPLY = {"POWER", "GROUND"}

# A signal pin further than this from every edge of the outline is on none.
EDGE_DISTANCE_NM = 2000


class ParseError(Exception):
    pass


def nanometres(text, scale, where):
    try:
        value = float(text) * scale
    except ValueError:
        raise ParseError(f"{where}: {text} is not a number")
    rounded = round(value)
    if abs(value - rounded) > 1e-3:
        raise ParseError(f"{where}: {text} is off the 1 nm grid")
    return rounded


def box(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def um(value):
    return f"{value / 1000:.3f}"


def shape_text(shape):
    layer, (x1, y1, x2, y2) = shape
    return f"{layer} ({um(x1)} {um(y1)}) ({um(x2)} {um(y2)})"


# ------------------------------------------------------------------------------
# LEF reading
# ------------------------------------------------------------------------------

class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []

    def geometry(self):
        return tuple(sorted(self.shapes))

    def supply(self):
        return self.use in SUPPLY


class Lef:
    def __init__(self, path):
        self.path = path
        self.macro = None
        self.size = None
        self.pins = {}
        self.obstructions = defaultdict(list)
        self.read()

    def read(self):
        state = "library"
        pin = None
        layer = None
        scale = 1000.0
        with open(self.path) as source:
            for number, raw in enumerate(source, 1):
                where = f"{self.path}:{number}"
                words = raw.split("#", 1)[0].replace(";", " ; ").split()
                if not words:
                    continue
                key = words[0]
                if state == "library":
                    if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                        continue
                    if key == "UNITS":
                        state = "units"
                    elif key == "MACRO" and len(words) == 2 and self.macro is None:
                        self.macro = words[1]
                        state = "macro"
                    elif words == ["END", "LIBRARY"]:
                        state = "done"
                    else:
                        raise ParseError(f"{where}: unparsed line: {raw.strip()}")
                elif state == "units":
                    if key == "DATABASE" and words[1:2] == ["MICRONS"]:
                        continue
                    if words == ["END", "UNITS"]:
                        state = "library"
                    else:
                        raise ParseError(f"{where}: unparsed line: {raw.strip()}")
                elif state == "macro":
                    if key in ("FOREIGN", "CLASS", "SYMMETRY", "SITE", "PROPERTY"):
                        continue
                    if key == "ORIGIN":
                        if words[1:3] != ["0", "0"]:
                            raise ParseError(f"{where}: origin {' '.join(words[1:3])} is not at 0 0")
                    elif key == "SIZE" and len(words) == 5 and words[2] == "BY":
                        self.size = (nanometres(words[1], scale, where), nanometres(words[3], scale, where))
                    elif key == "PIN" and len(words) == 2:
                        if words[1] in self.pins:
                            raise ParseError(f"{where}: pin {words[1]} given twice")
                        pin = self.pins[words[1]] = Pin(words[1])
                        state = "pin"
                    elif words == ["OBS"]:
                        layer = None
                        state = "obs"
                    elif words == ["END", self.macro]:
                        state = "library"
                    else:
                        raise ParseError(f"{where}: unparsed line: {raw.strip()}")
                elif state == "pin":
                    if key.startswith("ANTENNA") or key in ("SHAPE", "TAPERRULE"):
                        continue
                    if key == "DIRECTION":
                        pin.direction = words[1]
                    elif key == "USE":
                        pin.use = words[1]
                    elif words == ["PORT"]:
                        layer = None
                        state = "port"
                    elif words == ["END", pin.name]:
                        state = "macro"
                    else:
                        raise ParseError(f"{where}: unparsed line: {raw.strip()}")
                elif state in ("port", "obs"):
                    if key == "LAYER" and words[2:] == [";"]:
                        layer = words[1]
                    elif key == "RECT" and len(words) == 6 and words[5] == ";" and layer is not None:
                        rect = box(*(nanometres(word, scale, where) for word in words[1:5]))
                        if state == "port":
                            pin.shapes.append((layer, rect))
                        else:
                            self.obstructions[layer].append(rect)
                    elif key == "CLASS" and state == "port":
                        continue
                    elif words == ["END"]:
                        state = "pin" if state == "port" else "macro"
                    else:
                        raise ParseError(f"{where}: unparsed line: {raw.strip()}")
        if state != "done":
            raise ParseError(f"{self.path}: ends inside {state}, without END LIBRARY")
        if self.macro is None or self.size is None:
            raise ParseError(f"{self.path}: no macro with a SIZE")
        for pin in self.pins.values():
            if not pin.shapes:
                raise ParseError(f"{self.path}: pin {pin.name} has no shape")

    def obstruction_layers(self):
        return {layer: tuple(sorted(rects)) for layer, rects in self.obstructions.items()}


# ------------------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------------------

# Orientation of a pin's shapes about its location
ORIENTS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}
PLACED = {"PLACED", "FIXED", "COVER"}
IGNORED_CLAUSES = {"SPECIAL", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN"}


class Def:
    def __init__(self, path):
        self.path = path
        self.die = None
        self.pins = {}
        self.read()

    def read(self):
        scale = None
        pins_text = []
        state = "head"
        with open(self.path) as source:
            for raw in source:
                line = raw.strip()
                if state == "head":
                    if line.startswith("UNITS DISTANCE MICRONS"):
                        scale = 1000.0 / float(line.split()[3])
                    elif line.startswith("DIEAREA"):
                        die_text = line
                        while not die_text.rstrip().endswith(";"):
                            die_text += " " + next(source).strip()
                        self.die = die_text
                    elif re.match(r"PINS \d+ ;", line):
                        state = "pins"
                elif state == "pins":
                    if line == "END PINS":
                        state = "done"
                        break
                    pins_text.append(line)
        if scale is None or self.die is None or state != "done":
            raise ParseError(f"{self.path}: no UNITS, DIEAREA or complete PINS section")
        self.die = self.read_die(self.die, scale)
        for statement in " ".join(pins_text).split(" ;"):
            if statement.strip():
                self.read_pin(statement.split(), scale)

    def read_die(self, text, scale):
        numbers = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        points = [(nanometres(x, scale, self.path), nanometres(y, scale, self.path)) for x, y in numbers]
        if len(points) == 2:
            (x1, y1), (x2, y2) = points
            points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
        if len(points) < 4:
            raise ParseError(f"{self.path}: DIEAREA has {len(points)} points")
        return points

    def outline(self):
        """The die's corners from the lowest one, in either direction."""
        turns = []
        for points in (self.die, self.die[::-1]):
            start = points.index(min(points))
            turns.append(tuple(points[start:] + points[:start]))
        return min(turns)

    def read_pin(self, words, scale):
        where = f"{self.path}: pin {words[1] if len(words) > 1 else '?'}"
        if len(words) < 2 or words[0] != "-":
            raise ParseError(f"{self.path}: unparsed pin statement: {' '.join(words[:8])}")
        pin = Pin(words[1])
        if pin.name in self.pins:
            raise ParseError(f"{where}: given twice")
        clauses = []
        for word in words[2:]:
            if word == "+":
                clauses.append([])
            elif clauses:
                clauses[-1].append(word)
            else:
                raise ParseError(f"{where}: unparsed word {word}")
        waiting = []
        for clause in clauses:
            key = clause[0] if clause else ""
            if key == "NET" or key in IGNORED_CLAUSES or key.startswith("ANTENNA"):
                continue
            if key == "DIRECTION":
                pin.direction = clause[1]
            elif key == "USE":
                pin.use = clause[1]
            elif key == "PORT":
                if waiting:
                    raise ParseError(f"{where}: a port without a location")
            elif key == "LAYER":
                numbers = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(clause[2:]))
                rest = re.sub(r"\(\s*-?\d+\s+-?\d+\s*\)", "", " ".join(clause[2:])).split()
                if len(numbers) != 2 or rest:
                    raise ParseError(f"{where}: unparsed shape {' '.join(clause)}")
                corners = [(nanometres(x, scale, where), nanometres(y, scale, where)) for x, y in numbers]
                waiting.append((clause[1], corners))
            elif key in PLACED:
                location = re.fullmatch(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", " ".join(clause[1:]))
                if not location or location.group(3) not in ORIENTS or not waiting:
                    raise ParseError(f"{where}: unparsed location {' '.join(clause)}")
                x0 = nanometres(location.group(1), scale, where)
                y0 = nanometres(location.group(2), scale, where)
                turn = ORIENTS[location.group(3)]
                for layer, corners in waiting:
                    (ax, ay), (bx, by) = (turn(x, y) for x, y in corners)
                    pin.shapes.append((layer, box(x0 + ax, y0 + ay, x0 + bx, y0 + by)))
                waiting = []
            else:
                raise ParseError(f"{where}: unparsed clause + {' '.join(clause)}")
        if waiting or not pin.shapes:
            raise ParseError(f"{where}: a shape without a location, or no shape")
        self.pins[pin.name] = pin


# ------------------------------------------------------------------------------
# Outline edges and pin order
# ------------------------------------------------------------------------------

def inside(polygon, x, y):
    crossings = 0
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


def edges(polygon):
    """Each side of the rectilinear outline, named by the way it faces."""
    sides = []
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if y1 == y2:
            middle = (x1 + x2) / 2
            facing = "north" if inside(polygon, middle, y1 - 1) else "south"
            sides.append((f"{facing} edge at y {um(y1)}", "x", (min(x1, x2), y1, max(x1, x2), y1)))
        elif x1 == x2:
            middle = (y1 + y2) / 2
            facing = "east" if inside(polygon, x1 - 1, middle) else "west"
            sides.append((f"{facing} edge at x {um(x1)}", "y", (x1, min(y1, y2), x1, max(y1, y2))))
        else:
            raise ParseError("the outline is not rectilinear")
    return sides


def distance(segment, x, y):
    x1, y1, x2, y2 = segment
    dx = max(x1 - x, 0, x - x2)
    dy = max(y1 - y, 0, y - y2)
    return (dx * dx + dy * dy) ** 0.5


def pin_order(pins, polygon):
    """Signal pins of each edge, sorted along it; pins on no edge apart."""
    sides = edges(polygon)
    order = defaultdict(list)
    stray = []
    for pin in pins.values():
        if pin.supply():
            continue
        layer, (x1, y1, x2, y2) = pin.geometry()[0]
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        name, axis, segment = min(sides, key=lambda side: distance(side[2], x, y))
        if distance(segment, x, y) > EDGE_DISTANCE_NM:
            stray.append(pin.name)
            continue
        order[name].append(((x if axis == "x" else y), layer, pin.name))
    return {name: [entry[2] for entry in sorted(entries)] for name, entries in order.items()}, stray


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def item(self, passed, item, text):
        if not passed:
            self.failures += 1
        self.lines.append(f"{'PASS' if passed else 'FAIL':<8} {item:<16} {text}")

    def details(self, faults, limit=12):
        for fault in faults[:limit]:
            self.lines.append(" " * 26 + fault)
        if len(faults) > limit:
            self.lines.append(" " * 26 + f"and {len(faults) - limit} more")


def compare_pins(grade, reference, geometry_of_supply=True):
    faults = []
    for name in sorted(set(reference) - set(grade)):
        faults.append(f"pin {name} missing")
    for name in sorted(set(grade) - set(reference)):
        faults.append(f"pin {name} not in release 1.3")
    for name in sorted(set(grade) & set(reference)):
        ours, theirs = grade[name], reference[name]
        if (ours.direction, ours.use) != (theirs.direction, theirs.use):
            faults.append(f"pin {name} is {ours.direction} {ours.use}, not {theirs.direction} {theirs.use}")
        if (geometry_of_supply or not theirs.supply()) and ours.geometry() != theirs.geometry():
            ours_shapes, theirs_shapes = ours.geometry(), theirs.geometry()
            faults.append(f"pin {name} at {'; '.join(map(shape_text, ours_shapes[:2]))}, "
                          f"not {'; '.join(map(shape_text, theirs_shapes[:2]))}")
    return faults


def compare_order(grade, reference, polygon):
    faults = []
    ours, ours_stray = pin_order(grade, polygon)
    theirs, theirs_stray = pin_order(reference, polygon)
    for name in ours_stray:
        faults.append(f"pin {name} is on no edge of the outline")
    for name in theirs_stray:
        faults.append(f"release 1.3's pin {name} is on no edge of the outline")
    for side in sorted(set(ours) | set(theirs)):
        mine, released = ours.get(side, []), theirs.get(side, [])
        if mine == released:
            continue
        step = next((index for index, (a, b) in enumerate(zip(mine, released)) if a != b),
                    min(len(mine), len(released)))
        here = mine[step] if step < len(mine) else "the end"
        there = released[step] if step < len(released) else "the end"
        faults.append(f"{side}: {len(mine)} pins against {len(released)}, "
                      f"position {step + 1} holds {here}, not {there}")
    counts = ", ".join(f"{len(names)} on the {side}" for side, names in sorted(theirs.items()))
    return faults, counts


def size_text(size):
    return f"{um(size[0])} x {um(size[1])} um"


def check(args):
    report = Report()
    files = {}
    for label, path, kind in (("partition", args.part_lef, Lef), ("partition 1.3", args.part_reference, Lef),
                              ("top", args.top_lef, Lef), ("top 1.3", args.top_reference, Lef),
                              ("top DEF 1.3", args.top_def_reference, Def), ("top DEF", args.top_def, Def)):
        if path is None:
            continue
        try:
            files[label] = kind(path)
            report.item(True, "reading", f"{label}: {path}, {len(files[label].pins)} pins")
        except (OSError, ParseError, ValueError, StopIteration) as error:
            report.item(False, "reading", f"{label}: {error}")

    def ready(*labels):
        missing = [label for label in labels if label not in files]
        return not missing

    # Partition
    items = []
    if ready("partition", "partition 1.3"):
        grade, reference = files["partition"], files["partition 1.3"]
        report.item(grade.size == reference.size, "part_size",
                    f"{size_text(grade.size)}" + ("" if grade.size == reference.size
                                                  else f", not {size_text(reference.size)}"))
        faults = compare_pins(grade.pins, reference.pins, geometry_of_supply=False)
        signals = sum(not pin.supply() for pin in reference.pins.values())
        report.item(not faults, "part_pins", f"{signals} signal pins by layer and rectangle, "
                                             f"{len(reference.pins) - signals} supply pins by name")
        report.details(faults)
    else:
        items += ["part_size", "part_pins"]

    # Top abstract
    if ready("top", "top 1.3"):
        grade, reference = files["top"], files["top 1.3"]
        report.item(grade.size == reference.size, "top_size",
                    f"{size_text(grade.size)}" + ("" if grade.size == reference.size
                                                  else f", not {size_text(reference.size)}"))
        ours = grade.obstruction_layers()
        theirs = reference.obstruction_layers()
        outline = theirs.get("OVERLAP")
        faults = []
        if not outline:
            faults.append("release 1.3's abstract has no OVERLAP outline")
        elif ours.get("OVERLAP") != outline:
            faults.append(f"OVERLAP {ours.get('OVERLAP')}, not {outline}")
        report.item(not faults, "top_outline", f"{len(outline or ())} OVERLAP rectangles")
        report.details(faults)
        faults = []
        for layer in sorted((set(ours) | set(theirs)) - {"OVERLAP"}):
            if ours.get(layer) != theirs.get(layer):
                faults.append(f"layer {layer}: {len(ours.get(layer, ()))} rectangles against "
                              f"{len(theirs.get(layer, ()))}, not the same")
        report.item(not faults, "top_obstruction", f"{len(theirs) - 1} layers")
        report.details(faults)
        faults = compare_pins(grade.pins, reference.pins)
        report.item(not faults, "top_pins", f"{len(reference.pins)} pins by layer and rectangle")
        report.details(faults)
    else:
        items += ["top_size", "top_outline", "top_obstruction", "top_pins"]

    # Top abstract against release 1.3's routed top
    if ready("top", "top DEF 1.3"):
        grade, reference = files["top"], files["top DEF 1.3"]
        faults = compare_pins(grade.pins, reference.pins)
        report.item(not faults, "top_def_pins", f"{len(reference.pins)} pins of the routed top")
        report.details(faults)
        faults, counts = compare_order(grade.pins, reference.pins, reference.die)
        report.item(not faults, "top_pin_order", counts)
        report.details(faults)
    else:
        items += ["top_def_pins", "top_pin_order"]

    # Routed top against release 1.3's
    if args.top_def is not None:
        if ready("top DEF", "top DEF 1.3"):
            grade, reference = files["top DEF"], files["top DEF 1.3"]
            same = grade.outline() == reference.outline()
            report.item(same, "def_die", f"{len(grade.die)} corners"
                        + ("" if same else f" {grade.outline()}, not release 1.3's {reference.outline()}"))
            faults = compare_pins(grade.pins, reference.pins)
            report.item(not faults, "def_pins", f"{len(reference.pins)} pins")
            report.details(faults)
            faults, counts = compare_order(grade.pins, reference.pins, reference.die)
            report.item(not faults, "def_pin_order", counts)
            report.details(faults)
        else:
            items += ["def_die", "def_pins", "def_pin_order"]

    for item in items:
        report.item(False, item, "not checked, its files could not be read")
    report.lines.append(f"outline check: {report.failures} items failed" if report.failures
                        else "outline check: passed")
    text = "\n".join(report.lines) + "\n"
    sys.stdout.write(text)
    if os.path.dirname(args.report):
        os.makedirs(os.path.dirname(args.report), exist_ok=True)
    with open(args.report, "w") as target:
        target.write(text)
    return 1 if report.failures else 0


# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

def number_text(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def bad_size(args):
    lines = open(args.lef).read().split("\n")
    changed = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["SIZE"] and len(words) == 5:
            height = float(words[3]) + args.rows * args.row_height
            lines[index] = f"{line[:len(line) - len(line.lstrip())]}SIZE {words[1]} BY {number_text(height)} ;"
            changed += 1
    if changed != 1:
        raise ParseError(f"{args.lef}: {changed} SIZE lines")
    open(args.out, "w").write("\n".join(lines))
    print(f"outline check: {args.out} is {args.rows} row taller")
    return 0


def bad_pin(args):
    lef = Lef(args.lef)
    chosen = None
    for name in sorted(lef.pins):
        pin = lef.pins[name]
        if not pin.supply() and len(pin.shapes) == 1:
            layer, (x1, y1, x2, y2) = pin.shapes[0]
            if layer in args.layers and y1 == 0:
                chosen = pin
                break
    if chosen is None:
        raise ParseError(f"{args.lef}: no signal pin on the south edge on {' or '.join(args.layers)}")
    lines = open(args.lef).read().split("\n")
    inside_pin = False
    moved = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words == ["PIN", chosen.name]:
            inside_pin = True
        elif words == ["END", chosen.name]:
            inside_pin = False
        elif inside_pin and words[:1] == ["RECT"]:
            x1, y1, x2, y2 = (float(word) for word in words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            lines[index] = (f"{indent}RECT  {number_text(x1 + args.dx)} {number_text(y1)} "
                            f"{number_text(x2 + args.dx)} {number_text(y2)} ;")
            moved += 1
    if moved != 1:
        raise ParseError(f"{args.lef}: pin {chosen.name} has {moved} rectangles")
    open(args.out, "w").write("\n".join(lines))
    print(f"outline check: {args.out} has pin {chosen.name} moved {args.dx} um east")
    return 0


def bad_def_pin(args):
    layout = Def(args.def_file)
    chosen = None
    for name in sorted(layout.pins):
        pin = layout.pins[name]
        if not pin.supply() and len(pin.shapes) == 1:
            layer, (x1, y1, x2, y2) = pin.shapes[0]
            if layer in args.layers and y1 == 0:
                chosen = pin
                break
    if chosen is None:
        raise ParseError(f"{args.def_file}: no signal pin on the south edge on {' or '.join(args.layers)}")
    moved = 0
    shift = None
    state = "head"
    with open(args.def_file) as source, open(args.out, "w") as target:
        for line in source:
            words = line.split()
            if state == "head" and words[:1] == ["UNITS"]:
                shift = round(args.dx * float(words[3]))
            elif state == "head" and words[:1] == ["PINS"] and shift is not None:
                state = "pins"
            elif state == "pins" and words[:2] == ["-", chosen.name]:
                state = "pin"
            elif state == "pin" and words[:1] == ["+"] and words[1:2] and words[1] in PLACED:
                x = int(words[3]) + shift
                line = line.replace(f"( {words[3]} {words[4]} )", f"( {x} {words[4]} )", 1)
                moved += 1
                state = "rest"
            target.write(line)
    if moved != 1:
        raise ParseError(f"{args.def_file}: pin {chosen.name} was not moved")
    print(f"outline check: {args.out} has pin {chosen.name} moved {args.dx} um east")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("check")
    run.add_argument("--part-lef", required=True)
    run.add_argument("--part-reference", required=True)
    run.add_argument("--top-lef", required=True)
    run.add_argument("--top-reference", required=True)
    run.add_argument("--top-def-reference", required=True)
    run.add_argument("--top-def")
    run.add_argument("--report", required=True)

    taller = commands.add_parser("bad-size")
    taller.add_argument("--rows", type=int, default=1)
    taller.add_argument("--row-height", type=float, required=True)
    taller.add_argument("lef")
    taller.add_argument("out")

    moved = commands.add_parser("bad-pin")
    moved.add_argument("--dx", type=float, required=True)
    moved.add_argument("--layer", dest="layers", action="append", required=True)
    moved.add_argument("lef")
    moved.add_argument("out")

    moved_def = commands.add_parser("bad-def-pin")
    moved_def.add_argument("--dx", type=float, required=True)
    moved_def.add_argument("--layer", dest="layers", action="append", required=True)
    moved_def.add_argument("def_file")
    moved_def.add_argument("out")

    args = parser.parse_args()
    commands = {"check": check, "bad-size": bad_size, "bad-pin": bad_pin, "bad-def-pin": bad_def_pin}
    try:
        return commands[args.command](args)
    except (OSError, ParseError) as error:
        print(f"outline check: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
