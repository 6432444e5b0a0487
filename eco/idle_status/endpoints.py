#!/usr/bin/env python3
# ==============================================================================
# endpoints.py
# The cone comparison's changed endpoints against the planned list
# ==============================================================================
"""Reads the cone comparison's report and passes only if its changed
endpoints are exactly the planned registers' data inputs, with no new
endpoint, no new register and no problem.

    endpoints.py REPORT.txt REGISTER [REGISTER ..]

A register is named as the RTL names it (u_apb_registers.prdata_q[0]); the
synthesized netlist appends its cell kind ($_DFFE_PP0P_) and the pin.
"""

import re
import sys


def read_report(path):
    """The counts, the changed endpoints and the problems of one report."""
    counts, changed, problems = {}, [], []
    section = None
    for line in open(path).read().splitlines():
        if line == "changed endpoints:":
            section = changed
            continue
        if line == "problems:":
            section = problems
            continue
        if section is not None:
            if line.strip():
                section.append(line.strip())
            continue
        match = re.match(r"(changed endpoints|new endpoints|new registers)\s+(\d+)$", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    for key in ("changed endpoints", "new endpoints", "new registers"):
        if key not in counts:
            raise SystemExit(f"{path}: no '{key}' count in the report")
    if not problems:
        raise SystemExit(f"{path}: no problems section in the report")
    return counts, changed, problems


def register_of(endpoint):
    """The register and pin of a netlist endpoint name."""
    instance, pin = endpoint.rsplit("/", 1)
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance), pin


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    counts, changed, problems = read_report(sys.argv[1])
    planned = set(sys.argv[2:])
    errors = []
    if counts["changed endpoints"] != len(changed):
        errors.append(f"the report counts {counts['changed endpoints']} changed endpoints and lists {len(changed)}")
    if counts["new endpoints"]:
        errors.append(f"{counts['new endpoints']} new endpoints")
    if counts["new registers"]:
        errors.append(f"{counts['new registers']} new registers")
    if problems != ["none"]:
        errors += [f"problem: {problem}" for problem in problems]
    found = {}
    for endpoint in changed:
        register, pin = register_of(endpoint)
        if register not in planned:
            errors.append(f"changed endpoint {endpoint} is not in the plan")
        elif pin != "D":
            errors.append(f"changed endpoint {endpoint} is not a data input")
        found[register] = endpoint
    for register in sorted(planned - set(found)):
        errors.append(f"planned endpoint {register} did not change")
    print(f"changed endpoints: {len(changed)}, planned: {len(planned)}")
    for register in sorted(found):
        print(f"  {found[register]}")
    if errors:
        for error in errors:
            print(f"ENDPOINTS FAIL: {error}")
        return 1
    print("ENDPOINTS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
