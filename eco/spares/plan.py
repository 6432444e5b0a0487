#!/usr/bin/env python3
# ==============================================================================
# plan.py
# Spare group sites on a routed level's free rows
# ==============================================================================

import argparse
import bisect
import json
import math
import sys

SITE = 0.48
STRAP_MARGIN = 1.0
METAL1_MARGIN = 0.4
RAIL = 0.25
TRACK_X = 0.48
ACCESS_HALF_WIDTH = 0.31
ACCESS_REACH = 0.3


def read_survey(path):
    survey = {"rows": [], "cells": [], "fill": [], "blocked": [], "soft": [], "metal1": [], "metal2": [], "straps": []}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            try:
                if kind == "core":
                    survey["core"] = tuple(map(float, words[1:5]))
                elif kind == "row":
                    survey["rows"].append(tuple(map(float, words[1:5])) + (words[5],))
                elif kind == "inst":
                    box = tuple(map(float, words[4:8]))
                    if words[1] == "fill":
                        survey["fill"].append(box)
                    elif words[1] == "cell":
                        survey["cells"].append((words[2], words[3]) + box)
                        survey["blocked"].append(box)
                    else:
                        survey["blocked"].append(box)
                elif kind == "halo":
                    survey["blocked"].append(tuple(map(float, words[1:5])))
                elif kind == "blockage":
                    box = tuple(map(float, words[2:6]))
                    survey["soft" if words[1] == "soft" else "blocked"].append(box)
                elif kind == "metal1":
                    survey["metal1"].append(tuple(map(float, words[1:5])))
                elif kind == "metal2":
                    survey["metal2"].append(tuple(map(float, words[1:5])))
                elif kind == "strap":
                    survey["straps"].append(tuple(map(float, words[1:5])))
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                sys.exit(f"plan: {path}:{number}: cannot read '{line.strip()}'")
    if "core" not in survey or not survey["rows"]:
        sys.exit(f"plan: {path} has no core or no rows")
    return survey


def subtract(segments, low, high):
    result = []
    for start, end in segments:
        if high <= start or low >= end:
            result.append((start, end))
            continue
        if low > start:
            result.append((start, low))
        if high < end:
            result.append((high, end))
    return result


# Free room in each row: what is neither a cell, a macro, its halo, a
# blockage, signal Metal1 nor under a TopMetal1 strap. Fill counts as free.
def free_rows(survey, soft_allowed):
    rows = []
    for x0, y0, x1, y1, orient in sorted(survey["rows"], key=lambda row: (row[1], row[0])):
        rows.append({"x0": x0, "y0": y0, "y1": y1, "orient": orient, "free": [(x0, x1)]})
    bands = {}
    for index, row in enumerate(rows):
        bands.setdefault(round(row["y0"], 3), []).append(index)
    row_height = rows[0]["y1"] - rows[0]["y0"]

    def rows_under(y_low, y_high):
        first = math.floor((y_low - rows[0]["y0"]) / row_height) - 1
        last = math.ceil((y_high - rows[0]["y0"]) / row_height) + 1
        for step in range(first, last + 1):
            key = round(rows[0]["y0"] + step * row_height, 3)
            for index in bands.get(key, []):
                yield rows[index]

    obstacles = [(box, 0.0, 0.0) for box in survey["blocked"]]
    if not soft_allowed:
        obstacles += [(box, 0.0, 0.0) for box in survey["soft"]]
    obstacles += [(box, STRAP_MARGIN, 0.0) for box in survey["straps"]]
    obstacles += [(box, METAL1_MARGIN, METAL1_MARGIN) for box in survey["metal1"]]
    for (x0, y0, x1, y1), margin_x, margin_y in obstacles:
        for row in rows_under(y0, y1):
            inner_low, inner_high = row["y0"] + RAIL, row["y1"] - RAIL
            if margin_y == 0.0:
                inner_low, inner_high = row["y0"] + 0.01, row["y1"] - 0.01
            if y1 + margin_y <= inner_low or y0 - margin_y >= inner_high:
                continue
            row["free"] = subtract(row["free"], x0 - margin_x, x1 + margin_x)

    # Whole sites only
    for row in rows:
        snapped = []
        for start, end in row["free"]:
            start = row["x0"] + math.ceil(round((start - row["x0"]) / SITE, 6)) * SITE
            end = row["x0"] + math.floor(round((end - row["x0"]) / SITE, 6)) * SITE
            if end - start >= SITE:
                snapped.append((round(start, 3), round(end, 3)))
        row["free"] = snapped
    return rows


