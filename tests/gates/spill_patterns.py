#!/usr/bin/env python3
# ==============================================================================
# spill_patterns.py
# Scan patterns that write and read the spill store
# ==============================================================================

import argparse
import os
import re
import sys

import netlist_cones
import scan_map

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="final top netlist")
parser.add_argument("top_chains", help="stitch order of the top chains")
parser.add_argument("pair_chains", help="stitch order of the partition chains")
parser.add_argument("output", help="folder for the patterns")
parser.add_argument("--cases", help="fault case list, whose listed misses must be tied pins")
parser.add_argument("--no-reads", action="store_true", help="leave out every port B read")
parser.add_argument("--read-side", choices=("ready", "buffer"), default="ready",
                    help="what lets port B read: the registered spill_ready (releases 1.1 to 1.3) "
                         "or a free second output buffer entry (release 1.4 and later)")
args = parser.parse_args()

MACRO = "u_spill_arbiter.u_store.u_macro"
ARBITER = "u_spill_arbiter"
TAP_MODE = "u_tap_controller.test_mode_q"
ADDRESSES = [0] + [1 << bit for bit in range(9)]
DATA_BITS = 32
HOLD_AFTER = (16, 32)
PARTITIONS = 4


def arbiter(name):
    return f"{ARBITER}.{name}"


def capture_register(bit):
    return arbiter(f"capture_q[{bit}]")


# ------------------------------------------------------------------------------
# Netlist check
# ------------------------------------------------------------------------------

# Addresses and data must come from their own register through buffers and an
# even number of inverters, the enables from the named registers and the scan
# controls alone, and each B_DOUT bit must reach one capture flop. Pins fed
# only by tie cells are recorded with their value.
netlist = netlist_cones.Netlist(args.netlist)
findings = []
cone_report = []
tied = {}

SINGLE = {
    "A_ADDR": [arbiter(f"write_ptr_q[{bit}]") for bit in range(9)],
    "A_DIN": [arbiter(f"write_word_q[{bit}]") for bit in range(DATA_BITS)],
    "B_ADDR": [arbiter(f"read_ptr_q[{bit}]") for bit in range(9)],
}
READ_GATE = arbiter("spill_ready_q") if args.read_side == "ready" else arbiter("extra_valid_q")
ENABLES = {
    "A_MEN": {arbiter("write_valid_q"), TAP_MODE},
    "B_MEN": {READ_GATE, arbiter("nonempty_q"), TAP_MODE},
}

for pin, registers in SINGLE.items():
    for bit, net in enumerate(netlist.pin_nets(MACRO, pin)):
        found, sources, buffered, inversions = netlist.cone(net)
        if found != {registers[bit]} or sources or not buffered or inversions % 2:
            findings.append(f"{MACRO}.{pin}[{bit}]: cone {sorted(found)} {sorted(sources)}, "
                            f"buffered {buffered}, {inversions} inversions, expected {registers[bit]}")
        cone_report.append(f"{pin}[{bit}]  {registers[bit]}")

for pin, allowed in ENABLES.items():
    found, sources, _, _ = netlist.cone(netlist.pin_nets(MACRO, pin)[0])
    if not found or not found <= allowed or not sources <= {"scan_en"}:
        findings.append(f"{MACRO}.{pin}: cone {sorted(found)} {sorted(sources)}")
    cone_report.append(f"{pin}  {' '.join(sorted(found | sources))}")

for pin in ("A_BM", "A_WEN"):
    for bit, net in enumerate(netlist.pin_nets(MACRO, pin)):
        found, sources, _, _ = netlist.cone(net)
        if not found and len(sources) == 1 and next(iter(sources)) in ("1'b0", "1'b1"):
            tied[(pin, bit)] = int(next(iter(sources))[-1])
        else:
            findings.append(f"{MACRO}.{pin}[{bit}]: cone {sorted(found)} {sorted(sources)}, not a tie cell")
    cone_report.append(f"{pin}  tied to " + " ".join(sorted({f"1'b{tied[key]}" for key in tied if key[0] == pin})))

for bit, net in enumerate(netlist.pin_nets(MACRO, "B_DOUT")):
    found = netlist.captures(net)
    if found != [capture_register(bit)]:
        findings.append(f"{MACRO}.B_DOUT[{bit}]: captured by {found}")

