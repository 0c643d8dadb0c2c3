#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_views.py
# Timing models and mode constraints of two hand-offs
# ----------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
MODES = ("func", "shift", "mbist")
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError("unparsed Liberty text at offset %d: %r" % (position, text[position:position + 40]))
            return
        position = match.end()
        comment, string, symbol, continuation, word = match.groups()
        if comment or continuation:
            continue
        if string is not None:
            yield ("word", string[1:-1])
        elif symbol is not None:
            yield ("symbol", symbol)
        elif word is not None:
            yield ("word", word)


def parse_liberty(path):
    stream = list(tokens(Path(path).read_text()))
    index = 0
    root = Group("file", [])
    stack = [root]
    while index < len(stream):
        kind, value = stream[index]
        if kind == "symbol" and value == "}":
            stack.pop()
            index += 1
            continue
        if kind != "word":
            raise ValueError("%s: unexpected %r at token %d" % (path, value, index))
        name = value
        following = stream[index + 1][1] if index + 1 < len(stream) else None
        if following == ":":
            end = index + 2
            words = []
            while stream[end][1] != ";":
                words.append(stream[end][1])
                end += 1
            stack[-1].attrs[name] = " ".join(words)
            index = end + 1
        elif following == "(":
            end = index + 2
            args = []
            while stream[end][1] != ")":
                if stream[end][0] == "word":
                    args.append(stream[end][1])
                end += 1
            end += 1
            if end < len(stream) and stream[end][1] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 1
            else:
                stack[-1].attrs[name] = args
                index = end + 1 if end < len(stream) and stream[end][1] == ";" else end
        else:
            raise ValueError("%s: unexpected word %r at token %d" % (path, name, index))
    if len(stack) != 1:
        raise ValueError("%s: %d groups left open" % (path, len(stack) - 1))
    return root


def table_values(group):
    values = group.attrs.get("values")
    if not values:
        raise ValueError("table %s(%s) without values" % (group.kind, ",".join(group.args)))
    return [float(number) for row in values for number in row.split(",")]


def first_value(group):
    values = group.attrs.get("values")
    if not values:
        raise ValueError("table %s(%s) without values" % (group.kind, ",".join(group.args)))
    return float(values[0].split(",")[0])


# Arcs of a model: (pin, related pin, timing type, early or late) to the
# figures that the integration notes quote
def model_arcs(path):
    library = parse_liberty(path)
    cells = [cell for group in library.groups for cell in group.find("cell")]
    if len(cells) != 1:
        raise ValueError("%s: %d cells, expected one" % (path, len(cells)))
    pins = {}
    for pin in cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]:
        pins[pin.args[0]] = pin
    if not pins:
        raise ValueError("%s: no pins" % path)
    arcs = {}
    firsts = {}
    directions = {}
    for name, pin in pins.items():
        directions[name] = pin.attrs.get("direction", "")
        for timing in pin.find("timing"):
            kind = timing.attrs.get("timing_type", "combinational")
            related = timing.attrs.get("related_pin", "")
            side = "early" if "sdf_cond" in timing.attrs else "late"
            key = (name, related, kind, side)
            if kind.startswith("hold") or kind.startswith("setup"):
                tables = timing.find("rise_constraint") + timing.find("fall_constraint")
                arcs[key] = max(value for table in tables for value in table_values(table))
            elif kind in ("rising_edge", "falling_edge", "combinational"):
                tables = timing.find("cell_rise") + timing.find("cell_fall")
                arcs[key] = max(first_value(table) for table in tables)
                firsts[key] = min(first_value(table) for table in tables)
            if key in arcs and not tables:
                raise ValueError("%s: arc %s has no tables" % (path, key))
    return directions, arcs, firsts


# Hold: the largest entry of each input's hold tables. Clock to output:
# the first entry (smallest slew and load) of every delay table.
def ranges(arcs, firsts):
    hold = [value for (pin, related, kind, side), value in arcs.items() if kind.startswith("hold")]
    output = [value for (pin, related, kind, side), value in arcs.items() if kind == "rising_edge"]
    lowest = [value for (pin, related, kind, side), value in firsts.items() if kind == "rising_edge"]
    if not hold or not output:
        raise ValueError("model without hold or clock to output arcs")
    return (min(hold), max(hold)), (min(lowest), max(output))


