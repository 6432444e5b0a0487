#!/usr/bin/env python3
# ==============================================================================
# spare_check.py
# Spare groups, tie-off, spread and share of a layout
# ==============================================================================

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

# ------------------------------------------------------------------------------
# Group contents
# ------------------------------------------------------------------------------

# Instance suffix and master of every cell of a group
GROUP_CELLS = [
    ("dff0",   "sg13g2_sdfrbpq_1"),
    ("dff1",   "sg13g2_sdfrbpq_1"),
    ("nand0",  "sg13g2_nand2_1"),
    ("nand1",  "sg13g2_nand2_1"),
    ("nor0",   "sg13g2_nor2_1"),
    ("nor1",   "sg13g2_nor2_1"),
    ("inv0",   "sg13g2_inv_2"),
    ("inv1",   "sg13g2_inv_2"),
    ("mux",    "sg13g2_mux2_1"),
    ("xor",    "sg13g2_xor2_1"),
    ("a21oi",  "sg13g2_a21oi_1"),
    ("o21ai",  "sg13g2_o21ai_1"),
    ("buf4",   "sg13g2_buf_4"),
    ("buf2_0", "sg13g2_buf_2"),
    ("buf2_1", "sg13g2_buf_2"),
    ("diode0", "sg13g2_antennanp"),
    ("diode1", "sg13g2_antennanp"),
    ("tielo",  "sg13g2_tielo"),
    ("tiehi",  "sg13g2_tiehi"),
]
GROUP_MASTER = dict(GROUP_CELLS)
GROUP_SPAN_UM = 30.0
TIE_SUFFIX    = "tielo"
TIE_PIN       = "L_LO"
DIODE         = "sg13g2_antennanp"

SPARE_NAME = re.compile(r"spare_g([1-9][0-9]*)_(\w+)$")
RELEASE    = re.compile(r"[0-9]+(\.[0-9]+)+$")
TIE_NET    = re.compile(r"spare_g([1-9][0-9]*)_lo$")
FILLER     = re.compile(r"sg13g2_(fill|decap)_")
SUPPLY     = {"POWER", "GROUND"}

# ------------------------------------------------------------------------------
# DEF words
# ------------------------------------------------------------------------------

PLACED       = {"PLACED", "FIXED", "COVER"}
ORIENTS      = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROTATED      = {"E", "W", "FE", "FW"}
PART_ONE_ARG = {"SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"}
NET_ONE_ARG  = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN", "ESTCAP", "XTALK",
                "FREQUENCY", "ORIGINAL", "SHIELDNET"}
ROUTING      = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class DefError(Exception):
    pass


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master, status, x, y, orient):
        self.name, self.master, self.status = name, master, status
        self.x, self.y, self.orient = x, y, orient


class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.components = {}
        self.nets = {}


# ------------------------------------------------------------------------------
# Cell LEF
# ------------------------------------------------------------------------------

