#!/usr/bin/env python3
# ==============================================================================
# phases.py
# Phase report of the testbench's clocks: the clk phases that the pclk and tck
# edges reached, from the phase monitor's notes in the bench logs
# ==============================================================================
#
#   phases.py --out REPORT.rst [--require] LABEL=DIR ... [--fault LABEL=DIR]
#
# Each DIR is a bench folder of the sign-off command (its run.*.log files). The
# report gives, for each folder, the bins of the clk period (16, each 1/16 of
# the period) that each edge kind reached in the crossing runs, the reset runs
# and the paired-start run, with the reset releases and the paired-start probes.
#
# A folder named after --require must show every bin reached by the pclk edges
# of APB transfers and the tck edges of TAP operations in each class of runs;
# a folder after --fault must show release 1.3's fault at this period: the run
# mbist_tap ends on the watchdog and every other run passes. Anything else,
# a missing log, a run without the monitor's notes or an unread line, fails.

import argparse
import glob
import os
import re
import sys

BINS = 16
RUNS = ["workload", "buckets", "spill", "stall", "events", "resets", "reset_all",
        "apb", "mbist_apb", "mbist_tap", "range", "random"]
CLASSES = [
    ("crossing", ["apb", "mbist_apb", "mbist_tap"]),
    ("reset", ["resets", "reset_all"]),
    ("paired start", ["mbist_tap"]),
]
KINDS = ["pclk_apb", "tck_tap", "tck_update", "presetn_release", "trst_n_release"]
REQUIRED = ["pclk_apb", "tck_tap"]
KIND_TEXT = {
    "pclk_apb": "pclk rising, APB transfer",
    "tck_tap": "tck rising, TAP operation",
    "tck_update": "tck falling, Update-DR/IR",
    "presetn_release": "presetn release",
    "trst_n_release": "trst_n release",
}

HEADER = re.compile(r"^NOTE test (\S+) seed (\d+) period ([0-9.]+) ns")
PHASE = re.compile(r"^NOTE phase (\S+) bin (\d+) of (\d+) (first|again) at ([0-9.]+) ns, "
                   r"([0-9.]+) ns after a clk rise \(period ([0-9.]+) ns\)$")
PROBE = re.compile(r"^NOTE paired-start probe: window (\d+), APB write (-?\d+) pclk from the update, "
                   r"update phase ([0-9.]+) ns: (one cycle|different cycles)$")
PAIRED = re.compile(r"^NOTE APB and TAP starts (\d+) pclk apart, update phase ([0-9.]+) ns: .*$")
WATCHDOG = "watchdog: test mbist_tap still running"


class Failure(Exception):
    pass


