# ==============================================================================
# netlist_cones.py
# Register cones of the macro pins in a flat netlist
# ==============================================================================

import re

import scan_map

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK", "A_DOUT", "B_DOUT"}
REGISTER_CELLS = re.compile(r"sg13g2_(sdfrbpq|dfrbpq|sdfbbp|dfrbp|dllrq|dlhq)")
BUFFER_CELLS = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER_CELLS = re.compile(r"sg13g2_inv")
TIE_CELLS = {"sg13g2_tielo": 0, "sg13g2_tiehi": 1}

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
NET = re.compile(r"\\\S+|[\w\[\]']+")


def plain(name):
    return name.lstrip("\\").strip()


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        with open(path) as source:
            text = source.read()
        body = text[text.index(";", text.index("module")) + 1:]
        for statement in body.split(";"):
            match = STATEMENT.match(statement)
            if not match or match.group(1) in ("input", "output", "wire", "module", "endmodule"):
                continue
            cell, instance = match.group(1), plain(match.group(2))
            pins = {}
            for pin, expression in PIN.findall(match.group(3)):
                nets = [plain(net) for net in NET.findall(expression.strip("{}"))]
                pins[pin] = nets
            self.cells[instance] = cell
            self.pins[instance] = pins
            for pin, nets in pins.items():
                for bit, net in enumerate(reversed(nets)):
                    if pin in OUTPUT_PINS:
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin, bit))

    # Nets of a pin, bit 0 first
    def pin_nets(self, instance, pin):
        return list(reversed(self.pins[instance][pin]))

    # Registers, ports and constants in the cone of a net, and whether the path
    # holds buffers and inverters only, with its number of inversions
    def cone(self, net):
        registers = set()
        sources = set()
        buffered = True
        inversions = 0
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"1'b[01]", net):
                sources.add(net)
                continue
            if net not in self.driver:
                sources.add(net)
                continue
            instance, _ = self.driver[net]
            cell = self.cells[instance]
            if REGISTER_CELLS.match(cell):
                registers.add(scan_map.register_name(instance))
                continue
            if cell in TIE_CELLS:
                sources.add(f"1'b{TIE_CELLS[cell]}")
                continue
            if INVERTER_CELLS.match(cell):
                inversions += 1
            elif not BUFFER_CELLS.match(cell):
                buffered = False
            for pin, nets in self.pins[instance].items():
                if pin not in OUTPUT_PINS:
                    stack += nets
        return registers, sources, buffered, inversions

    # Registers whose D pin a net reaches through buffers and pairs of
    # inverters; one reached through an odd number of inverters is marked so
    def captures(self, net):
        found = []
        stack = [(net, 0)]
        while stack:
            net, inversions = stack.pop()
            for instance, pin, _ in self.loads.get(net, []):
                cell = self.cells[instance]
                if REGISTER_CELLS.match(cell) and pin == "D":
                    name = scan_map.register_name(instance)
                    found.append(name if inversions % 2 == 0 else f"{name} (inverted)")
                elif BUFFER_CELLS.match(cell):
                    stack += [(output, inversions) for output in self.pins[instance].get("X", [])]
                elif INVERTER_CELLS.match(cell):
                    stack += [(output, inversions + 1) for output in self.pins[instance].get("Y", [])]
        return found
