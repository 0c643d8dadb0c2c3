#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_patch.py
# Metal-only patch onto the spare cells of a layout
# ----------------------------------------------------------------------
"""Compute a metal-only ECO patch.

The base's synthesized netlist (--before), the revision's (--after) and
the base's routed netlist (--layout) are read and simulated over the same
random patterns as in eco_patch.py. A revision bit whose net moves from
one tie cell of its pair to the other is a tie swap. Every other register
or output whose function still differs is a changed endpoint, and the new
logic of its input is copied from the new netlist down to nets that the
layout already carries with the same values. That logic is mapped again
onto the spare cells' types by the mapping command, checked against the
copy over the same patterns, and each gate takes the nearest free spare
of its type to the endpoint. The patch holds pin connections alone.
"""

import argparse
import math
import os
import re
import shlex
import shutil
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch  # noqa: E402
from eco_patch import BOUNDARY, BUFFER, Netlist, endpoints, entropy, odb_name, read_functions, read_lef_pins  # noqa: E402
from eco_patch import simulate, tcl_word  # noqa: E402

REVISION = re.compile(r"^(.*\.u_revision)\.u_(low|high)$")
SPARE = re.compile(r"^spare_(\d+)_(\d+)_([a-z0-9]+)_(\d+)$")
TIE_PIN = {"low": "L", "high": "H"}


class PatchError(Exception):
    pass


# ----------------------------------------------------------------------
# Revision ties
# ----------------------------------------------------------------------


def revision_drivers(netlist):
    """Bit prefix -> (cell, pin, net) of the tie cell whose net has loads."""
    drivers = {}
    for name in netlist.cells:
        match = REVISION.match(name)
        if not match:
            continue
        pin = TIE_PIN[match.group(2)]
        net = netlist.net_of(name, pin)
        if net is not None and netlist.loads.get(net):
            if match.group(1) in drivers:
                raise PatchError(f"{netlist.path}: both tie cells of {match.group(1)} drive loads")
            drivers[match.group(1)] = (name, pin, net)
    return drivers


def swap_driver(netlist, net, cell, pin):
    """Let another tie cell drive a net, in the netlist read into memory."""
    _, old_cell, old_pin = netlist.driver[net]
    netlist.pins[old_cell].pop(old_pin, None)
    netlist.pins[cell][pin] = net
    netlist.driver[net] = ("inst", cell, pin)


# ----------------------------------------------------------------------
# Layout places
# ----------------------------------------------------------------------


def read_places(path):
    """Instance -> (x, y) in um and master, from a DEF's components."""
    places = {}
    units = 1000.0
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for item in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
        name, master, rest = item.groups()
        at = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        if at:
            places[name.replace("\\", "")] = (int(at.group(2)) / units, int(at.group(3)) / units, master, at.group(1))
    return places


# ----------------------------------------------------------------------
# Spare types
# ----------------------------------------------------------------------


def liberty_subset(paths, masters, out_dir):
    """Copies of the Liberty files that hold only the given cells."""
    import gzip
    written = []
    found = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [m for m in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text)]
        if not starts:
            continue
        keep = []
        for index, match in enumerate(starts):
            if match.group(1) not in masters:
                continue
            depth = 0
            position = text.index("{", match.end())
            for position in range(position, len(text)):
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            keep.append(text[match.start():position + 1])
            found.add(match.group(1))
        if not keep:
            continue
        out = os.path.join(out_dir, os.path.basename(path).replace(".gz", "").replace(".lib", "_spares.lib"))
        with open(out, "w") as handle:
            handle.write(text[:starts[0].start()])
            handle.write("".join(keep))
            handle.write("\n}\n")
        written.append(out)
    missing = sorted(set(masters) - found)
    if missing:
        raise PatchError(f"no Liberty cell for the spare types {missing}")
    return written


def verilog_expression(expression, pins):
    """A Liberty function as a Verilog expression over net names."""
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: pins[m.group(1)], text)


# ----------------------------------------------------------------------
# Proof of a patch's function
# ----------------------------------------------------------------------


