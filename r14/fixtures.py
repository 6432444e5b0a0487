#!/usr/bin/env python3
# ==============================================================================
# fixtures.py
# Design files that hold only the runs of release 1.4's new tests
# ==============================================================================

# The fixture keeps the named runs and gives each RTL file NEW the name OLD,
# so that release 1.3's files stand in for the mended ones. A run or name that
# is not found stops the script.

import json
import sys


def die(message):
    sys.stderr.write("fixtures.py: " + message + "\n")
    sys.exit(1)


def runs_only(src, out, runs, renames):
    with open(src) as handle:
        data = json.load(handle)
    files = data["files"]
    for rename in renames:
        new, old = rename.split("=", 1)
        if files.count(new) != 1:
            die(f"{src}: RTL file {new} not listed once")
        files[files.index(new)] = old
    kept = [entry for entry in data["bench"]["plusargs"]
            if entry.split()[0] in [f"+test={run}" for run in runs]]
    if len(kept) != len(runs):
        die(f"{src}: not every run of {' '.join(runs)} is listed")
    data["bench"]["plusargs"] = kept
    with open(out, "w") as handle:
        json.dump(data, handle, indent=2)
        handle.write("\n")


def main(argv):
    if len(argv) >= 5 and argv[1] == "runs" and "--" in argv:
        split = argv.index("--")
        runs_only(argv[2], argv[3], argv[4:split], argv[split + 1:])
    else:
        die("usage: runs SRC OUT RUN ... -- [NEW=OLD ...]")


if __name__ == "__main__":
    main(sys.argv)
