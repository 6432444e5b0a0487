#!/usr/bin/env python3
# ==============================================================================
# design_period.py
# Clock period that a level's design file gives
# ==============================================================================

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design", metavar="DESIGN", help="the level's design file")
parser.add_argument("--port", default="clk", help="clock port, clk unless given")
args = parser.parse_args()


def fail(message):
    sys.exit(f"design period: {args.design}: {message}")


try:
    with open(args.design) as source:
        design = json.load(source)
except (OSError, ValueError) as error:
    fail(str(error))

# Exactly one entry for the port, with a positive period in ns
clocks = design.get("clocks") if isinstance(design, dict) else None
if not isinstance(clocks, list):
    fail("no list of clocks")
entries = [clock for clock in clocks if isinstance(clock, dict) and clock.get("port") == args.port]
if len(entries) != 1:
    fail(f"{len(entries)} entries for the clock {args.port}, expected one")
period = entries[0].get("period_ns")
if isinstance(period, bool) or not isinstance(period, (int, float)) or not period > 0:
    fail(f"period_ns of {args.port} is {period!r}, not a period in ns")

# The figure as the file writes it, so that 8.503 stays 8.503 in the SDC
print(repr(float(period)))
