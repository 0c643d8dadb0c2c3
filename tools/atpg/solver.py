# ----------------------------------------------------------------------
# solver.py
# Deterministic patterns and proofs from a SAT solver
# ----------------------------------------------------------------------

import os
import shlex
import shutil
import subprocess
import tempfile
from collections import deque
from concurrent.futures import ThreadPoolExecutor

import numpy as np

from circuit import CircuitError
from faults import evaluate3
from model import RD_FLOP, RD_GATE, RD_ICG, PIN_D, PIN_SE, PIN_SI, ICG_ENA, ICG_SE

CONE_LIMIT = 60000


# ----------------------------------------------------------------------
# Expressions
# ----------------------------------------------------------------------

def rail(tree, inputs):
    """Three-valued (one, zero) expressions of a cell function over the
    inputs' rails"""
    kind = tree[0]
    if kind == "in":
        return inputs[tree[1]]
    if kind == "const":
        return ("true", "false") if tree[1] else ("false", "true")
    if kind == "not":
        one, zero = rail(tree[1], inputs)
        return zero, one
    a1, a0 = rail(tree[1], inputs)
    b1, b0 = rail(tree[2], inputs)
    if kind == "and":
        return f"(and {a1} {b1})", f"(or {a0} {b0})"
    if kind == "or":
        return f"(or {a1} {b1})", f"(and {a0} {b0})"
    return f"(or (and {a1} {b0}) (and {a0} {b1}))", f"(or (and {a1} {b1}) (and {a0} {b0}))"


def plain(tree, inputs):
    """Two-valued expression of a cell function"""
    kind = tree[0]
    if kind == "in":
        return inputs[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {plain(tree[1], inputs)})"
    a = plain(tree[1], inputs)
    b = plain(tree[2], inputs)
    return f"({kind} {a} {b})"


# ----------------------------------------------------------------------
# Solver process
# ----------------------------------------------------------------------

def solve(command, script, limit):
    """Runs one SMT-LIB script; returns the solver's output lines"""
    with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
        handle.write(script)
        path = handle.name
    try:
        result = subprocess.run(shlex.split(command) + [f"-T:{limit}", path], capture_output=True, text=True)
    finally:
        os.unlink(path)
    return result.stdout.split("\n")


def check_solver(command):
    program = shlex.split(command)[0]
    if shutil.which(program) is None:
        raise CircuitError(f"solver {program} not found (Debian package z3: apt-get install z3)")
    lines = solve(command, "(declare-const a Bool)(assert (and a (not a)))(check-sat)\n", 10)
    if not lines or lines[0].strip() != "unsat":
        raise CircuitError(f"solver {program} gave {lines[:1]} on a contradiction")


# ----------------------------------------------------------------------
# Local redundancy: a cell whose function the fault leaves as it is
# ----------------------------------------------------------------------

def local_script(model, fault):
    gate = model.gates[fault.index]
    cell = gate["cell"]
    names = {}
    good = {}
    faulty = {}
    for pin, net in zip(cell.inputs, gate["in"]):
        names.setdefault(net, f"n{len(names)}")
        good[pin] = names[net]
        faulty[pin] = names[net]
    faulty[fault.pin] = "true" if fault.value else "false"
    lines = [f"(declare-const {name} Bool)" for name in names.values()]
    differs = [f"(not (= {plain(cell.trees[pin], good)} {plain(cell.trees[pin], faulty)}))" for pin in cell.outputs]
    lines.append(f"(assert (or {' '.join(differs)}))" if len(differs) > 1 else f"(assert {differs[0]})")
    lines.append("(check-sat)")
    return "(push)" + "".join(lines) + "(pop)\n"


def local_redundancy(run, args, model, faults):
    """Input faults of a cell whose outputs the fault cannot change, for
    any value of its input nets: redundant, by the solver's proof"""
    candidates = []
    for fault in faults:
        if fault.kind != "gate" or fault.site != "input":
            continue
        gate = model.gates[fault.index]
        if len(set(gate["in"])) < len(gate["in"]):
            candidates.append(fault)
    proved = 0
    for start in range(0, len(candidates), 2000):
        chunk = candidates[start:start + 2000]
        script = "".join(local_script(model, fault) for fault in chunk)
        lines = [line.strip() for line in solve(args.solver, script, args.solver_limit * 10) if line.strip()]
        if len(lines) != len(chunk):
            raise CircuitError(f"solver gave {len(lines)} answers to {len(chunk)} local proofs")
        for fault, answer in zip(chunk, lines):
            if answer == "unsat":
                fault.cls = "RE"
                fault.note = "cell function unchanged for every value of its input nets (solver: unsat)"
                proved += 1
    run.log(f"solver: {proved} of {len(candidates)} faults on cells with a shared input net proved redundant")
    return proved


