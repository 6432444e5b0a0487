#!/usr/bin/env python3
# ==============================================================================
# area_bad.py
# Bad input of the cell area bound: a DEF with its spare cells placed twice
# ==============================================================================

# Every component whose name starts with spare_g is written a second time,
# under the same name with _twice appended, so that the spare area counts
# double. The cell count then reads a layout over its area bound.

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: area_bad.py DEF OUT")
source, out = sys.argv[1], sys.argv[2]

lines = open(source).read().splitlines(keepends=True)
result = []
inside = False
copied = 0
component = []
for line in lines:
    if line.startswith("COMPONENTS"):
        inside = True
        result.append(line)
        continue
    if line.startswith("END COMPONENTS"):
        inside = False
    if inside:
        # A component runs from its '-' line to the line that ends in ';'.
        component.append(line)
        if line.rstrip().endswith(";"):
            result.extend(component)
            match = re.match(r"\s*-\s+(spare_g\S+)", component[0])
            if match:
                twice = [component[0].replace(match.group(1), match.group(1) + "_twice", 1)] + component[1:]
                result.extend(twice)
                copied += 1
            component = []
        continue
    result.append(line)
if not copied:
    sys.exit(f"area_bad: no spare cells in {source}")
open(out, "w").write("".join(result))
print(f"area_bad: {copied} spare cells of {source} written twice into {out}")