# A listed miss must be a stuck-at of a tied pin at its own tied value.
if args.cases:
    with open(args.cases) as cases:
        for line in cases:
            fields = line.split("#")[0].split()
            if fields and fields[0] == "miss":
                pin, bit, value = fields[2], int(fields[3]), int(fields[4])
                if tied.get((pin, bit)) != value:
                    findings.append(f"{args.cases}: listed miss {pin}[{bit}] stuck at {value}, "
                                    f"but the pin is not tied to {value}")

if findings:
    sys.exit("netlist does not match the patterns:\n  " + "\n  ".join(findings))

# ------------------------------------------------------------------------------
# Idle load
# ------------------------------------------------------------------------------

# Every scan flop not set by a pattern loads its reset value, which the
# synthesized cell name carries ($_DFF_PP1_ and $_DFFE_PP1P_ reset to 1).
RESET_VALUE = re.compile(r"\$_(?:S?DFFE?|ALDFFE?)_[NP][NP]([01])")


def reset_values(path):
    values = {}
    with open(path) as lines:
        for line in lines:
            for item in scan_map.ITEM.findall(line):
                match = RESET_VALUE.search(item)
                if match and match.group(1) == "1":
                    values[scan_map.register_name(item)] = 1
    return values


idle = reset_values(args.top_chains)
for name in reset_values(args.pair_chains):
    for pair in range(PARTITIONS):
        idle[f"u_pair{pair}.{name}"] = 1

pair_chains = scan_map.read_pair_chains(args.pair_chains)
chains = scan_map.read_top_chains(args.top_chains, pair_chains)
where = scan_map.positions(chains)
cycles = max(len(order) for order in chains)
missing = sorted(name for name in idle if name not in where)
if missing:
    sys.exit(f"reset values of registers in no chain: {' '.join(missing)}")

# ------------------------------------------------------------------------------
# Schedule
# ------------------------------------------------------------------------------

# A zero word first clears every address of the walk, then walking ones go
# through the data bits at addresses that step with the bit. A hold pattern
# points the read address at a word that differs from the held read data, and
# the read pattern after it reads that word with the write register pointing
# at it, holding its complement.
schedule = [("write", address, 0) for address in ADDRESSES]
for bit in range(DATA_BITS):
    schedule.append(("write", ADDRESSES[bit % len(ADDRESSES)], 1 << bit))
    if bit + 1 in HOLD_AFTER:
        schedule += [("hold",), ("read",)]

# ------------------------------------------------------------------------------
# Patterns and expected values
# ------------------------------------------------------------------------------

# Memory words and the held read data are (value, known bits), and both start
# unknown.
FULL = (1 << DATA_BITS) - 1
memory = {}
held = (0, 0)


def word(address):
    return memory.get(address, (0, 0))


def differs(first, second):
    return (first[0] ^ second[0]) & first[1] & second[1]


for bit in range(DATA_BITS):
    if capture_register(bit) not in where:
        sys.exit(f"{capture_register(bit)} is in no chain")

