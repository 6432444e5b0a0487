#!/usr/bin/env python3
# ==============================================================================
# plan.py
# Release 1.3's gate edit mapped onto the top's spare gates
# ==============================================================================
"""Checks the gate edit of each changed endpoint against the 1.3 synthesis,
picks the spare gates from the nearest group whose pins pass the spare
stage's Metal2 access test, and writes the edit list for the layout step.

    plan.py --lib A.lib .. --lef CELLS.lef LAYOUT.v SYNTH.v SURVEY.txt EDITS.txt IN_SERVICE.txt REPORT.txt
"""

import argparse
import importlib.util
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "flow", "eco"))
import cones  # noqa: E402

spec = importlib.util.spec_from_file_location("spare_plan", os.path.join(ROOT, "eco", "spares", "plan.py"))
spare_plan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(spare_plan)

RELEASE = "1.3"
REACH_UM = 300.0
PATTERNS = 1 << 16

# ------------------------------------------------------------------------------
# Gate edit
# ------------------------------------------------------------------------------

# Each endpoint names the release 1.2 nets that its new function reads and
# the gates that build it. A gate's inputs name those nets, "old" (the net on
# the endpoint pin today) or an earlier gate's output; its output is a new
# net, or "D" for the endpoint pin. A rewire moves one existing gate input.
#
# read_data_q[6] (clk), the STATUS read value gains bit 6
#   old    = eco__02060_   read mux of bit 6 with its hold term, as today
#   select = net10298      serve & ~req_write_q & (req_word_q == STATUS)
#   idle   = u_event_sequencer.idle_q
#   D      = old | select & idle = ~a21oi(A1 select, A2 idle, B1 old)
#   The old path keeps the fast B1 input, and the inverter drives the wire
#   back to the flop.
#
# prdata_q[6] (pclk), the STATUS answer no longer masks bit 6
#   eco__01802_ = load & ~status_read, shared by bits 6 to 31, which stay masked
#   eco__01780_ = load, the select of the unmasked bits 1 to 4
#   D = read_data_q[6] & B2 | prdata_q[6] & hold: a22oi eco__09288_ B2 moves
#   from eco__01802_ to eco__01780_, and no spare gate is needed.
#
# prdata_q[0] (pclk), ID bit 0 set
#   old    = net10281      as today
#   id_n   = eco__01775_   ~(local answer & ~apb_pwrite & word == ID)
#   D      = old | ~id_n = nand2(A id_n, B ~old)
#
# dr_q[28] (tck), IDCODE bit 28 set
#   old     = eco__06812_  shift, status capture and hold, as today
#   capture = eco__06705_  TS_CAPTURE_DR & select_idcode, the copy that release
#                          1.1 made for bit 29; release 1.0's _05873_ has the
#                          same function, but two of its five pins are hemmed
#                          in once every other net is held
#   D       = old | capture = ~nor2(A old, B capture)
EDITS = [
    {
        "endpoint": "u_apb_registers.read_data_q[6]$_DFFE_PP0P_",
        "label": "read_data_q[6]",
        "old": "eco__02060_",
        "nets": {"select": "net10298", "idle": "u_event_sequencer.idle_q"},
        "gates": [
            ("a21oi", {"A1": "select", "A2": "idle", "B1": "old"}, "idle_read_data_q_6_n"),
            ("inv", {"A": "idle_read_data_q_6_n"}, "D"),
        ],
    },
    {
        "endpoint": "u_tap_controller.dr_q[28]$_DFFE_PN0P_",
        "label": "dr_q[28]",
        "old": "eco__06812_",
        "nets": {"capture": "eco__06705_"},
        "gates": [
            ("nor2", {"A": "old", "B": "capture"}, "idle_dr_q_28_n"),
            ("inv", {"A": "idle_dr_q_28_n"}, "D"),
        ],
    },
    {
        "endpoint": "u_apb_registers.prdata_q[0]$_DFFE_PP0P_",
        "label": "prdata_q[0]",
        "old": "net10281",
        "nets": {"id_n": "eco__01775_"},
        "gates": [
            ("inv", {"A": "old"}, "idle_prdata_q_0_n"),
            ("nand2", {"A": "id_n", "B": "idle_prdata_q_0_n"}, "D"),
        ],
    },
    {
        "endpoint": "u_apb_registers.prdata_q[6]$_DFFE_PP0P_",
        "label": "prdata_q[6]",
        "rewire": ("eco__09288_", "B2", "eco__01802_", "eco__01780_"),
    },
]

