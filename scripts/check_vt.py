#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_vt.py
# Standard cells by threshold voltage, SLVT share
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# Taps, fillers and decaps carry no logic and are not counted
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class VtError(Exception):
    pass


# ----------------------------------------------------------------------
# Cells of a DEF or a Verilog netlist
# ----------------------------------------------------------------------

def def_masters(path):
    masters = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                return masters
            elif inside and words[0] == "-":
                if len(words) < 3:
                    raise VtError(f"{path}: unparsed component: {line.strip()}")
                masters.append(words[2])
    raise VtError(f"{path}: no COMPONENTS section")


INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def verilog_masters(path):
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^\s*module\s", text, re.M):
        raise VtError(f"{path}: no module")
    return [match.group(1) for match in INSTANCE.finditer(text) if match.group(1) not in KEYWORDS]


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Count standard cells by threshold voltage and hold the SLVT share.")
    parser.add_argument("design", help="DEF or Verilog netlist")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent (default 25)")
    args = parser.parse_args()

    try:
        masters = def_masters(args.design) if args.design.endswith(".def") else verilog_masters(args.design)
    except (OSError, VtError) as error:
        print(f"check_vt: ERROR {error}")
        return 2

    counts = Counter()
    physical = 0
    other = 0
    for master in masters:
        match = SUFFIX.search(master)
        if not match:
            other += 1
        elif PHYSICAL.match(master):
            physical += 1
        else:
            counts[match.group(1)] += 1
    cells = sum(counts.values())
    if not cells:
        print(f"check_vt: ERROR {args.design}: no standard cells")
        return 2

    print(f"Standard cells of {args.design} by threshold voltage")
    print(f"{'flavour':<10}{'cells':>10}{'share':>10}")
    for suffix, name in FLAVOURS.items():
        print(f"{name:<10}{counts[suffix]:>10}{100.0 * counts[suffix] / cells:>9.1f}%")
    print(f"{'total':<10}{cells:>10}")
    print(f"not counted: {physical} taps, fillers and decaps, {other} other instances (macros)")

    share = 100.0 * counts["SL"] / cells
    if share > args.limit:
        print(f"check_vt: FAIL SLVT share {share:.1f}% is above {args.limit:g}%")
        return 1
    print(f"check_vt: pass, SLVT share {share:.1f}% (at most {args.limit:g}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
