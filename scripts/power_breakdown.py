#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_breakdown.py
# Workload power by unit, clock network and cell class
# ----------------------------------------------------------------------

"""Reads a sign-off run's power figures, its instance power table and its
activity, with the routed netlist for the clock structure, and writes the
breakdown as reStructuredText tables. Any missing input or section stops
it with an error."""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB)")
MACRO = re.compile(r"^fake")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*)\);\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]


def fail(text):
    print(f"power_breakdown: {text}", file=sys.stderr)
    sys.exit(1)


def read_figures(path):
    if not path.is_file():
        fail(f"{path} is missing")
    report = json.loads(path.read_text())
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        fail(f"{path} holds no passed power check")
    figures = power.get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail(f"{path} lacks the power figures {', '.join(missing)}")
    return {name: figures[name]["value"] for name in FIGURES}


def read_instances(path):
    if not path.is_file():
        fail(f"{path} is missing")
    rows = {}
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} has the header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number} cannot be read: {line!r}")
            name, cell = fields[:2]
            internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
            rows[name] = (cell, internal, switching, leakage, total)
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_activity(path):
    if not path.is_file():
        fail(f"{path} is missing")
    activity = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        # The table ends with the loop that applies it
        if line.startswith("foreach {objects setter}"):
            break
        match = ACTIVITY.match(line)
        if not match:
            fail(f"{path}:{number} cannot be read: {line!r}")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if "clk" not in activity:
        fail(f"{path} has no activity of clk")
    return activity


def read_netlist(path):
    """Cell, pins and nets of every instance of the flat netlist"""
    if not path.is_file():
        fail(f"{path} is missing")
    text = re.sub(r"//.*", "", path.read_text())
    body = text[text.find(");", text.find("module ")) + 2:text.rfind("endmodule")]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "wire", "assign", "inout"):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            fail(f"{path}: statement cannot be read: {statement[:80]!r}")
        cell, name, pins = match.groups()
        name = name.lstrip("\\")
        instances[name] = (cell, {pin: net.strip().lstrip("\\").strip() for pin, net in CONNECTION.findall(pins)})
    if not instances:
        fail(f"{path} holds no instance")
    return instances


def clock_sources(instances):
    """Clock gate or None (the free-running tree) behind every flop"""
    driver = {}
    for name, (cell, pins) in instances.items():
        if BUFFER.match(cell) and "Y" in pins:
            driver[pins["Y"]] = (name, "A")
        elif GATE.match(cell) and "GCLK" in pins:
            driver[pins["GCLK"]] = (name, None)
    source = {}
    for name, (cell, pins) in instances.items():
        if not FLOP.match(cell):
            continue
        net = pins.get("CLK")
        if net is None:
            fail(f"flop {name} has no clock pin in the netlist")
        seen = 0
        while net in driver:
            inst, pin = driver[net]
            if pin is None:
                source[name] = inst
                break
            net = instances[inst][1].get(pin)
            seen += 1
            if seen > 100:
                fail(f"the clock of {name} loops through buffers")
        else:
            source[name] = None
    return source


