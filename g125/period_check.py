#!/usr/bin/env python3
# ==============================================================================
# period_check.py
# Clock periods of every sign-off mode of a grade
# ==============================================================================

import argparse
import concurrent.futures
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib

MODES = ("func", "scan_shift", "scan_capture", "mbist")
SHIFT_MODE = "scan_shift"

# Scan shift runs clk and pclk from one 25 MHz tester clock; tck keeps its own
# period in every mode.
SHIFT_PERIOD_NS = {"clk": 40.0, "pclk": 40.0}

TOLERANCE_NS = 1e-6
MODE_KEYS = {"name", "sdc", "vars", "corners"}

# The timer sees only these variables of the caller's environment, so that a
# CLK_PERIOD exported by a flow cannot stand in for a missing mode variable.
KEPT_ENVIRONMENT = ("PATH", "HOME", "USER", "LANG", "LC_ALL", "TMPDIR", "PDK_ROOT", "FLOW_HOME",
                    "LD_LIBRARY_PATH", "TCL_LIBRARY", "TCLLIBPATH")


class ConfigError(Exception):
    pass


# ------------------------------------------------------------------------------
# Configuration
# ------------------------------------------------------------------------------

def expand(text, variables):
    def value(match):
        name = match.group(1) or match.group(2)
        if name in variables:
            return str(variables[name])
        if name == "PDK_ROOT":
            return os.environ.get("PDK_ROOT", "/opt/pdk")
        if name == "FLOW_HOME":
            return os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        raise ConfigError(f"no value for ${name} in {text}")
    return re.sub(r"\$\{(\w+)\}|\$(\w+)", value, text)


def resolve_path(text, variables):
    path = expand(text, variables)
    if "*" in path:
        matches = sorted(glob.glob(path))
        if not matches:
            raise ConfigError(f"{text} matches no file")
        return matches
    return [path]


class Mode:
    def __init__(self, name, sdc, variables):
        self.name = name
        self.sdc = sdc
        self.vars = variables


class Config:
    def __init__(self, path):
        self.path = path
        self.name = os.path.splitext(os.path.basename(path))[0]
        try:
            with open(path, "rb") as source:
                data = tomllib.load(source)
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise ConfigError(f"{path}: {error}")
        self.variables = data.get("vars", {})
        if not isinstance(self.variables, dict):
            raise ConfigError(f"{path}: [vars] is not a table")
        self.name = expand(str(data.get("name", self.name)), self.variables)

        if "design" not in data:
            raise ConfigError(f"{path}: no design file")
        self.design_path = expand(str(data["design"]), self.variables)
        try:
            with open(self.design_path) as source:
                design = json.load(source)
        except (OSError, ValueError) as error:
            raise ConfigError(f"{path}: design file {self.design_path}: {error}")
        self.top = design.get("top")
        self.macros = design.get("macros", [])
        self.clocks = {}
        for clock in design.get("clocks", []):
            try:
                self.clocks[clock["port"]] = float(clock["period_ns"])
            except (KeyError, TypeError, ValueError):
                raise ConfigError(f"{self.design_path}: clock entry {clock} has no port and period_ns")
        if not self.top or not self.clocks:
            raise ConfigError(f"{self.design_path}: no top or no clocks")

        entries = data.get("mode", [])
        if not isinstance(entries, list):
            raise ConfigError(f"{path}: mode is not an array of tables")
        self.modes = []
        for entry in entries:
            unknown = set(entry) - MODE_KEYS
            if unknown:
                raise ConfigError(f"{path}: mode {entry.get('name')} has unknown keys {sorted(unknown)}")
            if "name" not in entry or "sdc" not in entry:
                raise ConfigError(f"{path}: a mode without a name or an sdc list")
            sdc_list = entry["sdc"] if isinstance(entry["sdc"], list) else [entry["sdc"]]
            sdc = [file for text in sdc_list for file in resolve_path(str(text), self.variables)]
            mode_vars = entry.get("vars", {})
            if not isinstance(mode_vars, dict):
                raise ConfigError(f"{path}: vars of mode {entry['name']} is not a table")
            mode_vars = {str(key): expand(str(value), self.variables) for key, value in mode_vars.items()}
            self.modes.append(Mode(str(entry["name"]), sdc, mode_vars))


# ------------------------------------------------------------------------------
# Timer sessions
# ------------------------------------------------------------------------------