# ----------------------------------------------------------------------
# Held values
# ----------------------------------------------------------------------

def held_values(model):
    """Nets that the held ports and tie cells fix in every capture"""
    values = dict(model.source_values)
    for index in model.order:
        gate = model.gates[index]
        cell = gate["cell"]
        inputs = {pin: values.get(net, 2) for pin, net in zip(cell.inputs, gate["in"])}
        for pin, net in zip(cell.outputs, gate["out"]):
            value = evaluate3(cell.trees[pin], inputs)
            if value != 2:
                values[net] = value
    return values


def held_untestable(run, model, faults):
    values = held_values(model)
    count = 0
    for fault in faults:
        if fault.net in values and values[fault.net] == fault.value:
            fault.cls = "AU"
            fault.note = "held at the stuck value by the held ports in every capture"
            count += 1
    run.log(f"solver: {count} faults held at their stuck value by the held ports (AU)")
    return count


# ----------------------------------------------------------------------
# Cones of one capture
# ----------------------------------------------------------------------

class Cones:
    def __init__(self, model):
        self.model = model
        self.driver = {}
        for position, index in enumerate(model.order):
            for k, net in enumerate(model.gates[index]["out"]):
                self.driver[net] = (position, k)
        self.qn_flop = {}
        for index, flop in enumerate(model.flops):
            self.qn_flop[flop["QN"]] = index
        self.group_flops = {}
        for index, group in enumerate(model.flop_group):
            self.group_flops.setdefault(group, []).append(index)
        self.icg_groups = {}
        for gates, group in model.groups.items():
            for icg in gates:
                self.icg_groups.setdefault(icg, []).append(group)
        self.group_gates = {group: gates for gates, group in model.groups.items()}
        self.x_nets = set(model.x_nets)

    def fanout(self, fault):
        """Gates (positions), flops and whether a macro input is reached"""
        model = self.model
        gates = set()
        flops = set()
        macro = False
        queue = deque()
        if fault.site == "output":
            queue.append(fault.net)
        elif fault.kind == "gate":
            position = model.position[fault.index]
            gates.add(position)
            queue.extend(model.gates[fault.index]["out"])
        elif fault.kind == "flop":
            flops.add(fault.index)
        elif fault.kind == "icg":
            for group in self.icg_groups.get(fault.index, []):
                flops.update(self.group_flops.get(group, []))
        seen = set(queue)
        while queue:
            net = queue.popleft()
            for kind, index, pin in model.readers.get(net, []):
                if kind == RD_GATE:
                    if index not in gates:
                        gates.add(index)
                        for out in model.gates[model.order[index]]["out"]:
                            if out not in seen:
                                seen.add(out)
                                queue.append(out)
                elif kind == RD_FLOP:
                    flops.add(index)
                elif kind == RD_ICG:
                    for group in self.icg_groups.get(index, []):
                        flops.update(self.group_flops.get(group, []))
                elif kind == 3:
                    macro = True
            if len(gates) > CONE_LIMIT:
                return None
        flops = {flop for flop in flops if model.observed[flop]}
        return gates, flops, macro

    def fanin(self, nets):
        """Gates (positions) and sources behind the nets"""
        gates = set()
        queue = deque(nets)
        seen = set(nets)
        while queue:
            net = queue.popleft()
            source = self.driver.get(net)
            if source is None:
                continue
            position = source[0]
            if position in gates:
                continue
            gates.add(position)
            for n in self.model.gates[self.model.order[position]]["in"]:
                if n not in seen:
                    seen.add(n)
                    queue.append(n)
            if len(gates) > CONE_LIMIT:
                return None
        return gates


# ----------------------------------------------------------------------
# Miter of one fault
# ----------------------------------------------------------------------

