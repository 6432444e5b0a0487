#!/usr/bin/env python3
# ==============================================================================
# mask_list.py
# Masks changed between two releases' top GDS
# ==============================================================================

import argparse
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# ------------------------------------------------------------------------------
# Layer classes
# ------------------------------------------------------------------------------

# The wiring stack, in mask order. Every other layer is base and must not
# change: a metal-only fix places, moves and removes no cell, so the marker
# and text layers (prBoundary, Recog, DigiBnd, TEXT) stay as well, and MIM,
# Vmim and Passiv are outside the fix too.
WIRING = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
          "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# Purposes of a wiring layer that make no mask shape. The kit's density deck
# takes a metal mask as drawing and filler less slit.
ANNOTATION = {"label", "pin", "text", "net", "boundary", "res", "nofill", "noqrc", "lvs",
              "iprobe", "diffprb"}

LAYER_PROPERTIES = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
SOURCE = re.compile(r"(\d+)/(\d+)(@\d+)?$")


class MaskError(Exception):
    pass


def read_layer_names(path):
    names = {}
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise MaskError(f"layer properties {path} not read: {error}")
    for entry in root.iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        match = SOURCE.match(source.strip()) if source else None
        if not name or not match:
            continue
        names[(int(match.group(1)), int(match.group(2)))] = name.strip()
    if not names:
        raise MaskError(f"layer properties {path} name no layer")
    return names


def kind_of(name):
    if name is None:
        return "unknown"
    layer, _, purpose = name.partition(".")
    if layer not in WIRING:
        return "base"
    return "label" if purpose in ANNOTATION else "mask"


# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------