class Planner:
    def __init__(self, survey, settings, level, masters, pins):
        self.pins = pins
        self.level = settings["levels"][level]
        self.window = settings["window_um"]
        self.group = settings["group"]
        self.masters = masters
        self.order = sorted(range(len(self.group)), key=lambda index: -masters[self.group[index][1]])
        rows = free_rows(survey, self.level["soft_blockages"])
        self.row_height = rows[0]["y1"] - rows[0]["y0"]
        self.bands = {}
        for row in rows:
            band = self.bands.setdefault(round(row["y0"], 3), {"orient": row["orient"], "free": []})
            band["free"].extend(row["free"])
        for band in self.bands.values():
            band["free"].sort()
            band["starts"] = [start for start, end in band["free"]]
        self.band_keys = sorted(self.bands)

        # Metal2 over each row, for the ways into the spare pins
        self.metal2 = {key: [] for key in self.band_keys}
        for x0, y0, x1, y1 in survey["metal2"]:
            first = bisect.bisect_left(self.band_keys, y0 - self.row_height - 1.0)
            for key in self.band_keys[first:]:
                if key > y1 + 1.0:
                    break
                if y1 + 1.0 > key and y0 - 1.0 < key + self.row_height:
                    self.metal2[key].append((x0, y0, x1, y1))
        for key in self.metal2:
            self.metal2[key].sort()
            self.metal2[key] = (self.metal2[key], [shape[0] for shape in self.metal2[key]],
                                max((shape[2] - shape[0] for shape in self.metal2[key]), default=0.0))
        self.cells = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, name)
                      for name, master, *box in survey["cells"]]
        self.core = survey["core"]
        self.bound = self.level["bound_um"]
        self.taken = []
        self.sites = []

    # First fit, widest cells first, rows nearest the window's middle first
    def pack(self, centre_x, centre_y):
        half = self.window / 2
        low_x, high_x = centre_x - half, centre_x + half
        low_y, high_y = centre_y - half, centre_y + half
        first = bisect.bisect_left(self.band_keys, low_y - 1e-6)
        keys = [key for key in self.band_keys[first:first + 12] if key + self.row_height <= high_y + 1e-6]
        if not keys:
            return None
        keys.sort(key=lambda key: abs(key + self.row_height / 2 - centre_y))
        room = []
        for key in keys:
            band = self.bands[key]
            index = max(0, bisect.bisect_right(band["starts"], low_x) - 1)
            for start, end in band["free"][index:]:
                if start >= high_x:
                    break
                start, end = max(start, low_x), min(end, high_x)
                start = round(math.ceil(round(start / SITE, 6)) * SITE, 3)
                if end - start >= SITE:
                    room.append([key, band["orient"], start, end])
        placed = []
        for index in self.order:
            name, master = self.group[index]
            width = self.masters[master]
            for slot in room:
                key, orient, start, end = slot
                while end - start + 1e-6 >= width and (self.collides(key, start, start + width)
                                                       or not self.accessible(master, start, key, orient)):
                    start = round(start + SITE, 3)
                if end - start + 1e-6 >= width:
                    placed.append((name, master, start, key, orient, width))
                    slot[2] = round(start + width, 3)
                    break
            else:
                return None
        return placed

    # Every input pin keeps a Metal2 track above it that no start wire or
    # via uses, so that the tie net reaches it without moving a start wire.
    def accessible(self, master, x, key, orient):
        shapes, starts, longest = self.metal2[key]
        height = self.row_height
        for rects in self.pins[master].values():
            reached = False
            widest = max(rects, key=lambda rect: (rect[2] - rect[0]) * (rect[3] - rect[1]))
            for rx0, ry0, rx1, ry1 in [widest]:
                if orient in ("MX", "FS"):
                    ry0, ry1 = height - ry1, height - ry0
                low_y, high_y = key + ry0, key + ry1
                track = math.ceil(round((x + rx0 + 0.1) / TRACK_X, 6)) * TRACK_X
                while track <= x + rx1 - 0.1 + 1e-6 and not reached:
                    low_x, high_x = track - ACCESS_HALF_WIDTH, track + ACCESS_HALF_WIDTH
                    first = bisect.bisect_left(starts, low_x - longest)
                    used = []
                    for sx0, sy0, sx1, sy1 in shapes[first:]:
                        if sx0 >= high_x:
                            break
                        if sx1 > low_x and sy1 > low_y - ACCESS_REACH and sy0 < high_y + ACCESS_REACH:
                            used.append((sy0, sy1))
                    # a free stretch of the column, as tall as a via and its
                    # spacing, centred on the pin
                    edge = low_y - ACCESS_REACH
                    for sy0, sy1 in sorted(used) + [(high_y + ACCESS_REACH, high_y + ACCESS_REACH)]:
                        if sy0 - edge >= 2 * ACCESS_REACH and edge + ACCESS_REACH <= high_y \
                                and sy0 - ACCESS_REACH >= low_y:
                            reached = True
                            break
                        edge = max(edge, sy1)
                    track += TRACK_X
                if reached:
                    break
            if not reached:
                return False
        return True

    def collides(self, y, start, end):
        for taken_y, taken_start, taken_end in self.taken:
            if taken_y == y and taken_start < end - 1e-6 and taken_end > start + 1e-6:
                return True
        return False

    # Windows that hold a whole group on the start layout
    def survey_sites(self, step_x, step_rows):
        core_x0, core_y0, core_x1, core_y1 = self.core
        y = core_y0 + self.window / 2
        while y < core_y1:
            x = core_x0 + self.window / 2
            while x < core_x1:
                if self.pack(x, y):
                    self.sites.append((x, y))
                x += step_x
            y += step_rows * self.row_height

    def place_near(self, target_x, target_y, reach, cover=None):
        candidates = [(abs(x - target_x) + abs(y - target_y), x, y) for x, y in self.sites
                      if abs(x - target_x) + abs(y - target_y) <= reach]
        for distance, x, y in sorted(candidates):
            placed = self.pack(x, y)
            if placed and cover:
                centre_x, centre_y = self.centre(placed)
                if abs(centre_x - cover[0]) + abs(centre_y - cover[1]) > self.bound:
                    continue
            if placed:
                return placed
        return None

    def commit(self, placed):
        for name, master, x, y, orient, width in placed:
            self.taken.append((y, x, round(x + width, 3)))

    def release(self, placed):
        for name, master, x, y, orient, width in placed:
            self.taken.remove((y, x, round(x + width, 3)))

    def centre(self, placed):
        low_x = min(cell[2] for cell in placed)
        high_x = max(cell[2] + cell[5] for cell in placed)
        low_y = min(cell[3] for cell in placed)
        high_y = max(cell[3] for cell in placed) + self.row_height
        return (low_x + high_x) / 2, (low_y + high_y) / 2

    def distances(self, centres, cells):
        return [min((abs(x - cx) + abs(y - cy) for cx, cy in centres), default=math.inf)
                for x, y, name in cells]

    # Cells that no window on the start layout can serve within the bound
    def out_of_reach(self):
        result = []
        for cell, distance in zip(self.cells, self.distances(self.sites, self.cells)):
            if distance > self.bound + 1e-6:
                result.append(cell)
        return result

    def lattice(self, offset_x, offset_y):
        core_x0, core_y0, core_x1, core_y1 = self.core
        pitch_x, pitch_y = self.level["column_pitch_um"], self.level["row_pitch_um"]
        points = []
        row = 0
        y = core_y0 + offset_y
        while y < core_y1:
            x = core_x0 + offset_x + (pitch_x / 2 if row % 2 else 0.0)
            x -= pitch_x * math.floor((x - core_x0) / pitch_x)
            while x < core_x1:
                points.append((x, y))
                x += pitch_x
            y += pitch_y
            row += 1
        return points

    def plan(self, offset_x, offset_y, reachable):
        self.taken = []
        groups = []

        # Lattice points that are nearest to some logic
        points = self.lattice(offset_x, offset_y)
        owners = {}
        for x, y, name in reachable:
            nearest = min(range(len(points)), key=lambda index: abs(x - points[index][0]) + abs(y - points[index][1]))
            owners.setdefault(nearest, []).append((x, y))
        for index in sorted(owners):
            target_x, target_y = points[index]
            placed = self.place_near(target_x, target_y, self.bound / 3)
            if placed is None:
                cells = owners[index]
                target_x = sum(cell[0] for cell in cells) / len(cells)
                target_y = sum(cell[1] for cell in cells) / len(cells)
                placed = self.place_near(target_x, target_y, self.bound / 2)
            if placed is None:
                continue
            self.commit(placed)
            groups.append({"placed": placed, "kind": "lattice"})

        # Extra groups where the lattice left logic out of reach
        while True:
            centres = [self.centre(group["placed"]) for group in groups]
            uncovered = [cell for cell, distance in zip(reachable, self.distances(centres, reachable))
                         if distance > self.bound + 1e-6]
            if not uncovered:
                break
            best = None
            for x, y, name in uncovered[:: max(1, len(uncovered) // 200)]:
                count = sum(1 for other_x, other_y, _ in uncovered
                            if abs(other_x - x) + abs(other_y - y) <= self.bound * 0.8)
                if best is None or count > best[0]:
                    best = (count, x, y)
            placed = self.place_near(best[1], best[2], self.bound / 4, (best[1], best[2]))
            if placed is None:
                placed = self.place_near(best[1], best[2], self.bound, (best[1], best[2]))
            if placed is None:
                # The windows near this cell went to other groups
                reachable = [cell for cell in reachable if (cell[0], cell[1]) != (best[1], best[2])]
                continue
            self.commit(placed)
            groups.append({"placed": placed, "kind": "extra"})

        # Groups that no logic needs
        for group in sorted(groups, key=lambda group: group["kind"] == "lattice"):
            rest = [other for other in groups if other is not group]
            centres = [self.centre(other["placed"]) for other in rest]
            if max(self.distances(centres, reachable), default=0.0) <= self.bound + 1e-6:
                groups = rest
                self.release(group["placed"])
        return groups


# Pins that the tie net reaches: inputs, and the tielo's output
def read_pins(lef_path, names):
    pins = {name: {} for name in names}
    master = pin = None
    direction = layer = None
    with open(lef_path) as file:
        for line in file:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1] if words[1] in names else None
            elif master and words[0] == "PIN":
                pin, direction, layer = words[1], None, None
            elif master and pin and words[0] == "DIRECTION":
                direction = words[1]
            elif master and pin and words[0] == "LAYER":
                layer = words[1]
            elif master and pin and words[0] == "RECT" and layer == "Metal1" \
                    and master != "sg13g2_antennanp" and (direction == "INPUT" or master == "sg13g2_tielo"):
                pins[master].setdefault(pin, []).append(tuple(map(float, words[1:5])))
            elif master and pin and words[:2] == ["END", pin]:
                pin = None
    return pins


def read_masters(lef_path, names):
    widths = {}
    current = None
    with open(lef_path) as file:
        for line in file:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                current = words[1]
            elif current in names and words[:1] == ["SIZE"]:
                widths[current] = float(words[1])
    missing = set(names) - set(widths)
    if missing:
        sys.exit(f"plan: no size for {sorted(missing)} in {lef_path}")
    return widths


def main():
    parser = argparse.ArgumentParser(description="Place spare groups on a routed level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--phases", type=int, default=4)
    parser.add_argument("survey")
    parser.add_argument("plan")
    parser.add_argument("report")
    args = parser.parse_args()

    with open(args.settings) as file:
        settings = json.load(file)
    survey = read_survey(args.survey)
    masters = read_masters(args.lef, {master for name, master in settings["group"]})
    pins = read_pins(args.lef, set(masters))
    planner = Planner(survey, settings, args.level, masters, pins)
    level = settings["levels"][args.level]
    planner.survey_sites(level["survey_step_sites"] * SITE, level["survey_step_rows"])
    far = planner.out_of_reach()
    far_names = {cell[2] for cell in far}
    reachable = [cell for cell in planner.cells if cell[2] not in far_names]

    # Lattice phase with the fewest groups, then the least worst distance
    best = None
    trials = []
    for step_y in range(args.phases):
        for step_x in range(args.phases):
            offset_x = level["column_pitch_um"] * step_x / args.phases
            offset_y = level["row_pitch_um"] * step_y / args.phases
            groups = planner.plan(offset_x, offset_y, reachable)
            if groups is None:
                trials.append((offset_x, offset_y, None, None))
                continue
            centres = [planner.centre(group["placed"]) for group in groups]
            distances = planner.distances(centres, planner.cells)
            over = sum(1 for distance in distances if distance > level["bound_um"] + 1e-6)
            worst = max(planner.distances(centres, reachable))
            trials.append((offset_x, offset_y, len(groups), worst))
            key = (over, len(groups), worst)
            if best is None or key < best[0]:
                best = (key, offset_x, offset_y, groups)
    if best is None:
        sys.exit("plan: no lattice phase places every group")
    key, offset_x, offset_y, groups = best

    # Groups numbered row by row from the south-west
    centres = {id(group): planner.centre(group["placed"]) for group in groups}
    groups.sort(key=lambda group: (round(centres[id(group)][1] / 50), centres[id(group)][0]))
    cells = len(planner.cells)
    spares = len(groups) * len(settings["group"])
    distances = planner.distances([centres[id(group)] for group in groups], planner.cells)
    worst = max(distances)
    worst_cell = planner.cells[distances.index(worst)]
    over = [(cell, distance) for cell, distance in zip(planner.cells, distances) if distance > level["bound_um"] + 1e-6]

    with open(args.plan, "w") as file:
        file.write(f"# Spare groups of {args.level}, generated by eco/spares/plan.py\n")
        for number, group in enumerate(groups, 1):
            for name, master, x, y, orient, width in group["placed"]:
                file.write(f"spare_g{number}_{name} {master} {x:.3f} {y:.3f} {orient}\n")

    lines = [
        f"Spare plan of {args.level}, generated by eco/spares/plan.py from {args.survey}",
        "",
        f"lattice          rows {level['row_pitch_um']:.0f} um apart, groups {level['column_pitch_um']:.0f} um apart, alternate rows offset by half",
        f"phase            x {offset_x:.1f} um, y {offset_y:.1f} um from the core's lower left corner",
        f"groups           {len(groups)} ({sum(1 for group in groups if group['kind'] == 'lattice')} on the lattice, "
        f"{sum(1 for group in groups if group['kind'] == 'extra')} added where the lattice left logic out of reach)",
        f"spare cells      {spares}",
        f"placed cells     {cells} at the start, fill aside",
        f"share            {100.0 * spares / cells:.2f}% of the start's placed cells (limit {100.0 * level['max_share']:.1f}%)",
        f"worst distance   {worst:.1f} um at {worst_cell[2]} (bound {level['bound_um']:.0f} um)",
        f"over the bound   {len(over)} cells, of which {len(far)} have no window of free sites with open pins within the bound",
    ]
    for (x, y, name), distance in over:
        lines.append(f"  {name:24s} at {x:8.2f} {y:8.2f}: nearest group {distance:6.1f} um")
    lines += ["", "Phases tried (x um, y um, groups, worst distance um over the reachable cells):"]
    for offset_x_tried, offset_y_tried, count, worst_tried in trials:
        lines.append(f"  {offset_x_tried:7.1f} {offset_y_tried:7.1f} "
                     + (f"{count:4d} {worst_tried:7.1f}" if count is not None else "  no plan"))
    lines += ["", "Groups (number, kind, centre x um, centre y um):"]
    for number, group in enumerate(groups, 1):
        centre = centres[id(group)]
        lines.append(f"  {number:3d} {group['kind']:8s} {centre[0]:8.1f} {centre[1]:8.1f}")
    with open(args.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines[:10 + len(over)]))

    if spares > level["max_share"] * cells:
        print(f"plan: {args.level} needs more spares than its amount allows", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
