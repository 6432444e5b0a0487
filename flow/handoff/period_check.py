# ==============================================================================
# period_check.py
# Clock periods of the hand-off SDCs against the design file
# ==============================================================================

import argparse
import json
import os
import re
import sys

# Scan shift runs clk and pclk from one 25 MHz tester clock.
SHIFT_PERIOD = 40.0

# Periods are compared to 1 ps.
TOLERANCE = 0.0005

CLOCK = re.compile(r"^\s*create_clock\s+(.*)$")


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def design_periods(path):
    """{port: period_ns} of the design file's clocks."""
    with open(path) as handle:
        design = json.load(handle)
    periods = {}
    for clock in design.get("clocks", []):
        periods[clock["port"]] = float(clock["period_ns"])
    if "clk" not in periods:
        raise SystemExit("period check: %s gives no period of clk" % path)
    return periods


def sdc_periods(path):
    """{clock: [period_ns, ...]} of every create_clock in an SDC."""
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = CLOCK.match(line)
            if not match:
                continue
            name = re.search(r"-name\s+(\S+)", match.group(1))
            period = re.search(r"-period\s+(\S+)", match.group(1))
            if not name or not period:
                raise SystemExit("period check: %s line %d: unparsed create_clock" % (path, number))
            try:
                value = float(period.group(1))
            except ValueError:
                raise SystemExit("period check: %s line %d: period %s is not a number"
                                 % (path, number, period.group(1)))
            found.setdefault(name.group(1), []).append(value)
    return found


def expected(periods, mode):
    if mode == "scan_shift":
        return {"clk": SHIFT_PERIOD, "pclk": SHIFT_PERIOD, "tck": periods["tck"]}
    return {"clk": periods["clk"], "pclk": periods["pclk"], "tck": periods["tck"]}


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

def check(args):
    periods = design_periods(args.design)
    for port in ("pclk", "tck"):
        if port not in periods:
            raise SystemExit("period check: %s gives no period of %s" % (args.design, port))
    misses = []
    lines = ["design   %s, clk %.3f ns" % (args.design, periods["clk"]), ""]
    lines.append("%-13s %-36s %10s %10s %10s" % ("mode", "file", "clk", "pclk", "tck"))
    for mode in args.modes.split():
        wanted = expected(periods, mode)
        files = [os.path.join(args.sdc, "hitorg_%s.sdc" % mode)]
        files += [os.path.join(args.held, name % mode) for name in args.held_names]
        lines.append("%-13s %-36s %10.3f %10.3f %10.3f" % (mode, "expected", wanted["clk"], wanted["pclk"],
                                                       wanted["tck"]))
        for path in files:
            if not os.path.isfile(path):
                misses.append("%s: no file %s" % (mode, path))
                continue
            found = sdc_periods(path)
            row = []
            for clock in ("clk", "pclk", "tck"):
                values = found.get(clock, [])
                if len(values) != 1:
                    misses.append("%s: %s creates %s %d times, expected once"
                                  % (mode, os.path.basename(path), clock, len(values)))
                    row.append("none" if not values else "several")
                    continue
                row.append("%.3f" % values[0])
                if abs(values[0] - wanted[clock]) > TOLERANCE:
                    misses.append("%s: %s creates %s at %.3f ns, expected %.3f ns"
                                  % (mode, os.path.basename(path), clock, values[0], wanted[clock]))
            lines.append("%-13s %-36s %10s %10s %10s" % (mode, os.path.basename(path), *row))
    lines.append("")
    for miss in misses:
        lines.append("miss: " + miss)
    verdict = "FAIL" if misses else "PASS"
    lines.append("%s period check: %d misses" % (verdict, len(misses)))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    compare = commands.add_parser("check", help="check the clocks of every mode's SDC")
    compare.add_argument("--design", required=True)
    compare.add_argument("--modes", required=True)
    compare.add_argument("--sdc", required=True, help="folder of the hand-off SDCs")
    compare.add_argument("--held", required=True, help="folder of the constraints as the timer held them")
    compare.add_argument("--held-names", nargs="+", default=["pick_%s.sdc", "handoff_%s_slow.sdc"])
    compare.add_argument("--report", required=True)
    compare.set_defaults(run=check)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