def read_lef(path):
    cells = {}
    cell = name = pin = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO" and len(words) > 1:
                name, pin = words[1], None
                cell = cells[name] = {"size": None, "pins": {}}
            elif cell is None:
                continue
            elif key == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif pin is None and words[1] == name:
                    cell = None
            elif key == "PIN" and pin is None and len(words) > 1:
                pin = words[1]
                cell["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif pin is not None and key in ("DIRECTION", "USE") and len(words) > 1:
                cell["pins"][pin][key.lower()] = words[1]
            elif pin is None and key == "SIZE" and len(words) > 3:
                cell["size"] = (float(words[1]), float(words[3]))
    if not cells:
        raise DefError(f"no MACRO in {path}")
    return cells


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

# Statements end at a ";" word, so one may span lines.
def statements(lines, section):
    words, start = [], None
    for number, line in lines:
        line_words = line.split()
        if not line_words:
            continue
        if not words and line_words[0] == "END":
            if line_words != ["END", section]:
                raise DefError(f"line {number}: {line.strip()} inside {section}")
            return
        if not words:
            start = number
        words.extend(line_words)
        while ";" in words:
            cut = words.index(";")
            yield start, words[:cut]
            words, start = words[cut + 1:], number
    raise DefError(f"the file ends inside {section}")


def header_count(words, number):
    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
        raise DefError(f"line {number}: {' '.join(words)}")
    return int(words[1])


def read_die(lines, words, number):
    while ";" not in words:
        number, line = next(lines)
        words = words + line.split()
    if words[-1] != ";":
        raise DefError(f"line {number}: text after DIEAREA")
    body = words[1:-1]
    if len(body) % 4 or len(body) < 8:
        raise DefError(f"line {number}: DIEAREA not read")
    points = []
    for index in range(0, len(body), 4):
        if body[index] != "(" or body[index + 3] != ")":
            raise DefError(f"line {number}: DIEAREA not read")
        points.append((int(body[index + 1]), int(body[index + 2])))
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return points


def add_component(layout, number, words):
    if len(words) < 3 or words[0] != "-":
        raise DefError(f"line {number}: component not read: {' '.join(words)[:100]}")
    name, master = words[1], words[2]
    status = x = y = orient = None
    index = 3
    while index < len(words):
        if words[index] != "+":
            raise DefError(f"line {number}: {name}: unexpected {words[index]}")
        key = words[index + 1]
        if key in PLACED:
            if words[index + 2] != "(" or words[index + 5] != ")" or words[index + 6] not in ORIENTS:
                raise DefError(f"line {number}: {name}: placement not read")
            status, orient = key, words[index + 6]
            x, y = int(words[index + 3]), int(words[index + 4])
            index += 7
        elif key == "UNPLACED":
            status = key
            index += 2
        elif key in PART_ONE_ARG:
            if index + 2 >= len(words) or words[index + 2] == "+":
                raise DefError(f"line {number}: {name}: + {key} without a value")
            index += 3
        elif key == "HALO":
            index += 3 if words[index + 2] == "SOFT" else 2
            halo = words[index:index + 4]
            if len(halo) != 4 or not all(re.fullmatch(r"-?\d+", word) for word in halo):
                raise DefError(f"line {number}: {name}: HALO not read")
            index += 4
        elif key == "ROUTEHALO":
            index += 5
        elif key == "PROPERTY":
            index += 2
            while index < len(words) and words[index] != "+":
                index += 1
        else:
            raise DefError(f"line {number}: {name}: unknown keyword + {key}")
    if index != len(words):
        raise DefError(f"line {number}: {name}: statement cut short")
    if name in layout.components:
        raise DefError(f"line {number}: component {name} given twice")
    layout.components[name] = Component(name, master, status, x, y, orient)


def read_components(layout, lines, count):
    for number, words in statements(lines, "COMPONENTS"):
        try:
            add_component(layout, number, words)
        except (IndexError, ValueError):
            raise DefError(f"line {number}: component not read: {' '.join(words)[:100]}")
    if len(layout.components) != count:
        raise DefError(f"COMPONENTS holds {len(layout.components)} components, its header says {count}")


# The routing is not read. A wire line only has to begin with NEW and end its
# statement at the last word, so a stray ";" still fails.
def read_nets(layout, lines, count):
    net = mode = None
    for number, line in lines:
        if mode == "route":
            text = line.strip()
            if text.startswith("NEW "):
                if ";" in text[:-1]:
                    raise DefError(f"line {number}: ';' inside a wire")
                if text.endswith(";"):
                    net = mode = None
                continue
        words = line.split()
        if not words:
            continue
        if net is None:
            if words[0] == "END":
                if words != ["END", "NETS"]:
                    raise DefError(f"line {number}: {line.strip()} inside NETS")
                if len(layout.nets) != count:
                    raise DefError(f"NETS holds {len(layout.nets)} nets, its header says {count}")
                return
            if words[0] != "-" or len(words) < 2:
                raise DefError(f"line {number}: net not read: {line.strip()[:100]}")
            if words[1] in layout.nets:
                raise DefError(f"line {number}: net {words[1]} given twice")
            net = layout.nets[words[1]] = []
            mode = "connections"
            words = words[2:]
        try:
            index = 0
            while index < len(words):
                word = words[index]
                if word == ";":
                    if index != len(words) - 1:
                        raise DefError(f"line {number}: text after the end of a net")
                    net = mode = None
                    index += 1
                elif word == "(" and mode == "connections":
                    close = index + 3
                    if words[close] == "+" and words[close + 1] == "SYNTHESIZED":
                        close += 2
                    if words[close] != ")" or words[index + 1] in ("*", ")") or words[index + 2] == ")":
                        raise DefError(f"line {number}: connection not read")
                    first, second = words[index + 1], words[index + 2]
                    net.append((None, second) if first == "PIN" else (first, second))
                    index = close + 1
                elif word == "+":
                    key = words[index + 1]
                    mode = "properties"
                    if key in ROUTING:
                        mode = "route"
                        rest = words[index + 2:]
                        if ";" in rest[:-1]:
                            raise DefError(f"line {number}: ';' inside a wire")
                        if rest and rest[-1] == ";":
                            net = mode = None
                        break
                    elif key in NET_ONE_ARG:
                        if words[index + 2] in ("+", ";"):
                            raise DefError(f"line {number}: + {key} without a value")
                        index += 3
                    elif key == "FIXEDBUMP":
                        index += 2
                    elif key == "PROPERTY":
                        index += 2
                        while index < len(words) and words[index] not in ("+", ";"):
                            index += 1
                    else:
                        raise DefError(f"line {number}: unknown keyword + {key}")
                else:
                    raise DefError(f"line {number}: unexpected {word} in a net")
        except IndexError:
            raise DefError(f"line {number}: net not read: {line.strip()[:100]}")
    raise DefError("the file ends inside NETS")


def read_def(path):
    layout = Layout()
    seen = set()
    with open(path) as source:
        lines = enumerate(source, 1)
        for number, line in lines:
            words = line.split()
            if not words or words[0] not in ("UNITS", "DIEAREA", "COMPONENTS", "NETS"):
                continue
            if words[0] in seen:
                raise DefError(f"line {number}: a second {words[0]}")
            seen.add(words[0])
            if words[0] == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 5 or words[4] != ";" \
                        or not words[3].isdigit() or int(words[3]) == 0:
                    raise DefError(f"line {number}: UNITS not read")
                layout.units = int(words[3])
            elif words[0] == "DIEAREA":
                try:
                    layout.die = read_die(lines, words, number)
                except (ValueError, IndexError, StopIteration):
                    raise DefError(f"line {number}: DIEAREA not read")
            elif words[0] == "COMPONENTS":
                read_components(layout, lines, header_count(words, number))
            else:
                read_nets(layout, lines, header_count(words, number))
    missing = [section for section in ("UNITS", "DIEAREA", "COMPONENTS", "NETS") if section not in seen]
    if missing:
        raise DefError(f"no {', '.join(missing)} in the DEF")

    # Every connection names a component
    for name, connections in layout.nets.items():
        for instance, pin in connections:
            if instance is not None and instance not in layout.components:
                raise DefError(f"net {name} names {instance}, which is not a component")
    return layout


# ------------------------------------------------------------------------------
# Cells in service
# ------------------------------------------------------------------------------

# One cell a line: instance and release, then any note (such as the endpoint
# that the cell serves) up to the end of the line or a "#".
def read_in_service(path):
    service = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) < 2 or not RELEASE.match(words[1]):
                raise DefError(f"{path} line {number}: not an instance and a release: {line.strip()[:100]}")
            if words[0] in service:
                raise DefError(f"{path} line {number}: {words[0]} listed twice")
            service[words[0]] = words[1]
    if not service:
        raise DefError(f"{path} lists no cell in service")
    return service


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def cell_box(component, cells, units):
    width, height = cells[component.master]["size"]
    if component.orient in ROTATED:
        width, height = height, width
    x, y = component.x / units, component.y / units
    return x, y, x + width, y + height