def miter(model, cones, fault, two_valued):
    """SMT-LIB of good and faulty circuit differing at a compared flop.
    Returns the script and the loaded flops that it reads, or None."""
    out = cones.fanout(fault)
    if out is None:
        return None
    fo_gates, fo_flops, macro = out
    if not fo_flops:
        return "", [], macro
    needed = set()
    for position in fo_gates:
        needed.update(model.gates[model.order[position]]["in"])
    for flop in fo_flops:
        f = model.flops[flop]
        needed.update((f["D"], f["SI"], f["SE"], f["QN"]))
        group = model.flop_group[flop]
        for icg in cones.group_gates.get(group, ()):
            needed.update((model.icgs[icg]["ENA"], model.icgs[icg]["SE"]))
    fi_gates = cones.fanin(needed)
    if fi_gates is None:
        return None
    all_gates = sorted(fi_gates | fo_gates)
    lines = []
    declared = set()
    loads = []

    def good_name(net):
        return f"g{net}"

    def declare_source(net):
        """Rails of a net that no cone gate drives"""
        if net in declared:
            return
        declared.add(net)
        name = good_name(net)
        flop = cones.qn_flop.get(net)
        if flop is not None and model.observed[flop]:
            lines.append(f"(declare-const s{flop} Bool)")
            loads.append(flop)
            if two_valued:
                lines.append(f"(define-fun {name} () Bool (not s{flop}))")
            else:
                lines.append(f"(define-fun {name}_1 () Bool (not s{flop}))(define-fun {name}_0 () Bool s{flop})")
            return
        held = model.source_values.get(net)
        if two_valued:
            if held is not None and net in model.const_nets.values():
                lines.append(f"(define-fun {name} () Bool {'true' if held else 'false'})")
            else:
                lines.append(f"(declare-const {name} Bool)")
            return
        if held is not None:
            one, zero = ("true", "false") if held else ("false", "true")
        else:
            one, zero = "false", "false"
        lines.append(f"(define-fun {name}_1 () Bool {one})(define-fun {name}_0 () Bool {zero})")

    def value(net, faulty):
        if faulty and net in faulty_nets:
            base = f"f{net}"
        else:
            base = good_name(net)
        return base if two_valued else (f"{base}_1", f"{base}_0")

    def forced():
        if two_valued:
            return "true" if fault.value else "false"
        return ("true", "false") if fault.value else ("false", "true")

    driven = set()
    for position in all_gates:
        driven.update(model.gates[model.order[position]]["out"])
    for net in needed | {n for p in all_gates for n in model.gates[model.order[p]]["in"]}:
        if net not in driven:
            declare_source(net)
    faulty_nets = set()
    for position in fo_gates:
        faulty_nets.update(model.gates[model.order[position]]["out"])
    if fault.site == "output":
        faulty_nets.add(fault.net)

    # good circuit
    for position in all_gates:
        gate = model.gates[model.order[position]]
        cell = gate["cell"]
        inputs = {pin: value(net, False) for pin, net in zip(cell.inputs, gate["in"])}
        for pin, net in zip(cell.outputs, gate["out"]):
            if two_valued:
                lines.append(f"(define-fun g{net} () Bool {plain(cell.trees[pin], inputs)})")
            else:
                one, zero = rail(cell.trees[pin], inputs)
                lines.append(f"(define-fun g{net}_1 () Bool {one})(define-fun g{net}_0 () Bool {zero})")

    # faulty circuit
    def define_faulty(net, expression):
        if two_valued:
            lines.append(f"(define-fun f{net} () Bool {expression})")
        else:
            lines.append(f"(define-fun f{net}_1 () Bool {expression[0]})(define-fun f{net}_0 () Bool {expression[1]})")

    if fault.site == "output":
        define_faulty(fault.net, forced())
    for position in sorted(fo_gates):
        gate = model.gates[model.order[position]]
        cell = gate["cell"]
        inputs = {}
        for pin, net in zip(cell.inputs, gate["in"]):
            if fault.kind == "gate" and fault.site == "input" and model.position[fault.index] == position \
                    and pin == fault.pin:
                inputs[pin] = forced()
            else:
                inputs[pin] = value(net, True)
        for pin, net in zip(cell.outputs, gate["out"]):
            if fault.site == "output" and net == fault.net:
                continue
            elif two_valued:
                define_faulty(net, plain(cell.trees[pin], inputs))
            else:
                define_faulty(net, rail(cell.trees[pin], inputs))

    # next states
    terms = []
    for flop in sorted(fo_flops):
        f = model.flops[flop]
        group = model.flop_group[flop]

        def pin_value(name, code, faulty):
            if faulty and fault.kind == "flop" and fault.index == flop and fault.pin == name:
                return forced()
            return value(f[name], faulty)

        def enable(faulty):
            parts = []
            for icg in cones.group_gates.get(group, ()):
                g = model.icgs[icg]
                ena = forced() if faulty and fault.kind == "icg" and fault.index == icg and fault.pin == "ENA" \
                    else value(g["ENA"], faulty)
                se = forced() if faulty and fault.kind == "icg" and fault.index == icg and fault.pin == "SE" \
                    else value(g["SE"], faulty)
                parts.append((ena, se))
            return parts

        q = f"s{flop}"
        for faulty in (False, True):
            d = pin_value("D", PIN_D, faulty)
            si = pin_value("SI", PIN_SI, faulty)
            se = pin_value("SE", PIN_SE, faulty)
            gates_on = enable(faulty)
            tag = "f" if faulty else "g"
            if two_valued:
                mux = f"(ite {se} {si} {d})"
                en = "true" if not gates_on else "(and " + " ".join(f"(or {a} {b})" for a, b in gates_on) + " true)"
                lines.append(f"(define-fun {tag}n{flop} () Bool (ite {en} {mux} {q}))")
            else:
                m1 = f"(or (and {se[1]} {d[0]}) (and {se[0]} {si[0]}) (and {d[0]} {si[0]}))"
                m0 = f"(or (and {se[1]} {d[1]}) (and {se[0]} {si[1]}) (and {d[1]} {si[1]}))"
                e1 = "(and " + " ".join(f"(or {a[0]} {b[0]})" for a, b in gates_on) + " true)"
                e0 = "(or " + " ".join(f"(and {a[1]} {b[1]})" for a, b in gates_on) + " false)"
                q1, q0 = f"s{flop}", f"(not s{flop})"
                n1 = f"(or (and {e0} {q1}) (and {e1} {m1}))"
                n0 = f"(or (and {e0} {q0}) (and {e1} {m0}))"
                lines.append(f"(define-fun {tag}n{flop}_1 () Bool {n1})(define-fun {tag}n{flop}_0 () Bool {n0})")
        if f"s{flop}" not in " ".join(lines[:0]) and flop not in loads:
            lines.append(f"(declare-const s{flop} Bool)")
            loads.append(flop)
        if two_valued:
            terms.append(f"(not (= gn{flop} fn{flop}))")
        else:
            terms.append(f"(or (and gn{flop}_1 fn{flop}_0) (and gn{flop}_0 fn{flop}_1))")
    # a state read before its declaration is declared first
    declarations = [line for line in lines if line.startswith("(declare-const s")]
    rest = [line for line in lines if not line.startswith("(declare-const s")]
    body = "\n".join(declarations + rest)
    body += f"\n(assert (or {' '.join(terms)} false))\n"
    return body, loads, macro


