#!/usr/bin/env python3
# ==============================================================================
# budget_split.py
# Each partition port group's budget against the slack on both sides of it
# ==============================================================================

# For a port of budget B, the partition's slack alone is s_p and the slack of
# the same pin across the edge (flat, every copy) is s_f. The top uses
# B - (s_f - s_p) of the budget, so every budget between B - (s_f - s_p) and
# B + s_p meets both levels. The table gives each group the least of s_p,
# s_f and s_f - s_p over its ports and copies, and the window that follows.
# Where the ports' windows do not overlap, no one budget of the group meets
# both levels, and the window reads "none". A port of the partition that no
# copy's table names is left out and counted; a table with no rows stops the
# run.

import sys
from collections import defaultdict

if len(sys.argv) != 4:
    sys.exit("usage: budget_split.py PARTITION_TABLE FLAT_TABLE OUT")

ports = {}
for line in open(sys.argv[1]):
    if line.startswith("#") or not line.strip():
        continue
    name, group, budget, slack = line.split()
    ports[name] = (group, float(budget), float(slack))
if not ports:
    sys.exit(f"budget_split: no ports in {sys.argv[1]}")

flat = defaultdict(list)
for line in open(sys.argv[2]):
    if line.startswith("#") or not line.strip():
        continue
    pin, slack = line.split()
    instance, _, port = pin.partition("/")
    flat[port].append((instance, float(slack)))

if not flat:
    sys.exit(f"budget_split: no pins in {sys.argv[2]}")

groups = {}
untimed = []
for name, (group, budget, part_slack) in ports.items():
    if not flat.get(name):
        untimed.append(name)
        continue
    entry = groups.setdefault(group, {"budget": budget, "ports": 0, "part": None, "flat": None, "margin": None})
    entry["ports"] += 1
    for instance, flat_slack in flat[name]:
        margin = flat_slack - part_slack
        for key, value, where in (("part", part_slack, name), ("flat", flat_slack, f"{instance}/{name}"),
                                  ("margin", margin, f"{instance}/{name}")):
            if entry[key] is None or value < entry[key][0]:
                entry[key] = (value, where)

def window(low, high):
    # No one budget of the group meets both levels at every pin and copy.
    return f"{low:.2f} to {high:.2f}" if low <= high else f"none, {low:.2f} > {high:.2f}"


with open(sys.argv[3], "w") as out:
    out.write(f"{'group':<18}{'ports':>6}{'budget':>8}{'partition':>11}{'flat':>8}{'top':>8}"
              f"{'window':>20}  worst top pin\n")
    out.write(f"{'':<18}{'':>6}{'ns':>8}{'slack':>11}{'slack':>8}{'margin':>8}{'ns':>20}\n")
    for group, entry in groups.items():
        budget = entry["budget"]
        low = budget - entry["margin"][0]
        high = budget + entry["part"][0]
        out.write(f"{group:<18}{entry['ports']:>6}{budget:>8.2f}{entry['part'][0]:>+11.3f}{entry['flat'][0]:>+8.3f}"
                  f"{entry['margin'][0]:>+8.3f}{window(low, high):>20}  {entry['margin'][1]}\n")
    out.write(f"\nports untimed across the edge (driven or read by no timed top path): {len(untimed)}"
              + (f" ({', '.join(sorted(untimed)[:6])}{', ...' if len(untimed) > 6 else ''})" if untimed else "") + "\n")
print(open(sys.argv[3]).read(), end="")