def inside_polygon(x, y, polygon):
    # Points on the outline count as inside
    count = len(polygon)
    for index in range(count):
        (x0, y0), (x1, y1) = polygon[index], polygon[(index + 1) % count]
        if min(x0, x1) <= x <= max(x0, x1) and min(y0, y1) <= y <= max(y0, y1) \
                and (x1 - x0) * (y - y0) == (y1 - y0) * (x - x0):
            return True
    crossings = 0
    for index in range(count):
        (x0, y0), (x1, y1) = polygon[index], polygon[(index + 1) % count]
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def box_in_die(box, polygon):
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    if not all(inside_polygon(x, y, polygon) for x, y in corners):
        return False
    return not any(x0 < x < x1 and y0 < y < y1 for x, y in polygon)


# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

class Group:
    def __init__(self, number):
        self.number = number
        self.cells = {}
        self.faults = []
        self.box = None

    @property
    def label(self):
        return f"g{self.number}"

    @property
    def complete(self):
        return not self.faults and len(self.cells) == len(GROUP_CELLS)

    @property
    def centre(self):
        x0, y0, x1, y1 = self.box
        return (x0 + x1) / 2, (y0 + y1) / 2


def collect_groups(layout, cells):
    groups = {}
    strays = []
    for name, component in layout.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in GROUP_MASTER:
            strays.append(f"{name} ({component.master}) is not a spare of the group table")
            continue
        number, suffix = int(match.group(1)), match.group(2)
        group = groups.setdefault(number, Group(number))
        group.cells[suffix] = component
        if component.master != GROUP_MASTER[suffix]:
            group.faults.append(f"{name} is {component.master}, not {GROUP_MASTER[suffix]}")
        elif component.master not in cells or cells[component.master]["size"] is None:
            group.faults.append(f"{name}: {component.master} has no size in the cell LEF")
        elif component.status not in PLACED:
            group.faults.append(f"{name} is not placed")

    units = layout.units
    for group in groups.values():
        missing = [suffix for suffix, _ in GROUP_CELLS if suffix not in group.cells]
        if missing:
            group.faults.append(f"{group.label} lacks {' '.join(missing)}")
        boxes = [cell_box(component, cells, units) for component in group.cells.values()
                 if component.status in PLACED and component.master in cells
                 and cells[component.master]["size"] is not None]
        if boxes:
            group.box = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                         max(box[2] for box in boxes), max(box[3] for box in boxes))
    return groups, strays


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def line(self, text):
        self.lines.append(text)

    def item(self, passed, item, text):
        verdict = "PASS" if passed else "FAIL"
        if not passed:
            self.failures += 1
        self.lines.append(f"{verdict:<8} {item:<10} {text}")

    def detail(self, text):
        self.lines.append(" " * 20 + text)

    def faults(self, faults, limit=20):
        for fault in faults[:limit]:
            self.detail(fault)
        if len(faults) > limit:
            self.detail(f"and {len(faults) - limit} more")