def answers(lines):
    """Solver output split per check: (verdict, values)"""
    results = []
    current = None
    values = {}
    depth = 0
    buffer = ""
    for line in lines:
        text = line.strip()
        if not text:
            continue
        if depth == 0 and text in ("sat", "unsat", "unknown", "timeout"):
            if current is not None:
                results.append((current, values))
            current = text
            values = {}
            continue
        if text.startswith("(error"):
            if "model is not available" in text:
                continue
            raise CircuitError(f"solver error: {text}")
        buffer += " " + text
        depth += text.count("(") - text.count(")")
        if depth == 0 and buffer:
            for name, value in re.findall(r"\(\s*(s\d+)\s+(true|false)\s*\)", buffer):
                values[int(name[1:])] = value == "true"
            buffer = ""
    if current is not None:
        results.append((current, values))
    return results


import re  # noqa: E402


def solve_fault(args, model, cones, fault):
    """(verdict, cube) of the three-valued miter; 'untestable' where the
    fault reaches no compared flop; None for a cone too large"""
    built = miter(model, cones, fault, False)
    if built is None:
        return "large", None, False
    body, loads, macro = built
    if not body:
        return "unsat", None, macro
    script = body + "(check-sat)\n"
    if loads:
        script += "(get-value (" + " ".join(f"s{flop}" for flop in loads) + "))\n"
    result = answers(solve(args.solver, script, args.solver_limit))
    if not result:
        return "unknown", None, macro
    verdict, values = result[0]
    return verdict, values, macro


