#!/usr/bin/env python3
# ==============================================================================
# splice.py
# Changed nets' wiring from the scratch route into the edited DEF
# ==============================================================================

import argparse
import importlib.util
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
spec = importlib.util.spec_from_file_location("spare_splice", os.path.join(ROOT, "eco", "spares", "splice.py"))
spare_splice = importlib.util.module_from_spec(spec)
spec.loader.exec_module(spare_splice)


def section(lines, name):
    """The lines of one DEF section, its header and END line included."""
    start = next((index for index, line in enumerate(lines) if line.startswith(name + " ")), None)
    end = next((index for index, line in enumerate(lines) if line.strip() == f"END {name}"), None)
    if start is None or end is None:
        sys.exit(f"splice: no {name} section")
    return lines[start:end + 1]


def read_names(path):
    return [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser(description="Splice the changed nets' wiring into the edited DEF")
    parser.add_argument("--start", required=True, help="the release's DEF, for the byte check")
    parser.add_argument("--nets", required=True, help="file of every changed net")
    parser.add_argument("--take", required=True, help="file of the nets to take from the scratch route")
    parser.add_argument("edited")
    parser.add_argument("scratch")
    parser.add_argument("output")
    args = parser.parse_args()

    changed = set(read_names(args.nets))
    names = read_names(args.take)
    edited_lines, edited_entries, edited_order = spare_splice.net_entries(args.edited)
    scratch_lines, scratch_entries, _ = spare_splice.net_entries(args.scratch)
    start_lines, start_entries, start_order = spare_splice.net_entries(args.start)

    replaced = {}
    for name in names:
        if name not in edited_entries:
            sys.exit(f"splice: the edited DEF has no net {name}")
        if name not in scratch_entries:
            sys.exit(f"splice: the scratch route has no net {name}")
        span = scratch_entries[name]
        if spare_splice.pins(edited_lines, edited_entries[name]) != spare_splice.pins(scratch_lines, span):
            sys.exit(f"splice: net {name} joins other pins in the scratch route")
        entry = scratch_lines[span[0]:span[1] + 1]
        if not any("ROUTED" in line for line in entry):
            sys.exit(f"splice: net {name} has no wiring in the scratch route")
        replaced[edited_entries[name][0]] = (edited_entries[name][1], entry)

    output = []
    index = 0
    while index < len(edited_lines):
        if index in replaced:
            last, entry = replaced[index]
            output.extend(entry)
            index = last + 1
        else:
            output.append(edited_lines[index])
            index += 1

    with open(args.output, "w") as file:
        file.writelines(output)

    # Every other net and every component as the release has them
    spliced_lines, spliced_entries, spliced_order = spare_splice.net_entries(args.output)
    differ = []
    for name in start_order:
        if name in changed:
            continue
        if name not in spliced_entries:
            differ.append(f"{name} is gone")
            continue
        start_span, spliced_span = start_entries[name], spliced_entries[name]
        if start_lines[start_span[0]:start_span[1] + 1] != spliced_lines[spliced_span[0]:spliced_span[1] + 1]:
            differ.append(name)
    extra = [name for name in spliced_order if name not in start_entries and name not in changed]
    if section(start_lines, "COMPONENTS") != section(spliced_lines, "COMPONENTS"):
        differ.append("the COMPONENTS section")
    if differ or extra:
        os.remove(args.output)
        sys.exit(f"splice: {len(differ)} entries differ from the release's DEF ({', '.join(differ[:5])}) and "
                 f"{len(extra)} nets are new without being listed ({', '.join(extra[:5])})")

    print(f"splice: wiring of {len(names)} nets taken from {args.scratch}; the "
          f"{len(start_order) - len(changed & set(start_order))} unchanged nets and every component are "
          f"byte-identical to {args.start}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