def read_folder(label, folder):
    """Returns {run: {...}} for the twelve runs of one bench folder."""
    logs = sorted(glob.glob(os.path.join(folder, "run.*.log")))
    if not logs:
        raise Failure(f"{label}: no run logs in {folder}")
    runs = {}
    for path in logs:
        with open(path, errors="replace") as handle:
            lines = [line.rstrip("\n") for line in handle]
        head = next((HEADER.match(line) for line in lines if HEADER.match(line)), None)
        if head is None:
            raise Failure(f"{label}: {path} has no test header")
        name = head.group(1)
        run = {"period": float(head.group(3)), "bins": {kind: set() for kind in KINDS},
               "releases": {kind: 0 for kind in KINDS}, "probes": [], "paired": [],
               "verdict": None, "watchdog": False, "path": path}
        for line in lines:
            if line.startswith("NOTE phase "):
                match = PHASE.match(line)
                if match is None or match.group(1) not in KINDS or int(match.group(3)) != BINS:
                    raise Failure(f"{label}: unread line in {path}: {line}")
                run["bins"][match.group(1)].add(int(match.group(2)))
                run["releases"][match.group(1)] += 1
            elif line.startswith("NOTE paired-start probe"):
                match = PROBE.match(line)
                if match is None:
                    raise Failure(f"{label}: unread line in {path}: {line}")
                run["probes"].append((int(match.group(1)), int(match.group(2)), float(match.group(3)), match.group(4)))
            elif line.startswith("NOTE APB and TAP starts") and "apart" in line:
                match = PAIRED.match(line)
                if match is None:
                    raise Failure(f"{label}: unread line in {path}: {line}")
                run["paired"].append((int(match.group(1)), float(match.group(2))))
            elif line.startswith("BENCH PASS"):
                run["verdict"] = "pass"
            elif line.startswith("BENCH FAIL"):
                run["verdict"] = "fail"
            if WATCHDOG in line:
                run["watchdog"] = True
        if not any(run["bins"].values()):
            raise Failure(f"{label}: {path} holds no phase note; the monitor is not in this bench")
        if name in runs:
            raise Failure(f"{label}: two logs of run {name}")
        runs[name] = run
    missing = [name for name in RUNS if name not in runs]
    if missing:
        raise Failure(f"{label}: no log of run(s) {', '.join(missing)} in {folder}")
    periods = {run["period"] for run in runs.values()}
    if len(periods) != 1:
        raise Failure(f"{label}: runs at several periods {sorted(periods)}")
    return runs


def class_bins(runs, names, kind):
    reached = set()
    for name in names:
        reached |= runs[name]["bins"][kind]
    return reached


def cell(reached):
    text = f"{len(reached)}/{BINS}"
    missing = [str(b) for b in range(BINS) if b not in reached]
    if missing and len(missing) <= 8:
        text += " (not " + ",".join(missing) + ")"
    elif missing:
        text += " (only " + ",".join(str(b) for b in sorted(reached)) + ")"
    return text


def table(rows):
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(rows[0][i].ljust(widths[i]) for i in range(len(widths))).rstrip(), rule]
    for row in rows[1:]:
        out.append("  ".join(row[i].ljust(widths[i]) for i in range(len(widths))).rstrip())
    out.append(rule)
    return out


def plain_lines(path):
    """A run log without the monitor's notes and the simulator's own lines."""
    with open(path, errors="replace") as handle:
        return [line for line in handle if not line.startswith(("NOTE phase ", "- "))]