def prove_redundant(args, model, cones, fault):
    built = miter(model, cones, fault, True)
    if built is None:
        return "large"
    body, loads, macro = built
    if macro:
        return "macro"
    if not body:
        return "unsat"
    result = answers(solve(args.solver, body + "(check-sat)\n", args.solver_limit))
    return result[0][0] if result else "unknown"


# ----------------------------------------------------------------------
# Deterministic patterns
# ----------------------------------------------------------------------

def deterministic(run, args, rng, model, engine, open_faults, patterns):
    from atpg import keep_lanes, simulate_batch

    check_solver(args.solver)
    local_redundancy(run, args, model, open_faults)
    held_untestable(run, model, [fault for fault in open_faults if fault.cls is None])
    targets = [fault for fault in open_faults if fault.cls is None]
    if args.solver_faults >= 0:
        targets = targets[:args.solver_faults]
    run.log(f"solver: {len(targets)} faults to the solver")
    cones = Cones(model)
    lanes = 64 * args.words
    counts = {"sat": 0, "unsat": 0, "unknown": 0, "large": 0, "timeout": 0}
    position = 0
    pool = ThreadPoolExecutor(max_workers=args.threads)
    while position < len(targets):
        chunk = []
        while position < len(targets) and len(chunk) < lanes:
            fault = targets[position]
            position += 1
            if fault.cls is None:
                chunk.append(fault)
        if not chunk:
            break
        results = list(pool.map(lambda fault: solve_fault(args, model, cones, fault), chunk))
        cubes = []
        for fault, (verdict, values, macro) in zip(chunk, results):
            counts[verdict] = counts.get(verdict, 0) + 1
            if verdict == "sat":
                cubes.append((fault, values))
            elif verdict == "unsat":
                fault.note = "solver: no test under the held ports and X sources" + \
                    (" (reaches a macro)" if macro else "")
                fault.cls = "AU?"
            else:
                fault.note = f"solver: {verdict}"
        if cubes:
            load = pack(rng, model, cubes, args.words)
            open_now = [fault for fault in open_faults if fault.cls is None]
            good, result = simulate_batch(engine, load, 1, open_now, args.threads)
            detected, kept = keep_lanes(run, model, engine, load, good, result, open_now, patterns, 1, "solver")
            missed = [fault for fault, _ in cubes if fault.cls is None]
            for fault in missed:
                fault.note = "solver test not confirmed by the simulator"
            run.log(f"  solver round: {len(chunk)} faults, {len(cubes)} tests, {detected} detected in "
                    f"{kept} patterns, {len(missed)} tests not confirmed, {position} of {len(targets)} done")
    # untestable under the protocol: redundant where the two-valued miter
    # with every source free has no solution as well
    suspects = [fault for fault in open_faults if fault.cls == "AU?"]
    proofs = list(pool.map(lambda fault: prove_redundant(args, model, cones, fault), suspects))
    redundant = 0
    for fault, verdict in zip(suspects, proofs):
        if verdict == "unsat":
            fault.cls = "RE"
            fault.note = "solver: no compared bit changes for any load, port or X source value"
            redundant += 1
        elif verdict == "macro":
            # the one-pulse proof does not hold for a memory pattern
            fault.cls = None
            fault.note = "reaches a macro: no test found, and no proof over three pulses"
        else:
            fault.cls = "AU"
    pool.shutdown()
    run.log(f"solver: {counts}; {redundant} of {len(suspects)} untestable faults proved redundant")