loads = []
pins = []
captured = []
summary = []
hold_differs = []
for number, step in enumerate(schedule):
    values = dict(idle)
    if args.read_side == "ready":
        values[arbiter("spill_ready_q")] = 1
    elif args.no_reads:
        # Both output entries full, with spill_ready low, hold the read side
        # through every pulse.
        values[arbiter("out_valid_q")] = 1
        values[arbiter("extra_valid_q")] = 1

    if step[0] == "write":
        _, address, data = step
        values[arbiter("write_valid_q")] = 1
        for bit in range(9):
            values[arbiter(f"write_ptr_q[{bit}]")] = (address >> bit) & 1
            values[arbiter(f"read_ptr_q[{bit}]")] = (address >> bit) & 1
        for bit in range(DATA_BITS):
            values[arbiter(f"write_word_q[{bit}]")] = (data >> bit) & 1
        memory[address] = (data, FULL)
        read = not args.no_reads
        expected = dict(a_men=1, a_addr=address, a_din=data, b_men=int(read), b_addr=address,
                        spill_ready=int(read))
        if read:
            held = word(address)
    elif step[0] == "hold":
        address = max(ADDRESSES, key=lambda address: bin(differs(word(address), held)).count("1"))
        hold_differs.append(differs(word(address), held))
        hold_address = address
        for bit in range(9):
            values[arbiter(f"read_ptr_q[{bit}]")] = (address >> bit) & 1
        expected = dict(a_men=0, a_addr=0, a_din=0, b_men=0, b_addr=address, spill_ready=1)
    else:
        # A count of 1 makes nonempty_q rise at pulse 1 without a write, so
        # port B reads at pulse 2 as in a write pattern.
        address = hold_address
        if word(address)[1] != FULL:
            sys.exit(f"read pattern {number}: word {address} is not known")
        complement = FULL & ~word(address)[0]
        values[arbiter("store_count_q[0]")] = 1
        for bit in range(9):
            values[arbiter(f"write_ptr_q[{bit}]")] = (address >> bit) & 1
            values[arbiter(f"read_ptr_q[{bit}]")] = (address >> bit) & 1
        for bit in range(DATA_BITS):
            values[arbiter(f"write_word_q[{bit}]")] = (complement >> bit) & 1
        read = not args.no_reads
        expected = dict(a_men=0, a_addr=address, a_din=complement, b_men=int(read), b_addr=address,
                        spill_ready=int(read))
        if read:
            held = word(address)

    missing = sorted(set(values) - set(where))
    if missing:
        sys.exit(f"registers in no chain: {' '.join(missing)}")
    loads.append(scan_map.load_stream(chains, values, cycles))
    pins.append(expected)
    captured.append(held)
    summary.append(f"{number:4d}  {step[0]:5s}  address {address:3d}  " +
                   (f"data 0x{expected['a_din']:08x}  read {'-' if not expected['b_men'] else address}"
                    if step[0] != "hold" else f"held 0x{held[0]:08x}, word 0x{word(address)[0]:08x}"))

if not args.no_reads and not all(hold_differs):
    sys.exit("a hold pattern points at a word equal to the held read data")

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

# Load p + 1 shifts out the response of pattern p, and one more idle load ends
# the run. Chain c shows flop L - 1 - s at unload cycle s.
patterns = len(schedule)
loads.append(scan_map.load_stream(chains, idle, cycles))
os.makedirs(args.output, exist_ok=True)
scan_map.write_stream(os.path.join(args.output, "loads.hex"), [word for load in loads for word in load],
                      scan_map.TOP_CHAINS)

expect = []
for load in range(patterns + 1):
    value = [0] * cycles
    care = [0] * cycles
    if load > 0:
        data, known = captured[load - 1]
        for bit in range(DATA_BITS):
            chain, position = where[capture_register(bit)]
            cycle = len(chains[chain]) - 1 - position
            if (known >> bit) & 1:
                care[cycle] |= 1 << chain
                value[cycle] |= ((data >> bit) & 1) << chain
    expect += [f"{care[cycle]:04x}{value[cycle]:04x}" for cycle in range(cycles)]
with open(os.path.join(args.output, "expect.hex"), "w") as output:
    output.write("\n".join(expect) + "\n")

with open(os.path.join(args.output, "pins.txt"), "w") as output:
    for pin in pins:
        output.write(f"{pin['a_men']:x} {pin['a_addr']:03x} {pin['a_din']:08x} "
                     f"{pin['b_men']:x} {pin['b_addr']:03x} {pin['spill_ready']:x}\n")

folder = os.path.abspath(args.output)
with open(os.path.join(args.output, "patterns.f"), "w") as output:
    output.write(f"+loads={folder}/loads.hex\n+expect={folder}/expect.hex\n+pins={folder}/pins.txt\n"
                 f"+patterns={patterns}\n+load_cycles={cycles}\n")

with open(os.path.join(args.output, "patterns.txt"), "w") as output:
    output.write("Cones of the spill store pins\n\n" + "\n".join(cone_report) + "\n\n")
    output.write("Capture flops of B_DOUT, chain and position\n\n" + " ".join(
        "%d:%d" % where[capture_register(bit)] for bit in range(DATA_BITS)) + "\n\n")
    output.write("Idle load, registers at 1\n\n" + "\n".join(sorted(idle)) + "\n\n")
    output.write("Patterns\n\n" + "\n".join(summary) + "\n")
print(f"{patterns} patterns of {cycles} shift cycles, {len(cone_report)} pin cones checked, "
      f"{len(tied)} tied pin bits, {len(idle)} registers idle at 1")