class Cones:
    """Combinational cones of a netlist down to its registers, ports and
    ties, as SMT-LIB terms and as values of single assignments. Leaves
    take the names that the random patterns use, so that the cones of
    two netlists meet at the same registers and ports."""

    def __init__(self, netlist, functions, tag):
        self.netlist = netlist
        self.functions = functions
        self.tag = tag
        self.terms = {}
        self.lines = []

    def leaf(self, net):
        if net.startswith(("1'b0", "1'h0")):
            return ("const", 0)
        if net.startswith(("1'b1", "1'h1")):
            return ("const", 1)
        kind, name, pin = self.netlist.driver.get(net, (None, None, None))
        if kind is None:
            return ("const", 0)
        if kind == "port":
            return ("var", f"port:{name}")
        master = self.netlist.cells[name]
        if eco_patch.TIE.match(master):
            return ("const", 1 if master.startswith("TIEHI") else 0)
        if BOUNDARY.match(master):
            return ("var", f"seq:{name}:{pin}")
        return None

    def smt(self, net, leaves):
        """SMT term of a net; leaves collects the variables met."""
        if net in self.terms:
            return self.terms[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.terms:
                stack.pop()
                continue
            fixed = self.leaf(current)
            if fixed is not None:
                kind, value = fixed
                if kind == "const":
                    self.terms[current] = "true" if value else "false"
                else:
                    leaves.setdefault(value, f"b{len(leaves)}")
                    self.terms[current] = leaves[value]
                stack.pop()
                continue
            _, name, pin = self.netlist.driver[current]
            inputs = self.netlist.inputs[name]
            missing = [n for _, n in inputs if n not in self.terms]
            if missing:
                stack.extend(missing)
                continue
            _, expression = self.functions[(self.netlist.cells[name], pin)]
            term = liberty_smt(expression, {p: self.terms[n] for p, n in inputs})
            define = f"{self.tag}{len(self.lines)}"
            self.lines.append(f"(define-fun {define} () Bool {term})")
            self.terms[current] = define
            stack.pop()
        return self.terms[net]

    def value(self, net, assignment, cache):
        """Value of a net, 0 or 1, under one assignment of the leaves."""
        if net in cache:
            return cache[net]
        fixed = self.leaf(net)
        if fixed is not None:
            kind, value = fixed
            result = value if kind == "const" else assignment.get(value, 0)
        else:
            _, name, pin = self.netlist.driver[net]
            inputs = {p: self.value(n, assignment, cache) for p, n in self.netlist.inputs[name]}
            code, _ = self.functions[(self.netlist.cells[name], pin)]
            result = eval(code, {}, {"v": {p: -v for p, v in inputs.items()}}) & 1
        cache[net] = result
        return result


def liberty_smt(expression, pins):
    """A Liberty function as an SMT-LIB term over the given pin terms."""
    import ast
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")

    def walk(node):
        if isinstance(node, ast.BinOp):
            operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
            return f"({operator} {walk(node.left)} {walk(node.right)})"
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return f"(not {walk(node.operand)})"
        if isinstance(node, ast.Name):
            return pins[node.id]
        if isinstance(node, ast.Constant):
            return "true" if node.value else "false"
        raise PatchError(f"unread Liberty function {expression}")

    return walk(ast.parse(python, mode="eval").body)


def prove(lines, left, right, leaves, solver, work):
    """None where left equals right, else a counterexample as an
    assignment of the leaves."""
    path = os.path.join(work, "proof.smt2")
    with open(path, "w") as handle:
        for variable in leaves.values():
            handle.write(f"(declare-const {variable} Bool)\n")
        handle.write("\n".join(lines) + "\n")
        handle.write(f"(assert (not (= {left} {right})))\n(check-sat)\n(get-model)\n")
    try:
        result = subprocess.run(solver + [path], capture_output=True, text=True)
    except OSError as error:
        raise PatchError(f"the solver {solver[0]} did not start: {error}")
    verdict = result.stdout.split("\n", 1)[0].strip()
    if verdict == "unsat":
        return None
    if verdict != "sat":
        raise PatchError(f"the solver gave no verdict on {path}: {result.stdout[:200]} {result.stderr[:200]}")
    by_variable = {variable: key for key, variable in leaves.items()}
    assignment = {}
    for variable, value in re.findall(r"define-fun (b\d+) \(\) Bool\s+(true|false)", result.stdout):
        assignment[by_variable[variable]] = 1 if value == "true" else 0
    return assignment


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="base's synthesized netlist")
    parser.add_argument("--after", required=True, help="revision's synthesized netlist")
    parser.add_argument("--layout", required=True, help="netlist written from the base's routed database")
    parser.add_argument("--def", dest="def_path", required=True, help="base's routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF with cell and macro pins")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty with cell functions")
    parser.add_argument("--mix", required=True, help="spare mix: master type count ...")
    parser.add_argument("--map", required=True,
                        help="mapping command, with {libs} {top} {input} {output} to fill in")
    parser.add_argument("--map-lib-flag", default="", help="word written ahead of each Liberty file in {libs}")
    parser.add_argument("--used", required=True, help="list of the spares used, one a line")
    parser.add_argument("--work", required=True, help="folder for the mapping's files")
    parser.add_argument("--patterns", type=int, default=65536, help="random patterns at the boundary")
    parser.add_argument("--min-level", type=int, default=16,
                        help="patterns of each level that a reused net must show")
    parser.add_argument("--seed", type=int, default=1, help="seed of the boundary patterns")
    parser.add_argument("--solver", default="z3 -smt2 -T:300", help="SMT-LIB solver command that proves the patch")
    parser.add_argument("--tcl", required=True, help="patch for the ECO stage")
    parser.add_argument("--report", required=True, help="patch report")
    args = parser.parse_args()

    try:
        return run(args)
    except PatchError as error:
        print(f"spare_patch: ERROR {error}", file=sys.stderr)
        return 1


