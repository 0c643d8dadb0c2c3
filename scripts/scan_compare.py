#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_compare.py
# Traced scan chain order against the stitched order
# ----------------------------------------------------------------------

import argparse
import sys

from scan_shift import ScanError, read_chains

# Differences reported for each chain before its count alone
SHOWN = 3


def compare(traced, stitched):
    problems = []
    if any(chain["table"] is None for chain in traced.values()):
        problems.append("the traced order has no chain table")
    if sorted(traced) != sorted(stitched):
        problems.append(f"chains {sorted(traced)} traced, {sorted(stitched)} stitched")
    for index in sorted(set(traced) & set(stitched)):
        mine, theirs = traced[index], stitched[index]
        for end in ("in", "out"):
            if mine[end] != theirs[end]:
                problems.append(f"chain {index}: traced to scan_{end}[{mine[end]}], "
                                f"stitched to scan_{end}[{theirs[end]}]")
        if mine["inverted"] != theirs["inverted"]:
            problems.append(f"chain {index}: scan_out inverted {mine['inverted']} traced, "
                            f"{theirs['inverted']} stitched")
        if len(mine["flops"]) != len(theirs["flops"]):
            problems.append(f"chain {index}: {len(mine['flops'])} flops traced, "
                            f"{len(theirs['flops'])} stitched")
        differences = [(position, first, second)
                       for position, (first, second) in enumerate(zip(mine["flops"], theirs["flops"]))
                       if first != second]
        for position, first, second in differences[:SHOWN]:
            problems.append(f"chain {index} position {position}: traced {first[0]} inverted {first[1]}, "
                            f"stitched {second[0]} inverted {second[1]}")
        if len(differences) > SHOWN:
            problems.append(f"chain {index}: {len(differences)} positions differ in all")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Compare a traced scan chain order with the stitched one.")
    parser.add_argument("traced", help="order traced through the database")
    parser.add_argument("stitched", help="order written when the chains were stitched")
    args = parser.parse_args()

    try:
        traced = read_chains(args.traced)
        stitched = read_chains(args.stitched)
    except (OSError, ScanError) as error:
        print(f"scan_compare: ERROR {error}")
        return 2

    problems = compare(traced, stitched)
    for problem in problems:
        print(f"scan_compare: FAIL {problem}")
    if problems:
        return 1
    flops = sum(len(chain["flops"]) for chain in traced.values())
    print(f"scan_compare: PASS {len(traced)} chains, {flops} flops in the stitched order and polarity")
    return 0


if __name__ == "__main__":
    sys.exit(main())
