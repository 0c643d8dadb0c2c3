#!/usr/bin/env python3
# ----------------------------------------------------------------------
# lp_left_out.py
# Points left out of the lp proof against release 1.0
# ----------------------------------------------------------------------

import argparse
import fnmatch
import json
import os
import re
import sys
from collections import Counter

# The derivative differs from release 1.0 at these macro pins by design.
# Each group names the points at which the whole design must differ, as
# the pins themselves or the registers that alone drive them.
GROUPS = [
    {
        "name": "clock",
        "points": "macro clock pins",
        "pins": [("u_bank*.u_ram_*.u_macro", "clk"), ("*.u_macro", "rclk"), ("*.u_macro", "wclk")],
        "registers": [],
        "reason": "The macro's clock is gated by its access enable, where release 1.0 "
                  "clocks it every cycle. The macro does nothing in a cycle without an access.",
    },
    {
        "name": "write",
        "points": "stack and FIFO write address and data pins",
        "pins": [("u_queue.u_stack_ram.u_macro", "waddr_in"), ("u_queue.u_stack_ram.u_macro", "wdata_in"),
                 ("u_queue.u_fifo_ram.u_macro", "waddr_in"), ("u_queue.u_fifo_ram.u_macro", "wdata_in")],
        "registers": ["u_queue.stk_waddr_q", "u_queue.stk_wdata_q",
                      "u_queue.fifo_waddr_q", "u_queue.fifo_wdata_q"],
        "reason": "Their registers load only on a write, where release 1.0 loads them every "
                  "cycle. The macro reads them only in the write that follows a load.",
    },
]

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_]\w*)[ \t]*\((.*?)\);", re.M | re.S)
DECLARATION = re.compile(r"^\s*(?:wire|input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", re.M)
CONSTANT = re.compile(r"^(\d+)'[bhdo]")
SELECT = re.compile(r"^(\\\S+|\w+)\s*\[(\d+)(?::(\d+))?\]$")


class CheckError(Exception):
    pass


def plain(name):
    return name.strip().lstrip("\\")


def unit(name):
    return name.split(".")[0]


# ----------------------------------------------------------------------
# Macro pins left open
# ----------------------------------------------------------------------

def width(expression, widths):
    expression = expression.strip()
    if not expression:
        return 0
    if expression.startswith("{"):
        return sum(width(item, widths) for item in expression.strip("{} ").split(","))
    constant = CONSTANT.match(expression)
    if constant:
        return int(constant.group(1))
    select = SELECT.match(expression)
    if select:
        high, low = int(select.group(2)), int(select.group(3) or select.group(2))
        return abs(high - low) + 1
    return widths.get(plain(expression), 1)


def open_pins(text):
    widths = {plain(match.group(3)): abs(int(match.group(1)) - int(match.group(2))) + 1
              for match in DECLARATION.finditer(text) if match.group(1)}
    opened = []
    used = Counter()

    def rewrite(match):
        name = plain(match.group(2))
        body = match.group(3)
        for group in GROUPS:
            for pattern, pin in group["pins"]:
                if not fnmatch.fnmatchcase(name, pattern):
                    continue
                connection = re.compile(r"\.%s\s*\(([^()]*)\)" % re.escape(pin))
                found = connection.search(body)
                if found and found.group(1).strip():
                    opened.append((group["name"], name, pin, width(found.group(1), widths)))
                    used[(pattern, pin)] += 1
                    body = body[:found.start()] + ".%s()" % pin + body[found.end():]
        return match.group(0)[:match.start(3) - match.start(0)] + body + ");"

    text = INSTANCE.sub(rewrite, text)
    unused = [f"{pattern}/{pin}" for group in GROUPS for pattern, pin in group["pins"] if not used[(pattern, pin)]]
    if unused:
        raise CheckError(f"no connected pin matches {', '.join(unused)}")
    return text, sorted(opened)


def command_open(args):
    lists = []
    for source, target in ((args.golden, args.golden_out), (args.candidate, args.candidate_out)):
        with open(source) as handle:
            text, opened = open_pins(handle.read())
        with open(target, "w") as handle:
            handle.write(text)
        lists.append(opened)
    if lists[0] != lists[1]:
        only = set(lists[0]) ^ set(lists[1])
        raise CheckError(f"the two designs open other pins: {sorted(only)[:8]}")

    with open(args.pins, "w") as handle:
        for group, name, pin, bits in lists[0]:
            handle.write(f"{group} {name} {pin} {bits}\n")
    print(f"lp_left_out: {len(lists[0])} pins, {sum(item[3] for item in lists[0])} bits left open in both designs")


# ----------------------------------------------------------------------
# Reports of the two jobs
# ----------------------------------------------------------------------

def read_pins(path):
    with open(path) as handle:
        return [(group, name, pin, int(bits)) for group, name, pin, bits in (line.split() for line in handle)]


