#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_patch.py
# Functional patch from two netlists onto a routed layout
# ----------------------------------------------------------------------
"""Compute a functional ECO patch.

The released netlist (--before) and the new one (--after) come from the
same synthesis script. Both, and the layout's netlist (--layout, written
from the routed database), are simulated over the same random patterns,
which registers, macros, clock gates and input ports take by name. A
register, macro or output port input whose function differs between the
two, or that only the new netlist has, is a changed endpoint. Its fan-in
cone in the new netlist is copied as far as nets whose function the
released netlist already has (with enough of both levels in the patterns
to tell functions apart). Those nets are found in the layout through the
instance and pin that drive them, and kept only where the layout gives
them the same value; otherwise a layout net of that value nearby is
taken. The equivalence checks of the final layout against the new netlist
and the RTL prove what the patterns only suggest.

The patch is written as Tcl lists for the ECO stage, with a report.
"""

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------

BOUNDARY = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fake)")
TIE = re.compile(r"^TIE(HI|LO)x")
BUFFER = re.compile(r"^(BUFx|HB[1-4]x)")
INVERTER = re.compile(r"^INVx")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_PINS = {"CLK", "clk"}


def read_lef_pins(paths):
    """Pin directions of every LEF macro, bus pins by bit."""
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def tokens(text):
    """Verilog tokens, escaped identifiers kept whole without the backslash."""
    pattern = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)|(\d+'[bhdBHD][0-9a-fA-FxXzZ_]+)|(\S)")
    for match in pattern.finditer(text):
        escaped, word, number, other = match.groups()
        if escaped is not None:
            # An escaped name may be followed by a bit select
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif number is not None:
            yield ("const", number)
        else:
            yield ("punct", other)


class Netlist:
    """A flat structural netlist: ports, instances and assignments."""

    def __init__(self, path, lef_pins):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.path = path
        self.ports = {}          # bit name -> direction
        self.cells = {}          # instance -> master
        self.pins = {}           # instance -> {pin bit: net}
        self.alias = {}          # net -> net it is assigned from
        self.widths = {}         # bus name -> (msb, lsb)
        self._parse(text, lef_pins)
        self._index(lef_pins)

    def _parse(self, text, lef_pins):
        statements = text.split(";")
        for statement in statements:
            words = statement.split()
            if not words:
                continue
            head = words[0]
            if head in ("input", "output", "inout"):
                match = re.match(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                direction, _, msb, lsb, names = match.groups()
                for name in names.replace(",", " ").split():
                    if msb is None:
                        self.ports[name] = direction
                    else:
                        high, low = int(msb), int(lsb)
                        self.widths[name] = (high, low)
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = direction
            elif head in ("module", "endmodule", "wire", "reg", "supply0", "supply1"):
                continue
            elif head == "assign":
                match = re.match(r"\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", statement, re.S)
                if not match:
                    raise SystemExit(f"{self.path}: unread assignment: {statement.strip()[:80]}")
                left, right = (name[1:] if name.startswith("\\") else name for name in match.groups())
                self.alias[left] = right
            elif head == "endmodule":
                continue
            else:
                self._instance(statement, lef_pins)

    def _instance(self, statement, lef_pins):
        items = list(tokens(statement))
        if len(items) < 3 or items[0][0] != "name" or items[1][0] != "name":
            raise SystemExit(f"{self.path}: unread statement: {statement.strip()[:80]}")
        master, name = items[0][1], items[1][1]
        if master == "endmodule":
            return
        pins = {}
        position = 2
        if items[position] != ("punct", "("):
            raise SystemExit(f"{self.path}: unread instance {name}")
        position += 1
        while position < len(items):
            kind, value = items[position]
            if (kind, value) == ("punct", "."):
                pin = items[position + 1][1]
                position += 3  # pin name and '('
                nets = []
                if items[position] == ("punct", "{"):
                    position += 1
                    while items[position] != ("punct", "}"):
                        if items[position][0] in ("name", "const"):
                            nets.append(items[position][1])
                        position += 1
                    position += 1
                elif items[position] != ("punct", ")"):
                    nets.append(items[position][1])
                    position += 1
                if items[position] != ("punct", ")"):
                    raise SystemExit(f"{self.path}: unread pin {pin} of {name}")
                position += 1
                if len(nets) == 1 and pin in lef_pins.get(master, {}):
                    pins[pin] = nets[0]
                elif nets:
                    # A concatenation, most significant bit first
                    for offset, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{offset}]"] = net
            else:
                position += 1
        self.cells[name] = master
        self.pins[name] = pins

    def _index(self, lef_pins):
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name, None)
            else:
                self.loads[name].append(("port", name, None))
        for name, master in self.cells.items():
            directions = lef_pins.get(master)
            if directions is None:
                raise SystemExit(f"{self.path}: no LEF view of {master} ({name})")
            for pin, net in self.pins[name].items():
                if net.startswith(("1'b", "1'h")):
                    self.inputs[name].append((pin, net))
                    continue
                direction = directions.get(pin, directions.get(pin.split("[")[0]))
                if direction is None:
                    raise SystemExit(f"{self.path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    self.driver[net] = ("inst", name, pin)
                else:
                    self.loads[net].append(("inst", name, pin))
                    self.inputs[name].append((pin, net))
        for left, right in self.alias.items():
            self.loads[right].append(("port", left, None))

    def net_of(self, inst, pin):
        return self.pins.get(inst, {}).get(pin)


# ----------------------------------------------------------------------
# Simulation at random boundary values
# ----------------------------------------------------------------------


def function(master):
    """Cell function: the master without drive strength and threshold voltage."""
    return re.sub(r"x\d+(f|p\d+)?_ASAP7_75t_(R|L|SL)$", "", master or "")


def read_functions(paths):
    """Boolean function of every output pin of the Liberty cells."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
            name = cell.group(1)
            stop = text.find("\n  cell (", cell.end())
            body = text[cell.end():stop if stop > 0 else len(text)]
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*?)function\s*:\s*\"([^\"]*)\"", body):
                functions[(name, pin.group(1))] = pin.group(3)
    compiled = {}
    for key, expression in functions.items():
        python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        python = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", python)
        python = re.sub(r"\b0\b", "0", python)
        python = re.sub(r"\b1\b", "-1", python)
        compiled[key] = (compile(python, expression, "eval"), expression)
    return compiled


def simulate(netlist, functions, width, seed):
    """Value of every driven net over the same random boundary patterns.

    Registers, clock gates, macros and input ports take patterns drawn from
    their names, so both netlists see the same values at the same names."""
    mask = (1 << width) - 1
    values = {}

    def pattern(key):
        digest = hashlib.sha256(f"{seed}:{key}".encode()).digest()
        return random.Random(digest).getrandbits(width)

    def leaf(net):
        if net.startswith(("1'b0", "1'h0")):
            return 0
        if net.startswith(("1'b1", "1'h1")):
            return mask
        kind, name, pin = netlist.driver.get(net, (None, None, None))
        if kind is None:
            return 0
        if kind == "port":
            return pattern(f"port:{name}")
        master = netlist.cells[name]
        if TIE.match(master):
            return mask if master.startswith("TIEHI") else 0
        if BOUNDARY.match(master):
            return pattern(f"seq:{name}:{pin}")
        return None

    for root in list(netlist.driver):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            fixed = leaf(net)
            if fixed is not None:
                values[net] = fixed
                stack.pop()
                continue
            _, name, pin = netlist.driver[net]
            inputs = netlist.inputs[name]
            missing = [n for _, n in inputs if n not in values]
            if missing:
                stack.extend(missing)
                continue
            master = netlist.cells[name]
            if (master, pin) not in functions:
                raise SystemExit(f"{netlist.path}: no Liberty function of {master}/{pin}")
            code, _ = functions[(master, pin)]
            values[net] = eval(code, {}, {"v": {p: values[n] for p, n in inputs}}) & mask
            stack.pop()
    return values


def entropy(value, width):
    ones = bin(value).count("1")
    return min(ones, width - ones)


# ----------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------


def endpoints(netlist, lef_pins):
    """Inputs of registers, clock gates and macros, and output ports."""
    points = {}
    for name, master in netlist.cells.items():
        if not BOUNDARY.match(master):
            continue
        directions = lef_pins[master]
        for pin, net in netlist.pins[name].items():
            direction = directions.get(pin, directions.get(pin.split("[")[0]))
            if direction == "INPUT":
                points[("inst", name, pin)] = net
    for name, direction in netlist.ports.items():
        if direction == "output":
            points[("port", name, None)] = netlist.alias.get(name, name)
    return points


# ----------------------------------------------------------------------
# Layout names
# ----------------------------------------------------------------------


def odb_name(name):
    """Database name of a netlist name: brackets of escaped names escaped."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*\[\d+\]", name):
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="released synthesized netlist")
    parser.add_argument("--after", required=True, help="new synthesized netlist")
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--lef", action="append", required=True, help="LEF with cell and macro pins")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty with cell functions")
    parser.add_argument("--patterns", type=int, default=16384, help="random patterns at the boundary")
    parser.add_argument("--min-level", type=int, default=64,
                        help="patterns of each level that a reused net must show")
    parser.add_argument("--seed", type=int, default=1, help="seed of the boundary patterns")
    parser.add_argument("--prefix", default="eco_", help="prefix of new combinational cells and nets")
    parser.add_argument("--tcl", required=True, help="patch for the ECO stage")
    parser.add_argument("--report", required=True, help="patch report")
    args = parser.parse_args()

    lef_pins = read_lef_pins(args.lef)
    before = Netlist(args.before, lef_pins)
    after = Netlist(args.after, lef_pins)
    layout = Netlist(args.layout, lef_pins)
    functions = read_functions(args.liberty)
    width = args.patterns
    val_before = simulate(before, functions, width, args.seed)
    val_after = simulate(after, functions, width, args.seed)
    val_layout = simulate(layout, functions, width, args.seed)

    # Nets of the layout by value. Repair can move an inverter so that a
    # net keeps its released name and carries the complement, so a net
    # found by name is used only where the layout gives it the same value.
    layout_known = {}
    for net in sorted(val_layout):
        if entropy(val_layout[net], width) >= args.min_level:
            layout_known.setdefault(val_layout[net], net)

    # Nets of the released netlist by value, where the patterns show enough
    # of both levels to tell functions apart; the first by name wins
    known = {}
    for net in sorted(val_before):
        if entropy(val_before[net], width) >= args.min_level:
            known.setdefault(val_before[net], net)

    def is_tie(netlist, net):
        kind, name, _ = netlist.driver.get(net, (None, None, None))
        return kind == "inst" and bool(TIE.match(netlist.cells[name]))

    # Changed endpoints: new, or driven by another function
    points_before = endpoints(before, lef_pins)
    points_after = endpoints(after, lef_pins)
    changed = []
    for point, net in sorted(points_after.items(), key=lambda item: (item[0][0], item[0][1], str(item[0][2]))):
        old = points_before.get(point)
        if old is not None and val_before.get(old, 0) == val_after.get(net, 0):
            continue
        changed.append((point, net))
    gone = [point for point in points_before if point not in points_after]
    if gone:
        raise SystemExit(f"endpoints of the released netlist missing from the new one: {gone[:5]}")
    # Registers, gates and macros keep their names and functions; another
    # drive strength or threshold voltage is left to the layout's sizing
    for name, master in before.cells.items():
        if BOUNDARY.match(master) and function(after.cells.get(name)) != function(master):
            raise SystemExit(f"{name} ({master}) is not in the new netlist as the same cell")

    # Resolution of a released net to the layout's net
    def nearby(net, value, depth=3):
        """A layout net of that value among the cells around a net."""
        frontier = [net]
        seen = {net}
        for _ in range(depth):
            reached = []
            for current in frontier:
                cells = [name for kind, name, _ in layout.loads.get(current, []) if kind == "inst"]
                kind, name, _ = layout.driver.get(current, (None, None, None))
                if kind == "inst":
                    cells.append(name)
                for cell in cells:
                    for pin, other in layout.pins[cell].items():
                        if other in seen or other.startswith(("1'b", "1'h")):
                            continue
                        seen.add(other)
                        if val_layout.get(other) == value:
                            return other
                        reached.append(other)
            frontier = reached
        return None

    def checked(net, value):
        """The layout net for a value, the named one where it agrees."""
        if val_layout.get(net) == value:
            return net
        found = nearby(net, value) or layout_known.get(value)
        if found is None:
            raise LookupError(f"layout net {net} differs from its released function, and no layout net has it")
        renamed.append(f"layout net {net} differs from its released function; {found} carries it")
        return found

    def layout_net(net, trail=()):
        kind, name, pin = before.driver[net]
        if kind == "port":
            port_net = layout.alias.get(name, name)
            buffers = [load for load in layout.loads.get(port_net, [])
                       if load[0] == "inst" and BUFFER.match(layout.cells[load[1]])
                       and load[1].startswith("input")]
            if len(buffers) == 1:
                return layout.net_of(buffers[0][1], "Y")
            return port_net
        if name in layout.cells:
            found = layout.net_of(name, pin)
            if found is None:
                raise LookupError(f"{name}/{pin} drives nothing in the layout")
            return found
        master = before.cells[name]
        if BUFFER.match(master):
            return layout_net(before.net_of(name, "A"), trail + (name,))
        raise LookupError(f"released driver {name} ({master}) of {net} is not in the layout")

    # The released net of a register, macro or port output of the new netlist
    def before_net(net):
        kind, name, pin = after.driver[net]
        if kind == "port":
            return name
        found = before.net_of(name, pin)
        if found is None:
            raise SystemExit(f"{name}/{pin} drives nothing in the released netlist")
        return found

    # Copy of the new cones
    new_cells = {}       # after instance -> master
    new_nets = {}        # after net -> new net name
    existing = {}        # after net -> layout net
    ties = []
    clock_pins = []
    unresolved = []
    renamed = []

    def net_for(net):
        """Layout or new net for a net of the new netlist."""
        if net in new_nets:
            return new_nets[net]
        if net in existing:
            return existing[net]
        value = val_after.get(net)
        if is_tie(after, net) or net.startswith(("1'b", "1'h")):
            tie = f"{args.prefix}tie_{len(ties)}"
            ties.append((tie, "const1" if value else "const0"))
            new_nets[net] = f"{args.prefix}net_{tie}"
            return new_nets[net]
        kind, name, _ = after.driver.get(net, (None, None, None))
        boundary = kind == "port" or (kind == "inst" and BOUNDARY.match(after.cells[name]))
        if boundary and (kind == "port" or name in before.cells):
            found = layout_net(before_net(net))
            if val_layout.get(found) != value:
                raise SystemExit(f"boundary net {net} has another function at {found} in the layout")
            existing[net] = found
            return existing[net]
        if value in known and entropy(value, width) >= args.min_level:
            try:
                existing[net] = checked(layout_net(known[value]), value)
                return existing[net]
            except LookupError as error:
                # Released logic that the layout has rebuilt: copied again
                unresolved.append(str(error))
        kind, name, pin = after.driver[net]
        if kind != "inst":
            raise SystemExit(f"new net {net} is driven by a port")
        plain = re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_")
        new_nets[net] = f"{args.prefix}net_{plain}"
        if name not in new_cells:
            new_cells[name] = after.cells[name]
            for in_pin, in_net in after.inputs[name]:
                if not in_net.startswith(("1'b", "1'h")):
                    net_for(in_net)
        return new_nets[net]

    sinks = []
    for point, net in changed:
        kind, name, pin = point
        if kind == "inst" and name not in before.cells:
            target = net_for(net)
            if pin in CLOCK_PINS:
                # New register on an existing clock branch: its root here,
                # its leaf net near its place chosen by the ECO stage
                if net in new_nets:
                    raise SystemExit(f"clock of {name} comes from new logic")
                clock_pins.append((name, pin, target))
            continue
        sinks.append((point, net_for(net)))

    # New registers are cells of the patch even where their output alone
    # reaches a changed endpoint
    for name, master in after.cells.items():
        if BOUNDARY.match(master) and name not in before.cells:
            if not master.startswith("DFF"):
                raise SystemExit(f"new sequential cell {name} ({master}) has no scan twin")
            new_cells.setdefault(name, master)
            for pin, net in after.pins[name].items():
                if lef_pins[master].get(pin) == "OUTPUT" and net not in new_nets:
                    plain = re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_")
                    new_nets[net] = f"{args.prefix}net_{plain}"

    # Connections of the new cells
    connections = []
    for name in sorted(new_cells):
        master = new_cells[name]
        for pin, net in sorted(after.pins[name].items()):
            if name not in before.cells and pin in CLOCK_PINS and BOUNDARY.match(master):
                continue
            if net.startswith(("1'b", "1'h")):
                raise SystemExit(f"{name}/{pin} is tied by a constant in the netlist text")
            if lef_pins[master].get(pin) == "OUTPUT":
                # A second output whose function the layout already has
                # stays open
                if net in new_nets:
                    connections.append((name, pin, new_nets[net], "new"))
            else:
                target = net_for(net)
                connections.append((name, pin, target, "new" if net in new_nets else "layout"))

    # Sinks of the layout moved to the new logic. A sink behind buffers of
    # its own that the released netlist lacks is moved at the first of them.
    moves = []
    for (kind, name, pin), target in sinks:
        if kind == "port":
            moves.append(("port", name, None, target))
            continue
        if name not in layout.cells:
            raise SystemExit(f"changed endpoint {name}/{pin} is not in the layout")
        sink_inst, sink_pin = name, pin
        while True:
            net = layout.net_of(sink_inst, sink_pin)
            if net is None:
                break
            kind_d, driver, driver_pin = layout.driver.get(net, (None, None, None))
            if kind_d != "inst" or driver in before.cells or not BUFFER.match(layout.cells[driver]):
                break
            if len(layout.loads[net]) != 1:
                break
            sink_inst, sink_pin = driver, "A"
        moves.append(("inst", sink_inst, sink_pin, target))

    # New registers: scan twins of the same size and threshold voltage
    registers = sorted(name for name in new_cells if name not in before.cells and BOUNDARY.match(new_cells[name]))

    def scan_master(master):
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$", master)
        if not match:
            raise SystemExit(f"no scan twin for {master}")
        return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"

    # ------------------------------------------------------------------
    # Patch for the ECO stage
    # ------------------------------------------------------------------

    def cell_name(name):
        if name in registers:
            return odb_name(name)
        plain = re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")
        return f"{args.prefix}{plain}"

    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/eco_patch.py; do not edit.\n")
        out.write(f"# before {args.before}\n# after  {args.after}\n# layout {args.layout}\n")
        out.write("set eco_cells {\n")
        for name in sorted(new_cells):
            master = new_cells[name]
            if name in registers:
                master = scan_master(master)
            out.write(f"  {{{tcl_word(cell_name(name))} {master}}}\n")
        for tie, signature in ties:
            master = "TIEHIx1_ASAP7_75t_R" if signature == "const1" else "TIELOx1_ASAP7_75t_R"
            out.write(f"  {{{tcl_word(tie)} {master}}}\n")
        out.write("}\n")
        out.write("set eco_new_nets {\n")
        for net in sorted(set(new_nets.values())):
            out.write(f"  {tcl_word(net)}\n")
        out.write("}\n")
        out.write("set eco_connections {\n")
        for name, pin, target, kind in connections:
            target = target if kind == "new" else odb_name(target)
            out.write(f"  {{{tcl_word(cell_name(name))} {pin} {tcl_word(target)}}}\n")
        for tie, signature in ties:
            pin = "H" if signature == "const1" else "L"
            out.write(f"  {{{tcl_word(tie)} {pin} {tcl_word(f'{args.prefix}net_{tie}')}}}\n")
        out.write("}\n")
        out.write("set eco_moves {\n")
        for kind, name, pin, target in moves:
            target = target if target in new_nets.values() else odb_name(target)
            if kind == "port":
                out.write(f"  {{port {tcl_word(name)} {{}} {tcl_word(target)}}}\n")
            else:
                out.write(f"  {{inst {tcl_word(odb_name(name))} {pin} {tcl_word(target)}}}\n")
        out.write("}\n")
        out.write("set eco_clocks {\n")
        for name, pin, root in clock_pins:
            out.write(f"  {{{tcl_word(odb_name(name))} {pin} {tcl_word(odb_name(root))}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for name in registers:
            out.write(f"  {tcl_word(odb_name(name))}\n")
        out.write("}\n")

    # ------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------

    units = defaultdict(lambda: [0, 0])
    for name in new_cells:
        unit = name.split(".")[0] if name.startswith("u_") else "(top)"
        units[unit][0] += 1
        if name in registers:
            units[unit][1] += 1
    with open(args.report, "w") as out:
        out.write("# Functional patch, written by scripts/eco_patch.py\n")
        out.write(f"before   {args.before} ({len(before.cells)} cells)\n")
        out.write(f"after    {args.after} ({len(after.cells)} cells)\n")
        out.write(f"layout   {args.layout} ({len(layout.cells)} cells)\n\n")
        out.write(f"changed endpoints      {len(changed)}\n")
        out.write(f"new cells              {len(new_cells) + len(ties)}\n")
        out.write(f"new registers          {len(registers)}\n")
        out.write(f"new tie cells          {len(ties)}\n")
        out.write(f"new nets               {len(set(new_nets.values()))}\n")
        out.write(f"layout nets reused     {len(set(existing.values()))}\n")
        out.write(f"layout sinks moved     {len(moves)}\n")
        out.write(f"new clock sinks        {len(clock_pins)}\n")
        out.write(f"released nets copied   {len(unresolved)}\n")
        out.write(f"layout nets by value   {len(renamed)}\n\n")
        out.write("new cells by unit (cells, registers)\n")
        for unit in sorted(units):
            out.write(f"  {unit:16s} {units[unit][0]:6d} {units[unit][1]:6d}\n")
        out.write("\nchanged endpoints\n")
        for (kind, name, pin), net in changed:
            out.write(f"  {kind:5s} {name}{'/' + pin if pin else ''}\n")
        out.write("\nreleased nets that the layout rebuilt, copied from the new netlist\n")
        for line in unresolved:
            out.write(f"  {line}\n")
        out.write("\nreleased nets whose layout name carries another function\n")
        for line in renamed:
            out.write(f"  {line}\n")
        out.write("\nlayout sinks moved\n")
        for kind, name, pin, target in moves:
            out.write(f"  {kind:5s} {name}{'/' + pin if pin else ''} -> {target}\n")
    print(f"eco_patch: {len(changed)} changed endpoints, {len(new_cells) + len(ties)} new cells "
          f"({len(registers)} registers, {len(ties)} ties), {len(moves)} sinks moved, "
          f"{len(clock_pins)} new clock sinks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