def run_mode(config, mode, timer, netlist, libraries, folder):
    os.makedirs(folder, exist_ok=True)
    report = os.path.join(folder, "clocks.txt")
    log = os.path.join(folder, "session.log")
    if os.path.exists(report):
        os.remove(report)

    environment = {name: os.environ[name] for name in KEPT_ENVIRONMENT if name in os.environ}
    mode_vars = dict(mode.vars)
    mode_vars["SIGNOFF_MODE"] = mode.name
    environment.update(mode_vars)
    environment.update({
        "PERIOD_TOP":       config.top,
        "PERIOD_NETLIST":   netlist,
        "PERIOD_LIBRARIES": " ".join(libraries),
        "PERIOD_SDC":       " ".join(mode.sdc),
        "PERIOD_VARS":      " ".join(sorted(mode_vars)),
        "PERIOD_REPORT":    report,
    })
    command = shlex.split(timer) + ["g125/period_check.tcl"]
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment).returncode
    return status, report, log


def read_clocks(report):
    clocks = {}
    count = None
    with open(report) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if len(words) == 4 and words[0] == "clock":
                try:
                    clocks[words[1]] = (float(words[2]), words[3].split(","))
                except ValueError:
                    raise ConfigError(f"{report}:{number}: unparsed line: {line.strip()}")
            elif len(words) == 2 and words[0] == "clocks" and words[1].isdigit():
                count = int(words[1])
            else:
                raise ConfigError(f"{report}:{number}: unparsed line: {line.strip()}")
    if count is None or count != len(clocks):
        raise ConfigError(f"{report}: incomplete, {len(clocks)} clocks listed against a count of {count}")
    return clocks


# ------------------------------------------------------------------------------
# Judgement
# ------------------------------------------------------------------------------

def expected_clocks(config, mode):
    expected = dict(config.clocks)
    if mode == SHIFT_MODE:
        for port, period in SHIFT_PERIOD_NS.items():
            if port in expected:
                expected[port] = period
    return expected


def judge(clocks, expected):
    faults = []
    found = []
    for name, period in expected.items():
        if name not in clocks:
            faults.append(f"no clock {name}")
            continue
        actual, sources = clocks[name]
        found.append(f"{name} {actual:.3f} ns")
        if abs(actual - period) > TOLERANCE_NS:
            faults.append(f"{name} {actual:.3f} ns, not {period:.3f}")
        if sources != [name]:
            faults.append(f"{name} on {','.join(sources)}, not on port {name}")
    for name in sorted(set(clocks) - set(expected)):
        faults.append(f"unexpected clock {name} {clocks[name][0]:.3f} ns")
    return found, faults


class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def item(self, passed, item, text):
        if not passed:
            self.failures += 1
        self.lines.append(f"{'PASS' if passed else 'FAIL':<8} {item:<28} {text}")

    def detail(self, text):
        self.lines.append(" " * 37 + text)