def pack(rng, model, cubes, words, merge=True):
    """Lanes of the cubes, compatible cubes merged, the rest random"""
    lanes = []
    for fault, values in cubes:
        for lane in lanes if merge else []:
            if len(lane) > 400:
                continue
            if all(lane.get(flop, bit) == bit for flop, bit in values.items()):
                lane.update(values)
                break
        else:
            lanes.append(dict(values))
    flops = len(model.flops)
    count = 64 * words
    bits = np.frombuffer(rng.randbytes(flops * words * 8), dtype=np.uint64).reshape(flops, words).copy()
    for index, lane in enumerate(lanes[:count]):
        word, bit = divmod(index, 64)
        mask = np.uint64(1 << bit)
        for flop, value in lane.items():
            if value:
                bits[flop, word] |= mask
            else:
                bits[flop, word] &= ~mask
    load = np.zeros((flops, 2, words), dtype=np.uint64)
    loadable = np.array(model.observed, dtype=bool)
    load[loadable, 0, :] = bits[loadable]
    load[loadable, 1, :] = ~bits[loadable]
    return load


# ----------------------------------------------------------------------
# Memory patterns: a word written at the first pulse and read back at
# the second, both through the macro's own pins
# ----------------------------------------------------------------------

class Frames:
    """Three-valued rails of nets over two frames of the capture, the
    second frame's flops from the first frame's next states"""

    def __init__(self, model, cones):
        self.model = model
        self.cones = cones
        self.lines = []
        self.defined = set()
        self.loads = set()
        self.read_nets = set()
        for layout in model.memory_layouts():
            self.read_nets.update(net for net in layout["read"] if net is not None)

    def state(self, flop):
        if flop not in self.loads:
            self.loads.add(flop)
            self.lines.append(f"(declare-const s{flop} Bool)")
        return f"s{flop}"

    def rails(self, net, frame):
        """(one, zero) of a net in a frame, defining its cone first"""
        name = f"v{frame}_{net}"
        if (frame, net) in self.defined:
            return f"{name}_1", f"{name}_0"
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if (frame, current) in self.defined:
                continue
            source = self.cones.driver.get(current)
            if source is None:
                one, zero = self.source(current, frame)
                self.define(frame, current, one, zero)
                continue
            gate = self.model.gates[self.model.order[source[0]]]
            if not expanded:
                stack.append((current, True))
                for n in gate["in"]:
                    if (frame, n) not in self.defined:
                        stack.append((n, False))
                continue
            cell = gate["cell"]
            inputs = {pin: (f"v{frame}_{n}_1", f"v{frame}_{n}_0") for pin, n in zip(cell.inputs, gate["in"])}
            for pin, out in zip(cell.outputs, gate["out"]):
                if (frame, out) not in self.defined:
                    one, zero = rail(cell.trees[pin], inputs)
                    self.define(frame, out, one, zero)
        return f"{name}_1", f"{name}_0"

    def define(self, frame, net, one, zero):
        self.defined.add((frame, net))
        self.lines.append(f"(define-fun v{frame}_{net}_1 () Bool {one})(define-fun v{frame}_{net}_0 () Bool {zero})")

    def source(self, net, frame):
        model = self.model
        flop = self.cones.qn_flop.get(net)
        if flop is not None:
            if not model.observed[flop]:
                return "false", "false"
            if frame == 0:
                s = self.state(flop)
                return f"(not {s})", s
            one, zero = self.next_state(flop)
            return zero, one
        held = model.source_values.get(net)
        if held is not None:
            return ("true", "false") if held else ("false", "true")
        return "false", "false"

    def enable(self, group, frame):
        if group < 0:
            return "false", "true"
        ones, zeros = [], []
        for icg in self.cones.group_gates.get(group, ()):
            g = self.model.icgs[icg]
            a1, a0 = self.rails(g["ENA"], frame)
            b1, b0 = self.rails(g["SE"], frame)
            ones.append(f"(or {a1} {b1})")
            zeros.append(f"(and {a0} {b0})")
        return "(and " + " ".join(ones) + " true)", "(or " + " ".join(zeros) + " false)"

    def next_state(self, flop):
        """Q of the flop in the second frame"""
        key = ("next", flop)
        if key in self.defined:
            return f"q{flop}_1", f"q{flop}_0"
        f = self.model.flops[flop]
        d1, d0 = self.rails(f["D"], 0)
        i1, i0 = self.rails(f["SI"], 0)
        e1, e0 = self.rails(f["SE"], 0)
        c1, c0 = self.enable(self.model.flop_group[flop], 0)
        s = self.state(flop)
        m1 = f"(or (and {e0} {d1}) (and {e1} {i1}) (and {d1} {i1}))"
        m0 = f"(or (and {e0} {d0}) (and {e1} {i0}) (and {d0} {i0}))"
        n1 = f"(or (and {c0} {s}) (and {c1} {m1}))"
        n0 = f"(or (and {c0} (not {s})) (and {c1} {m0}))"
        self.defined.add(key)
        self.lines.append(f"(define-fun q{flop}_1 () Bool {n1})(define-fun q{flop}_0 () Bool {n0})")
        return f"q{flop}_1", f"q{flop}_0"


