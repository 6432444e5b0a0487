#!/usr/bin/env python3
# ==============================================================================
# spare_fixture.py
# Small placed layout with spare groups for the spare check
# ==============================================================================

import argparse
import os

# ------------------------------------------------------------------------------
# Die, rows and sites
# ------------------------------------------------------------------------------

UNITS      = 1000
DIE_WIDTH  = 900000
DIE_HEIGHT = 500000
SITE       = 480
ROW_HEIGHT = 3780
CORE_X     = 20 * SITE
CORE_Y     = 3 * ROW_HEIGHT
ROWS       = 126
SITES      = 1835

# Width in sites of every master used
WIDTH = {
    "sg13g2_inv_1":      3,
    "sg13g2_inv_2":      4,
    "sg13g2_nand2_1":    4,
    "sg13g2_nor2_1":     4,
    "sg13g2_buf_1":      4,
    "sg13g2_buf_2":      5,
    "sg13g2_buf_4":      8,
    "sg13g2_dfrbpq_1":  27,
    "sg13g2_sdfrbpq_1": 35,
    "sg13g2_mux2_1":    10,
    "sg13g2_xor2_1":     8,
    "sg13g2_a21oi_1":    5,
    "sg13g2_o21ai_1":    5,
    "sg13g2_antennanp":  3,
    "sg13g2_tielo":      4,
    "sg13g2_tiehi":      4,
    "sg13g2_fill_1":     1,
    "sg13g2_fill_2":     2,
    "sg13g2_fill_4":     4,
    "sg13g2_decap_4":    4,
}

# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------

GROUP_MASTER = {
    "dff0":   "sg13g2_sdfrbpq_1",
    "dff1":   "sg13g2_sdfrbpq_1",
    "nand0":  "sg13g2_nand2_1",
    "nand1":  "sg13g2_nand2_1",
    "nor0":   "sg13g2_nor2_1",
    "nor1":   "sg13g2_nor2_1",
    "inv0":   "sg13g2_inv_2",
    "inv1":   "sg13g2_inv_2",
    "mux":    "sg13g2_mux2_1",
    "xor":    "sg13g2_xor2_1",
    "a21oi":  "sg13g2_a21oi_1",
    "o21ai":  "sg13g2_o21ai_1",
    "buf4":   "sg13g2_buf_4",
    "buf2_0": "sg13g2_buf_2",
    "buf2_1": "sg13g2_buf_2",
    "diode0": "sg13g2_antennanp",
    "diode1": "sg13g2_antennanp",
    "tielo":  "sg13g2_tielo",
    "tiehi":  "sg13g2_tiehi",
}

# Inputs held low by the group's tie net
TIED_INPUTS = {
    "sg13g2_sdfrbpq_1": ["CLK", "RESET_B", "SCD", "D", "SCE"],
    "sg13g2_nand2_1":   ["A", "B"],
    "sg13g2_nor2_1":    ["A", "B"],
    "sg13g2_inv_2":     ["A"],
    "sg13g2_mux2_1":    ["A0", "A1", "S"],
    "sg13g2_xor2_1":    ["A", "B"],
    "sg13g2_a21oi_1":   ["A1", "A2", "B1"],
    "sg13g2_o21ai_1":   ["A1", "A2", "B1"],
    "sg13g2_buf_4":     ["A"],
    "sg13g2_buf_2":     ["A"],
}

# Four rows of 53 sites at most, so a group is 25.44 x 15.12 um
GROUP_ROWS = [
    ["dff0", "mux", "xor"],
    ["dff1", "buf4", "a21oi", "o21ai"],
    ["nand0", "nand1", "nor0", "nor1", "inv0", "inv1", "buf2_0", "buf2_1"],
    ["tielo", "tiehi", "diode0", "diode1"],
]

# Groups sit at the centres of a 4 x 3 grid over the core. No point of the
# core is farther than 190 um from a centre, and a cell in a corner is more
# than 300 um from the next group once its own is gone.
GROUP_COLUMNS   = 4
GROUP_GRID_ROWS = 3

