#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_plant.py
# Netlist copy with one AND2 turned into an OR2
# ----------------------------------------------------------------------

import argparse
import re
import sys

from scan_capture_tb import (TOP, ScanError, cell_pins, check_test, read_cell_pins, read_chains, read_netlist,
                             read_patterns, select)

AND_CELL = re.compile(r"^AND2x2(_ASAP7_75t_[A-Z]+)$")
PASS_CELL = re.compile(r"^(BUF|HB)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+$")
INVERT_CELL = re.compile(r"^INV[A-Za-z0-9]*_ASAP7_75t_[A-Z]+$")
CLOCK_PORT = "clk"


def connectivity(instances, cells):
    drivers = {}
    loads = {}
    for name, instance in instances.items():
        try:
            pins = cell_pins(cells, instance["cell"])
        except ScanError:
            continue
        for pin, net in instance["pins"].items():
            if pins.get(pin) == "output":
                drivers[net] = (name, pin)
            elif pins.get(pin) == "input":
                loads.setdefault(net, []).append((name, pin))
    return drivers, loads


def trace_back(net, drivers, instances):
    """Driving instance and pin of a net through buffers and inverters, and the inversion."""
    inverted = 0
    for _ in range(64):
        if net not in drivers:
            return None, None, inverted
        name, pin = drivers[net]
        cell = instances[name]["cell"]
        if PASS_CELL.match(cell) or INVERT_CELL.match(cell):
            inverted ^= 1 if INVERT_CELL.match(cell) else 0
            net = instances[name]["pins"].get("A")
            continue
        return name, pin, inverted
    return None, None, inverted


def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy with one AND2x2 changed to OR2x2.")
    parser.add_argument("--patterns", required=True, help="pattern file")
    parser.add_argument("--chains", required=True, help="scan chain order file of the hand-off")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--cells", action="append", default=[], help="cell model file, for the pin directions")
    parser.add_argument("--sample", help="file of the pattern numbers to run")
    parser.add_argument("--spread", type=int, help="run this many patterns spread over the set")
    parser.add_argument("--minimum", type=int, default=1, help="fewest patterns run, or all where the set is smaller")
    parser.add_argument("--out", required=True, help="netlist copy to write")
    parser.add_argument("--report", required=True, help="the change and the bits that must show it")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        test = read_patterns(args.patterns)
        check_test(test, chains, TOP)
        sample = select(test, args.sample, args.spread, args.minimum)
        text, _, instances = read_netlist(args.netlist, TOP)
        cells = read_cell_pins(args.cells)
    except (OSError, ScanError) as error:
        print(f"scan_plant: ERROR {error}")
        return 2

    drivers, loads = connectivity(instances, cells)
    shifts = test["shifts"]
    flops = {}
    for index, chain in chains.items():
        for position, (name, inverted) in enumerate(chain["flops"]):
            flops[name] = (index, position, inverted, len(chain["flops"]))

    def loaded_qn(pattern, name):
        index, position, inverted, _ = flops[name]
        return 1 - (int(pattern["load"][index][shifts - 1 - position]) ^ inverted)

    # A captured value is certain only in a register whose clock comes
    # from clk through buffers and inverters alone, with no clock gate
    def clock_root(net):
        for _ in range(64):
            if net not in drivers:
                return net
            name, _ = drivers[net]
            if not (PASS_CELL.match(instances[name]["cell"]) or INVERT_CELL.match(instances[name]["cell"])):
                return None
            net = instances[name]["pins"].get("A")
        return None

    # Candidates: an AND2x2 that drives the D pin of a chain register and
    # whose inputs are chain registers' QN through buffers and inverters
    candidates = []
    for name, instance in sorted(instances.items()):
        match = AND_CELL.match(instance["cell"])
        if not match:
            continue
        sources = []
        for pin in ("A", "B"):
            source, source_pin, inverted = trace_back(instance["pins"].get(pin), drivers, instances)
            if source not in flops or source_pin != "QN":
                break
            sources.append((source, inverted))
        if len(sources) != 2:
            continue
        for load, pin in loads.get(instance["pins"].get("Y"), []):
            if pin != "D" or load not in flops or clock_root(instances[load]["pins"].get("CLK")) != CLOCK_PORT:
                continue
            index, position, _, length = flops[load]
            shown = []
            for pattern in sample:
                if pattern["pulses"] != 1 or pattern["unload"][index][length - 1 - position] == "X":
                    continue
                values = [loaded_qn(pattern, source) ^ inverted for source, inverted in sources]
                if values[0] != values[1]:
                    shown.append(pattern["number"])
            if shown:
                candidates.append((-len(shown), name, load, shown, match.group(1)))

    if not candidates:
        print("scan_plant: FAIL no AND2x2 in front of a chain register whose change a pattern of the sample must show")
        return 1
    _, name, register, shown, suffix = min(candidates)
    index, position, _, length = flops[register]
    cell = instances[name]["cell"]
    changed = f"OR2x2{suffix}"
    start = instances[name]["start"]
    head = text.index(cell, start)
    with open(args.out, "w") as out:
        out.write(text[:head] + changed + text[head + len(cell):])

    with open(args.report, "w") as out:
        out.write(f"instance  {name}\n")
        out.write(f"cell      {cell} changed to {changed}\n")
        out.write(f"register  {register}, chain {index} position {position}, unload bit {length - 1 - position}\n")
        out.write(f"patterns  {len(shown)} of the {len(sample)} run must show it: "
                  f"{' '.join(str(number) for number in shown[:20])}{' ...' if len(shown) > 20 else ''}\n")
        out.write(f"chosen of {len(candidates)} candidates, by patterns that show it, then by name\n")
    print(f"scan_plant: {name} changed from {cell} to {changed}; {register} must differ in {len(shown)} patterns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
