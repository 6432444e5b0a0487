#!/usr/bin/env python3
# ==============================================================================
# same_build.py
# Layout outputs of two builds compared file by file
# ==============================================================================

import argparse
import os
import struct
import sys

KINDS = (".v", ".def", ".spef", ".lib", ".lef", ".gds")

# GDS records whose twelve 2-byte fields are dates: BGNLIB and BGNSTR
DATED = {0x0102, 0x0502}


def gds_without_dates(path):
    data = bytearray(open(path, "rb").read())
    at = 0
    while at + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[at:at + 4])
        if length < 4:
            raise ValueError(f"{path}: record of length {length} at byte {at}")
        if kind in DATED:
            data[at + 4:at + length] = bytes(length - 4)
        at += length
    if at != len(data):
        raise ValueError(f"{path}: the last record runs past the end")
    return bytes(data)


def same(reference, candidate):
    if reference.endswith(".gds"):
        return gds_without_dates(reference) == gds_without_dates(candidate)
    with open(reference, "rb") as a, open(candidate, "rb") as b:
        while True:
            left, right = a.read(1 << 20), b.read(1 << 20)
            if left != right:
                return False
            if not left:
                return True


def outputs(root, folders):
    found = []
    for folder in folders:
        for directory, names, files in os.walk(os.path.join(root, folder)):
            names[:] = sorted(name for name in names if name not in ("logs", "reports", "src", "equiv", "trial"))
            for name in sorted(files):
                if name.endswith(KINDS):
                    found.append(os.path.relpath(os.path.join(directory, name), root))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--folder", action="append", required=True, help="a level's folder under both builds")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    files = outputs(args.reference, args.folder)
    lines = []
    differ = missing = 0
    for name in files:
        candidate = os.path.join(args.candidate, name)
        if not os.path.exists(candidate):
            lines.append(f"MISSING  {name}")
            missing += 1
            continue
        try:
            equal = same(os.path.join(args.reference, name), candidate)
        except (OSError, ValueError) as error:
            lines.append(f"UNREAD   {name}: {error}")
            differ += 1
            continue
        lines.append(f"{'same' if equal else 'DIFFERS':<8} {name}")
        differ += not equal
    for name in sorted(set(outputs(args.candidate, args.folder)) - set(files)):
        lines.append(f"NEW      {name}")
    if not files:
        lines.append("no output files found under the reference's folders")
        differ += 1
    verdict = (f"same build: {len(files) - differ - missing} of {len(files)} files the same"
               + (f", {differ} differ, {missing} missing" if differ or missing else ""))
    lines.append(verdict)
    with open(args.report, "w") as target:
        target.write("\n".join(lines) + "\n")
    print(verdict)
    return 1 if differ or missing else 0


if __name__ == "__main__":
    sys.exit(main())