def um(value):
    return f"{value:,.1f} um"


def plural(count, noun):
    return f"{count:,} {noun}{'' if count == 1 else 's'}"


# ------------------------------------------------------------------------------
# Items
# ------------------------------------------------------------------------------

def check_groups(report, layout, cells, groups, strays):
    faults = list(strays)
    widest = None
    for group in sorted(groups.values(), key=lambda group: group.number):
        faults.extend(group.faults)
        if group.box is None:
            continue
        x0, y0, x1, y1 = group.box
        width, height = x1 - x0, y1 - y0
        if width > GROUP_SPAN_UM or height > GROUP_SPAN_UM:
            faults.append(f"{group.label} spans {width:.2f} x {height:.2f} um, more than {GROUP_SPAN_UM:g} um")
        if widest is None or max(width, height) > max(widest[1], widest[2]):
            widest = (group.label, width, height)
        if not box_in_die(tuple(round(value * layout.units) for value in group.box), layout.die):
            faults.append(f"{group.label} at ({x0:.2f}, {y0:.2f}) um is not inside the die")

    numbers = sorted(groups)
    complete = sum(group.complete for group in groups.values())
    if not groups:
        faults.append("no spare group in the layout")
    expected = Counter(master for _, master in GROUP_CELLS)
    found = Counter(component.master for group in groups.values() for component in group.cells.values())
    for master in sorted(set(found) - set(expected)):
        faults.append(f"{found[master]} spares of {master}, which no group holds")
    for master, per_group in expected.items():
        if found[master] != per_group * len(groups):
            faults.append(f"{found[master]} of {master}, {per_group * len(groups)} expected")

    text = f"{len(groups)} groups, {complete} complete"
    if numbers:
        text += f", numbered g{numbers[0]} to g{numbers[-1]}"
    if widest:
        text += f", largest span {widest[1]:.1f} x {widest[2]:.1f} um ({widest[0]}) of {GROUP_SPAN_UM:g} um"
    report.item(not faults, "groups", text)
    gaps = sorted(set(range(1, numbers[-1] + 1)) - set(numbers)) if numbers else []
    if gaps:
        report.detail(f"numbers not used: {' '.join(f'g{number}' for number in gaps)}")
    report.faults(faults)

    report.detail(f"{'cell':<20}{'per group':>10}{'expected':>10}{'found':>10}")
    for master, per_group in expected.items():
        report.detail(f"{master:<20}{per_group:>10}{per_group * len(groups):>10,}{found[master]:>10,}")
    report.detail(f"{'all':<20}{len(GROUP_CELLS):>10}{len(GROUP_CELLS) * len(groups):>10,}"
                  f"{sum(found.values()):>10,}")


