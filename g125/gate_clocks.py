#!/usr/bin/env python3
# ==============================================================================
# gate_clocks.py
# Gate-level bench clocks of a grade, as defines
# ==============================================================================

import argparse
import json
import re
import sys

# The gate-level benches run at 100 fs, so a half period must be a whole
# number of 100 fs steps.
STEP_NS = 1e-4

parser = argparse.ArgumentParser()
parser.add_argument("design", metavar="DESIGN", help="the top's design file, for clk")
parser.add_argument("testbench", metavar="TESTBENCH", help="the grade's testbench, for pclk and tck")
args = parser.parse_args()


def fail(message):
    sys.exit(f"gate clocks: {message}")


# ------------------------------------------------------------------------------
# clk from the design file
# ------------------------------------------------------------------------------

try:
    with open(args.design) as source:
        design = json.load(source)
except (OSError, ValueError) as error:
    fail(f"{args.design}: {error}")
clocks = [clock for clock in design.get("clocks", []) if isinstance(clock, dict) and clock.get("port") == "clk"]
if len(clocks) != 1 or not isinstance(clocks[0].get("period_ns"), (int, float)) or clocks[0]["period_ns"] <= 0:
    fail(f"{args.design}: no single clk entry with a period_ns")
clk_ns = float(clocks[0]["period_ns"])

# ------------------------------------------------------------------------------
# pclk and tck from the testbench
# ------------------------------------------------------------------------------

# Real localparams of the bench: numbers, and products and sums of those
try:
    with open(args.testbench) as source:
        text = source.read()
except OSError as error:
    fail(str(error))
values = {}
for name, expression in re.findall(r"^\s*localparam\s+real\s+(\w+)\s*=\s*([^;]+);", text, re.M):
    words = re.sub(r"\b[A-Z_][A-Z0-9_]*\b", lambda match: repr(values.get(match.group(0), "?")), expression)
    if re.fullmatch(r"[0-9.eE+\-*/() ]+", words):
        values[name] = float(eval(words))


def half(name):
    if name not in values:
        fail(f"{args.testbench}: no localparam real {name} that this script can read")
    return values[name] / 2


def define(name, value):
    steps = round(value / STEP_NS)
    if steps <= 0 or abs(steps * STEP_NS - value) > 1e-9:
        fail(f"{name} of {value!r} ns is not a whole number of 100 fs steps")
    return f"+define+{name}={steps * STEP_NS:.4f}".rstrip("0").rstrip(".")


print(define("GATES_CLK_HALF", clk_ns / 2), define("GATES_PCLK_HALF", half("PCLK_NS")),
      define("GATES_TCK_HALF", half("TCK_NS")))
