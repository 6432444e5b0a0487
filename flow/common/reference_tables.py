#!/usr/bin/env python3
# ==============================================================================
# reference_tables.py
# Reference tables of released layouts, and views from them
# ==============================================================================

import argparse
import bisect
import re
import sys

# Timing tables are read at one point: 0.15 ns on every transition axis
# (the clock slew limit) and 0.02 pF of load.
NOMINAL_TRANSITION = 0.15
NOMINAL_LOAD = 0.02
NOMINAL = {
    "input_net_transition": NOMINAL_TRANSITION,
    "related_pin_transition": NOMINAL_TRANSITION,
    "constrained_pin_transition": NOMINAL_TRANSITION,
    "total_output_net_capacitance": NOMINAL_LOAD,
}

PIN_ATTRIBUTES = ["direction", "clock", "capacitance", "rise_capacitance", "fall_capacitance",
                  "max_transition", "max_capacitance"]
ARC_TABLES = ["cell_rise", "cell_fall", "rise_transition", "fall_transition",
              "rise_constraint", "fall_constraint"]


def fail(message):
    sys.exit(f"reference tables: {message}")


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def header(name, description, source, notes=()):
    rule = "# " + "=" * 78
    return [rule, f"# {name}", f"# {description}", rule, f"# source  {source}",
            "# made from that build by make reference-tables; do not edit",
            *[f"# {note}" for note in notes], ""]


def read_table(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                rows.append(line.split())
    if not rows:
        fail(f"{path} holds no rows")
    return rows


# Every row of a table made from a routed build must stand in the committed
# table, in the same order.
def compare_tables(committed, built):
    expected = read_table(committed)
    found = read_table(built)
    differences = [(index, old, new) for index, (old, new) in enumerate(zip(expected, found)) if old != new]
    if len(expected) != len(found):
        differences.append((min(len(expected), len(found)), f"{len(expected)} rows", f"{len(found)} rows"))
    for index, old, new in differences[:10]:
        old = " ".join(old) if isinstance(old, list) else old
        new = " ".join(new) if isinstance(new, list) else new
        print(f"DIFFERS row {index + 1}: {committed} has '{old}', the build '{new}'")
    if differences:
        fail(f"{committed}: {len(differences)} rows differ from {built}")
    print(f"same {committed}: {len(expected)} rows as in {built}")


def section(title):
    return ["# " + "-" * 78, f"# {title}", "# " + "-" * 78]


def row(*fields):
    return "  ".join(str(field) for field in fields)


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def read_lef(path):
    macro = {"pins": [], "obs": []}
    pin = None
    layer = None
    in_obs = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "MACRO":
                macro["name"] = words[1]
            elif key == "FOREIGN":
                macro["foreign"] = words[1:]
            elif key == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif key == "SIZE":
                macro["size"] = (words[1], words[3])
            elif key == "PIN":
                pin = {"name": words[1], "antenna": [], "rects": []}
                macro["pins"].append(pin)
            elif key == "DIRECTION" and pin:
                pin["direction"] = words[1]
            elif key == "USE" and pin:
                pin["use"] = words[1]
            elif key.startswith("ANTENNA") and pin:
                pin["antenna"].append((key, *words[1:]))
            elif key == "OBS":
                in_obs = True
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                target = macro["obs"] if in_obs else pin["rects"]
                target.append((layer, *words[1:5]))
            elif key == "END" and len(words) > 1 and pin and words[1] == pin["name"]:
                pin = None
            elif key == "END" and len(words) == 1 and in_obs:
                in_obs = False
    if "size" not in macro:
        fail(f"{path} has no SIZE")
    return macro


def lef_rows(macro):
    lines = section("Abstract outline and pins")
    lines.append(row("macro", macro["name"], macro["class"], *macro["foreign"]))
    lines.append(row("size", *macro["size"]))
    for pin in macro["pins"]:
        lines.append(row("pin", pin["name"], pin["direction"], pin["use"]))
        for antenna in pin["antenna"]:
            lines.append(row("antenna", pin["name"], *antenna))
        for rect in pin["rects"]:
            lines.append(row("rect", pin["name"], *rect))
    for rect in macro["obs"]:
        lines.append(row("obs", *rect))
    return lines


def write_lef(rows, path):
    out = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS",
           "    DATABASE MICRONS 1000 ;", "END UNITS", ""]
    pins = []
    details = {}
    obs = []
    for fields in rows:
        kind = fields[0]
        if kind == "macro":
            name, klass, foreign = fields[1], fields[2], fields[3:]
        elif kind == "size":
            size = fields[1:3]
        elif kind == "pin":
            pins.append(fields[1:4])
            details[fields[1]] = {"antenna": [], "rects": []}
        elif kind == "antenna":
            details[fields[1]]["antenna"].append(fields[2:])
        elif kind == "rect":
            details[fields[1]]["rects"].append(fields[2:7])
        elif kind == "obs":
            obs.append(fields[1:6])
    out += [f"MACRO {name}", f"  FOREIGN {' '.join(foreign)} ;", f"  CLASS {klass} ;",
            f"  SIZE {size[0]} BY {size[1]} ;"]
    for pin_name, direction, use in pins:
        out += [f"  PIN {pin_name}", f"    DIRECTION {direction} ;", f"    USE {use} ;"]
        for antenna in details[pin_name]["antenna"]:
            out.append(f"    {' '.join(antenna)} ;")
        out += ["    PORT"]
        layer = None
        for rect_layer, *box in details[pin_name]["rects"]:
            if rect_layer != layer:
                out.append(f"      LAYER {rect_layer} ;")
                layer = rect_layer
            out.append(f"        RECT  {' '.join(box)} ;")
        out += ["    END", f"  END {pin_name}"]
    if obs:
        out.append("  OBS")
        layer = None
        for rect_layer, *box in obs:
            if rect_layer != layer:
                out.append(f"    LAYER {rect_layer} ;")
                layer = rect_layer
            out.append(f"     RECT  {' '.join(box)} ;")
        out.append("  END")
    out += [f"END {name}", "END LIBRARY"]
    with open(path, "w") as handle:
        handle.write("\n".join(out) + "\n")


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.isspace() or word.startswith("/*") or word == "\\\n":
            continue
        yield word