# A cell in service drives a net, or for a diode or tie cell reaches one,
# other than its group's tie net; its unused inputs may stay tied.
def check_service(report, layout, cells, groups, service):
    members = {component.name: group for group in groups.values() for component in group.cells.values()}
    pin_nets = defaultdict(lambda: defaultdict(list))
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            if instance in service:
                pin_nets[instance][pin].append(net)

    faults = []
    taken = defaultdict(list)
    for instance, release in service.items():
        component = layout.components.get(instance)
        if component is None:
            faults.append(f"{instance} is listed in service and is not in the layout")
            continue
        group = members.get(instance)
        if group is None:
            faults.append(f"{instance} ({component.master}) is listed in service and is not a spare cell of a group")
            continue
        taken[group.number].append((instance, release))
        if component.master not in cells:
            continue
        tie_net = f"spare_g{group.number}_lo"
        on_nets = pin_nets.get(instance, {})
        signal = {pin: info for pin, info in cells[component.master]["pins"].items() if info["use"] not in SUPPLY}
        used = [pin for pin in signal if any(net != tie_net for net in on_nets.get(pin, []))]
        free = [pin for pin, info in signal.items() if info["direction"] == "OUTPUT" and not on_nets.get(pin)]
        if not used:
            faults.append(f"{instance} is listed in service, and none of its pins is on a net but {tie_net}")
        elif free:
            faults.append(f"{instance} is listed in service, and its output {' '.join(free)} is free")

    whole = [number for number, group in groups.items() if group.complete and number not in taken]
    releases = ", ".join(sorted(set(service.values())))
    report.item(not faults, "service",
                f"{plural(len(service), 'cell')} listed in service (release {releases}), "
                f"{sum(len(listed) for listed in taken.values())} of them in {plural(len(taken), 'group')}, "
                f"{len(whole)} of {len(groups)} groups whole")
    report.faults(faults)
    for number in sorted(taken):
        report.detail(f"g{number}: " + ", ".join(f"{instance} {release}" for instance, release in sorted(taken[number])))
    return {instance for listed in taken.values() for instance, _ in listed}


def taken_groups(groups, service):
    return {group.number for group in groups.values()
            if any(component.name in service for component in group.cells.values())}


