#!/usr/bin/env python3
# ==============================================================================
# cones.py
# Changed register cones between two synthesized netlists
# ==============================================================================
"""Compares the release's and the patched netlist endpoint by endpoint and
writes the ECO's edit list as Tcl data.

An endpoint is an input pin of a register, latch, clock gate or macro, or an
output port. Its cone is the logic back to register outputs, input ports and
tie cells, hashed by cell type, pin and the hashes of its inputs, so equal
logic under other net names compares equal.

    cones.py --lib A.lib [--lib B.lib ..] OLD.v NEW.v EDITS.tcl REPORT.txt
"""

import argparse
import hashlib
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

sys.setrecursionlimit(1_000_000)

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------


def read_liberty(paths):
    """Pin directions and sequential flags of every cell, buses as bits."""
    cells = {}
    for path in paths:
        text = open(path).read()
        bus_widths = {}
        for match in re.finditer(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
            body = match.group(2)
            start = re.search(r"bit_from\s*:\s*(\d+)", body)
            end = re.search(r"bit_to\s*:\s*(\d+)", body)
            if start and end:
                bus_widths[match.group(1)] = (int(start.group(1)), int(end.group(1)))
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            depth, index = 1, match.end()
            while depth:
                brace = text.find("{", index)
                close = text.find("}", index)
                if brace != -1 and brace < close:
                    depth += 1
                    index = brace + 1
                else:
                    depth -= 1
                    index = close + 1
            body = text[match.end():index]
            pins = {}
            functions = {}
            for group in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                kind, pin = group.groups()
                window = body[group.end():group.end() + 400]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", window)
                if not direction:
                    continue
                if kind == "bus":
                    bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", window)
                    low, high = sorted(bus_widths.get(bus_type.group(1), (0, 0))) if bus_type else (0, 0)
                    for bit in range(low, high + 1):
                        pins[f"{pin}[{bit}]"] = direction.group(1)
                    pins[pin] = direction.group(1)
                else:
                    pins.setdefault(pin, direction.group(1))
                    function = re.search(r'\bfunction\s*:\s*"([^"]*)"', window)
                    if function and direction.group(1) == "output":
                        functions[pin] = function.group(1)
            sequential = bool(re.search(r"\b(ff|latch|statetable|memory)\s*\(", body)) or \
                "clock_gating_integrated_cell" in body
            cells[name] = {"pins": pins, "sequential": sequential, "functions": functions}
    return cells


# ------------------------------------------------------------------------------
# Verilog netlist
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path, liberty):
        self.ports = {}       # bit name -> direction
        self.instances = {}   # name -> (cell, {pin bit: net})
        self.widths = {}
        words = tokens(open(path).read())
        position = 0

        def range_at(index):
            if words[index] == "[":
                high, low = int(words[index + 1]), int(words[index + 3])
                return (high, low), index + 5
            return None, index

        while position < len(words):
            word = words[position]
            if word in ("input", "output", "inout", "wire"):
                span, position = range_at(position + 1)
                while words[position] != ";":
                    if words[position] != ",":
                        base = name_of(words[position])
                        if word != "wire":
                            bits = [f"{base}[{bit}]" for bit in range(min(span), max(span) + 1)] if span else [base]
                            for bit in bits:
                                self.ports[bit] = word
                            self.widths[base] = span
                    position += 1
                position += 1
            elif word == "assign":
                raise SystemExit(f"{path}: assign statements are not read")
            elif word in ("module", "endmodule"):
                while word == "module" and words[position] != ";":
                    position += 1
                position += 1
            elif words[position + 1] != "(" and words[position + 2] == "(":
                cell, instance = word, name_of(words[position + 1])
                position += 3
                pins = {}
                while words[position] != ")":
                    if words[position] == ".":
                        pin = words[position + 1]
                        position += 3
                        nets = []
                        depth = 0
                        while True:
                            token = words[position]
                            if token == "(" or token == "{":
                                depth += 1
                            elif token == ")" or token == "}":
                                if depth == 0:
                                    break
                                depth -= 1
                            elif token == "[" and nets:
                                nets[-1] += f"[{words[position + 1]}]"
                                position += 2
                            elif token not in (",", "]"):
                                nets.append(name_of(token))
                            position += 1
                        position += 1
                        pins[pin] = nets
                    else:
                        position += 1
                position += 2
                self.instances[instance] = (cell, self.bits(cell, pins, liberty))
            else:
                position += 1

    def bits(self, cell, pins, liberty):
        """One net for each pin bit; a concatenation lists its highest bit first."""
        result = {}
        for pin, nets in pins.items():
            if len(nets) == 1 and pin in liberty.get(cell, {"pins": {}})["pins"] and \
                    f"{pin}[0]" not in liberty[cell]["pins"]:
                result[pin] = nets[0]
                continue
            expanded = []
            for net in nets:
                span = self.widths.get(net)
                if span and "[" not in net:
                    expanded += [f"{net}[{bit}]" for bit in range(span[0], span[1] + (-1 if span[0] > span[1] else 1), -1 if span[0] > span[1] else 1)]
                else:
                    expanded.append(net)
            for offset, net in enumerate(expanded):
                result[f"{pin}[{len(expanded) - 1 - offset}]"] = net
        return result


# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------


# Buffers count as wire and two inverters in a row as none, since synthesis
# splits a net's loads among them by their number.
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")


FUNCTIONS = {}


def function_code(function):
    """A Liberty function as a Python expression on integers, one bit a pattern."""
    if function not in FUNCTIONS:
        text = function.replace("!", "~").replace("*", "&").replace("+", "|")
        FUNCTIONS[function] = compile(text, function, "eval")
    return FUNCTIONS[function]


class Cones:
    def __init__(self, netlist, liberty):
        self.netlist = netlist
        self.liberty = liberty
        self.driver = {}
        self.loads = defaultdict(list)
        for instance, (cell, pins) in netlist.instances.items():
            directions = liberty[cell]["pins"] if cell in liberty else {}
            for pin, net in pins.items():
                direction = directions.get(pin, directions.get(pin.split("[")[0]))
                if direction is None:
                    raise SystemExit(f"{cell}/{pin}: no direction in the Liberty files")
                if direction == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        self.memo = {}
        self.values = {}

    def boundary(self, instance):
        cell = self.netlist.instances[instance][0]
        return cell not in self.liberty or self.liberty[cell]["sequential"] or \
            not any(d == "input" for d in self.liberty[cell]["pins"].values()) and False

    def is_boundary_cell(self, cell):
        entry = self.liberty.get(cell)
        return entry is None or entry["sequential"] or "_" not in cell or not cell.startswith("sg13g2_")

    def leaf(self, net):
        """The name of a cone's leaf, or None for logic."""
        if net in ("1'b0", "1'b1"):
            return net
        if net not in self.driver:
            if self.netlist.ports.get(net) == "input":
                return f"port:{net}"
            return f"undriven:{net}"
        instance, pin = self.driver[net]
        cell = self.netlist.instances[instance][0]
        if self.is_boundary_cell(cell):
            return f"pin:{instance}/{pin}"
        return None

    def hash(self, net):
        if net in self.memo:
            return self.memo[net]
        leaf = self.leaf(net)
        if leaf is not None:
            value = hashlib.sha1(leaf.encode()).hexdigest()
        elif BUFFER.match(self.netlist.instances[self.driver[net][0]][0]):
            instance, out = self.driver[net]
            value = self.hash(next(other for pin, other in self.netlist.instances[instance][1].items() if pin != out))
        elif INVERTER.match(self.netlist.instances[self.driver[net][0]][0]):
            instance, out = self.driver[net]
            inner = self.hash(next(other for pin, other in self.netlist.instances[instance][1].items() if pin != out))
            value = inner[4:] if inner.startswith("not:") else "not:" + inner
        else:
            instance, out = self.driver[net]
            cell, pins = self.netlist.instances[instance]
            inputs = sorted((pin, self.hash(other)) for pin, other in pins.items() if pin != out)
            value = hashlib.sha1(repr((cell, out, inputs)).encode()).hexdigest()
        self.memo[net] = value
        return value

    def logic(self, nets):
        """Every logic cell in the cones of these nets."""
        found, stack = set(), list(nets)
        while stack:
            net = stack.pop()
            if self.leaf(net) is not None:
                continue
            instance, _ = self.driver[net]
            if instance in found:
                continue
            found.add(instance)
            stack += [other for pin, other in self.netlist.instances[instance][1].items()
                      if self.liberty[self.netlist.instances[instance][0]]["pins"].get(pin) != "output"]
        return found

    def value(self, net, leaves, width):
        """The net's values under random leaf values, one bit a pattern."""
        if net in self.values:
            return self.values[net]
        leaf = self.leaf(net)
        mask = (1 << width) - 1
        if leaf == "1'b0":
            value = 0
        elif leaf == "1'b1":
            value = mask
        elif leaf is not None:
            if leaf not in leaves:
                leaves[leaf] = random.getrandbits(width)
            value = leaves[leaf]
        else:
            instance, out = self.driver[net]
            cell, pins = self.netlist.instances[instance]
            inputs = {pin: self.value(other, leaves, width) for pin, other in pins.items() if pin != out}
            value = eval(function_code(self.liberty[cell]["functions"][out]), {}, inputs) & mask
        self.values[net] = value
        return value

    def blif(self, ends, names, path):
        """The cones of the named endpoints as one BLIF model; leaves are inputs."""
        logic = self.logic([net for _, net in ends])
        wires = {}

        def wire(net):
            leaf = self.leaf(net)
            if leaf is not None and leaf not in ("1'b0", "1'b1"):
                return names.setdefault(leaf, f"L{len(names)}")
            return wires.setdefault(net, f"w{len(wires)}")

        body = []
        for instance in sorted(logic):
            cell, pins = self.netlist.instances[instance]
            out = next(pin for pin in pins if self.liberty[cell]["pins"].get(pin) == "output")
            inputs = sorted(pin for pin in pins if pin != out)
            code = function_code(self.liberty[cell]["functions"][out])
            rows = []
            for pattern in range(1 << len(inputs)):
                env = {pin: (pattern >> bit) & 1 for bit, pin in enumerate(inputs)}
                if eval(code, {}, env) & 1:
                    rows.append("".join(str(env[pin]) for pin in inputs) + " 1")
            body.append(".names " + " ".join([wire(pins[pin]) for pin in inputs] + [wire(pins[out])]))
            body += rows
        for output, net in ends:
            leaf = self.leaf(net)
            if leaf == "1'b0":
                body.append(f".names {output}")
            elif leaf == "1'b1":
                body += [f".names {output}", "1"]
            else:
                body += [f".names {wire(net)} {output}", "1 1"]
        for net, name in wires.items():
            leaf = self.leaf(net)
            if leaf in ("1'b0", "1'b1"):
                body += [f".names {name}"] + (["1"] if leaf == "1'b1" else [])
        return body

    def endpoints(self):
        """Input pins of boundary cells, and output ports, with their nets."""
        found = {}
        for instance, (cell, pins) in self.netlist.instances.items():
            if not self.is_boundary_cell(cell):
                continue
            directions = self.liberty.get(cell, {"pins": {}})["pins"]
            for pin, net in pins.items():
                if directions.get(pin, directions.get(pin.split("[")[0])) != "output":
                    found[f"{instance}/{pin}"] = net
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                found[f"port:{port}"] = port
        return found