# Each group is (name, arguments, attributes, subgroups); a simple attribute
# keeps its value, a complex one its argument list.
def parse_liberty(path):
    with open(path) as handle:
        words = list(tokens(handle.read()))
    position = 0

    def group_body():
        nonlocal position
        attributes, groups = [], []
        while words[position] != "}":
            name = words[position]
            position += 1
            if words[position] == ":":
                value = words[position + 1]
                position += 2
                if words[position] == ";":
                    position += 1
                attributes.append((name, value))
                continue
            if words[position] != "(":
                fail(f"{path}: unexpected {words[position]} after {name}")
            position += 1
            arguments = []
            while words[position] != ")":
                if words[position] != ",":
                    arguments.append(words[position])
                position += 1
            position += 1
            if words[position] == "{":
                position += 1
                attrs, subgroups = group_body()
                position += 1
                groups.append((name, [argument.strip('"') for argument in arguments], attrs, subgroups))
            else:
                if words[position] == ";":
                    position += 1
                attributes.append((name, arguments))
        return attributes, groups

    if words[position] != "library":
        fail(f"{path} is not a Liberty library")
    position += 2
    name = words[position].strip('"')
    position += 3
    attributes, groups = group_body()
    return ("library", [name], attributes, groups)


def simple(attributes):
    return {key: value.strip('"') for key, value in attributes if not isinstance(value, list)}