# Cells in service are left out here, since the service item checks them.
def check_tie_off(report, layout, cells, groups, service=frozenset()):
    faults = []
    pin_nets = defaultdict(lambda: defaultdict(list))
    spares = {component.name for group in groups.values() for component in group.cells.values()}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            if instance in spares:
                pin_nets[instance][pin].append(net)

    tied = total = foreign = 0
    inputs_per_group = None
    taken = taken_groups(groups, service)
    for group in sorted(groups.values(), key=lambda group: group.number):
        tie_net = f"spare_g{group.number}_lo"
        members = {component.name: component for component in group.cells.values()}

        # Tie net
        if tie_net not in layout.nets:
            faults.append(f"{group.label}: no net {tie_net}")
        else:
            drivers = []
            for instance, pin in layout.nets[tie_net]:
                if instance is None:
                    faults.append(f"{tie_net} reaches the port {pin}")
                elif instance not in members:
                    faults.append(f"{tie_net} reaches {instance} {pin}, outside {group.label}")
                elif members[instance].master == DIODE:
                    faults.append(f"{tie_net} reaches the diode {instance} {pin}")
                elif members[instance].master in cells:
                    info = cells[members[instance].master]["pins"].get(pin)
                    if info is None or info["use"] in SUPPLY:
                        faults.append(f"{tie_net} names {instance} {pin}, not a signal pin of its cell")
                    elif info["direction"] == "OUTPUT":
                        drivers.append(f"{instance} {pin}")
                    elif info["direction"] != "INPUT":
                        faults.append(f"{tie_net} reaches {instance} {pin}, a {info['direction']} pin")
            tie_driver = f"spare_g{group.number}_{TIE_SUFFIX} {TIE_PIN}"
            if drivers != [tie_driver]:
                faults.append(f"{tie_net} is driven by {', '.join(drivers) or 'nothing'}, not {tie_driver} alone")

        # Pins of the group's cells
        inputs = 0
        for suffix, component in group.cells.items():
            if component.master not in cells or component.name in service:
                continue
            pins = cells[component.master]["pins"]
            on_nets = pin_nets.get(component.name, {})
            foreign += sum(net != tie_net for pin, nets in on_nets.items() for net in nets
                           if pins.get(pin, {}).get("use") not in SUPPLY)
            for pin, info in pins.items():
                if info["use"] in SUPPLY:
                    continue
                nets = on_nets.get(pin, [])
                if component.master == DIODE:
                    if nets:
                        faults.append(f"diode pin {component.name} {pin} is on {' '.join(nets)}")
                elif suffix == TIE_SUFFIX and pin == TIE_PIN:
                    if nets != [tie_net]:
                        faults.append(f"{component.name} {pin} is on {' '.join(nets) or 'no net'}, not {tie_net}")
                elif info["direction"] == "INPUT":
                    inputs += 1
                    total += 1
                    if not nets:
                        faults.append(f"input {component.name} {pin} is floating")
                    elif nets != [tie_net]:
                        faults.append(f"input {component.name} {pin} is on {' '.join(nets)}, not {tie_net}")
                    else:
                        tied += 1
                elif nets:
                    faults.append(f"{info['direction'].lower()} {component.name} {pin} is on {' '.join(nets)}")
            for pin in sorted(set(on_nets) - set(pins)):
                faults.append(f"{component.name} {pin} is on a net, and {component.master} has no such pin")
        if group.complete and group.number not in taken:
            inputs_per_group = inputs

    # Tie nets left by a removed group
    for net in layout.nets:
        match = TIE_NET.match(net)
        if match and int(match.group(1)) not in groups:
            faults.append(f"{net} belongs to no group")

    if not groups:
        faults.append("no spare group in the layout")
    text = f"{tied:,} of {total:,} spare inputs on their own tie net"
    if inputs_per_group is not None:
        text += f" ({inputs_per_group} per complete group)"
    if service:
        text += f", {plural(len(service), 'cell')} in service left out"
    if faults:
        text += f", {plural(len(faults), 'fault')}"
    else:
        text += f", {len(groups)} tie nets each driven by its own {TIE_SUFFIX} alone, outputs and diodes free"
    report.item(not faults, "tie-off", text)
    report.faults(faults)
    if foreign:
        report.detail(f"{plural(foreign, 'spare pin')} on nets other than their tie nets, so a spare may be on")
        report.detail("a clock, reset or scan-enable tree or on a scan chain")
    elif service:
        report.detail("no pin of a spare out of service is on a net other than its own tie net, so no such")
        report.detail("spare is on a clock, reset or scan-enable tree or on a scan chain")
    else:
        report.detail("no spare pin is on a net other than its own tie net, so no spare is on a")
        report.detail("clock, reset or scan-enable tree or on a scan chain")