def check(args):
    report = Report()
    report.lines.append(f"period check: clk {args.period:.3f} ns in every at-speed mode")
    netlists = dict(pair.split("=", 1) for pair in args.netlist)
    libraries = dict(pair.split("=", 1) for pair in args.library)

    sessions = []
    for path in args.configs:
        try:
            config = Config(path)
        except ConfigError as error:
            report.item(False, os.path.basename(path), str(error))
            continue
        faults = []
        names = [mode.name for mode in config.modes]
        for name in MODES:
            if names.count(name) != 1:
                faults.append(f"mode {name} given {names.count(name)} times")
        for name in sorted(set(names) - set(MODES)):
            faults.append(f"unknown mode {name}")
        design_period = config.clocks.get("clk")
        if design_period is None or abs(design_period - args.period) > TOLERANCE_NS:
            faults.append(f"the design file gives clk {design_period} ns, not {args.period:.3f}")
        netlist = netlists.get(config.top)
        if netlist is None:
            faults.append(f"no netlist given for {config.top}")
        elif not os.path.isfile(netlist):
            faults.append(f"no netlist {netlist}")
        level_libraries = []
        for macro in config.macros:
            if macro == args.kit_macro:
                continue
            library = libraries.get(macro)
            if library is None or not os.path.isfile(library):
                faults.append(f"no Liberty file for macro {macro}")
            else:
                level_libraries.append(library)
        for mode in config.modes:
            for sdc in mode.sdc:
                if not os.path.isfile(sdc):
                    faults.append(f"mode {mode.name}: no constraint file {sdc}")
        report.item(not faults, config.name,
                    f"{config.top} on {netlist}, modes {' '.join(names) or 'none'}, design file {config.design_path}")
        for fault in faults:
            report.detail(fault)
        for mode in config.modes:
            if netlist is not None and mode.name in MODES:
                sessions.append((config, mode, netlist, level_libraries))

    # One folder for each session, also where a mode or a configuration name repeats
    folders = []
    for config, mode, _, _ in sessions:
        folder = os.path.join(args.work, f"{config.name}_{mode.name}")
        folders.append(folder if folder not in folders else f"{folder}_{len(folders)}")

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = [pool.submit(run_mode, config, mode, args.timer, netlist, level_libraries, folder)
                for (config, mode, netlist, level_libraries), folder in zip(sessions, folders)]
        results = [run.result() for run in runs]

    for (config, mode, netlist, _), (status, clock_report, log) in zip(sessions, results):
        item = f"{config.name}/{mode.name}"
        settings = " ".join(f"{key}={value}" for key, value in sorted(mode.vars.items())) or "no vars"
        if status != 0 or not os.path.exists(clock_report):
            report.item(False, item, f"the timer stopped with status {status}, see {log}")
            with open(log) as source:
                errors = [line.strip() for line in source if line.startswith("Error")]
            for line in errors[:3]:
                report.detail(line)
            continue
        try:
            clocks = read_clocks(clock_report)
        except (OSError, ConfigError) as error:
            report.item(False, item, str(error))
            continue
        found, faults = judge(clocks, expected_clocks(config, mode.name))
        report.item(not faults, item, ", ".join(found) + f" ({settings})")
        for fault in faults:
            report.detail(fault)

    if report.failures:
        report.lines.append(f"period check: {report.failures} item{'s' if report.failures > 1 else ''} failed")
    else:
        report.lines.append("period check: passed")
    text = "\n".join(report.lines) + "\n"
    sys.stdout.write(text)
    with open(args.report, "w") as target:
        target.write(text)
    return 1 if report.failures else 0


# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

def toml_string(value):
    return json.dumps(str(value))


def toml_key(key):
    return key if re.fullmatch(r"[A-Za-z0-9_-]+", key) else toml_string(key)


def write_config(config, modes, path, note):
    lines = [f"# {note}", f"name   = {toml_string(config.name)}", f"design = {toml_string(config.design_path)}", ""]
    for mode in modes:
        pairs = ", ".join(f"{toml_key(key)} = {toml_string(value)}" for key, value in mode.vars.items())
        lines += ["[[mode]]",
                  f"name = {toml_string(mode.name)}",
                  f"sdc  = [{', '.join(toml_string(file) for file in mode.sdc)}]",
                  f"vars = {{ {pairs} }}" if pairs else "vars = {}",
                  ""]
    with open(path, "w") as target:
        target.write("\n".join(lines))


def bad(args):
    config = Config(args.config)
    if not config.modes:
        raise ConfigError(f"{args.config} has no mode to change")
    changes = 0
    for mode in config.modes:
        for pair in args.sdc:
            old, new = pair.split("=", 1)
            replaced = [new if os.path.normpath(file) == os.path.normpath(old) else file for file in mode.sdc]
            changes += replaced != mode.sdc
            mode.sdc = replaced
        if mode.name == args.mode and args.drop:
            if args.drop not in mode.vars:
                raise ConfigError(f"mode {mode.name} of {args.config} has no variable {args.drop}")
            del mode.vars[args.drop]
            changes += 1
    if changes == 0:
        raise ConfigError(f"nothing of {args.config} was changed")
    write_config(config, config.modes, args.out, f"bad copy of {args.config}: {args.note}")
    print(f"period check: {args.out} written, {changes} changes")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("check")
    run.add_argument("--period", type=float, required=True)
    run.add_argument("--timer", required=True)
    run.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE")
    run.add_argument("--library", action="append", default=[], metavar="MACRO=FILE")
    run.add_argument("--kit-macro", default="RM_IHPSG13_2P_512x32_c2_bm_bist")
    run.add_argument("--jobs", type=int, default=4)
    run.add_argument("--work", required=True)
    run.add_argument("--report", required=True)
    run.add_argument("configs", nargs="+")

    copy = commands.add_parser("bad")
    copy.add_argument("--sdc", action="append", default=[], metavar="OLD=NEW")
    copy.add_argument("--mode", default="func")
    copy.add_argument("--drop", metavar="VARIABLE")
    copy.add_argument("--note", required=True)
    copy.add_argument("config")
    copy.add_argument("out")

    args = parser.parse_args()
    try:
        return check(args) if args.command == "check" else bad(args)
    except ConfigError as error:
        print(f"period check: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