# ------------------------------------------------------------------------------
# Logic cells
# ------------------------------------------------------------------------------

# 57 cells a row on 126 rows, so the 228 spares stay near 3.2% of the logic
LOGIC_PER_ROW = 57
LOGIC_PITCH   = SITES // LOGIC_PER_ROW
LOGIC_MASTERS = ["sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_dfrbpq_1",
                 "sg13g2_buf_1", "sg13g2_nand2_1", "sg13g2_inv_1", "sg13g2_nor2_1"]
LOGIC_PINS = {
    "sg13g2_inv_1":    ("A", "Y"),
    "sg13g2_nand2_1":  ("A", "Y"),
    "sg13g2_nor2_1":   ("A", "Y"),
    "sg13g2_buf_1":    ("A", "X"),
    "sg13g2_dfrbpq_1": ("D", "Q"),
}
FILL_EVERY_ROWS = 9
CHAIN_ROWS      = (0, 40, 85, 125)
CHAIN_LENGTH    = 6
CLOCKED_ROW     = 62


def row_orient(row):
    return "N" if row % 2 == 0 else "FS"


def row_y(row):
    return CORE_Y + row * ROW_HEIGHT


def site_x(site):
    return CORE_X + site * SITE


class Placement:
    def __init__(self):
        self.components = []
        self.blocked = [[] for _ in range(ROWS)]

    def place(self, name, master, row, site, source=None):
        self.components.append((name, master, row, site, source))
        self.blocked[row].append((site, site + WIDTH[master]))

    def free_from(self, row, site, width):
        """First site at or after site where width sites are free, or None."""
        for start, end in sorted(self.blocked[row]):
            if site < end and start < site + width:
                site = end
        return site if site + width <= SITES else None


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

def place_groups(placement):
    groups = []
    group_sites = max(sum(WIDTH[GROUP_MASTER[suffix]] for suffix in row) for row in GROUP_ROWS)
    number = 0
    for grid_row in range(GROUP_GRID_ROWS):
        for column in range(GROUP_COLUMNS):
            number += 1
            centre_site = SITES * (2 * column + 1) // (2 * GROUP_COLUMNS)
            centre_row = ROWS * (2 * grid_row + 1) // (2 * GROUP_GRID_ROWS)
            first_site = centre_site - group_sites // 2
            first_row = centre_row - len(GROUP_ROWS) // 2
            for offset, suffixes in enumerate(GROUP_ROWS):
                site = first_site
                for suffix in suffixes:
                    master = GROUP_MASTER[suffix]
                    placement.place(f"spare_g{number}_{suffix}", master, first_row + offset, site)
                    site += WIDTH[master]
            groups.append(number)
    return groups


def place_logic(placement):
    logic = []
    index = 0
    for row in range(ROWS):
        site = 0
        stagger = 2 * (row % 4)
        for slot in range(LOGIC_PER_ROW):
            master = LOGIC_MASTERS[index % len(LOGIC_MASTERS)]
            start = placement.free_from(row, max(site, stagger + slot * LOGIC_PITCH), WIDTH[master])
            if start is None:
                break
            index += 1
            name = f"_{index:05d}_"
            placement.place(name, master, row, start)
            logic.append((name, master, row, start))
            site = start + WIDTH[master]
    return logic


def place_fill(placement, logic):
    masters = ["sg13g2_fill_4", "sg13g2_decap_4", "sg13g2_fill_2", "sg13g2_fill_1"]
    count = 0
    for row in range(0, ROWS, FILL_EVERY_ROWS):
        first = min((entry for entry in logic if entry[2] == row), key=lambda entry: entry[3])
        site = first[3] + WIDTH[first[1]]
        turn = row // FILL_EVERY_ROWS
        for master in masters[turn % len(masters):] + masters[:turn % len(masters)]:
            if placement.free_from(row, site, WIDTH[master]) == site:
                placement.place(f"FILLER_{row}_{site}", master, row, site, source="DIST")
                count += 1
                break
    return count


