#!/usr/bin/env python3
# ==============================================================================
# fixtures.py
# Design files and testbench copies for the grade's phase report and its bad
# input, made in the build folder from the patched copies
# ==============================================================================
#
#   fixtures.py design SRC OUT PERIOD [OLD=NEW ...] [+FILE_BEFORE=FILE]
#       writes SRC's design file with the clk period set to PERIOD, every bench
#       path that starts with OLD starting with NEW instead, and FILE inserted
#       into the bench's file list before FILE_BEFORE
#   fixtures.py monitor SRC OUT
#       writes the testbench SRC with the phase monitor instantiated after the
#       design, as the grade's testbench has it; the monitor drives nothing
#
# Every step fails loudly when its anchor is missing, so a changed source
# cannot leave a fixture silently unlike its description.

import json
import sys

MONITOR = """
  // records the clk phases that the pclk and tck edges reach; drives nothing
  hitorg_phase_monitor u_phase_monitor (
    .clk      (clk),
    .pclk     (pclk),
    .tck      (tck),
    .presetn  (presetn),
    .trst_n   (trst_n),
    .apb_psel (apb_psel),
    .tap_tms  (tap_tms)
  );
"""


def die(message):
    sys.stderr.write("fixtures.py: " + message + "\n")
    sys.exit(1)


def design(src, out, period, edits):
    with open(src) as handle:
        data = json.load(handle)
    clocks = [clock for clock in data["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        die(f"{src}: no single clk entry")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    files = data["bench"]["files"]
    for edit in edits:
        if edit.startswith("+"):
            new, before = edit[1:].split("=", 1)
            if before not in files:
                die(f"{src}: bench file {before} not listed")
            files.insert(files.index(before), new)
            continue
        old, new = edit.split("=", 1)
        hits = [path for path in files if path.startswith(old)]
        if not hits:
            die(f"{src}: no bench file starts with {old}")
        files[:] = [new + path[len(old):] if path.startswith(old) else path for path in files]
    with open(out, "w") as handle:
        json.dump(data, handle, indent=2)
        handle.write("\n")


def monitor(src, out):
    with open(src) as handle:
        text = handle.read()
    if "hitorg_phase_monitor" in text:
        die(f"{src}: already holds the phase monitor")
    start = text.find("  hitorg dut (")
    if start < 0:
        die(f"{src}: no design instance")
    end = text.find(");\n", start)
    if end < 0:
        die(f"{src}: design instance not closed")
    end += 3
    with open(out, "w") as handle:
        handle.write(text[:end] + MONITOR + text[end:])


def main(argv):
    if len(argv) >= 5 and argv[1] == "design":
        design(argv[2], argv[3], float(argv[4]), argv[5:])
    elif len(argv) == 4 and argv[1] == "monitor":
        monitor(argv[2], argv[3])
    else:
        die("usage: design SRC OUT PERIOD [OLD=NEW ...] [+FILE=BEFORE] | monitor SRC OUT")


if __name__ == "__main__":
    main(sys.argv)