# Spare cells of each kind within a group, by instance suffix
KINDS = {
    "a21oi": ["a21oi"],
    "o21ai": ["o21ai"],
    "nand2": ["nand0", "nand1"],
    "nor2": ["nor0", "nor1"],
    "inv": ["inv0", "inv1"],
    "mux2": ["mux"],
    "xor2": ["xor"],
    "buf4": ["buf4"],
}
OUTPUTS = {"a21oi": "Y", "o21ai": "Y", "nand2": "Y", "nor2": "Y", "inv": "Y", "mux2": "X", "xor2": "X",
           "buf4": "X"}

# ------------------------------------------------------------------------------
# Function check
# ------------------------------------------------------------------------------


class Edited:
    """A netlist with the edits applied, as the cone code reads it."""

    def __init__(self, netlist):
        self.ports = netlist.ports
        self.instances = dict(netlist.instances)

    def set_pin(self, instance, pin, net):
        cell, pins = self.instances[instance]
        if pin not in pins and net is None:
            return
        pins = dict(pins)
        if net is None:
            pins.pop(pin, None)
        else:
            pins[pin] = net
        self.instances[instance] = (cell, pins)


def biased_leaves(width, seed):
    """Random leaf values in blocks of 1,024 patterns. In half the blocks
    nearly every leaf is mostly 0, so that wide decodes such as an address
    of 0 are met; in the rest each leaf is mostly 0, mostly 1 or even."""
    blocks = random.Random(seed)
    sparse = [blocks.random() < 0.5 for _ in range(width // 1024)]

    # Each leaf draws from a generator of its own name, so the patterns do
    # not depend on the order in which the cones reach the leaves. The cone
    # code draws a missing leaf itself, unbiased, so every leaf is reported
    # present and made on first reading.
    class Leaves(dict):
        def __contains__(self, key):
            return True

        def __missing__(self, key):
            generator = random.Random(f"{seed}:{key}")
            value = 0
            for block in range(width // 1024):
                if sparse[block]:
                    kind = 0 if generator.random() < 0.875 else 1
                else:
                    kind = generator.choice((0, 1, 2))
                word = generator.getrandbits(1024)
                if kind != 2:
                    for _ in range(4):
                        word &= generator.getrandbits(1024)
                    if kind == 1:
                        word ^= (1 << 1024) - 1
                value |= word << (block * 1024)
            self[key] = value
            return value
    return Leaves()


def prove(left, right, pairs, folder):
    """ABC's proof that each endpoint computes the same function in both."""
    names = {}
    outputs = [(f"E{index}", a, b) for index, (a, b) in enumerate(pairs)]
    models = [left.blif([(name, a) for name, a, _ in outputs], names, None),
              right.blif([(name, b) for name, _, b in outputs], names, None)]
    for side, body in enumerate(models):
        head = [".model cones", ".inputs " + " ".join(sorted(set(names.values()))),
                ".outputs " + " ".join(name for name, _, _ in outputs)]
        with open(os.path.join(folder, f"side{side}.blif"), "w") as file:
            file.write("\n".join(head + body + [".end"]) + "\n")
    result = subprocess.run(["yosys-abc", "-c", f"cec {folder}/side0.blif {folder}/side1.blif"],
                            capture_output=True, text=True)
    text = result.stdout + result.stderr
    if "Networks are equivalent" in text:
        return True, text
    if "Verification failed" in text or "are NOT EQUIVALENT" in text:
        return False, text
    raise SystemExit(f"plan: the proof ended without a verdict:\n{text[-2000:]}")


# ------------------------------------------------------------------------------
# Spare cells and the access test
# ------------------------------------------------------------------------------


def read_survey(path):
    rows, spares, metal2 = [], {}, []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            try:
                if words[0] == "row":
                    rows.append(tuple(map(float, words[1:5])))
                elif words[0] == "spare":
                    spares[words[1]] = (words[2], float(words[3]), float(words[4]), words[5])
                elif words[0] == "metal2":
                    metal2.append(tuple(map(float, words[1:5])) + (words[5],))
                else:
                    raise ValueError(words[0])
            except (ValueError, IndexError):
                sys.exit(f"plan: {path}:{number}: cannot read '{line.strip()}'")
    if not rows or not spares or not metal2:
        sys.exit(f"plan: {path} lacks rows, spare cells or Metal2 shapes")
    return rows, spares, metal2


def read_pins(lef_path, masters):
    """Metal1 shapes of every signal pin of the named cells."""
    pins = {name: {} for name in masters}
    master = pin = layer = None
    with open(lef_path) as file:
        for line in file:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1] if words[1] in pins else None
            elif master and words[0] == "PIN":
                pin, layer = words[1], None
            elif master and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                pin = None
            elif master and pin and words[0] == "LAYER":
                layer = words[1]
            elif master and pin and words[0] == "RECT" and layer == "Metal1":
                pins[master].setdefault(pin, []).append(tuple(map(float, words[1:5])))
            elif master and pin and words[:2] == ["END", pin]:
                pin = None
    for name, table in pins.items():
        if not table:
            sys.exit(f"plan: no pins of {name} in {lef_path}")
    return pins


class Access:
    """The spare stage's Metal2 access test on the start layout, with the
    wiring of the nets that will be routed again left out."""

    def __init__(self, rows, metal2, pins, rerouted):
        self.tester = spare_plan.Planner.__new__(spare_plan.Planner)
        self.tester.row_height = rows[0][3] - rows[0][1]
        keys = sorted({round(row[1], 3) for row in rows})
        shapes = {key: [] for key in keys}
        height = self.tester.row_height
        for x0, y0, x1, y1, net in metal2:
            if net in rerouted:
                continue
            for key in keys:
                if y1 + 1.0 > key and y0 - 1.0 < key + height:
                    shapes[key].append((x0, y0, x1, y1))
        self.tester.metal2 = {}
        for key, found in shapes.items():
            found.sort()
            self.tester.metal2[key] = (found, [shape[0] for shape in found],
                                       max((shape[2] - shape[0] for shape in found), default=0.0))
        self.pins = pins

    def free_track(self, master, pin, x, y, orient):
        """The first Metal2 track over the pin that passes, or None. The
        spare stage tested only an input's largest shape; an output's largest
        shape can be narrower than the test's column (inv_2's Y is 0.185 um
        wide), so each shape of the pin is tried, largest first."""
        rects = sorted(self.pins[master][pin], key=lambda rect: -(rect[2] - rect[0]) * (rect[3] - rect[1]))
        for rect in rects:
            track = spare_plan.math.ceil(round((x + rect[0] + 0.1) / spare_plan.TRACK_X, 6)) * spare_plan.TRACK_X
            while track <= x + rect[2] - 0.1 + 1e-6:
                column = (track - x - 0.1 - 1e-4, rect[1], track - x + 0.1, rect[3])
                self.tester.pins = {master: {pin: [column]}}
                if self.tester.accessible(master, x, round(y, 3), orient):
                    return round(track, 3)
                track += spare_plan.TRACK_X
        return None


# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------


def tcl_name(name):
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("layout")
    parser.add_argument("synth")
    parser.add_argument("survey")
    parser.add_argument("edits")
    parser.add_argument("in_service")
    parser.add_argument("report")
    args = parser.parse_args()

    liberty = cones.read_liberty(args.lib)
    layout = cones.Netlist(args.layout, liberty)
    synth = cones.Cones(cones.Netlist(args.synth, liberty), liberty)
    start = cones.Cones(layout, liberty)
    report = []

    # Named nets exist, and each endpoint's pin is on its old net
    for edit in EDITS:
        if edit["endpoint"] not in layout.instances:
            sys.exit(f"plan: no register {edit['endpoint']} in {args.layout}")
        if "rewire" in edit:
            instance, pin, old, new = edit["rewire"]
            if layout.instances.get(instance, (None, {}))[1].get(pin) != old:
                sys.exit(f"plan: {instance}/{pin} is not on {old}")
            if new not in start.driver:
                sys.exit(f"plan: net {new} has no driver")
            continue
        if layout.instances[edit["endpoint"]][1].get("D") != edit["old"]:
            sys.exit(f"plan: {edit['endpoint']}/D is not on {edit['old']}")
        for role, net in edit["nets"].items():
            if net not in start.driver:
                sys.exit(f"plan: net {net} ({role}) has no driver")

    # Spare gates: the nearest group within reach whose cells pass the
    # access test on every pin that the edit connects
    rows, spares, metal2 = read_survey(args.survey)
    masters = sorted({spare[0] for spare in spares.values()})
    pins = read_pins(args.lef, masters)
    groups = defaultdict(dict)
    for name, spare in spares.items():
        match = re.match(r"spare_g(\d+)_(\w+)$", name)
        if match:
            groups[int(match.group(1))][match.group(2)] = (name,) + spare
    places = read_places(args.def_file, [edit["endpoint"] for edit in EDITS])

    rerouted = {edit["old"] for edit in EDITS if "old" in edit}
    rerouted |= {net for edit in EDITS for net in edit.get("nets", {}).values()}
    rerouted |= {edit["rewire"][2] for edit in EDITS if "rewire" in edit}
    rerouted |= {edit["rewire"][3] for edit in EDITS if "rewire" in edit}
    rerouted |= {f"spare_g{group}_lo" for group in groups}
    access = Access(rows, metal2, pins, rerouted)

    edited = Edited(layout)
    lines = ["# Generated by eco/idle_status/plan.py: release 1.3's gate edit", "# action instance pin net"]
    in_service = ["# Generated by eco/idle_status/plan.py: spare cells in service", "# instance release endpoint"]
    taken = set()
    used_groups = set()
    for edit in EDITS:
        report.append(f"endpoint {edit['label']} ({edit['endpoint']})")
        if "rewire" in edit:
            instance, pin, old, new = edit["rewire"]
            edited.set_pin(instance, pin, new)
            lines.append(f"# {edit['label']}: {instance}/{pin} from {old} to {new}")
            lines.append(f"connect {tcl_name(instance)} {pin} {tcl_name(new)}")
            report.append(f"  rewire {instance}/{pin}: {old} -> {new}, no spare gate")
            continue
        fx, fy = places[edit["endpoint"]]
        order = sorted(groups, key=lambda group: abs(centre(groups[group])[0] - fx) + abs(centre(groups[group])[1] - fy))
        chosen = None
        for group in order:
            cx, cy = centre(groups[group])
            distance = abs(cx - fx) + abs(cy - fy)
            if distance > REACH_UM:
                break
            picks, notes = pick_gates(edit, groups[group], access, taken)
            report += [f"  group {group} at {distance:.1f} um: {note}" for note in notes]
            if picks:
                chosen = (group, distance, picks)
                break
        if chosen is None:
            print("\n".join(report))
            sys.exit(f"plan: no group within {REACH_UM} um of {edit['label']} has the gates with free pins")
        group, distance, picks = chosen
        used_groups.add(group)
        lines.append(f"# {edit['label']}: group {group}, {distance:.1f} um from the flop")
        names = {"old": edit["old"], **edit["nets"]}
        for (kind, inputs, output), (instance, master, tracks) in zip(edit["gates"], picks):
            taken.add(instance)
            in_service.append(f"{instance} {RELEASE} {edit['label']}")
            out_pin = OUTPUTS[kind]
            for pin, source in inputs.items():
                net = names.get(source, source)
                edited.set_pin(instance, pin, net)
                lines.append(f"connect {tcl_name(instance)} {pin} {tcl_name(net)}")
            out_net = names.get(output, output)
            if output == "D":
                out_net = f"idle_{re.sub(r'[^A-Za-z0-9]+', '_', edit['label']).strip('_')}"
                edited.set_pin(edit["endpoint"], "D", out_net)
            else:
                names[output] = output
            edited.set_pin(instance, out_pin, out_net)
            lines.append(f"connect {tcl_name(instance)} {out_pin} {tcl_name(out_net)}")
            for pin, track in tracks.items():
                report.append(f"  {instance}/{pin} ({master}) Metal2 track x = {track:.3f} um free")
        lines.append(f"connect {tcl_name(edit['endpoint'])} D {tcl_name(out_net)}")

    # Every edited endpoint against the 1.3 synthesis, by random patterns
    # and then by proof; the old nets keep their function.
    after = cones.Cones(edited, liberty)
    leaves = biased_leaves(PATTERNS, 1)
    mask = (1 << PATTERNS) - 1
    pairs = []
    for edit in EDITS:
        new_net = after.netlist.instances[edit["endpoint"]][1]["D"]
        want_net = synth.netlist.instances[edit["endpoint"]][1]["D"]
        old_value = start.value(start.netlist.instances[edit["endpoint"]][1]["D"], leaves, PATTERNS)
        want = synth.value(want_net, leaves, PATTERNS)
        got = after.value(new_net, leaves, PATTERNS)
        report.append(f"check {edit['label']}: {bin(want & ~old_value & mask).count('1')} of {PATTERNS} patterns "
                      f"newly set, {bin((got ^ want) & mask).count('1')} differ from the 1.3 synthesis")
        if got != want:
            sys.exit(f"plan: {edit['label']} differs from the 1.3 synthesis under random patterns")
        pairs.append((new_net, want_net))
    with tempfile.TemporaryDirectory() as folder:
        proved, text = prove(after, synth, pairs, folder)
    report.append(f"proof of the {len(pairs)} edited endpoints against the 1.3 synthesis: "
                  f"{'equivalent' if proved else 'NOT equivalent'}")
    if not proved:
        print("\n".join(report))
        sys.exit(f"plan: the edited endpoints are not equivalent to the 1.3 synthesis\n{text[-1500:]}")

    with open(args.edits, "w") as file:
        file.write("\n".join(lines) + "\n")
    with open(args.in_service, "w") as file:
        file.write("\n".join(in_service) + "\n")
    report.append(f"spare cells in service: {len(taken)}, groups used: {sorted(used_groups)}")
    with open(args.report, "w") as file:
        file.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


def centre(group):
    xs = [cell[2] for cell in group.values()]
    ys = [cell[3] for cell in group.values()]
    return sum(xs) / len(xs), sum(ys) / len(ys)


def pick_gates(edit, group, access, taken):
    """Spare cells of the group for the edit's gates, each with a free track
    over every pin that it connects; or None and the reasons."""
    picks, notes = [], []
    used = set()
    for kind, inputs, output in edit["gates"]:
        found = None
        for suffix in KINDS[kind]:
            if suffix not in group:
                continue
            instance, master, x, y, orient = group[suffix]
            if instance in taken or instance in used:
                continue
            tracks = {}
            for pin in list(inputs) + [OUTPUTS[kind]]:
                track = access.free_track(master, pin, x, y, orient)
                if track is None:
                    notes.append(f"{instance}/{pin} has no free Metal2 track, passed over")
                    break
                tracks[pin] = track
            else:
                found = (instance, master, tracks)
                break
        if found is None:
            notes.append(f"no free {kind}")
            return None, notes
        used.add(found[0])
        picks.append(found)
    return picks, notes


def read_places(path, names):
    """Centre of each named instance in the start DEF."""
    wanted = {name.replace("[", "\\[").replace("]", "\\]"): name for name in names}
    places = {}
    sizes = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and match.group(1) in wanted:
                places[wanted[match.group(1)]] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    missing = set(names) - set(places)
    if missing:
        sys.exit(f"plan: {sorted(missing)} not placed in {path}")
    return places


if __name__ == "__main__":
    sys.exit(main())
