#!/usr/bin/env python3
# ----------------------------------------------------------------------
# hold_spread.py
# Hold slack of two extractions compared by endpoint
# ----------------------------------------------------------------------

"""Compares the hold slacks that two extractions of one layout give at
each endpoint, as written by flow/hold_spread.tcl, and reports how far
the second reads below the first."""

import argparse
import statistics
import sys
from pathlib import Path


def read(path):
    if not path.is_file() or path.stat().st_size == 0:
        sys.exit(f"hold_spread: {path} is missing or empty")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            slacks[fields[0]] = float(fields[1])
        except (IndexError, ValueError):
            sys.exit(f"hold_spread: {path}:{number} cannot be read: {line!r}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("MODE", "FLOW", "SIGNOFF"),
                        help="a mode with the flow's and the sign-off's slack files")
    parser.add_argument("--margin", type=float, required=True, help="the repair's margin in ps")
    parser.add_argument("--target", type=float, required=True, help="the hold slack that sign-off must read, in ps")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    lines = []
    room = args.margin - args.target
    for mode, flow_file, signoff_file in args.pair:
        flow = read(Path(flow_file))
        signoff = read(Path(signoff_file))
        common = sorted(set(flow) & set(signoff))
        # The repair after routing buffers register pins only, so ports are
        # held to the target on the sign-off's extraction instead.
        pins = [name for name in common if "/" in name]
        ports = [name for name in common if "/" not in name]
        if not pins:
            sys.exit(f"hold_spread: {mode}: no register endpoint in both files")
        spread = [signoff[name] - flow[name] for name in pins]
        low = min(zip(spread, pins))
        lines.append(f"hold spread: {mode}: {len(pins)} register endpoints, sign-off less flow {min(spread):+.1f} to "
                     f"{max(spread):+.1f} ps (median {statistics.median(spread):+.1f}), lowest at {low[1]}")
        near = [(signoff[name] - flow[name], name) for name in pins if signoff[name] < args.margin]
        if near:
            worst = min(near)
            lines.append(f"hold spread: {mode}: {len(near)} register endpoints under {args.margin:g} ps on the "
                         f"sign-off's extraction, worst {worst[0]:+.1f} ps at {worst[1]}")
        if -min(spread) > room:
            lines.append(f"hold spread: {mode}: FAIL the sign-off reads up to {-min(spread):.1f} ps below the flow, "
                         f"more than the {room:g} ps between the margin and the target")
        if ports:
            port_spread = [signoff[name] - flow[name] for name in ports]
            lowest = min((signoff[name], name) for name in ports)
            lines.append(f"hold spread: {mode}: {len(ports)} ports, sign-off less flow {min(port_spread):+.1f} to "
                         f"{max(port_spread):+.1f} ps, lowest sign-off slack {lowest[0]:.1f} ps at {lowest[1]}")
            if lowest[0] < args.target:
                lines.append(f"hold spread: {mode}: FAIL port {lowest[1]} has {lowest[0]:.1f} ps on the sign-off's "
                             f"extraction, under the target of {args.target:g} ps")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if any("FAIL" in line for line in lines):
        sys.exit(1)


if __name__ == "__main__":
    main()