def reference_registers(path):
    # Cells of the reference are numbered; their outputs carry the names
    with open(path) as handle:
        text = handle.read()
    names = {}
    for match in re.finditer(r"\)\s+(_\d+_)\s*\((.*?)\);", text, re.S):
        output = re.search(r"\.Q\(\s*(\\\S+|\w+)\s*\)", match.group(2))
        if output:
            names[match.group(1)] = plain(output.group(1))
    return names


def register_name(name, cells):
    match = re.match(r"^(_\d+_)(\[\d+\])?(.*)$", name)
    if match and match.group(1) in cells:
        return cells[match.group(1)] + (match.group(2) or "") + match.group(3)
    return name


def register_base(point):
    name = point.split(":")[0]
    return re.sub(r"\$\S*$", "", name)


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"{path}: {error}")


def group_of_point(point, pins):
    for group in GROUPS:
        for register in group["registers"]:
            if re.match(re.escape(register) + r"(\[\d+\])?(\$\S*)?:data$", point):
                return group["name"]
    for group, name, pin, bits in pins:
        if point == f"{name}.{pin}" or re.match(re.escape(f"{name}.{pin}") + r"\[\d+\]$", point):
            return group
    return None


def check_whole(whole, status, pins, cells, problems):
    if status != 1 or whole.get("exit_code") != 1:
        problems.append(f"the whole design ended with exit {status}, not 1 (a difference): "
                        f"{whole.get('verdict')} {whole.get('why', '')}".strip())
    diagnosis = whole.get("diagnosis") or {}
    failing = diagnosis.get("failing") or []
    if not failing:
        cause = "the report holds no diagnosis" if not diagnosis else "the diagnosis lists none"
        problems.append(f"the whole design ended without listing its differing points ({cause})")
    elif diagnosis.get("failing_found") != len(failing):
        problems.append(f"the whole design lists {len(failing)} of {diagnosis.get('failing_found')} differing points")

    found = Counter()
    registers = []
    for point in failing:
        candidate = point.get("candidate", "")
        group = group_of_point(candidate, pins)
        if group is None:
            problems.append(f"the whole design differs at {candidate}, which no group leaves out")
            continue
        found[group] += 1
        if group_of_point(register_name(point.get("golden", ""), cells), pins) != group:
            problems.append(f"{candidate} differs from {register_name(point.get('golden', ''), cells)}")
        if ":" in candidate:
            registers.append(register_base(candidate))

    opened = Counter()
    for group, name, pin, bits in pins:
        opened[group] += bits
    for group in GROUPS:
        name = group["name"]
        if found[name] != opened[name]:
            problems.append(f"{name}: the whole design differs at {found[name]} points, {opened[name]} bits are left open")
    return registers


def check_proof(whole, proof, status, pins, problems):
    if status != 0 or proof.get("exit_code") != 0 or proof.get("verdict") != "EQUIVALENT":
        problems.append(f"the proof ended with exit {status}: {proof.get('verdict')} {proof.get('why', '')}".strip())
    comparison = proof.get("comparison") or {}
    if comparison.get("compare_points_compared") != comparison.get("compare_points_comparable"):
        problems.append("the proof compared fewer points than it collected")

    bits = sum(item[3] for item in pins)
    whole_count = whole.get("counted") or {}
    proof_count = proof.get("counted") or {}
    if whole_count.get("box_pins_compared", 0) - bits != proof_count.get("box_pins_compared"):
        problems.append(f"the proof compared {proof_count.get('box_pins_compared')} macro pin bits, "
                        f"not {whole_count.get('box_pins_compared', 0)} less {bits}")
    if whole_count.get("outputs_compared") != proof_count.get("outputs_compared"):
        problems.append("the proof compared other outputs than the whole design")


def table(rows, headings):
    sizes = [max(len(str(row[column])) for row in rows + [headings]) for column in range(len(headings))]
    lines = []
    for row in [headings] + rows:
        cells = [str(value).rjust(size) if isinstance(value, int) else str(value).ljust(size)
                 for value, size in zip(row, sizes)]
        lines.append("  ".join(cells).rstrip())
    return lines


def ranges(names):
    bits = {}
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        bits.setdefault(base, []).append(bit)
    lines = []
    for base, found in sorted(bits.items()):
        numbers = sorted(bit for bit in found if bit is not None)
        spans = []
        for bit in numbers:
            if spans and bit == spans[-1][1] + 1:
                spans[-1][1] = bit
            else:
                spans.append([bit, bit])
        text = ",".join(f"{low}" if low == high else f"{low}:{high}" for low, high in spans)
        lines.append(f"{base}[{text}]" if numbers else base)
    return lines


def brief(text, size=120):
    text = str(text)
    return text if len(text) <= size else text[:size].rsplit(" ", 1)[0] + " ..."