# Spares in service count as logic.
def logic_cells(layout, cells, service=frozenset()):
    found, unplaced = [], 0
    for component in layout.components.values():
        if component.master not in cells or FILLER.match(component.master) \
                or (component.name.startswith("spare_") and component.name not in service):
            continue
        if component.status not in PLACED:
            unplaced += 1
            continue
        found.append(component)
    return found, unplaced


def nearest_groups(layout, cells, groups, service=frozenset()):
    """Each logic cell with its nearest and second-nearest whole group."""
    taken = taken_groups(groups, service)
    centres = [(group.centre, group) for group in groups.values() if group.complete and group.number not in taken]
    found, unplaced = logic_cells(layout, cells, service)
    result = []
    for component in found:
        x0, y0, x1, y1 = cell_box(component, cells, layout.units)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        best = second = (float("inf"), None)
        for (group_x, group_y), group in centres:
            distance = abs(x - group_x) + abs(y - group_y)
            if distance < best[0]:
                best, second = (distance, group), best
            elif distance < second[0]:
                second = (distance, group)
        result.append((component, (x, y), best, second))
    return result, unplaced


# With cells in service, only whole groups (complete, none of their cells in
# service) count.
def check_distance(report, layout, cells, groups, bound, service=frozenset()):
    kind = "whole" if service else "complete"
    taken = taken_groups(groups, service)
    complete = sum(group.complete and group.number not in taken for group in groups.values())
    cells_near, unplaced = nearest_groups(layout, cells, groups, service)
    beyond = sorted((entry for entry in cells_near if entry[2][0] > bound), key=lambda entry: -entry[2][0])
    faults = []
    if not complete:
        faults.append(f"no {kind} group")
    if not cells_near:
        faults.append("no placed logic cell")

    text = f"{len(cells_near):,} logic cells, {len(beyond):,} beyond {bound:g} um of a {kind} group"
    worst = max(cells_near, key=lambda entry: entry[2][0], default=None)
    if worst and complete:
        component, (x, y), (distance, group), _ = worst
        text += f", worst {um(distance)} at {component.name} ({component.master} at {x:.1f}, {y:.1f}) to {group.label}"
    # Once cells are in service the bound, which holds at the groups'
    # insertion, is no longer met near the groups used; the distance to whole
    # groups and to a free cell of each kind is then reported, not bounded.
    report.item(not faults and (service or not beyond), "distance", text)
    report.faults(faults)
    if unplaced:
        report.detail(f"{unplaced:,} standard cells not placed and not measured")
    if service:
        before, _ = nearest_groups(layout, cells, groups)
        worst_before = max((entry[2][0] for entry in before), default=0.0)
        report.detail(f"{plural(len(service), 'spare cell')} in service among them; with the groups in service still")
        report.detail(f"counted, {sum(entry[2][0] > bound for entry in before):,} beyond and worst {um(worst_before)}")
        report.detail(f"reported, not bounded: {len(beyond):,} logic cells beyond {bound:g} um of a whole group")
        report.detail("worst distance to a free cell of each kind:")
        places = [((x0 + x1) / 2, (y0 + y1) / 2) for x0, y0, x1, y1 in
                  (cell_box(entry[0], cells, layout.units) for entry in cells_near)]
        for master in sorted(set(GROUP_MASTER.values())):
            centres = [group.centre for group in groups.values() if group.complete and any(
                component.master == master and component.name not in service for component in group.cells.values())]
            if not centres or not places:
                report.detail(f"  {master:20s} no free cell")
                continue
            distances = [min(abs(x - cx) + abs(y - cy) for cx, cy in centres) for x, y in places]
            report.detail(f"  {master:20s} worst {um(max(distances))}, "
                          f"{sum(distance > bound for distance in distances):,} beyond {bound:g} um")
    if beyond and complete:
        report.detail("farthest cells:")
        report.faults([f"{component.name} ({component.master}) at ({x:.1f}, {y:.1f}) um: "
                       f"{um(distance)} to {group.label}"
                       for component, (x, y), (distance, group), _ in beyond], limit=10)


