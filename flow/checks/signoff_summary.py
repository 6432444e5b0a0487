#!/usr/bin/env python3
"""Verdict of a whole sign-off run from the outcome of each of its steps.

Reads the run's summary, one line per step ("STEP passed" or "STEP FAILED"),
the list of steps that the run must hold and the list of listed misses
(flow/checks/listed_misses.txt). Prints every failed step, and for a listed
miss the finding that lists it and the FAIL lines of its report, which give
its figure; then one line of counts and the verdict.

Exit status 0 only when every step passed. A failed step, a step without a
result, a line that is not a step's outcome, a listed miss whose report is
missing or holds no FAIL line, and a listed miss that passed (the list no
longer states what is true) each give exit status 1; a listed miss is counted
apart from the other failures but is still a failure.
"""

import argparse
import os
import re
import sys

OUTCOME = re.compile(r"^(\S+) (passed|FAILED)$")


def count(items, noun):
    """'1 step', '2 steps'"""
    return f"{len(items)} {noun}{'' if len(items) == 1 else 's'}"


def read_misses(path):
    """step -> (finding, report path under the build folder)"""
    misses = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: expected 'step finding report', read {line.strip()!r}")
            step, finding, report = fields
            if step in misses:
                raise ValueError(f"{path}:{number}: {step} is listed twice")
            misses[step] = (finding, report)
    return misses


def read_outcomes(path, faults):
    """step -> 'passed' or 'FAILED'; lines that are not an outcome go to faults"""
    outcomes = {}
    with open(path) as summary:
        for number, line in enumerate(summary, 1):
            text = line.rstrip("\n")
            match = OUTCOME.match(text)
            if not match:
                faults.append(f"summary line {number} is not a step's outcome: {text!r}")
                continue
            step, result = match.groups()
            if step in outcomes:
                faults.append(f"{step} has two outcomes in the summary")
            outcomes[step] = result
    return outcomes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--summary", help="the run's summary, one outcome per line")
    parser.add_argument("--steps", help="the steps that the run must hold, separated by spaces")
    parser.add_argument("--misses", required=True, help="the list of listed misses")
    parser.add_argument("--build", required=True, help="the build folder that the misses' reports are under")
    parser.add_argument("--seconds", type=int, help="the run's duration")
    parser.add_argument("--clear-reports", action="store_true",
                        help="remove the listed misses' reports before a run, so that none is read from an older one")
    args = parser.parse_args()

    if args.clear_reports:
        try:
            for finding, report in read_misses(args.misses).values():
                path = os.path.join(args.build, report)
                if os.path.exists(path):
                    os.remove(path)
        except (OSError, ValueError) as error:
            print(f"[signoff] FAIL the listed misses' reports: {error}")
            return 1
        return 0

    if args.summary is None or args.steps is None:
        parser.error("--summary and --steps are needed unless --clear-reports is given")
    faults = []
    try:
        misses = read_misses(args.misses)
        outcomes = read_outcomes(args.summary, faults)
    except (OSError, ValueError) as error:
        print(f"[signoff] FAIL no verdict: {error}")
        return 1

    steps = args.steps.split()
    if not steps:
        print("[signoff] FAIL no verdict: the run names no step")
        return 1
    for step in outcomes:
        if step not in steps:
            faults.append(f"{step} has an outcome but is not a step of the run")
    for step in misses:
        if step not in steps:
            faults.append(f"{step} is listed as a miss but is not a step of the run")

    passed = [step for step in steps if outcomes.get(step) == "passed"]
    missing = [step for step in steps if step not in outcomes]
    listed, unlisted = [], []
    lines = []
    for step in steps:
        if outcomes.get(step) == "passed" and step in misses:
            faults.append(f"{step} is listed as a miss ({misses[step][0]}) but passed: the list is out of date")
        if outcomes.get(step) != "FAILED":
            continue
        if step not in misses:
            unlisted.append(step)
            lines.append(f"  {step}: FAILED, not a listed miss")
            continue
        finding, report = misses[step]
        path = os.path.join(args.build, report)
        try:
            with open(path) as text:
                figures = [line.rstrip("\n") for line in text if line.startswith("FAIL")]
        except OSError:
            figures = None
        if not figures:
            unlisted.append(step)
            why = "is missing" if figures is None else "holds no FAIL line"
            lines.append(f"  {step}: FAILED, listed as a miss ({finding}) but its report {path} {why}")
            continue
        listed.append(step)
        lines.append(f"  {step}: FAILED, a listed miss (design review, {finding}); from {path}:")
        lines.extend(f"      {figure}" for figure in figures)

    if lines:
        print("[signoff] failed steps:")
        print("\n".join(lines))
    for step in missing:
        print(f"[signoff] {step}: no outcome in the summary")
    for fault in faults:
        print(f"[signoff] {fault}")
    took = f", in {args.seconds} s" if args.seconds is not None else ""
    print(f"[signoff] {count(passed, 'step')} passed, {len(listed) + len(unlisted)} failed "
          f"({len(listed)} as listed misses, {len(unlisted)} not listed), {len(missing)} without an outcome, "
          f"of {len(steps)}{took}")
    if len(passed) == len(steps) and not faults:
        print("[signoff] every step passed")
        return 0
    if listed and not unlisted and not missing and not faults:
        print(f"[signoff] not signed off: the steps that failed are the listed misses ({', '.join(listed)})")
    else:
        print(f"[signoff] not signed off: {count(unlisted, 'failed step')} not listed as a miss, "
              f"{count(missing, 'step')} without an outcome, {count(faults, 'fault')} of the summary or the list")
    return 1


if __name__ == "__main__":
    sys.exit(main())
