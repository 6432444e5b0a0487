# ==============================================================================
# spare_table.py
# Hand-off spare table checked against each level's DEF
# ==============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict

# Positions are compared to the database unit.
TOLERANCE = 0.0005

SPARE = re.compile(r"^spare_g(\d+)_(\w+)$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_table(path, level, misses):
    """Rows of one level's table: {instance: (group, cell, x, y)}."""
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 6:
                raise SystemExit("spare table: %s:%d: cannot read '%s'" % (path, number, line.strip()))
            group, instance, cell, x, y, row_level = words
            if row_level != level:
                misses.append("%s: %s is listed for level %s" % (level, instance, row_level))
            if instance in rows:
                misses.append("%s: %s is listed twice" % (level, instance))
            rows[instance] = (int(group), cell, float(x), float(y))
    if not rows:
        raise SystemExit("spare table: %s holds no spare cell" % path)
    return rows


def read_spares(path):
    """Spare components of a DEF: {instance: (cell, x, y, status)}, in um."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    start = re.search(r"^COMPONENTS\s+\d+\s*;", text, re.M)
    if not units or not start:
        raise SystemExit("spare table: %s has no UNITS or COMPONENTS" % path)
    end = text.index("END COMPONENTS", start.end())
    scale = float(units.group(1))
    spares = {}
    for statement in text[start.end():end].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = COMPONENT.match(statement)
        if not match:
            raise SystemExit("spare table: %s: unparsed component '%s'" % (path, statement[:80]))
        name, cell, rest = match.groups()
        if not SPARE.match(name):
            continue
        place = PLACEMENT.search(rest)
        if place:
            spares[name] = (cell, int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(1))
        else:
            spares[name] = (cell, None, None, "UNPLACED")
    return spares


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def check_level(level, table, def_path, kinds, misses, lines):
    rows = read_table(table, level, misses)
    spares = read_spares(def_path)
    for instance in sorted(set(spares) - set(rows)):
        misses.append("%s: %s is in the DEF and not in the table" % (level, instance))
    for instance, (group, cell, x, y) in sorted(rows.items()):
        match = SPARE.match(instance)
        if not match or int(match.group(1)) != group:
            misses.append("%s: %s is not a name of group %d" % (level, instance, group))
            continue
        if instance not in spares:
            misses.append("%s: %s is not in the DEF" % (level, instance))
            continue
        placed_cell, placed_x, placed_y, status = spares[instance]
        if placed_cell != cell:
            misses.append("%s: %s is %s in the DEF, %s in the table" % (level, instance, placed_cell, cell))
        if placed_x is None:
            misses.append("%s: %s is not placed in the DEF" % (level, instance))
        elif abs(placed_x - x) > TOLERANCE or abs(placed_y - y) > TOLERANCE:
            misses.append("%s: %s at (%.3f %.3f) in the DEF, (%.3f %.3f) in the table"
                          % (level, instance, placed_x, placed_y, x, y))
        if kinds.get(match.group(2), cell) != cell:
            misses.append("%s: %s is %s, a group's %s is %s"
                          % (level, instance, cell, match.group(2), kinds[match.group(2)]))

    members = defaultdict(set)
    for instance, (group, cell, x, y) in rows.items():
        match = SPARE.match(instance)
        if match:
            members[group].add(match.group(2))
    for group in sorted(members):
        for name in sorted(set(kinds) - members[group]):
            misses.append("%s: group %d has no %s" % (level, group, name))
        for name in sorted(members[group] - set(kinds)):
            misses.append("%s: group %d has a cell %s that no group holds" % (level, group, name))
    lines.append("%-10s %5d groups %6d cells  table %s" % (level, len(members), len(rows), table))
    lines.append("%-10s %5s        %6d spare components in %s" % ("", "", len(spares), def_path))
    return [(level, group, instance, cell, x, y) for instance, (group, cell, x, y) in rows.items()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("LEVEL", "TABLE", "DEF"))
    parser.add_argument("--group", required=True, help="the group's cells (eco/spares/spares.json)")
    parser.add_argument("--release", required=True)
    parser.add_argument("--run", required=True, help="run that made the layouts")
    parser.add_argument("--report", required=True)
    parser.add_argument("--text", help="merged table for the hand-off, written when the check passes")
    args = parser.parse_args()

    with open(args.group) as handle:
        kinds = dict(json.load(handle)["group"])
    misses = []
    lines = []
    rows = []
    for level, table, def_path in args.level:
        rows += check_level(level, table, def_path, kinds, misses, lines)
    lines.append("")
    for miss in misses:
        lines.append("miss: " + miss)
    verdict = "FAIL" if misses else "PASS"
    lines.append("%s spare table check: %d misses" % (verdict, len(misses)))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines if len(misses) < 40 else lines[:30] + ["..."] + lines[-1:]))
    if misses:
        return 1

    if args.text:
        rows.sort(key=lambda row: ([level for level, table, path in args.level].index(row[0]), row[1], row[2]))
        with open(args.text, "w") as handle:
            handle.write("# Spare cells of release %s (%s), generated by flow/handoff/spare_table.py\n"
                         % (args.release, args.run))
            handle.write("# x and y are the lower left corner of the cell in um, in the level's own coordinates\n")
            handle.write("# %-10s %5s %-24s %-18s %9s %9s\n" % ("level", "group", "instance", "cell", "x_um", "y_um"))
            for level, group, instance, cell, x, y in rows:
                handle.write("  %-10s %5d %-24s %-18s %9.3f %9.3f\n" % (level, group, instance, cell, x, y))
    return 0


if __name__ == "__main__":
    sys.exit(main())