def check_share(report, layout, cells, share_max):
    placed = [component for component in layout.components.values()
              if component.master in cells and component.status in PLACED and not FILLER.match(component.master)]
    spares = sum(component.name.startswith("spare_") for component in placed)
    others = len(placed) - spares
    share = 100.0 * spares / others if others else float("inf")
    report.item(others and share <= share_max, "share",
                f"{spares:,} spare cells against {others:,} placed standard cells without fill and spares: "
                f"{share:.2f}%, at most {share_max:g}%")
    report.detail(f"{len(placed):,} placed standard cells without fill, spares included "
                  f"({100.0 * spares / len(placed):.2f}% spares)")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

ITEMS = ("groups", "tie-off", "distance", "share")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("report_file", metavar="REPORT")
    parser.add_argument("--lef", required=True, help="standard-cell LEF")
    parser.add_argument("--bound", type=float, required=True, help="distance bound in um")
    parser.add_argument("--share-max", type=float, required=True, help="largest share of spares in percent")
    parser.add_argument("--in-service", metavar="FILE", help="spare cells in service, one 'instance release' a line")
    args = parser.parse_args()

    report = Report()
    report.line(f"spare check of {args.def_file}")
    report.line(f"cell LEF {args.lef}, distance bound {args.bound:g} um, share at most {args.share_max:g}%")
    items = ITEMS
    if args.in_service:
        report.line(f"cells in service from {args.in_service}")
        items = ("groups", "service") + ITEMS[1:]
    layout = None
    try:
        cells = read_lef(args.lef)
        layout = read_def(args.def_file)
        listed = read_in_service(args.in_service) if args.in_service else None
    except (OSError, DefError, ValueError) as error:
        layout = None
        report.item(False, "reading", str(error))
        for item in items:
            report.item(False, item, "not checked, the inputs could not be read")
    if layout is not None:
        die = layout.die
        report.item(True, "reading",
                    f"{len(layout.components):,} components, {len(layout.nets):,} nets, "
                    f"{layout.units} units per um, die {len(die)} corners within "
                    f"{max(x for x, _ in die) / layout.units:,.2f} x {max(y for _, y in die) / layout.units:,.2f} um")
        others = Counter(component.master for component in layout.components.values()
                         if component.master not in cells)
        if others:
            report.detail("not standard cells: "
                          + ", ".join(f"{master} x {count}" for master, count in sorted(others.items())))
        groups, strays = collect_groups(layout, cells)
        check_groups(report, layout, cells, groups, strays)
        service = check_service(report, layout, cells, groups, listed) if listed else frozenset()
        check_tie_off(report, layout, cells, groups, service)
        check_distance(report, layout, cells, groups, args.bound, service)
        check_share(report, layout, cells, args.share_max)

    report.line(f"spare check: {plural(report.failures, 'item') + ' failed' if report.failures else 'passed'}")
    text = "\n".join(report.lines) + "\n"
    sys.stdout.write(text)
    try:
        if os.path.dirname(args.report_file):
            os.makedirs(os.path.dirname(args.report_file), exist_ok=True)
        with open(args.report_file, "w") as target:
            target.write(text)
    except OSError as error:
        print(f"spare check: report not written: {error}")
        return 1
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