def interpolate(axis, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    share = (point - axis[index]) / (axis[index + 1] - axis[index])
    return index, index + 1, share


# A table's value at the nominal point, by linear interpolation on each axis
# (and beyond the end segments).
def nominal_value(group, templates):
    _, arguments, attributes, _ = group
    values = None
    for key, value in attributes:
        if key == "values":
            values = [[float(number) for number in text.strip('"').split(",")] for text in value]
    if values is None:
        fail(f"a {group[0]} table has no values")
    template = templates.get(arguments[0], {"variables": [], "indices": []})
    variables = template["variables"]
    indices = template["indices"]
    if not variables:
        return values[0][0]
    if len(variables) == 1:
        axis = indices[0]
        low, high, share = interpolate(axis, NOMINAL[variables[0]])
        line = values[0]
        return line[low] + share * (line[high] - line[low])
    rows_axis, columns_axis = indices
    row_low, row_high, row_share = interpolate(rows_axis, NOMINAL[variables[0]])
    col_low, col_high, col_share = interpolate(columns_axis, NOMINAL[variables[1]])

    def at(row_index):
        line = values[row_index]
        return line[col_low] + col_share * (line[col_high] - line[col_low])
    return at(row_low) + row_share * (at(row_high) - at(row_low))


def liberty_rows(corner, library):
    _, names, attributes, groups = library
    lines = section(f"Timing view, {corner} corner")
    for key, value in attributes:
        if key == "comment":
            continue
        if isinstance(value, list):
            lines.append(row("library", corner, key, "(" + ",".join(value) + ")"))
        else:
            lines.append(row("library", corner, key, value))
    templates = {}
    cell = None
    for name, arguments, attrs, subgroups in groups:
        if name == "lu_table_template":
            variables = [value for key, value in attrs if key.startswith("variable_")]
            indices = [[float(number) for number in value[0].strip('"').split(",")]
                       for key, value in attrs if key.startswith("index_")]
            templates[arguments[0]] = {"variables": variables, "indices": indices}
        elif name == "type":
            fields = simple(attrs)
            lines.append(row("type", corner, arguments[0], fields["base_type"], fields["data_type"],
                             fields["bit_width"], fields["bit_from"], fields["bit_to"]))
        elif name == "cell":
            cell = (arguments[0], attrs, subgroups)
    if cell is None:
        fail(f"the {corner} view holds no cell")
    cell_name, cell_attrs, cell_groups = cell
    lines.append(row("cell", corner, cell_name, *[f"{key}={value}" for key, value in cell_attrs]))

    def pin_rows(group, bus):
        _, arguments, attrs, subgroups = group
        fields = simple(attrs)
        for key, value in attrs:
            if isinstance(value, list) and key.endswith("_range"):
                base = key[:-len("_range")]
                if value != [fields.get(base)] * 2:
                    fail(f"{arguments[0]}: {key} differs from {base}")
        lines.append(row("lib_pin", corner, arguments[0], bus,
                         *[fields.get(key, "-") for key in PIN_ATTRIBUTES]))
        for name, _, arc_attrs, tables in subgroups:
            if name != "timing":
                continue
            arc = simple(arc_attrs)
            figures = {table[0]: nominal_value(table, templates) for table in tables}
            lines.append(row("arc", corner, arguments[0], arc.get("related_pin", "-"), arc["timing_type"],
                             arc.get("timing_sense", "-"), "early" if "sdf_cond" in arc else "late",
                             *[f"{figures[key]:.5f}" if key in figures else "-" for key in ARC_TABLES]))

    for name, arguments, attrs, subgroups in cell_groups:
        if name == "pg_pin":
            fields = simple(attrs)
            lines.append(row("pg_pin", corner, arguments[0], fields["pg_type"], fields["voltage_name"]))
        elif name == "pin":
            pin_rows((name, arguments, attrs, subgroups), "-")
        elif name == "bus":
            fields = simple(attrs)
            lines.append(row("bus", corner, arguments[0], fields["bus_type"], fields["direction"],
                             fields.get("capacitance", "-")))
            for member in subgroups:
                if member[0] == "pin":
                    pin_rows(member, arguments[0])
    return lines


def write_liberty(rows, corner, path):
    library = [fields[2:] for fields in rows if fields[0] == "library" and fields[1] == corner]
    if not library:
        fail(f"the table holds no {corner} view")
    cell = next(fields for fields in rows if fields[0] == "cell" and fields[1] == corner)
    out = [f"library ({cell[2]}_{corner}) {{"]
    for key, value in library:
        if value.startswith("("):
            out.append(f"  {key} {value};")
        else:
            out.append(f"  {key} : {value};")
    for fields in rows:
        if fields[0] == "type" and fields[1] == corner:
            name, base, data, width, bit_from, bit_to = fields[2:]
            out += [f'  type ("{name}") {{', f"    base_type : {base};", f"    data_type : {data};",
                    f"    bit_width : {width};", f"    bit_from : {bit_from};", f"    bit_to : {bit_to};", "  }"]
    out.append(f'  cell ("{cell[2]}") {{')
    for item in cell[3:]:
        key, value = item.split("=", 1)
        out.append(f"    {key} : {value};")

    pins = [fields for fields in rows if fields[0] in ("pg_pin", "bus", "lib_pin", "arc") and fields[1] == corner]
    bus = None
    index = 0
    while index < len(pins):
        fields = pins[index]
        kind = fields[0]
        if kind == "pg_pin":
            out += [f'    pg_pin("{fields[2]}") {{', f"      pg_type : {fields[3]};",
                    f'      voltage_name : "{fields[4]}";', "    }"]
        elif kind == "bus":
            if bus:
                out.append("    }")
            bus = fields[2]
            out += [f'    bus("{bus}") {{', f"      bus_type : {fields[3]};", f"      direction : {fields[4]};"]
            if fields[5] != "-":
                out.append(f"      capacitance : {fields[5]};")
        elif kind == "lib_pin":
            if bus and fields[3] != bus:
                out.append("    }")
                bus = None
            out.append(f'    pin("{fields[2]}") {{')
            for key, value in zip(PIN_ATTRIBUTES, fields[4:]):
                if value == "-":
                    continue
                out.append(f"      {key} : {value};")
                if key in ("rise_capacitance", "fall_capacitance"):
                    out.append(f"      {key}_range ({value}, {value});")
            while index + 1 < len(pins) and pins[index + 1][0] == "arc":
                index += 1
                arc = pins[index]
                related, timing_type, sense, kind_of, *figures = arc[3:]
                out.append("      timing() {")
                if related != "-":
                    out.append(f'        related_pin : "{related}";')
                if sense != "-":
                    out.append(f"        timing_sense : {sense};")
                out.append(f"        timing_type : {timing_type};")
                if kind_of == "early":
                    out.append("        sdf_cond : \"1'b1\";")
                for key, value in zip(ARC_TABLES, figures):
                    if value != "-":
                        out += [f"        {key}(scalar) {{", f'          values("{value}");', "        }"]
                out.append("      }")
            out.append("    }")
        index += 1
    if bus:
        out.append("    }")
    out += ["  }", "}"]
    with open(path, "w") as handle:
        handle.write("\n".join(out) + "\n")


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

def chain_rows(path):
    lines = section("Scan chains")
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(\d+)\s+(\d+)\s+(\d+)\s", line)
            if match:
                lines.append(row("chain", *match.groups()))
    return lines


# The columns that the top's stitch reads from a partition's chain report
def write_chains(rows, path):
    chains = [fields[1:] for fields in rows if fields[0] == "chain"]
    if not chains:
        fail("the table holds no scan chain")
    with open(path, "w") as handle:
        handle.write(f"{'chain':<6} {'flops':>8} {'latches':>8}\n")
        for index, flops, latches in chains:
            handle.write(f"{index:<6} {flops:>8} {latches:>8}\n")


# ------------------------------------------------------------------------------
# DEF outline and signal pins
# ------------------------------------------------------------------------------

def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"\nDESIGN (\S+) ;", text)
    units = re.search(r"UNITS DISTANCE MICRONS ([0-9]+)", text)
    die = re.search(r"DIEAREA((?: \( -?[0-9]+ -?[0-9]+ \))+) ;", text)
    pins = re.search(r"\nPINS [0-9]+ ;(.*?)\nEND PINS", text, re.S)
    if not (design and units and die and pins):
        fail(f"{path} lacks its DESIGN, UNITS, DIEAREA or PINS")
    lines = section("Die and signal pins")
    lines.append(row("design", design.group(1), units.group(1)))
    lines.append(row("die", *re.findall(r"-?[0-9]+", die.group(1))))
    for statement in pins.group(1).split(";"):
        statement = " ".join(statement.split())
        if not statement.startswith("- ") or "+ SPECIAL" in statement:
            continue
        name = statement.split()[1]
        net = re.search(r"\+ NET (\S+)", statement).group(1)
        direction = re.search(r"\+ DIRECTION (\S+)", statement).group(1)
        use = re.search(r"\+ USE (\S+)", statement)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)", statement)
        places = re.findall(r"\+ (PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) (\S+)", statement)
        if len(shapes) != 1 or len(places) != 1:
            fail(f"{name} in {path} is not one placed shape")
        lines.append(row("pin", name, net, direction, use.group(1) if use else "SIGNAL",
                         *shapes[0], *places[0]))
    return lines