# ------------------------------------------------------------------------------
# Edit list
# ------------------------------------------------------------------------------


def tcl_word(text):
    """An instance name as the layout database spells it, in braces."""
    return "{" + text.replace("[", "\\[").replace("]", "\\]") + "}"


def classify(old, new, old_ends, new_ends, width, folder):
    """Endpoints whose function changed: random patterns part them, and a
    proof of the rest, repeated without each endpoint that it fails on."""
    random.seed(1)
    common = sorted(set(old_ends) & set(new_ends))
    same = [end for end in common if old.hash(old_ends[end]) == new.hash(new_ends[end])]
    leaves = {}
    changed = {end for end in common if end not in same and
               old.value(old_ends[end], leaves, width) != new.value(new_ends[end], leaves, width)}
    os.makedirs(folder, exist_ok=True)
    for round_number in range(100):
        claimed = [end for end in common if end not in changed]
        outputs = {end: f"E{index}" for index, end in enumerate(claimed)}
        names = {}
        models = []
        for side, (cones, ends) in enumerate(((old, old_ends), (new, new_ends))):
            models.append(cones.blif([(outputs[end], ends[end]) for end in claimed], names, None))
        for side, body in enumerate(models):
            head = [".model cones", ".inputs " + " ".join(sorted(set(names.values()))),
                    ".outputs " + " ".join(outputs.values())]
            with open(f"{folder}/side{side}.blif", "w") as file:
                file.write("\n".join(head + body + [".end"]) + "\n")
        result = subprocess.run(["yosys-abc", "-c", f"cec {folder}/side0.blif {folder}/side1.blif"],
                                capture_output=True, text=True)
        text = result.stdout + result.stderr
        if re.search(r"Networks are equivalent", text):
            return sorted(changed)
        failed = re.search(r"Verification failed for at least \d+ outputs:\s*(.*)", text)
        if not failed:
            raise SystemExit(f"the proof of unchanged cones ended without a verdict:\n{text[-2000:]}")
        back = {name: end for end, name in outputs.items()}
        found = {back[name] for name in failed.group(1).split() if name in back}
        if not found:
            raise SystemExit(f"the proof names no endpoint that it failed on:\n{text[-2000:]}")
        changed |= found
    raise SystemExit("the proof of unchanged cones did not settle in 100 rounds")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("edits")
    parser.add_argument("report")
    args = parser.parse_args()

    liberty = read_liberty(args.lib)
    old = Cones(Netlist(args.old, liberty), liberty)
    new = Cones(Netlist(args.new, liberty), liberty)
    old_ends, new_ends = old.endpoints(), new.endpoints()

    # Endpoints whose cone changed or that are new
    lost = sorted(set(old_ends) - set(new_ends))
    added = sorted(set(new_ends) - set(old_ends))
    changed = classify(old, new, old_ends, new_ends, args.patterns, args.report + ".abc")
    new_cells = sorted(set(new.netlist.instances) - set(old.netlist.instances))
    new_registers = [name for name in new_cells if new.is_boundary_cell(new.netlist.instances[name][0])]
    problems = [f"endpoint {end} is gone from the patched netlist" for end in lost]
    problems += [f"output port {end} changed" for end in changed + added if end.startswith("port:")]

    # A new register's clock and reset join the nets that an old register on
    # the same nets has; its other inputs get their cones copied.
    siblings = {}
    shared = {}
    by_net = defaultdict(list)
    for end, net in new_ends.items():
        instance = end.split("/")[0]
        if instance in old.netlist.instances:
            by_net[net].append(end)
    copied_ends = list(changed)
    for register in new_registers:
        cell, pins = new.netlist.instances[register]
        directions = liberty[cell]["pins"]
        for pin, net in pins.items():
            if directions.get(pin) == "output":
                continue
            if pin in ("CLK", "RESET_B", "SET_B", "GATE"):
                others = [end for end in by_net.get(net, []) if end.endswith(f"/{pin}")]
                if not others:
                    problems.append(f"{register}/{pin}: no old register shares its net")
                siblings[f"{register}/{pin}"] = net
                shared[net] = others
            else:
                copied_ends.append(f"{register}/{pin}")
    for end in changed:
        instance, pin = end.split("/", 1)
        if pin in ("CLK", "RESET_B", "SET_B", "GATE"):
            problems.append(f"{end}: a changed clock or reset cone is not handled")

    logic = sorted(new.logic([new_ends[end] for end in copied_ends]))

    # Nets inside the copied logic get new names; the rest are leaves.
    internal = {new.netlist.instances[name][1][pin] for name in logic
                for pin in new.netlist.instances[name][1]
                if liberty[new.netlist.instances[name][0]]["pins"].get(pin) == "output"}
    leaves = set()
    for name in logic:
        cell, pins = new.netlist.instances[name]
        for pin, net in pins.items():
            if net not in internal:
                leaves.add(net)
    for end in copied_ends:
        if new_ends[end] not in internal:
            leaves.add(new_ends[end])
    for register in new_registers:
        cell, pins = new.netlist.instances[register]
        for pin, net in pins.items():
            if liberty[cell]["pins"].get(pin) == "output":
                internal.add(net)

    def net_word(net):
        return f"{args.prefix}{re.sub(r'[^A-Za-z0-9_]', '_', net)}"

    lines = ["# Generated by flow/eco/cones.py from", f"#   {args.old}", f"#   {args.new}", ""]
    lines.append("set eco_registers {")
    for register in new_registers:
        cell, pins = new.netlist.instances[register]
        outs = " ".join(f"{pin} {net_word(net)}" for pin, net in sorted(pins.items())
                        if liberty[cell]["pins"].get(pin) == "output")
        lines.append(f"    {{{tcl_word(register)} {cell} {{{outs}}}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for name in logic:
        cell, pins = new.netlist.instances[name]
        words = " ".join(f"{pin} {net_word(net)}" for pin, net in sorted(pins.items()))
        lines.append(f"    {{{net_word(name)} {cell} {{{words}}}}}")
    lines.append("}")
    lines.append("# copied net, then what drives it in the start database")
    lines.append("set eco_leaves {")
    for net in sorted(leaves):
        leaf = new.leaf(net)
        if leaf is None or leaf.startswith("undriven"):
            problems.append(f"leaf net {net} has no driver to find")
            continue
        if leaf.startswith("pin:"):
            instance, pin = leaf[4:].rsplit("/", 1)
            kind = "new" if instance in new_registers else "pin"
            lines.append(f"    {{{net_word(net)} {kind} {tcl_word(instance)} {pin}}}")
        elif leaf.startswith("port:"):
            lines.append(f"    {{{net_word(net)} port {{{leaf[5:]}}} {{}}}}")
        else:
            lines.append(f"    {{{net_word(net)} constant {leaf} {{}}}}")
    lines.append("}")
    lines.append("# pin, then its copied net or the old pins whose nets it joins")
    lines.append("set eco_endpoints {")
    for end in copied_ends:
        instance, pin = end.rsplit("/", 1)
        lines.append(f"    {{{tcl_word(instance)} {pin} net {net_word(new_ends[end])}}}")
    for end, net in sorted(siblings.items()):
        instance, pin = end.rsplit("/", 1)
        lines.append(f"    {{{tcl_word(instance)} {pin} like {net_word(net)}}}")
    lines.append("}")
    lines.append("# shared net, then the old register pins on it")
    lines.append("set eco_shared {")
    for net, others in sorted(shared.items()):
        lines.append(f"    {net_word(net)} {{")
        for other in others:
            instance, pin = other.rsplit("/", 1)
            lines.append(f"        {{{tcl_word(instance)} {pin}}}")
        lines.append("    }")
    lines.append("}")
    open(args.edits, "w").write("\n".join(lines) + "\n")

    report = [
        f"old netlist        {args.old}",
        f"new netlist        {args.new}",
        f"endpoints          {len(old_ends)} old, {len(new_ends)} new",
        f"changed endpoints  {len(changed)}",
        f"new endpoints      {len(added)}",
        f"new registers      {len(new_registers)}",
        f"copied logic cells {len(logic)}",
        f"leaf nets          {len(leaves)}",
        "",
        "changed endpoints:",
    ] + [f"  {end}" for end in changed] + ["", "problems:"] + [f"  {p}" for p in problems or ["none"]]
    open(args.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report[:8]))
    if problems:
        print("\n".join(problems[:20]), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