def memory_script(model, cones, layout, address, data):
    """A write of data at address at the first pulse, a read of it at the
    second; None where a pin is not modelled"""
    frames = Frames(model, cones)
    abits, wbits = layout["abits"], layout["wbits"]
    nets = layout["nets"]
    read_enable, write_enable = nets[0], nets[1]
    raddr = nets[2:2 + abits]
    waddr = nets[2 + abits:2 + 2 * abits]
    wdata = nets[2 + 2 * abits:2 + 2 * abits + wbits]
    terms = []
    single = layout["kind"] == 0

    def known(net, frame, value):
        one, zero = frames.rails(net, frame)
        terms.append(one if value else zero)

    # first pulse: the write
    if single:
        known(read_enable, 0, 1)
    known(write_enable, 0, 1)
    c1, _ = frames.enable(layout["wgroup"], 0)
    terms.append(c1)
    for bit, net in enumerate(waddr):
        known(net, 0, (address >> bit) & 1)
    if data is not None:
        for bit, net in enumerate(wdata):
            known(net, 0, (data >> bit) & 1)
    # second pulse: the read of the same word
    known(read_enable, 1, 1)
    c1, _ = frames.enable(layout["rgroup"], 1)
    terms.append(c1)
    for bit, net in enumerate(raddr):
        known(net, 1, (address >> bit) & 1)
    declarations = [line for line in frames.lines if line.startswith("(declare-const")]
    rest = [line for line in frames.lines if not line.startswith("(declare-const")]
    body = "\n".join(declarations + rest) + f"\n(assert (and {' '.join(terms)} true))\n(check-sat)\n"
    if frames.loads:
        body += "(get-value (" + " ".join(f"s{flop}" for flop in sorted(frames.loads)) + "))\n"
    return body


def memory_patterns(run, args, rng, model, engine, open_faults, patterns, tries=8):
    """For each macro, loads that write a word and read it back, half of
    them with the word's bits chosen at random, fault simulated over
    three pulses"""
    from atpg import keep_lanes, simulate_batch

    cones = Cones(model)
    layouts = model.memory_layouts()
    jobs = []
    for index, layout in enumerate(layouts):
        for attempt in range(tries):
            address = rng.randrange(1 << layout["abits"])
            data = rng.getrandbits(layout["wbits"]) if attempt % 2 else None
            jobs.append((index, address, data))
    pool = ThreadPoolExecutor(max_workers=args.threads)

    def work(job):
        index, address, data = job
        script = memory_script(model, cones, layouts[index], address, data)
        result = answers(solve(args.solver, script, args.solver_limit))
        return result[0] if result else ("unknown", {})

    results = list(pool.map(work, jobs))
    pool.shutdown()
    cubes = [(None, values) for (verdict, values) in results if verdict == "sat"]
    found = {}
    for (index, _, _), (verdict, _) in zip(jobs, results):
        found.setdefault(index, 0)
        found[index] += verdict == "sat"
    run.log("memory patterns: write and read back found for " +
            ", ".join(f"{model.macros[index][0]} {count}/{tries}" for index, count in sorted(found.items())))
    lanes = 64 * args.words
    detected_total = 0
    for start in range(0, len(cubes), lanes):
        chunk = cubes[start:start + lanes]
        load = pack(rng, model, chunk, args.words, merge=False)
        open_now = [fault for fault in open_faults if fault.cls is None]
        good, result = simulate_batch(engine, load, 3, open_now, args.threads)
        detected, kept = keep_lanes(run, model, engine, load, good, result, open_now, patterns, 3, "memory")
        detected_total += detected
        run.log(f"  memory round: {len(chunk)} loads, {detected} detected in {kept} patterns")
    return detected_total