def write_def(rows, path):
    design = next(fields for fields in rows if fields[0] == "design")
    die = next(fields for fields in rows if fields[0] == "die")[1:]
    pins = [fields[1:] for fields in rows if fields[0] == "pin"]
    corners = " ".join(f"( {x} {y} )" for x, y in zip(die[0::2], die[1::2]))
    out = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design[1]} ;",
           f"UNITS DISTANCE MICRONS {design[2]} ;", f"DIEAREA {corners} ;", f"PINS {len(pins)} ;"]
    for name, net, direction, use, layer, lx, ly, ux, uy, status, x, y, orient in pins:
        out += [f"    - {name} + NET {net} + DIRECTION {direction} + USE {use}", "      + PORT",
                f"        + LAYER {layer} ( {lx} {ly} ) ( {ux} {uy} )",
                f"        + {status} ( {x} {y} ) {orient} ;"]
    out += ["END PINS", "END DESIGN"]
    with open(path, "w") as handle:
        handle.write("\n".join(out) + "\n")


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    for name in ("abstract", "outline"):
        command = commands.add_parser(name)
        command.add_argument("--source", required=True, help="the build and commit that the views come from")
        command.add_argument("--title", required=True)
        command.add_argument("--out", required=True)
        if name == "abstract":
            command.add_argument("--lef", required=True)
            command.add_argument("--lib", action="append", default=[], metavar="CORNER=FILE")
            command.add_argument("--chains", required=True)
        else:
            command.add_argument("--def", dest="def_file", required=True)

    command = commands.add_parser("views")
    command.add_argument("table")
    command.add_argument("--lef", required=True)
    command.add_argument("--lib", action="append", default=[], metavar="CORNER=FILE")
    command.add_argument("--chains", required=True)

    command = commands.add_parser("def")
    command.add_argument("table")
    command.add_argument("--out", required=True)

    command = commands.add_parser("compare")
    command.add_argument("committed")
    command.add_argument("built")

    arguments = parser.parse_args()
    if arguments.command in ("abstract", "outline"):
        notes = []
        if arguments.command == "abstract":
            lines = lef_rows(read_lef(arguments.lef))
            for item in arguments.lib:
                corner, path = item.split("=", 1)
                lines += liberty_rows(corner, parse_liberty(path))
            lines += chain_rows(arguments.chains)
            notes.append(f"timing  every table read at {NOMINAL_TRANSITION} ns transition and {NOMINAL_LOAD} pF load")
        else:
            lines = read_def(arguments.def_file)
        name = arguments.out.rsplit("/", 1)[-1]
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(header(name, arguments.title, arguments.source, notes) + lines) + "\n")
    elif arguments.command == "views":
        rows = read_table(arguments.table)
        write_lef(rows, arguments.lef)
        for item in arguments.lib:
            corner, path = item.split("=", 1)
            write_liberty(rows, corner, path)
        write_chains(rows, arguments.chains)
    elif arguments.command == "def":
        write_def(read_table(arguments.table), arguments.out)
    else:
        compare_tables(arguments.committed, arguments.built)


if __name__ == "__main__":
    main()