def same_logs(with_monitor, without_monitor):
    """The monitor drives nothing: each run's log is the same without its notes."""
    first = sorted(glob.glob(os.path.join(with_monitor, "run.*.log")))
    second = sorted(glob.glob(os.path.join(without_monitor, "run.*.log")))
    names = [os.path.basename(path) for path in first]
    problems = []
    if len(first) != len(RUNS) or names != [os.path.basename(path) for path in second]:
        problems.append(f"the folders hold different run logs: {len(first)} and {len(second)}")
    else:
        for left, right in zip(first, second):
            if plain_lines(left) != plain_lines(right):
                problems.append(f"{os.path.basename(left)} differs beyond the monitor's notes")
            elif not any(line.startswith("NOTE phase ") for line in open(left, errors="replace")):
                problems.append(f"{left} holds no phase note")
    for problem in problems:
        print("phases: " + problem)
    print("PHASES FAIL" if problems else
          f"PHASES PASS: {len(first)} run logs equal with and without the monitor, but for its notes")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out")
    parser.add_argument("--require", nargs="*", default=[])
    parser.add_argument("--fault", nargs="*", default=[])
    parser.add_argument("--same", nargs=2, metavar="DIR",
                        help="two bench folders whose logs must be equal but for the monitor's notes")
    parser.add_argument("folders", nargs="*")
    args = parser.parse_args()
    if args.same:
        return same_logs(*args.same)
    if not args.out:
        parser.error("--out is needed for a report")

    entries = []
    for role, specs in (("show", args.folders), ("require", args.require), ("fault", args.fault)):
        for spec in specs:
            if "=" not in spec:
                parser.error(f"{spec}: expected LABEL=DIR")
            label, folder = spec.split("=", 1)
            entries.append((label, folder, role))
    if not entries:
        parser.error("no folder given")

    problems = []
    data = []
    for label, folder, role in entries:
        try:
            data.append((label, role, read_folder(label, folder)))
        except Failure as failure:
            problems.append(str(failure))
    if problems:
        for problem in problems:
            print("phases: " + problem)
        print("PHASES FAIL")
        return 1

    lines = ["Phase report of the testbench's clocks",
             "=======================================", "",
             "Written by g125/phases.py from the phase monitor's notes in the bench logs.",
             "Each clk period is cut into 16 bins; a cell gives the bins that an edge kind",
             "reached in the runs of a class, and the bins that it did not reach. The",
             "pclk and tck rising edges, where each domain samples, must reach every bin",
             "in each class of runs (--require); Update-DR/IR edges and reset releases",
             "are fewer, and are listed without a bound.", ""]
    header = ["class", "edge"] + [f"{label} ({runs['workload']['period']:.3f} ns)" for label, _, runs in data]
    rows = [header]
    for class_name, names in CLASSES:
        for kind in ("pclk_apb", "tck_tap", "tck_update"):
            row = [class_name, KIND_TEXT[kind]]
            for _, _, runs in data:
                row.append(cell(class_bins(runs, names, kind)))
            rows.append(row)
    lines += table(rows)
    lines += ["", "Classes: crossing runs " + ", ".join(CLASSES[0][1]) + "; reset runs "
              + ", ".join(CLASSES[1][1]) + "; paired-start run " + ", ".join(CLASSES[2][1]) + ".", ""]

    rows = [["reset releases"] + [label for label, _, _ in data]]
    for kind in ("presetn_release", "trst_n_release"):
        row = [KIND_TEXT[kind] + " (releases, bins)"]
        for _, _, runs in data:
            count = sum(runs[name]["releases"][kind] for name in CLASSES[1][1])
            row.append(f"{count}, {len(class_bins(runs, CLASSES[1][1], kind))}/{BINS}")
        rows.append(row)
    lines += table(rows)
    lines += [""]

    for label, _, runs in data:
        run = runs["mbist_tap"]
        lines.append(f"Paired starts, {label}: "
                     + ("; ".join(f"window {w}, APB write {o:+d} pclk, update {p:.2f} ns: {r}"
                                  for w, o, p, r in run["probes"]) or "no probe noted")
                     + (". Starts " + "; ".join(f"{s} pclk apart at update phase {p:.2f} ns"
                                                for s, p in run["paired"]) if run["paired"] else ". No paired start")
                     + f". Run verdict: {run['verdict'] or 'none'}"
                     + (", ended on the watchdog." if run["watchdog"] else "."))
        lines.append("")

    verdicts = []
    for label, role, runs in data:
        if role == "require":
            for class_name, names in CLASSES:
                for kind in REQUIRED:
                    reached = class_bins(runs, names, kind)
                    if len(reached) != BINS:
                        verdicts.append(f"{label}: {class_name} runs, {KIND_TEXT[kind]}: {cell(reached)}")
        if role == "fault":
            failed = sorted(name for name, run in runs.items() if run["verdict"] != "pass")
            if failed != ["mbist_tap"] or not runs["mbist_tap"]["watchdog"] or runs["mbist_tap"]["probes"]:
                verdicts.append(f"{label}: expected mbist_tap alone to fail on the watchdog with no paired-start "
                                f"probe, saw failing runs {failed}, watchdog {runs['mbist_tap']['watchdog']}")
    lines.append("Verdict: " + ("; ".join(verdicts) if verdicts else
                                "every required folder reaches all 16 bins with the pclk and tck edges of each "
                                "class, and every fault folder shows the fault."))
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if verdicts:
        print("PHASES FAIL")
        return 1
    print("PHASES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
