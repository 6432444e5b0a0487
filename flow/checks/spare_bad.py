#!/usr/bin/env python3
# ==============================================================================
# spare_bad.py
# Bad copies of a spare layout for the spare check
# ==============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_check  # noqa: E402

# The floating input: scan enable of a group's first flop
FLOATING_CELL = "dff0"
FLOATING_PIN  = "SCE"

parser = argparse.ArgumentParser()
parser.add_argument("def_file", metavar="DEF")
parser.add_argument("out_dir", metavar="FOLDER")
parser.add_argument("--lef", required=True, help="standard-cell LEF")
parser.add_argument("--bound", type=float, required=True, help="distance bound in um")
args = parser.parse_args()


def stop(message):
    sys.exit(f"spare bad inputs: {message}")


try:
    cells = spare_check.read_lef(args.lef)
    layout = spare_check.read_def(args.def_file)
except (OSError, spare_check.DefError, ValueError) as error:
    stop(str(error))
groups, _ = spare_check.collect_groups(layout, cells)
complete = sorted(number for number, group in groups.items() if group.complete)
if len(complete) < 2:
    stop(f"{len(complete)} complete groups in {args.def_file}, two at least are needed")

# ------------------------------------------------------------------------------
# Group to remove
# ------------------------------------------------------------------------------

# Removing a group moves each cell whose nearest group it was to its second
# nearest. The group whose cells then lie farthest is taken, counting only
# cells within the bound before, so the copy fails on cells of its own even
# where the layout already has some beyond the bound.
near, _ = spare_check.nearest_groups(layout, cells, groups)
orphans = {}
for component, _, (first, group), (second, _) in near:
    if group is not None and first <= args.bound and second > orphans.get(group.number, (0.0, None))[0]:
        orphans[group.number] = (second, component.name)
if not orphans:
    stop(f"no logic cell lies within {args.bound:g} um of a group")
removed = max(orphans, key=lambda number: orphans[number][0])
distance, farthest = orphans[removed]
if distance <= args.bound:
    stop(f"no group leaves a cell beyond {args.bound:g} um when removed (at most {distance:.1f} um)")
removed_cells = {component.name for component in groups[removed].cells.values()}
removed_net = f"spare_g{removed}_lo"

# ------------------------------------------------------------------------------
# Copies
# ------------------------------------------------------------------------------

os.makedirs(args.out_dir, exist_ok=True)


# Statements of COMPONENTS and NETS pass through drop(section, name, lines),
# which returns the lines to write or None. The headers are given the counts
# expected after the drops, and a copy whose drops differ is deleted.
def copy(target_path, drop, components, nets):
    counts = {"COMPONENTS": components, "NETS": nets}
    kept = {"COMPONENTS": 0, "NETS": 0}
    with open(args.def_file) as source, open(target_path, "w") as target:
        section = None
        statement = []
        for line in source:
            words = line.split()
            if section is None:
                if words[:1] in (["COMPONENTS"], ["NETS"]):
                    section = words[0]
                    line = f"{section} {counts[section]} ;\n"
                target.write(line)
            elif not statement and words == ["END", section]:
                section = None
                target.write(line)
            elif not statement and not words:
                target.write(line)
            else:
                statement.append(line)
                if words and words[-1] == ";":
                    lines = drop(section, statement[0].split()[1], statement)
                    if lines is not None:
                        target.writelines(lines)
                        kept[section] += 1
                    statement = []
    if kept != counts:
        os.remove(target_path)
        stop(f"{target_path}: {kept['COMPONENTS']} components and {kept['NETS']} nets kept, "
             f"{components} and {nets} expected")


# One group removed, its cells and its tie net
def drop_group(section, name, statement):
    if (section == "COMPONENTS" and name in removed_cells) or (section == "NETS" and name == removed_net):
        return None
    return statement


group_path = os.path.join(args.out_dir, "group_removed.def")
copy(group_path, drop_group, len(layout.components) - len(removed_cells), len(layout.nets) - 1)
print(f"group_removed.def: g{removed} removed ({len(removed_cells)} cells and {removed_net}), "
      f"{farthest}, within {args.bound:g} um before, then lies {distance:.1f} um from a group")

# One input taken off its tie net
floating_group = complete[0]
floating_net = f"spare_g{floating_group}_lo"
floating = re.compile(r"\(\s+spare_g%d_%s\s+%s\s+\)\s?" % (floating_group, FLOATING_CELL, FLOATING_PIN))
found = []


def drop_pin(section, name, statement):
    if section != "NETS" or name != floating_net:
        return statement
    text = "".join(statement)
    found.extend(floating.findall(text))
    return [floating.sub("", text, count=1)]


floating_path = os.path.join(args.out_dir, "floating_input.def")
copy(floating_path, drop_pin, len(layout.components), len(layout.nets))
if len(found) != 1:
    stop(f"{floating_net} holds {len(found)} connections of spare_g{floating_group}_{FLOATING_CELL} {FLOATING_PIN}")
print(f"floating_input.def: spare_g{floating_group}_{FLOATING_CELL} {FLOATING_PIN} taken off {floating_net}")
