#!/usr/bin/env python3
# ==============================================================================
# fixtures.py
# Bad testbench copy for the derivative's fault runs
# ==============================================================================

# The copy returns every superstrip unchanged from fault_free_ssid, so that
# the fault runs' hits and roads reach the faulted superstrips. A missing
# anchor stops the run, so a changed bench cannot leave the copy unlike this.

import json
import os
import sys

BENCH = "tb/hitorg_tb.sv"
FUNCTION = "  function automatic int fault_free_ssid(int layer, int ssid);\n"
END = "  endfunction\n"
BODY = "    return ssid;\n"


def die(message):
    sys.stderr.write("fixtures.py: " + message + "\n")
    sys.exit(1)


def fault_guard(src, out):
    with open(src) as handle:
        data = json.load(handle)
    files = data["bench"]["files"]
    benches = [path for path in files if path.endswith("/" + BENCH)]
    if len(benches) != 1:
        die(f"{src}: no single bench file ending in {BENCH}")
    bench = benches[0]

    # body of fault_free_ssid
    with open(bench) as handle:
        text = handle.read()
    if text.count(FUNCTION) != 1:
        die(f"{bench}: no single fault_free_ssid")
    start = text.index(FUNCTION) + len(FUNCTION)
    end = text.find(END, start)
    if end < 0:
        die(f"{bench}: fault_free_ssid not closed")
    if "ssid_faulted" not in text[start:end]:
        die(f"{bench}: fault_free_ssid does not read ssid_faulted")
    copy = os.path.join(out, BENCH)
    os.makedirs(os.path.dirname(copy), exist_ok=True)
    with open(copy, "w") as handle:
        handle.write(text[:start] + BODY + text[end:])

    # design file with the copy
    files[files.index(bench)] = copy
    with open(os.path.join(out, "design.json"), "w") as handle:
        json.dump(data, handle, indent=2)
        handle.write("\n")


def main(argv):
    if len(argv) == 4 and argv[1] == "fault-guard":
        fault_guard(argv[2], argv[3])
    else:
        die("usage: fault-guard DESIGN OUT")


if __name__ == "__main__":
    main(sys.argv)