def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MaskError(f"{path} not read: {str(error).splitlines()[0]}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise MaskError(f"{path} holds no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise MaskError(f"{path} holds {len(tops)} top cells, name one with --top")
        top = tops[0]
    return layout, top


# Placements of each cell below the top, arrays counted by member
def placements(layout, top):
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in counts:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + counts[index] * instance.size()
    return counts


# Shapes of each layer as drawn, flat, with a layer present where the top
# cell's hierarchy holds one.
def drawn_shapes(layout, top):
    counts = placements(layout, top)
    drawn = {}
    for index in layout.layer_indexes():
        total = sum(times * layout.cell(cell).shapes(index).size() for cell, times in counts.items())
        if total:
            info = layout.get_info(index)
            drawn[(info.layer, info.datatype)] = (index, total)
    return drawn


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

# Layouts are globals, so forked workers share them without reading the
# files again.
OLD = NEW = None


def shapes(side, source, store):
    _, top, drawn = side
    if source not in drawn:
        return db.Region(), db.Region()
    index = drawn[source][0]
    polygons = db.Region(top.begin_shapes_rec(index), store)
    texts = db.Texts(top.begin_shapes_rec(index), store)
    return polygons, texts.polygons(1, "string")


# Hierarchical (deep) mode, so each cell's shapes are compared once for all
# its placements. Texts become 2 dbu boxes that carry their string, and
# differ where the position or the string does.
def compare(source):
    started = time.time()
    store = db.DeepShapeStore()
    old_polygons, old_texts = shapes(OLD, source, store)
    new_polygons, new_texts = shapes(NEW, source, store)
    xor = old_polygons ^ new_polygons
    area = xor.area()

    # The store cuts polygons into pieces, so the count is taken flat.
    xor.flatten()
    same = db.Region.SamePropertiesConstraint
    texts = old_texts.not_(new_texts, same) + new_texts.not_(old_texts, same)
    dbu = OLD[0].dbu
    return {
        "source": source,
        "old": OLD[2][source][1] if source in OLD[2] else 0,
        "new": NEW[2][source][1] if source in NEW[2] else 0,
        "area": area * dbu * dbu,
        "shapes": xor.merged().count(),
        "texts": texts.count(),
        "seconds": time.time() - started,
    }


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def plural(count, noun):
    return f"{count:,} {noun}{'' if count == 1 else 's'}"


def count_text(side, value):
    return f"{value:,}" if side else "absent"


def table(rows, names):
    lines = [f"{'layer':<22}{'source':<9}{'kind':<8}{'old shapes':>13}{'new shapes':>13}"
             f"{'xor area um2':>15}{'xor polygons':>14}{'texts changed':>15}  changed"]
    for row in rows:
        source = row["source"]
        name = names.get(source, "unknown")
        lines.append(f"{name:<22}{f'{source[0]}/{source[1]}':<9}{row['kind']:<8}"
                     f"{count_text(row['in_old'], row['old']):>13}{count_text(row['in_new'], row['new']):>13}"
                     f"{row['area']:>15,.3f}{row['shapes']:>14,}{row['texts']:>15,}  "
                     f"{'yes' if row['changed'] else 'no'}")
    return lines


def main():
    global OLD, NEW
    parser = argparse.ArgumentParser()
    parser.add_argument("old_gds", metavar="OLD_GDS")
    parser.add_argument("new_gds", metavar="NEW_GDS")
    parser.add_argument("report_file", metavar="REPORT")
    parser.add_argument("--top", help="top cell, by default each file's only top cell")
    parser.add_argument("--layer-properties", default=LAYER_PROPERTIES, help="the kit's .lyp file")
    parser.add_argument("--jobs", type=int, default=4, help="layers compared at a time")
    args = parser.parse_args()

    started = time.time()
    lines = [f"mask list of {args.new_gds} against {args.old_gds}",
             f"layer names from {args.layer_properties}"]
    faults = []
    rows = []
    names = {}
    try:
        names = read_layer_names(args.layer_properties)
        old_layout, old_top = read_layout(args.old_gds, args.top)
        new_layout, new_top = read_layout(args.new_gds, args.top)
        if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
            raise MaskError(f"database units differ: {old_layout.dbu:g} and {new_layout.dbu:g} um")
        if old_top.name != new_top.name:
            raise MaskError(f"top cells differ: {old_top.name} and {new_top.name}")
        OLD = (old_layout, old_top, drawn_shapes(old_layout, old_top))
        NEW = (new_layout, new_top, drawn_shapes(new_layout, new_top))
    except MaskError as error:
        faults.append(f"reading: {error}")
    read_seconds = time.time() - started

    if not faults:
        lines.append(f"top cell {old_top.name}, {old_layout.cells():,} and {new_layout.cells():,} cells, "
                     f"{len(OLD[2])} and {len(NEW[2])} layers, read in {read_seconds:.1f} s")
        sources = sorted(set(OLD[2]) | set(NEW[2]))
        unknown = [source for source in sources if source not in names]
        for layer, datatype in unknown:
            faults.append(f"layer {layer}/{datatype} is not in the kit's layer properties")

        # Largest layers first, so the last worker does not start on one
        order = sorted(sources, key=lambda source: -max(side[2].get(source, (0, 0))[1] for side in (OLD, NEW)))
        context = multiprocessing.get_context("fork")
        try:
            with context.Pool(max(1, args.jobs)) as pool:
                results = {row["source"]: row for row in pool.imap_unordered(compare, order)}
        except (RuntimeError, OSError, MemoryError) as error:
            faults.append(f"comparison stopped: {str(error).splitlines()[0]}")
            sources = results = []
        for source in sources:
            row = results[source]
            row["kind"] = kind_of(names.get(source))
            row["in_old"], row["in_new"] = source in OLD[2], source in NEW[2]
            row["changed"] = row["in_old"] != row["in_new"] or row["shapes"] > 0 or row["texts"] > 0
            rows.append(row)

        compare_seconds = sum(row["seconds"] for row in rows)
        lines.append(f"compared in hierarchical mode, {args.jobs} layers at a time, "
                     f"{compare_seconds:.1f} s of work in all")
        lines.append("kinds: base is every layer outside Metal1 to TopMetal2 and their vias, markers and texts")
        lines.append("included; mask is a wiring layer's drawn shapes; label its pins, texts and markers")
        lines.append("")
        lines.extend(table(rows, names))
        lines.append("")

        if not any(row["kind"] == "base" and row["in_old"] and row["in_new"] for row in rows):
            faults.append("no base layer is drawn in both files")
        for row in rows:
            if row["kind"] == "base" and row["changed"]:
                name = names[row["source"]]
                if not row["in_old"] or not row["in_new"]:
                    faults.append(f"base layer {name} is in only one of the files")
                else:
                    faults.append(f"base layer {name} changed: {row['area']:,.3f} um2 in "
                                  f"{plural(row['shapes'], 'polygon')}, {plural(row['texts'], 'text')} changed")

    changed = {names[row["source"]].partition(".")[0] for row in rows if row["kind"] == "mask" and row["changed"]}
    masks = [layer for layer in WIRING if layer in changed]
    labels = sorted(names[row["source"]] for row in rows if row["kind"] == "label" and row["changed"])
    if rows:
        lines.append(f"masks to remake: {' '.join(masks) if masks else 'none'} "
                     f"({len(masks)} of {len(WIRING)} wiring masks)")
        if labels:
            lines.append(f"pin and text layers changed, no mask: {' '.join(labels)}")
    lines.extend(f"fault: {fault}" for fault in faults)
    lines.append(f"run time {time.time() - started:.1f} s")
    if faults:
        lines.append(f"FAIL mask list: {plural(len(faults), 'fault')}, {plural(len(masks), 'mask')} changed")
    else:
        lines.append(f"PASS mask list: base layers identical, {plural(len(masks), 'mask')} to remake")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    try:
        if os.path.dirname(args.report_file):
            os.makedirs(os.path.dirname(args.report_file), exist_ok=True)
        with open(args.report_file, "w") as target:
            target.write(text)
    except OSError as error:
        print(f"mask list: report not written: {error}")
        return 1
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
