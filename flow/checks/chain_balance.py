#!/usr/bin/env python3
# ==============================================================================
# chain_balance.py
# Scan chain lengths of the routed top and partition
# ==============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("top_report", metavar="TOP_CHAINS", help="the top's chain report of its last stage")
parser.add_argument("partition_report", metavar="PARTITION_CHAINS", help="the partition's chain report")
parser.add_argument("report", metavar="REPORT")
parser.add_argument("--chains", type=int, required=True, help="chains at the top")
parser.add_argument("--partition-chains", type=int, required=True, help="chains of one partition")
parser.add_argument("--spread", type=float, required=True, help="largest spread in percent of the shortest")
args = parser.parse_args()

lines = [f"chain check of {args.top_report} and {args.partition_report}",
         f"{args.chains} chains at the top, {args.partition_chains} a partition, spread at most {args.spread:g}%"]
faults = []


def read(path):
    try:
        with open(path) as source:
            return source.read().splitlines()
    except OSError as error:
        faults.append(str(error))
        return []


# Rows of chain index, flops and lockup latches, each chain once
def rows(text, expected, where):
    found = {}
    for line in text:
        match = re.match(r"^(\d+)\s+(\d+)\s+(\d+)\s", line)
        if match:
            chain, flops, latches = (int(group) for group in match.groups())
            if chain in found:
                faults.append(f"{where}: chain {chain} listed twice")
            found[chain] = (flops, latches)
    if sorted(found) != list(range(expected)):
        faults.append(f"{where}: chains {sorted(found)}, expected 0 to {expected - 1}")
    return found


def spread(found, where):
    lengths = [flops for flops, _ in found.values()]
    if not lengths or min(lengths) <= 0:
        faults.append(f"{where}: no chain with flops")
        return
    shortest, longest = min(lengths), max(lengths)
    value = 100.0 * (longest - shortest) / shortest
    lines.append(f"{where}: {len(lengths)} chains of {shortest} to {longest} flops, spread {value:.2f}%")
    if value > args.spread:
        faults.append(f"{where}: spread {value:.2f}% over {args.spread:g}%")

    # A chain enters a partition or leaves one through a lockup latch
    unlatched = [chain for chain, (_, latches) in sorted(found.items()) if latches < 1]
    if unlatched:
        faults.append(f"{where}: chains {unlatched} without a lockup latch")


# ------------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------------

partition_text = read(args.partition_report)
partition = rows(partition_text, args.partition_chains, "partition")
spread(partition, "partition")
totals = [line for line in partition_text if line.startswith("scan flops")]
match = re.match(r"scan flops (\d+), in chains (\d+)", totals[0]) if len(totals) == 1 else None
if not match:
    faults.append("partition: no line of scan flops and flops in chains")
elif match.group(1) != match.group(2) or int(match.group(2)) != sum(flops for flops, _ in partition.values()):
    faults.append(f"partition: {match.group(1)} scan flops, {match.group(2)} in chains, "
                  f"{sum(flops for flops, _ in partition.values())} in the rows")

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

# The top counts each partition chain at the length that its stitch gave; it
# must be the routed partition's.
top_text = read(args.top_report)
top = rows(top_text, args.chains, "top")
spread(top, "top")
counted = [line for line in top_text if line.startswith("partition chains:")]
match = re.match(r"partition chains: ([\d ]+?) \(", counted[0]) if len(counted) == 1 else None
if not match:
    faults.append("top: no line of the partition chains that it counted")
else:
    lengths = [int(word) for word in match.group(1).split()]
    routed = [partition[chain][0] for chain in sorted(partition)]
    if lengths != routed:
        faults.append(f"top: counts partition chains of {lengths}, the partition has {routed}")

verdict = "FAIL" if faults else "PASS"
lines.extend(f"  {fault}" for fault in faults)
lines.append(f"{verdict} chain balance")
text = "\n".join(lines) + "\n"
sys.stdout.write(text)
with open(args.report, "w") as target:
    target.write(text)
sys.exit(1 if faults else 0)