def command_report(args):
    problems = []
    pins = read_pins(args.pins)
    cells = reference_registers(args.reference)
    whole = load(args.whole)
    proof = load(args.proof)
    registers = check_whole(whole, args.whole_status, pins, cells, problems)
    check_proof(whole, proof, args.proof_status, pins, problems)

    lines = [f"Derivative lp against release 1.0: {'FAIL' if problems else 'PASS'}", ""]
    lines += [f"Netlist    {os.path.normpath(args.netlist)}", f"Reference  {os.path.normpath(args.rtl)}", ""]
    lines += [f"Verdict    {proof.get('verdict')} (exit {proof.get('exit_code')}): {proof.get('claim') or proof.get('why')}"]
    golden = (proof.get("designs") or [{}])[0].get("compare_points", {})
    if problems:
        lines += ["Proved     nothing, for the problems listed at the end", ""]
    else:
        lines += [f"Proved     {(proof.get('comparison') or {}).get('compare_points_compared')} compare points: "
                  f"{golden.get('top_outputs')} output bits, {golden.get('other')} macro pin bits, "
                  f"{golden.get('sequential_inputs')} clock gate inputs", ""]

    # Points left out, by unit
    left = Counter()
    for group, name, pin, bits in pins:
        left[(unit(name), group)] += bits
    rows = [[name, group, bits] for (name, group), bits in sorted(left.items())]
    rows.append(["total", "", sum(left.values())])
    lines += ["Points left out: macro pins left open in both designs", ""]
    lines += table(rows, ["unit", "group", "bits"]) + [""]
    for group in GROUPS:
        lines.append(f"{group['name']}: {group['points']}. {group['reason']}")
    lines += ["An open pin is compared in no mode, so the memory test's values at these pins go unchecked too.", ""]

    # Registers that do not match, from the whole design
    unmatched = Counter()
    names = {}
    for base in registers:
        group = next(item["name"] for item in GROUPS if any(base.startswith(r) for r in item["registers"]))
        key = (unit(base), "both", f"loads only on a write ({group} group)")
        unmatched[key] += 1
        names.setdefault(key, []).append(base)
    for item in (whole.get("diagnosis") or {}).get("unmatched") or []:
        name = register_name(item.get("register", ""), cells)
        side = "lp netlist" if item.get("design") == "candidate" else "release 1.0"
        key = (unit(name), side, f"no partner ({item.get('cause')})")
        unmatched[key] += 1
        names.setdefault(key, []).append(name)
    rows = [[name, side, cause, count] for (name, side, cause), count in sorted(unmatched.items())]
    rows.append(["total", "", "", sum(unmatched.values())])
    lines += ["Registers and clock gates without an equal partner in the whole design", ""]
    lines += table(rows, ["unit", "design", "cause", "count"]) + [""]
    sides = {key[1] for key in unmatched}
    if "lp netlist" in sides:
        lines.append("The clock gates that the lp adds have no partner in release 1.0. "
                     "What the registers behind them drive is proved, the open pins aside.")
    if "release 1.0" in sides:
        lines.append("The release 1.0 registers without a partner are bits that nothing reads, "
                     "and the netlist holds none of them.")
    lines += [f"Names of the pins and registers: {os.path.normpath(args.names)}", ""]

    lines += [f"Hints      whole design: {brief(whole.get('hints'))}", f"           proof: {brief(proof.get('hints'))}"]
    if problems:
        lines += ["", "Problems"] + [f"  {problem}" for problem in problems]

    listing = ["Pins left open (group, instance, pin, bits)", ""]
    listing += [f"{group:6} {name} {pin} {bits}" for group, name, pin, bits in pins]
    for key in sorted(names):
        listing += ["", "Registers: %s, %s, %s" % key, ""] + ranges(names[key])

    with open(args.names, "w") as handle:
        handle.write("\n".join(listing) + "\n")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="Leave the lp's known differences out of its proof against release 1.0.")
    commands = parser.add_subparsers(dest="command", required=True)

    opening = commands.add_parser("open", help="copies of both designs with the left-out macro pins open")
    opening.add_argument("--pins", required=True, help="list of the pins left open")
    opening.add_argument("golden")
    opening.add_argument("golden_out")
    opening.add_argument("candidate")
    opening.add_argument("candidate_out")

    report = commands.add_parser("report", help="checks of both jobs, and the table of points left out")
    report.add_argument("--pins", required=True)
    report.add_argument("--reference", required=True, help="the reference, for its register names")
    report.add_argument("--whole", required=True)
    report.add_argument("--whole-status", type=int, required=True)
    report.add_argument("--proof", required=True)
    report.add_argument("--proof-status", type=int, required=True)
    report.add_argument("--netlist", default="")
    report.add_argument("--rtl", default="")
    report.add_argument("--out", required=True, help="the report")
    report.add_argument("--names", required=True, help="the names of the points and registers in it")

    args = parser.parse_args()
    try:
        if args.command == "open":
            command_open(args)
            return 0
        return command_report(args)
    except CheckError as error:
        print(f"lp_left_out: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