def group_of(name, cell):
    """Unit of an instance, or the class of a cell that the flow added at the top"""
    if name.startswith(("clkbuf", "clkload")) or name.endswith(("_clock_tap", "_clock_buffer")):
        return "clock tree"
    if "." in name and not name.startswith(("hold", "route_hold", "rebuffer")):
        return name.split(".")[0]
    if name.startswith(("hold", "route_hold")):
        return "hold buffers"
    if name.startswith(("FILLER", "TAP", "PHY_EDGE", "ANTENNA")):
        return "physical"
    return "other at the top"


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off output folder")
    parser.add_argument("--netlist", required=True, type=Path, help="routed netlist")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--json", type=Path, help="figures as JSON")
    parser.add_argument("--source", default="", help="the run that the figures come from, for the header")
    args = parser.parse_args()

    figures = read_figures(args.signoff / "report.json")
    rows = read_instances(args.signoff / "power" / "instances.tsv")
    activity = read_activity(args.signoff / "activity" / "activity.tcl")
    instances = read_netlist(args.netlist)
    clock_rate = activity["clk"][0] / 2.0

    listed = sum(row[4] for row in rows.values())
    fixed = figures["power_mw"] - listed
    if fixed < -0.01:
        fail(f"the instance table sums to {listed:.3f} mW, above the total {figures['power_mw']:.3f} mW")

    # Classes of cells
    classes = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    units = collections.defaultdict(float)
    for name, (cell, internal, switching, leakage, total) in rows.items():
        if MACRO.match(cell):
            kind = "macros (Liberty)"
        elif FLOP.match(cell):
            kind = "flip-flops"
        elif GATE.match(cell):
            kind = "clock gates"
        elif group_of(name, cell) == "clock tree":
            kind = "clock tree buffers"
        elif group_of(name, cell) == "hold buffers":
            kind = "hold buffers"
        elif BUFFER.match(cell):
            kind = "other buffers and inverters"
        elif group_of(name, cell) == "physical":
            kind = "physical cells"
        else:
            kind = "other logic"
        entry = classes[kind]
        entry[0] += 1
        entry[1] += total
        entry[2] += leakage
        units[group_of(name, cell)] += total

    # Macro clock pins and leakage
    macro_clock = 0.0
    macro_leakage = 0.0
    macro_rows = []
    for name, (cell, internal, switching, leakage, total) in sorted(rows.items()):
        if not MACRO.match(cell):
            continue
        pins = [pin for pin in ("clk", "rclk", "wclk") if f"{name}.{pin}" in activity]
        if not pins:
            fail(f"no clock activity for macro {name}")
        edges = [activity[f"{name}.{pin}"][0] / 2.0 / clock_rate for pin in pins]
        macro_leakage += leakage
        macro_rows.append((name, cell, " ".join(f"{pin} {edge:.3f}" for pin, edge in zip(pins, edges)),
                           f"{total:.3f}"))
        macro_clock += internal

    # Flops behind a gate and on the free-running tree
    source = clock_sources(instances)
    flops = {name: row for name, row in rows.items() if FLOP.match(row[0])}
    missing = [name for name in flops if name not in source]
    if missing:
        fail(f"{len(missing)} flops of the power table are not in the netlist, such as {missing[0]}")
    gated = [0, 0.0]
    free = [0, 0.0]
    for name, row in flops.items():
        entry = gated if source[name] else free
        entry[0] += 1
        entry[1] += row[4]

    # Clock pin energy of each flop cell, taken from free-running flops
    # whose data input does not move, and the flops' clock pins from it
    energy = collections.defaultdict(list)
    for name, row in flops.items():
        clock = activity.get(f"{name}.CLK")
        data = activity.get(f"{name}.D") or activity.get(f"{name}.SI")
        if clock is None or data is None:
            continue
        if source[name] is None and data[0] < 0.002 * clock[0]:
            energy[row[0]].append(row[1] / (clock[0] / 2.0))
    clock_pins = 0.0
    unknown = 0
    for name, row in flops.items():
        if not energy.get(row[0]):
            unknown += 1
            continue
        clock = activity.get(f"{name}.CLK", (0.0, 0.0))
        clock_pins += min(energy[row[0]]) * clock[0] / 2.0

    # Gates and how long each stays open
    open_rows = []
    for name, (cell, pins) in sorted(instances.items()):
        if not GATE.match(cell):
            continue
        rate = activity.get(f"{name}.GCLK")
        if rate is None:
            fail(f"no activity for the clock gate {name}")
        loads = sum(1 for flop, gate in source.items() if gate == name)
        open_rows.append((name.replace(".u_icg", ""), loads, rate[0] / 2.0 / clock_rate))

    # Threshold voltages
    vt = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in rows.items():
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
        if not match:
            continue
        entry = vt[{"R": "RVT", "L": "LVT", "SL": "SLVT"}[match.group(1)]]
        entry[0] += 1
        entry[1] += leakage
        entry[2] += total

    total = figures["power_mw"]
    share = lambda value: f"{100.0 * value / total:.1f}"
    out = [f".. Generated by scripts/power_breakdown.py from the sign-off output of {args.source or args.signoff}\n"]
    out.append(table("Sign-off figures (mW).", ["Figure", "mW", "Share %"],
                     [(name.replace("_mw", "").replace("_", " "), f"{figures[name]:.2f}", share(figures[name]))
                      for name in FIGURES if name.endswith("_mw")]))
    out.append(table("Cell classes (mW, from the instance table; the fixed macro figure is the total less the table).",
                     ["Class", "Cells", "mW", "Leakage mW", "Share %"],
                     [(kind, entry[0], f"{entry[1]:.2f}", f"{entry[2]:.3f}", share(entry[1]))
                      for kind, entry in sorted(classes.items(), key=lambda item: -item[1][1])]
                     + [("macros (fixed figure of the limits)", "", f"{fixed:.2f}", "", share(fixed))]))
    out.append(table("Units and top-level cell groups (mW).", ["Group", "mW", "Share %"],
                     [(name, f"{value:.2f}", share(value))
                      for name, value in sorted(units.items(), key=lambda item: -item[1]) if value >= 0.005]))
    clock_tree = classes["clock tree buffers"][1]
    clock_gates = classes["clock gates"][1]
    out.append(table("Clock network (mW). Flip-flop clock pins are estimated from the clock pin energy of "
                     "free-running flops whose data stays still.",
                     ["Part", "mW"],
                     [("tree buffers", f"{clock_tree:.2f}"), ("clock gates", f"{clock_gates:.2f}"),
                      ("flip-flop clock pins (estimate)", f"{clock_pins:.2f}"),
                      ("macros' internal power, nearly all at their clock pins", f"{macro_clock:.2f}")]))
    out.append(table("Flip-flops behind a clock gate and on the free-running tree.",
                     ["Clock", "Flops", "mW"],
                     [("behind a gate", gated[0], f"{gated[1]:.2f}"), ("free-running", free[0], f"{free[1]:.2f}")]))
    out.append(table("Threshold voltage (mW).", ["Cells", "Count", "Leakage mW", "Total mW"],
                     [(name, entry[0], f"{entry[1]:.4f}", f"{entry[2]:.2f}") for name, entry in sorted(vt.items())]
                     + [("macros", len(macro_rows), f"{macro_leakage:.3f}", "")]))
    out.append(table("Macros: clock edges reaching each clock pin per core clock edge, and power (mW).",
                     ["Macro", "Cell", "Edges", "mW"], macro_rows))
    out.append(table("Clock gates: flops behind each and the fraction of clock edges it passes.",
                     ["Gate", "Flops", "Open"], [(name, loads, f"{fraction:.3f}") for name, loads, fraction in open_rows]))
    if unknown:
        out.append(f"{unknown} flops have a cell without a free-running flop to estimate its clock pin energy.\n")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(out))
    if args.json:
        summary = dict(figures)
        summary.update({
            "fixed_macro_mw": fixed,
            "classes": {kind: {"cells": entry[0], "mw": entry[1], "leakage_mw": entry[2]}
                        for kind, entry in classes.items()},
            "units": dict(units),
            "clock_tree_mw": clock_tree, "clock_gates_mw": clock_gates,
            "flop_clock_pins_mw": clock_pins, "macro_clock_mw": macro_clock,
            "gated_flops": gated, "free_flops": free,
            "vt": {name: {"cells": entry[0], "leakage_mw": entry[1], "mw": entry[2]} for name, entry in vt.items()},
            "gates": len(open_rows),
        })
        args.json.write_text(json.dumps(summary, indent=1) + "\n")
    print(f"power_breakdown: {total:.2f} mW, {len(rows)} instances, {len(open_rows)} clock gates, "
          f"{gated[0]} gated and {free[0]} free-running flops -> {args.out}")


if __name__ == "__main__":
    main()
