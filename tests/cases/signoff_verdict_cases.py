#!/usr/bin/env python3
"""Writes small sign-off runs for the verdict of a whole run
(flow/checks/signoff_summary.py): a summary, a build folder with the listed
misses' reports, a list of misses and the run's steps, and the exit status and
line that the verdict must give, one folder per case.

Cases: every step passed (0); a listed miss failed with its report (1, and
named as a listed miss); beside that miss, a step failed that is not listed
(1), a step without an outcome (1) or a summary line that is not an outcome
(1); a listed miss whose report is missing (1); a listed miss that passed (1).
"""

import os
import sys

STEPS = "step-a step-b step-a-bad"
MISSES = "# step finding report\nstep-b  DR-00  reports/step_b.txt\n"
REPORT = "PASS reading the layout\nFAIL distance 1 cell beyond 10 um, worst 12.0 um\n"

# name: (summary, report or None, exit status, a line that the output holds)
CASES = {
    "all_passed": ("step-a passed\nstep-b passed\nstep-a-bad passed\n", REPORT, 0,
                   "[signoff] every step passed"),
    "listed_miss": ("step-a passed\nstep-b FAILED\nstep-a-bad passed\n", REPORT, 1,
                    "[signoff] not signed off: the steps that failed are the listed misses (step-b)"),
    "unlisted": ("step-a FAILED\nstep-b FAILED\nstep-a-bad passed\n", REPORT, 1,
                 "not signed off: 1 failed step not listed as a miss, 0 steps without an outcome, 0 faults"),
    "no_report": ("step-a passed\nstep-b FAILED\nstep-a-bad passed\n", None, 1,
                  "reports/step_b.txt is missing"),
    "miss_passed": ("step-a passed\nstep-b passed\nstep-a-bad passed\n", REPORT, 1,
                    "the list is out of date"),
    "no_outcome": ("step-a passed\nstep-b FAILED\n", REPORT, 1,
                   "not signed off: 0 failed steps not listed as a miss, 1 step without an outcome, 0 faults"),
    "stray_line": ("step-a passed\nstep-b FAILED\nstep-a-bad passed\nstep-c\n", REPORT, 1,
                   "not signed off: 0 failed steps not listed as a miss, 0 steps without an outcome, 1 fault"),
}


def main():
    folder = sys.argv[1]
    for name, (summary, report, status, line) in CASES.items():
        case = os.path.join(folder, name)
        os.makedirs(os.path.join(case, "build", "reports"), exist_ok=True)
        with open(os.path.join(case, "summary.txt"), "w") as out:
            out.write(summary)
        with open(os.path.join(case, "misses.txt"), "w") as out:
            out.write(MISSES)
        if report is not None:
            with open(os.path.join(case, "build", "reports", "step_b.txt"), "w") as out:
                out.write(report)
        with open(os.path.join(case, "steps.txt"), "w") as out:
            out.write(STEPS + "\n")
        # the listed misses that are not step-b's list: all_passed gets none
        if name == "all_passed":
            with open(os.path.join(case, "misses.txt"), "w") as out:
                out.write("# no listed miss\n")
        with open(os.path.join(case, "expected.txt"), "w") as out:
            out.write(f"{status}\n{line}\n")
    print("\n".join(CASES))


if __name__ == "__main__":
    main()