# ------------------------------------------------------------------------------
# Nets
# ------------------------------------------------------------------------------

def logic_nets(logic):
    nets = []
    by_row = {}
    for name, master, row, site in logic:
        by_row.setdefault(row, []).append((site, name, master))

    # Short chains, each output to the next cell's input
    number = 0
    for row in CHAIN_ROWS:
        cells = sorted(by_row[row])[:CHAIN_LENGTH + 1]
        for (_, driver, driver_master), (_, load, load_master) in zip(cells, cells[1:]):
            number += 1
            nets.append((f"_n{number:04d}_", [(driver, LOGIC_PINS[driver_master][1]),
                                              (load, LOGIC_PINS[load_master][0])]))

    # Clock and reset of one row's flops
    flops = [name for _, name, master in sorted(by_row[CLOCKED_ROW]) if master == "sg13g2_dfrbpq_1"]
    nets.append(("clk", [("PIN", "clk")] + [(name, "CLK") for name in flops]))
    nets.append(("rst_n", [("PIN", "rst_n")] + [(name, "RESET_B") for name in flops]))
    return nets


def tie_nets(groups):
    nets = []
    for number in groups:
        connections = []
        for suffix, master in GROUP_MASTER.items():
            for pin in TIED_INPUTS.get(master, []):
                connections.append((f"spare_g{number}_{suffix}", pin))
        connections.append((f"spare_g{number}_tielo", "L_LO"))
        nets.append((f"spare_g{number}_lo", connections))
    return nets


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def write_def(path, placement, nets, ports):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spare_fixture ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {DIE_WIDTH} {DIE_HEIGHT} ) ;"]
    for row in range(ROWS):
        lines.append(f"ROW ROW_{row} CoreSite {CORE_X} {row_y(row)} {row_orient(row)} "
                     f"DO {SITES} BY 1 STEP {SITE} 0 ;")

    lines.append(f"COMPONENTS {len(placement.components)} ;")
    for name, master, row, site, source in placement.components:
        origin = f"+ SOURCE {source} " if source else ""
        lines.append(f"    - {name} {master} {origin}+ PLACED ( {site_x(site)} {row_y(row)} ) {row_orient(row)} ;")
    lines.append("END COMPONENTS")

    lines.append(f"PINS {len(ports)} ;")
    for name, x in ports:
        lines += [f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL",
                  "      + PORT",
                  "        + LAYER Metal2 ( -100 -360 ) ( 100 360 )",
                  f"        + PLACED ( {x} 360 ) N ;"]
    lines.append("END PINS")

    lines.append(f"NETS {len(nets)} ;")
    for name, connections in nets:
        words = [f"( {instance} {pin} )" for instance, pin in connections]
        chunks = [" ".join(words[start:start + 6]) for start in range(0, len(words), 6)]
        lines.append(f"    - {name} {chunks[0]}")
        lines += [f"      {chunk}" for chunk in chunks[1:]]
        lines[-1] += " + USE SIGNAL ;"
    lines += ["END NETS", "END DESIGN"]

    if os.path.dirname(path):
        os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    args = parser.parse_args()

    placement = Placement()
    groups = place_groups(placement)
    logic = place_logic(placement)
    fill = place_fill(placement, logic)
    nets = logic_nets(logic) + tie_nets(groups)
    ports = [("clk", DIE_WIDTH // 2), ("rst_n", DIE_WIDTH // 2 + 10 * SITE)]
    write_def(args.def_file, placement, nets, ports)

    spares = len(groups) * len(GROUP_MASTER)
    print(f"{args.def_file}: {len(groups)} spare groups ({spares} cells), {len(logic)} logic cells, "
          f"{fill} fill cells, {len(nets)} nets")


if __name__ == "__main__":
    main()
