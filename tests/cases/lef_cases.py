# ==============================================================================
# lef_cases.py
# Good and bad copies of the block abstract
# ==============================================================================

import argparse
import os
import re

import lef_check

# The pin that the moved copy takes from the south edge to the west edge
MOVED_PIN = "hit_data[3]"


def clip(lines):
    """Obstructions cut to the notched outline: the south half and the
    north-west quarter."""
    out = []
    inside_obs = False
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            inside_obs = True
        elif words[:1] == ["END"] and inside_obs:
            inside_obs = False
        if inside_obs and words[:1] == ["RECT"]:
            x1, y1, x2, y2 = (float(word) for word in words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            pieces = [(x1, y1, x2, min(y2, lef_check.NOTCH_Y)),
                      (x1, max(y1, lef_check.NOTCH_Y), min(x2, lef_check.NOTCH_X), y2)]
            for a, b, c, d in pieces:
                if c > a and d > b:
                    out.append("%sRECT  %.3f %.3f %.3f %.3f ;" % (indent, a, b, c, d))
            continue
        out.append(line)
    return out


def move_pin(lines, name):
    out = []
    inside = False
    moved = False
    for line in lines:
        words = line.split()
        if words[:2] == ["PIN", name]:
            inside = True
        elif words[:2] == ["END", name]:
            inside = False
        if inside and words[:1] == ["RECT"] and not moved:
            x1, y1, x2, y2 = (float(word) for word in words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            y = lef_check.NOTCH_Y + 500.0
            line = "%sRECT  0 %.3f %.3f %.3f ;" % (indent, y, y2 - y1, y + x2 - x1)
            moved = True
        out.append(line)
    if not moved:
        raise SystemExit("lef cases: no pin %s" % name)
    return out


def block_notch(lines):
    at = next(number for number, line in enumerate(lines) if line.split()[:1] == ["OBS"])
    x = (lef_check.NOTCH_X + lef_check.WIDTH) / 2
    y = (lef_check.NOTCH_Y + lef_check.HEIGHT) / 2
    return lines[:at + 1] + ["    LAYER Metal3 ;", "     RECT  %.3f %.3f %.3f %.3f ;" % (x, y, x + 10, y + 10)] + lines[at + 1:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("out_dir")
    parser.add_argument("--die-width", type=float, default=lef_check.WIDTH)
    args = parser.parse_args()
    lef_check.set_die(args.die_width)

    with open(args.lef) as handle:
        lines = handle.read().splitlines()
    if any(re.match(r"\s*(POLYGON|RECT\s+MASK)", line) for line in lines):
        raise SystemExit("lef cases: the abstract has shapes that these copies do not handle")

    os.makedirs(args.out_dir, exist_ok=True)
    good = clip(lines)
    cases = {
        "good": (good, "PASS", "PASS lef check"),
        "moved_pin": (move_pin(good, MOVED_PIN), "FAIL",
                      r"miss: %s: on west edge of the north-west quarter .*expected south edge" % re.escape(MOVED_PIN)),
        "notch_obstruction": (block_notch(good), "FAIL", r"miss: obstruction on Metal3 .* reaches into the notch"),
    }
    with open(os.path.join(args.out_dir, "expected.txt"), "w") as expected:
        for name, (text, verdict, finding) in cases.items():
            with open(os.path.join(args.out_dir, name + ".lef"), "w") as handle:
                handle.write("\n".join(text) + "\n")
            expected.write("%s\t%s\t%s\n" % (name, verdict, finding))


if __name__ == "__main__":
    main()