def port_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def compare_models(old_path, new_path, out):
    old_directions, old_arcs, old_firsts = model_arcs(old_path)
    new_directions, new_arcs, new_firsts = model_arcs(new_path)
    out.append("  pins: %d and %d; directions %s" % (
        len(old_directions), len(new_directions),
        "equal" if old_directions == new_directions else "differ"))
    added = sorted(set(new_arcs) - set(old_arcs))
    removed = sorted(set(old_arcs) - set(new_arcs))
    out.append("  arcs: %d and %d; %d only in the second, %d only in the first" % (
        len(old_arcs), len(new_arcs), len(added), len(removed)))
    for label, keys in (("only in the second", added), ("only in the first", removed)):
        groups = {}
        for pin, related, kind, side in keys:
            groups.setdefault((port_name(pin), kind), []).append(pin)
        for (port, kind), names in sorted(groups.items()):
            out.append("    %s: %s %s, %d pins" % (label, port, kind, len(names)))
    common = sorted(set(old_arcs) & set(new_arcs))
    changes = {}
    for key in common:
        kind = "hold" if key[2].startswith("hold") else "setup" if key[2].startswith("setup") else "clock to output"
        changes.setdefault(kind, []).append((new_arcs[key] - old_arcs[key], key))
    for kind, items in sorted(changes.items()):
        items.sort()
        low, high = items[0], items[-1]
        out.append("  common %s arcs: %d, change %+.2f ps (%s) to %+.2f ps (%s)" % (
            kind, len(items), low[0], low[1][0], high[0], high[1][0]))
    for label, arcs, firsts in (("first", old_arcs, old_firsts), ("second", new_arcs, new_firsts)):
        hold, output = ranges(arcs, firsts)
        out.append("  %s model: hold at an input, largest entry %.0f to %.0f ps; clock to output, "
                   "first entry %.0f to %.0f ps" % (label, hold[0], hold[1], output[0], output[1]))


def sdc_lines(path):
    lines = [line.rstrip() for line in Path(path).read_text().splitlines()]
    kept = [line for line in lines if line and not line.startswith("#")]
    if not any(line.startswith("create_clock") for line in kept):
        raise ValueError("%s: no create_clock" % path)
    return kept


def compare_constraints(old_path, new_path, out):
    old_lines = sdc_lines(old_path)
    new_lines = sdc_lines(new_path)
    added = [line for line in new_lines if line not in set(old_lines)]
    removed = [line for line in old_lines if line not in set(new_lines)]
    out.append("  commands: %d and %d; %d only in the second, %d only in the first" % (
        len(old_lines), len(new_lines), len(added), len(removed)))
    for label, lines in (("only in the second", added), ("only in the first", removed)):
        groups = {}
        for line in lines:
            command = line.split()[0]
            ports = re.findall(r"get_ports \{([^}]+)\}|get_ports ([^\]\s]+)\]", line)
            pins = re.findall(r"-reference_pin \[get_pins \{([^}]+)\}|-reference_pin \[get_pins ([^\]\s]+)\]", line)
            port = "".join(ports[-1]) if ports else ""
            pin = "".join(pins[0]) if pins else ""
            key = (command, port_name(port), pin)
            groups.setdefault(key, 0)
            groups[key] += 1
        for (command, port, pin), count in sorted(groups.items()):
            detail = (" on %s" % port if port else "") + (" from %s" % pin if pin else "")
            out.append("    %s: %s%s, %d lines" % (label, command, detail, count))


def main():
    parser = argparse.ArgumentParser(description="Compare the timing models and mode constraints of two hand-offs")
    parser.add_argument("first", help="hand-off folder of the released layout")
    parser.add_argument("second", help="hand-off folder of the revision")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    out = ["first:  %s" % args.first, "second: %s" % args.second]
    try:
        for corner in CORNERS:
            name = "kenitra_bvh_%s.lib" % corner
            out.append("model %s" % corner)
            compare_models(Path(args.first) / name, Path(args.second) / name, out)
        for mode in MODES:
            name = "kenitra_bvh_%s.sdc" % mode
            out.append("constraints %s" % mode)
            compare_constraints(Path(args.first) / name, Path(args.second) / name, out)
    except (OSError, ValueError, IndexError) as error:
        print("compare_views: %s" % error, file=sys.stderr)
        return 1
    Path(args.report).write_text("\n".join(out) + "\n")
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