def run(args):
    solver = shlex.split(args.solver)
    if not solver:
        raise PatchError("--solver names no command")
    if shutil.which(solver[0]) is None:
        hint = " (Debian package z3: apt-get install z3)" if os.path.basename(solver[0]) == "z3" else ""
        raise PatchError(f"the SMT solver {solver[0]}, which proves the patch, is not on PATH{hint}")
    os.makedirs(args.work, exist_ok=True)
    lef_pins = read_lef_pins(args.lef)
    before = Netlist(args.before, lef_pins)
    after = Netlist(args.after, lef_pins)
    layout = Netlist(args.layout, lef_pins)
    functions = read_functions(args.liberty)
    places = read_places(args.def_path)
    width = args.patterns

    words = args.mix.split()
    mix = {words[i + 1]: words[i] for i in range(0, len(words), 3)}
    logic_types = {kind: master for kind, master in mix.items() if not master.startswith(("TIE", "SDF"))}

    # ------------------------------------------------------------------
    # Tie swaps of the revision field
    # ------------------------------------------------------------------

    old_bits = revision_drivers(before)
    new_bits = revision_drivers(after)
    if sorted(old_bits) != sorted(new_bits):
        raise PatchError("the two netlists have different revision bits")
    layout_bits = revision_drivers(layout)
    swaps = []
    for bit in sorted(new_bits):
        old_cell, _, old_net = old_bits[bit]
        new_cell, new_pin, _ = new_bits[bit]
        if old_cell == new_cell:
            continue
        if bit not in layout_bits or layout_bits[bit][0] != old_cell:
            raise PatchError(f"the layout's revision bit {bit} is not driven by {old_cell}")
        swap_driver(before, old_net, new_cell, new_pin)
        layout_net = layout_bits[bit][2]
        swap_driver(layout, layout_net, new_cell, new_pin)
        swaps.append((layout_net, old_cell, TIE_PIN[REVISION.match(old_cell).group(2)], new_cell, new_pin))

    val_before = simulate(before, functions, width, args.seed)
    val_after = simulate(after, functions, width, args.seed)
    val_layout = simulate(layout, functions, width, args.seed)

    # ------------------------------------------------------------------
    # Changed endpoints
    # ------------------------------------------------------------------

    points_before = endpoints(before, lef_pins)
    points_after = endpoints(after, lef_pins)
    changed = []
    for point, net in sorted(points_after.items(), key=lambda item: (item[0][0], item[0][1], str(item[0][2]))):
        old = points_before.get(point)
        if old is None:
            raise PatchError(f"{point[1]} is new in the revision; a metal patch takes no new register")
        if val_before.get(old, 0) != val_after.get(net, 0):
            changed.append((point, net))
    for name, master in before.cells.items():
        if BOUNDARY.match(master) and eco_patch.function(after.cells.get(name)) != eco_patch.function(master):
            raise PatchError(f"{name} ({master}) is not in the revision as the same cell")

    def place_of(name):
        place = places.get(name)
        if place is None:
            raise PatchError(f"{name} has no place in the base's DEF")
        return place[0], place[1]

    # Layout nets by value, where the patterns show enough of both levels
    layout_by_value = defaultdict(list)
    for net in val_layout:
        if entropy(val_layout[net], width) >= args.min_level:
            layout_by_value[val_layout[net]].append(net)

    def layout_driver_place(net):
        kind, name, _ = layout.driver.get(net, (None, None, None))
        if kind == "inst" and name in places:
            return place_of(name)
        return None

    # ------------------------------------------------------------------
    # Copy of the new logic
    # ------------------------------------------------------------------

    sink_places = {}
    for (kind, name, pin), _ in changed:
        if kind != "inst":
            raise PatchError(f"output port {name} changed; the patch handles register inputs alone")
        sink_places[name] = place_of(name)
    anchor = None
    if sink_places:
        anchor = (sum(p[0] for p in sink_places.values()) / len(sink_places),
                  sum(p[1] for p in sink_places.values()) / len(sink_places))

    leaves = {}          # after net -> layout net
    copied = {}          # after instance -> master
    order = []

    def reach(net):
        if net in leaves or net.startswith(("1'b", "1'h")):
            return
        kind, name, pin = after.driver.get(net, (None, None, None))
        value = val_after.get(net)
        if kind == "port" or (kind == "inst" and BOUNDARY.match(after.cells[name])):
            found = layout.net_of(name, pin) if kind == "inst" else layout.alias.get(name, name)
            if found is None or val_layout.get(found) != value:
                raise PatchError(f"boundary net {net} has no layout net of the same value")
            leaves[net] = found
            return
        candidates = layout_by_value.get(value, [])
        if candidates:
            def distance(candidate):
                at = layout_driver_place(candidate)
                return math.hypot(at[0] - anchor[0], at[1] - anchor[1]) if at else 1e9
            leaves[net] = min(candidates, key=lambda c: (distance(c), c))
            return
        if kind != "inst":
            raise PatchError(f"net {net} of the revision has no driver")
        if name in copied:
            return
        copied[name] = after.cells[name]
        for _, in_net in after.inputs[name]:
            reach(in_net)
        order.append(name)

    # Sink pins in the layout. A sink behind hold buffers of its own that
    # the base's netlist lacks is moved at the first of them.
    def sink_pin(name, pin):
        sink_inst, sink_pin_name = name, pin
        while True:
            current = layout.net_of(sink_inst, sink_pin_name)
            if current is None:
                break
            kind, driver, _ = layout.driver.get(current, (None, None, None))
            if kind != "inst" or driver in before.cells or not BUFFER.match(layout.cells[driver]):
                break
            if len(layout.loads[current]) != 1:
                break
            sink_inst, sink_pin_name = driver, "A"
        return sink_inst, sink_pin_name

    # A new next state that only narrows or widens the old one is built as
    # the old net ANDed or ORed with a term of a few layout nets, where one
    # exists; else the new logic is copied whole

    def term_nets(old_net, new_net):
        pool = set()
        frontier = [old_net]
        for _ in range(6):
            reached = []
            for net in frontier:
                kind, name, _ = layout.driver.get(net, (None, None, None))
                if kind != "inst" or BOUNDARY.match(layout.cells[name]):
                    continue
                for _, in_net in layout.inputs[name]:
                    if in_net not in pool and not in_net.startswith(("1'b", "1'h")):
                        pool.add(in_net)
                        reached.append(in_net)
            frontier = reached
        saved = dict(leaves), dict(copied), list(order)
        reach(new_net)
        pool.update(leaves.values())
        leaves.clear(); leaves.update(saved[0]); copied.clear(); copied.update(saved[1]); order[:] = saved[2]
        # Nearest drivers first, so that a term takes the closest of nets
        # that carry one value
        def distance(net):
            at = layout_driver_place(net)
            return math.hypot(at[0] - anchor[0], at[1] - anchor[1]) if at else 1e9
        usable = [net for net in pool if net in val_layout and entropy(val_layout[net], width) >= 1]
        return sorted(usable, key=lambda net: (distance(net), net))

    # Counterexamples of the proofs join the random patterns as extra
    # bits above them
    counterexamples = []

    def extended(cones, values, net):
        value = values[net]
        for index, assignment in enumerate(counterexamples):
            value |= cones.value(net, assignment, assignment.setdefault(("cache", cones.tag), {})) << (width + index)
        return value

    def find_term(old_net, new_net):
        mask = (1 << (width + len(counterexamples))) - 1
        old_value = extended(layout_cones, val_layout, old_net)
        new_value = extended(after_cones, val_after, new_net)
        if new_value & ~old_value & mask == 0:
            form, care, goal = "&", old_value, new_value
        elif ~new_value & old_value & mask == 0:
            form, care, goal = "|", ~old_value & mask, new_value
        else:
            return None
        literals = []
        seen = set()
        for net in term_nets(old_net, new_net):
            for inverted in (False, True):
                value = extended(layout_cones, val_layout, net)
                value = (~value & mask) if inverted else value
                key = value & care
                if key in seen:
                    continue
                seen.add(key)
                literals.append((("~" if inverted else "") + net, value))
        want = goal & care
        for text, value in literals:
            if value & care == want:
                return form, [text], text
        for first in range(len(literals)):
            for second in range(first + 1, len(literals)):
                (a, va), (b, vb) = literals[first], literals[second]
                for op, value in (("&", va & vb), ("|", va | vb)):
                    if value & care == want:
                        return form, [a, b], f"({a} {op} {b})"
        for first in range(len(literals)):
            for second in range(first + 1, len(literals)):
                (a, va), (b, vb) = literals[first], literals[second]
                pair_or, pair_and = va | vb, va & vb
                for third in range(len(literals)):
                    if third in (first, second):
                        continue
                    c, vc = literals[third]
                    for text, value in ((f"({a} | {b} | {c})", pair_or | vc), (f"(({a} | {b}) & {c})", pair_or & vc),
                                        (f"(({a} & {b}) | {c})", pair_and | vc), (f"({a} & {b} & {c})", pair_and & vc)):
                        if value & care == want:
                            return form, [a, b, c], text
        return None

    # Each term is proved over the cones of both netlists, down to their
    # registers and ports; a counterexample joins the patterns and the
    # search goes on
    after_cones = Cones(after, functions, "a")
    layout_cones = Cones(layout, functions, "l")
    smt_leaves = {}
    proofs = []

    def term_smt(form, text):
        tokens = re.findall(r"~?[^\s()|&~]+|[()|&]", text)
        out = []
        for token in tokens:
            if token in "()|&":
                out.append(token)
            else:
                inverted = token.startswith("~")
                net = token.lstrip("~")
                term = layout_cones.smt(net, smt_leaves)
                out.append(f"(not {term})" if inverted else term)
        import ast
        python = " ".join(f"t{index}" if item not in "()|&" else item for index, item in enumerate(out))
        terms_by_name = {f"t{index}": item for index, item in enumerate(out) if item not in "()|&"}
        return liberty_smt(python.replace("&", "*").replace("|", "+"), terms_by_name)

    sink_nets = {}
    terms = {}
    for (kind, name, pin), net in changed:
        sink_nets[(name, pin)] = net
        inst, layout_pin = sink_pin(name, pin)
        old_net = layout.net_of(inst, layout_pin)
        found = None
        for attempt in range(40):
            found = find_term(old_net, net) if old_net in val_layout else None
            if not found:
                break
            form, nets, text = found
            new_term = after_cones.smt(net, smt_leaves)
            old_term = layout_cones.smt(old_net, smt_leaves)
            patch_term = f"({'and' if form == '&' else 'or'} {old_term} {term_smt(form, text)})"
            counterexample = prove(after_cones.lines + layout_cones.lines, new_term, patch_term, smt_leaves,
                                   solver, args.work)
            if counterexample is None:
                proofs.append(f"{name}/{pin} = {old_net} {form} {text}: proved after {attempt} counterexamples")
                break
            counterexamples.append(counterexample)
            found = None
        if found:
            terms[(name, pin)] = (old_net,) + found
        else:
            reach(net)

    # ------------------------------------------------------------------
    # Mapping onto the spare types
    # ------------------------------------------------------------------

    free = defaultdict(list)
    for name, master in layout.cells.items():
        match = SPARE.match(name)
        if not match or master.startswith(("TIE", "SDF")):
            continue
        outputs_used = [net for pin, net in layout.pins[name].items()
                        if lef_pins[master].get(pin) == "OUTPUT" and layout.loads.get(net)]
        if outputs_used:
            continue
        x, y = place_of(name)
        free[master].append((name, x, y))

    # Free spares of each type in the cluster nearest the endpoints
    clusters = defaultdict(lambda: defaultdict(list))
    for master, options in free.items():
        for name, x, y in options:
            clusters["_".join(name.split("_")[1:3])][master].append((x, y))
    nearest_cluster = {}
    best_cluster = None
    if clusters and anchor is not None:
        def cluster_distance(cluster):
            points = [point for options in clusters[cluster].values() for point in options]
            x = sum(p[0] for p in points) / len(points)
            y = sum(p[1] for p in points) / len(points)
            return math.hypot(x - anchor[0], y - anchor[1])
        best_cluster = min(clusters, key=lambda c: (cluster_distance(c), c))
        nearest_cluster = {master: len(options) for master, options in clusters[best_cluster].items()}

    mapped = []
    if copied or terms:
        ports = {}

        def port(net):
            if net not in ports:
                ports[net] = f"n{len(ports)}"
            return ports[net]

        # Terms over layout nets enter under names of their own
        input_values = {net: val_after[net] for net in leaves}
        lines = []
        for (name, pin), (old_net, form, nets, text) in sorted(terms.items()):
            for net in [old_net] + [n.lstrip("~") for n in nets]:
                key = f"layout:{net}"
                leaves[key] = net
                input_values[key] = val_layout[net]
                text = re.sub(rf"(?<![\w.\[\]$]){re.escape(net)}(?![\w.\[\]$])", port(key), text)
            lines.append(f"  assign {port(sink_nets[(name, pin)])} = {port('layout:' + old_net)} {form} {text};")
        inputs = sorted(set(leaves))
        outputs = sorted({net for net in sink_nets.values() if net not in leaves})
        for name in order:
            master = copied[name]
            pins = {pin: port(net) if not net.startswith("1'b") else net for pin, net in after.inputs[name]}
            for pin, net in after.pins[name].items():
                if lef_pins[master].get(pin) == "OUTPUT":
                    if (master, pin) not in functions:
                        raise PatchError(f"no Liberty function of {master}/{pin}")
                    _, expression = functions[(master, pin)]
                    lines.append(f"  assign {port(net)} = {verilog_expression(expression, pins)};")
        source = os.path.join(args.work, "patch_logic.v")
        with open(source, "w") as handle:
            handle.write("// Generated by scripts/spare_patch.py; do not edit.\n")
            names = [port(net) for net in inputs] + [port(net) for net in outputs]
            handle.write(f"module spare_patch({', '.join(names)});\n")
            for net in inputs:
                handle.write(f"  input {port(net)};\n")
            for net in outputs:
                handle.write(f"  output {port(net)};\n")
            internal = sorted(set(ports.values()) - set(names), key=lambda text: int(text[1:]))
            for wire in internal:
                handle.write(f"  wire {wire};\n")
            handle.write("\n".join(lines) + "\nendmodule\n")
        # The logic mapped onto the allowed spare types
        def map_onto(allowed):
            libs = liberty_subset(args.liberty, allowed, args.work)
            output = os.path.join(args.work, "patch_mapped.v")
            lib_words = " ".join(f"{args.map_lib_flag} {shlex.quote(lib)}".strip() for lib in libs)
            command = args.map.format(libs=lib_words, top="spare_patch",
                                      input=shlex.quote(source), output=shlex.quote(output))
            result = subprocess.run(command, shell=True, capture_output=True, text=True)
            with open(os.path.join(args.work, "map.log"), "w") as handle:
                handle.write(result.stdout + result.stderr)
            if result.returncode != 0 or not os.path.isfile(output):
                raise PatchError(f"the mapping command failed ({result.returncode}); see {args.work}/map.log")
            net_of_port = {name: net for net, name in ports.items()}
            patch = Netlist(output, lef_pins)
            for name, master in patch.cells.items():
                if master not in logic_types.values():
                    raise PatchError(f"the mapping used {master}, which is no spare type")
            for alias, source_net in patch.alias.items():
                raise PatchError(f"the mapping joined {alias} to {source_net} by assignment; not handled")

            # The mapped logic over the same patterns as the copy
            values = {}
            for name in inputs:
                values[port(name)] = input_values[name]
            pending = list(patch.cells)
            mask = (1 << width) - 1
            while pending:
                progress = False
                for name in list(pending):
                    ins = patch.inputs[name]
                    if any(n not in values for _, n in ins):
                        continue
                    master = patch.cells[name]
                    for pin, net in patch.pins[name].items():
                        if lef_pins[master].get(pin) == "OUTPUT":
                            code, _ = functions[(master, pin)]
                            values[net] = eval(code, {}, {"v": {p: values[n] for p, n in ins}}) & mask
                    pending.remove(name)
                    progress = True
                if not progress:
                    raise PatchError("the mapped logic has a loop or an undriven input")
            for net in outputs:
                if values.get(port(net)) != val_after[net]:
                    raise PatchError(f"the mapped logic differs from the revision at {net}")
            return [(name, patch.cells[name], patch.pins[name]) for name in patch.cells]

        # A patch within one cluster keeps its wires short. Where the
        # nearest cluster lacks a type that the mapping used, the type
        # is barred and the logic mapped again.
        net_of_port = {name: net for net, name in ports.items()}
        allowed = set(logic_types.values())
        mapped = map_onto(allowed)
        first = mapped
        while True:
            need = defaultdict(int)
            for _, master, _ in mapped:
                need[master] += 1
            lacking = {master for master, count in need.items() if nearest_cluster.get(master, 0) < count}
            if not lacking:
                break
            allowed -= lacking
            if not allowed:
                mapped = first
                break
            try:
                mapped = map_onto(allowed)
            except PatchError:
                mapped = first
                break

    # ------------------------------------------------------------------
    # Spares
    # ------------------------------------------------------------------

    used = {}
    cluster_of = {}
    for name, master, _ in sorted(mapped, key=lambda item: item[0]):
        options = free[master]
        if not options:
            raise PatchError(f"no free spare {master} is left")
        best = min(options, key=lambda o: ("_".join(o[0].split("_")[1:3]) != best_cluster,
                                           math.hypot(o[1] - anchor[0], o[2] - anchor[1]), o[0]))
        options.remove(best)
        used[name] = best[0]
        cluster_of[best[0]] = "_".join(best[0].split("_")[1:3])

    # ------------------------------------------------------------------
    # Patch
    # ------------------------------------------------------------------

    new_nets = {}

    def target(net_port):
        original = net_of_port.get(net_port) if mapped else None
        if original is not None and original in leaves:
            return odb_name(leaves[original])
        if net_port not in new_nets:
            new_nets[net_port] = f"eco_metal_net_{len(new_nets)}"
        return new_nets[net_port]

    connections = []
    for name, master, pins in mapped:
        spare = used[name]
        for pin, net in sorted(pins.items()):
            connections.append((odb_name(spare), pin, target(net)))

    # Sinks move to the mapped outputs. A sink behind hold buffers of its
    # own that the base's netlist lacks is moved at the first of them.
    moves = []
    for (name, pin), net in sink_nets.items():
        if net in leaves:
            goal = odb_name(leaves[net])
        else:
            goal = target(ports[net])
        sink_inst, sink_pin_name = sink_pin(name, pin)
        moves.append((odb_name(sink_inst), sink_pin_name, goal))

    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/spare_patch.py; do not edit.\n")
        out.write(f"# before {args.before}\n# after  {args.after}\n# layout {args.layout}\n")
        out.write("set eco_cells {\n")
        for name, master, _ in mapped:
            out.write(f"  {{{tcl_word(odb_name(used[name]))} {master}}}\n")
        out.write("}\nset eco_new_nets {\n")
        for net in sorted(set(new_nets.values())):
            out.write(f"  {tcl_word(net)}\n")
        out.write("}\nset eco_connections {\n")
        for spare, pin, net in connections:
            out.write(f"  {{{tcl_word(spare)} {pin} {tcl_word(net)}}}\n")
        out.write("}\nset eco_moves {\n")
        for inst, pin, net in moves:
            out.write(f"  {{{tcl_word(inst)} {pin} {tcl_word(net)}}}\n")
        out.write("}\nset eco_tie_swaps {\n")
        for net, old_cell, old_pin, new_cell, new_pin in swaps:
            out.write(f"  {{{tcl_word(odb_name(net))} {tcl_word(odb_name(old_cell))} {old_pin} "
                      f"{tcl_word(odb_name(new_cell))} {new_pin}}}\n")
        out.write("}\nset eco_endpoints {\n")
        for (name, pin) in sink_nets:
            out.write(f"  {{{tcl_word(odb_name(name))} {pin}}}\n")
        out.write("}\n")

    with open(args.used, "w") as out:
        for name, master, _ in mapped:
            out.write(f"{used[name]} {master}\n")

    # ------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------

    left = defaultdict(lambda: defaultdict(int))
    for master, options in free.items():
        for name, _, _ in options:
            left["_".join(name.split("_")[1:3])][master] += 1
    with open(args.report, "w") as out:
        out.write("# Metal-only patch, written by scripts/spare_patch.py\n")
        out.write(f"before   {args.before} ({len(before.cells)} cells)\n")
        out.write(f"after    {args.after} ({len(after.cells)} cells)\n")
        out.write(f"layout   {args.layout} ({len(layout.cells)} cells)\n\n")
        out.write(f"tie swaps              {len(swaps)}\n")
        out.write(f"changed endpoints      {len(changed)}\n")
        out.write(f"terms on the old state {len(terms)}\n")
        out.write(f"counterexamples        {len(counterexamples)}\n")
        out.write(f"copied cells           {len(copied)}\n")
        out.write(f"spares used            {len(mapped)}\n")
        out.write(f"layout nets reused     {len(set(leaves.values()))}\n")
        out.write(f"new nets               {len(new_nets)}\n")
        out.write(f"sinks moved            {len(moves)}\n\n")
        out.write("tie swaps (net, from, to)\n")
        for net, old_cell, old_pin, new_cell, new_pin in swaps:
            out.write(f"  {net}: {old_cell}/{old_pin} -> {new_cell}/{new_pin}\n")
        out.write("\nchanged endpoints\n")
        for (kind, name, pin), _ in changed:
            out.write(f"  {name}/{pin} at {sink_places[name][0]:.2f} {sink_places[name][1]:.2f} um\n")
        out.write("\nproofs of the terms\n")
        for line in proofs:
            out.write(f"  {line}\n")
        out.write("\nnew next states as the old one with a term of layout nets\n")
        for (name, pin), (old_net, form, nets, text) in sorted(terms.items()):
            out.write(f"  {name}/{pin} = {old_net} {form} {text}\n")
        out.write("\ncopied cells of the revision\n")
        for name in order:
            out.write(f"  {name} {copied[name]}\n")
        out.write("\nlayout nets reused\n")
        for net in sorted(leaves):
            out.write(f"  {net} -> {leaves[net]}\n")
        out.write("\nspares used (mapped cell, spare, type, place)\n")
        for name, master, _ in mapped:
            x, y = place_of(used[name])
            distance = math.hypot(x - anchor[0], y - anchor[1])
            out.write(f"  {name:12s} {used[name]:28s} {master:22s} {x:8.2f} {y:8.2f} um, {distance:5.1f} um from the endpoint\n")
        out.write("\nspares left in the clusters used\n")
        for cluster in sorted(set(cluster_of.values())):
            counts = ", ".join(f"{master.split('_')[0]} {count}" for master, count in sorted(left[cluster].items()))
            out.write(f"  {cluster}: {counts}\n")
        out.write("\nsinks moved\n")
        for inst, pin, net in moves:
            out.write(f"  {inst}/{pin} -> {net}\n")
    print(f"spare_patch: {len(swaps)} tie swaps, {len(changed)} changed endpoints, {len(copied)} copied cells "
          f"mapped onto {len(mapped)} spares, {len(moves)} sinks moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
