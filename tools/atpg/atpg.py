#!/usr/bin/env python3
# ----------------------------------------------------------------------
# atpg.py
# Stuck-at pattern generator and fault simulator
# ----------------------------------------------------------------------

import argparse
import json
import os
import random
import sys
import time
from collections import Counter, defaultdict

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from circuit import CircuitError, read_liberty, read_verilog  # noqa: E402
from engine import Engine  # noqa: E402
from faults import CLASSES, collapse, fault_list, representative, structural_classes  # noqa: E402
from model import Model, read_chains  # noqa: E402
import chaintest  # noqa: E402
import solver  # noqa: E402


class Run:
    def __init__(self, args):
        self.args = args
        self.started = time.time()
        self.log_lines = []

    def log(self, text):
        line = f"[{time.time() - self.started:7.1f} s] {text}"
        print(line, flush=True)
        self.log_lines.append(line)


# ----------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------

def random_load(rng, model, words):
    """Random Q of every chain flop, X elsewhere; planes (flops, 2, words)"""
    flops = len(model.flops)
    bits = np.frombuffer(rng.randbytes(flops * words * 8), dtype=np.uint64).reshape(flops, words)
    load = np.zeros((flops, 2, words), dtype=np.uint64)
    loadable = np.array(model.observed, dtype=bool)
    load[loadable, 0, :] = bits[loadable]
    load[loadable, 1, :] = ~bits[loadable]
    return load


def lane_bits(planes, lane):
    """Values of one lane: 1, 0 or 2 (X) for each row of (rows, 2, words)"""
    word, bit = divmod(lane, 64)
    one = (planes[:, 0, word] >> np.uint64(bit)) & np.uint64(1)
    zero = (planes[:, 1, word] >> np.uint64(bit)) & np.uint64(1)
    values = np.full(len(planes), 2, dtype=np.int8)
    values[one == 1] = 1
    values[zero == 1] = 0
    return values


class Pattern:
    __slots__ = ("number", "load", "response", "pulses", "source")

    def __init__(self, number, load, response, pulses, source):
        self.number = number
        self.load = load
        self.response = response
        self.pulses = pulses
        self.source = source


# ----------------------------------------------------------------------
# Fault simulation of a batch
# ----------------------------------------------------------------------

def fault_arrays(faults):
    net = np.array([fault.net for fault in faults], dtype=np.int32)
    value = np.array([fault.value for fault in faults], dtype=np.int32)
    reader = np.array([fault.reader if fault.site == "input" else -1 for fault in faults], dtype=np.int32)
    pin = np.array([fault.pin_code for fault in faults], dtype=np.int32)
    return net, value, reader, pin


def simulate_batch(engine, load, frames, faults, threads):
    good = engine.good(load, frames)
    net, value, reader, pin = fault_arrays(faults)
    result = np.full(len(faults), -1, dtype=np.int32)
    engine.faults(frames, good, net, value, reader, pin, result, threads)
    return good, result


def keep_lanes(run, model, engine, load, good, result, faults, patterns, frames, source):
    """Keeps the lanes that detect a fault first, in lane order, and marks
    the faults detected"""
    lanes = sorted(set(int(lane) for lane in result if lane >= 0))
    number_of = {}
    state = good[1][frames]
    for lane in lanes:
        number = len(patterns)
        number_of[lane] = number
        patterns.append(Pattern(number, lane_bits(load, lane), lane_bits(state, lane), frames, source))
    detected = 0
    for fault, lane in zip(faults, result):
        if lane >= 0:
            fault.cls = "DT"
            fault.pattern = number_of[int(lane)]
            detected += 1
    return detected, len(lanes)


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Stuck-at patterns of a scan netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="kenitra_bvh")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in capture")
    parser.add_argument("--memory-cell", action="append", default=[], help="cell name pattern of a macro")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--words", type=int, default=4, help="64-pattern words simulated together")
    parser.add_argument("--random-batches", type=int, default=200)
    parser.add_argument("--random-stop", type=float, default=0.0005,
                        help="stop random patterns when a batch detects less than this share of the faults left")
    parser.add_argument("--memory-batches", type=int, default=100, help="batches of three-pulse patterns")
    parser.add_argument("--memory-tries", type=int, default=16, help="write and read-back loads a macro and round")
    parser.add_argument("--memory-rounds", type=int, default=8)
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--solver-limit", type=int, default=30, help="seconds a solver call may take")
    parser.add_argument("--solver-faults", type=int, default=-1, help="faults given to the solver, -1 for all")
    parser.add_argument("--forced", type=int, default=100, help="detected faults drawn for the netlist simulation")
    parser.add_argument("--override-function", action="append", default=[],
                        help="CELL:PIN=EXPRESSION replaces a cell function (tests only)")
    args = parser.parse_args()

    run = Run(args)
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)
    try:
        report = generate(run, args, rng)
    except CircuitError as error:
        print(f"atpg: {error}", file=sys.stderr)
        return 1
    with open(os.path.join(args.out, "log.txt"), "w") as handle:
        handle.write("\n".join(run.log_lines) + "\n")
    return 0 if report else 1


def generate(run, args, rng):
    cells = read_liberty(args.liberty)
    for item in args.override_function:
        from circuit import classify, parse_function
        name, rest = item.split(":", 1)
        pin, expression = rest.split("=", 1)
        cell = classify(cells[name])
        cell.trees[pin] = parse_function(expression)
        run.log(f"function of {name} pin {pin} replaced by {expression}")
    run.log(f"{len(cells)} cells read from {len(args.liberty)} Liberty files")
    netlist = read_verilog(args.netlist, args.top)
    holds = {}
    for item in args.hold:
        port, value = item.split("=")
        holds[port] = int(value)
    holds[args.scan_enable] = 0
    chains = read_chains(args.chains)
    model = Model(netlist, cells, args.clock, holds, args.memory_cell, chains)
    run.log(f"model: {len(model.net_names)} nets, {len(model.order)} gates in capture, "
            f"{len(model.clock_gates)} clock tree cells, {len(model.flops)} flops "
            f"({sum(model.observed)} on {len(model.chains)} chains), {len(model.icgs)} clock gates, "
            f"{len(model.macros)} macros, {len(model.groups)} clock groups")

    faults = fault_list(model)
    classes = collapse(model, faults)
    reps = []
    for members in classes.values():
        rep = representative(members)
        rep.members = len(members)
        reps.append((rep, members))
    run.log(f"faults: {len(faults)} uncollapsed, {len(classes)} collapsed")
    structural = structural_classes(model, faults, classes)
    run.log("structural classes (uncollapsed): " + ", ".join(f"{k} {v}" for k, v in sorted(structural.items())))

    engine = Engine(model, os.path.join(args.out, "lib"), args.words)

    # chain test
    chain = chaintest.ChainTest(model, engine)
    shown = chain.classify(reps)
    run.log(f"chain test: {shown} collapsed faults on the scan path and clock detected by the chain test")
    shown = chain.enable_claims(reps, args.threads) if not os.environ.get("ATPG_SKIP_ENABLE") else 0
    run.log(f"chain test: {shown} of {getattr(chain, 'enable_candidates', 0)} scan enable faults detected by the chain test")

    # random patterns
    patterns = []
    open_reps = [rep for rep, _ in reps if rep.cls is None and not chaintest.is_clock_fault(model, rep)]
    run.log(f"random patterns: {len(open_reps)} collapsed faults open")
    lanes = 64 * args.words
    for batch in range(args.random_batches):
        load = random_load(rng, model, args.words)
        good, result = simulate_batch(engine, load, 1, open_reps, args.threads)
        detected, kept = keep_lanes(run, model, engine, load, good, result, open_reps, patterns, 1, "random")
        left = len(open_reps) - detected
        run.log(f"  batch {batch}: {detected} detected by {kept} of {lanes} patterns, {left} left")
        open_reps = [rep for rep in open_reps if rep.cls is None]
        if detected < args.random_stop * max(left, 1) or not open_reps:
            break

    # memory patterns: three pulses, so that a word written at the first
    # can be read at the second and loaded into its read register at the
    # third; the solver finds loads that do so for each macro
    open_reps = [rep for rep in open_reps if rep.cls is None]
    if args.memory_tries and model.macros and args.solver_faults != 0:
        solver.check_solver(args.solver)
        for round_number in range(args.memory_rounds):
            detected = solver.memory_patterns(run, args, rng, model, engine, open_reps, patterns, args.memory_tries)
            open_reps = [rep for rep in open_reps if rep.cls is None]
            if detected < args.random_stop * max(len(open_reps), 1):
                break
    if args.memory_batches and model.macros:
        run.log(f"memory patterns: {len(open_reps)} collapsed faults open")
        for batch in range(args.memory_batches):
            load = random_load(rng, model, args.words)
            good, result = simulate_batch(engine, load, 3, open_reps, args.threads)
            detected, kept = keep_lanes(run, model, engine, load, good, result, open_reps, patterns, 3, "memory")
            left = len(open_reps) - detected
            run.log(f"  memory batch {batch}: {detected} detected by {kept} of {lanes} patterns, {left} left")
            open_reps = [rep for rep in open_reps if rep.cls is None]
            if detected < args.random_stop * max(left, 1) or not open_reps:
                break

    # deterministic patterns
    if args.solver_faults != 0 and open_reps:
        solver.deterministic(run, args, rng, model, engine, open_reps, patterns)

    # scan enable faults shown at the unload of a memory pattern
    shown = chaintest.unload_claims(run, args, model, engine, reps, patterns, chain)
    run.log(f"unload of memory patterns: {shown} scan enable faults detected")

    for rep, members in reps:
        if rep.cls is None:
            rep.cls = "ND"
        for member in members:
            member.cls = rep.cls
            member.pattern = rep.pattern
            member.note = rep.note
    write_patterns(run, args, model, patterns, chain)
    write_forced(run, args, rng, model, reps, patterns)
    return write_report(run, args, model, faults, reps, patterns, chain)


# ----------------------------------------------------------------------
# Pattern file
# ----------------------------------------------------------------------

def chain_bits(model, chain, shifts, state):
    """Load bits of a chain from the flops' Q (state per flop index)"""
    length = len(chain["flops"])
    bits = ["0"] * (shifts - length)
    for i in range(shifts - length, shifts):
        position = shifts - 1 - i
        value = state[chain["flops"][position]]
        bits.append(str(int(value) ^ chain["polarity"][position]))
    return "".join(bits)


def unload_bits(model, chain, shifts, state):
    length = len(chain["flops"])
    bits = []
    masked = 0
    for i in range(shifts):
        if i >= length:
            bits.append("X")
            continue
        position = length - 1 - i
        value = state[chain["flops"][position]]
        if value == 2:
            bits.append("X")
            masked += 1
        else:
            bits.append(str(int(value) ^ chain["polarity"][position] ^ chain["out_polarity"]))
    return "".join(bits), masked


def write_patterns(run, args, model, patterns, chain):
    shifts = chain.shifts
    path = os.path.join(args.out, "patterns.txt")
    masked_total = []
    with open(path, "w") as handle:
        handle.write(f"# Stuck-at patterns of {args.top}, written by the project's pattern generator\n")
        handle.write(f"# from {os.path.basename(args.netlist)} and {os.path.basename(args.chains)}\n")
        handle.write(f"design {args.top}\nshifts {shifts}\n")
        for item in args.hold:
            port, value = item.split("=")
            handle.write(f"hold {port} {value}\n")
        for number, c in enumerate(model.chains):
            handle.write(f"chain {number} {c['in']} {c['out']} {len(c['flops'])}\n")
        for load in range(chaintest.FLUSHES):
            handle.write(f"pattern {load} chain\n")
            for number, c in enumerate(model.chains):
                handle.write(f"load {number} {''.join(str(b) for b in chain.load_bits(c, load))}\n")
            for number, c in enumerate(model.chains):
                bits = "".join("X" if b == 2 else str(b) for b in chain.unload(c, load))
                handle.write(f"unload {number} {bits}\n")
        for pattern in patterns:
            number = pattern.number + chaintest.FLUSHES
            unloads = []
            masked = 0
            for index, c in enumerate(model.chains):
                bits, count = unload_bits(model, c, shifts, pattern.response)
                unloads.append(bits)
                masked += count
            masked_total.append(masked)
            handle.write(f"pattern {number} pulses {pattern.pulses} masked {masked}\n")
            for index, c in enumerate(model.chains):
                handle.write(f"load {index} {chain_bits(model, c, shifts, pattern.load)}\n")
            for index, bits in enumerate(unloads):
                handle.write(f"unload {index} {bits}\n")
    if masked_total:
        run.log(f"patterns: {len(patterns)} with capture and {chaintest.FLUSHES} chain test loads; masked bits "
                f"per pattern {min(masked_total)} to {max(masked_total)}, mean {sum(masked_total) / len(masked_total):.0f}")
    run.masked = masked_total


def write_forced(run, args, rng, model, reps, patterns):
    """Detected faults drawn for the netlist simulation: a uniform draw
    over DT, then solver patterns' faults and input pin faults"""
    detected = [rep for rep, _ in reps if rep.cls == "DT" and rep.pattern >= 0 and not rep.note.startswith("at the unload")]
    if not detected:
        return
    uniform = rng.sample(detected, min(args.forced, len(detected)))
    chosen = {rep.id for rep in uniform}
    solver_found = [rep for rep in detected if patterns[rep.pattern].source == "solver" and rep.id not in chosen]
    inputs = [rep for rep in detected if rep.site == "input" and rep.id not in chosen]
    extra = rng.sample(solver_found, min(args.forced // 2, len(solver_found)))
    chosen.update(rep.id for rep in extra)
    inputs = [rep for rep in inputs if rep.id not in chosen]
    extra += rng.sample(inputs, min(args.forced // 2, len(inputs)))
    path = os.path.join(args.out, "forced.txt")
    with open(path, "w") as handle:
        handle.write("# fault pattern instance pin value: detected faults drawn with seed "
                     f"{args.seed}, {len(uniform)} uniform over DT, {len(extra)} from solver patterns and input pins\n")
        for rep in uniform + extra:
            handle.write(f"fault {rep.id} {rep.pattern + chaintest.FLUSHES} {rep.instance} {rep.pin} {rep.value}\n")
    samples = set(range(chaintest.FLUSHES))
    total = len(patterns)
    for k in range(64):
        samples.add(chaintest.FLUSHES + (k * (total - 1)) // 63 if total > 1 else chaintest.FLUSHES)
    for rep in uniform + extra:
        samples.add(rep.pattern + chaintest.FLUSHES)
    memory = [pattern.number for pattern in patterns if pattern.pulses > 1]
    for k in range(min(32, len(memory))):
        samples.add(memory[(k * (len(memory) - 1)) // max(min(32, len(memory)) - 1, 1)] + chaintest.FLUSHES)
    with open(os.path.join(args.out, "sample.txt"), "w") as handle:
        handle.write("\n".join(str(number) for number in sorted(samples)) + "\n")
    run.log(f"forced faults: {len(uniform) + len(extra)}; sample of {len(samples)} patterns")


def write_report(run, args, model, faults, reps, patterns, chain):
    counts = Counter(fault.cls for fault in faults)
    collapsed = Counter()
    for rep, members in reps:
        collapsed[rep.cls] += 1
    left_out = ("UU", "TI", "BL", "RE")

    def coverage(counter, total):
        detected = counter["DT"] + counter["DI"]
        testable = total - sum(counter[cls] for cls in left_out)
        return 100.0 * detected / max(testable, 1), 100.0 * detected / max(total, 1)

    test_c, fault_c = coverage(collapsed, len(reps))
    test_u, fault_u = coverage(counts, len(faults))
    summary = {
        "design": args.top,
        "netlist": args.netlist,
        "faults_uncollapsed": len(faults),
        "faults_collapsed": len(reps),
        "classes_collapsed": {cls: collapsed[cls] for cls in CLASSES},
        "classes_uncollapsed": {cls: counts[cls] for cls in CLASSES},
        "test_coverage_collapsed": round(test_c, 3),
        "fault_coverage_collapsed": round(fault_c, 3),
        "test_coverage_uncollapsed": round(test_u, 3),
        "fault_coverage_uncollapsed": round(fault_u, 3),
        "patterns": len(patterns),
        "chain_test_loads": chaintest.FLUSHES,
        "shifts": chain.shifts,
        "masked_bits_per_pattern": {"min": min(run.masked, default=0), "max": max(run.masked, default=0),
                                    "mean": round(sum(run.masked) / max(len(run.masked), 1), 1)},
        "tester_time_ms": round(((chaintest.FLUSHES + len(patterns) + 1) * chain.shifts
                                 + sum(pattern.pulses for pattern in patterns)) * 5e-6, 3),
        "seconds": round(time.time() - run.started, 1),
        "threads": args.threads,
        "seed": args.seed,
    }
    with open(os.path.join(args.out, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=2)
    run.log(f"test coverage {test_c:.2f}% collapsed ({test_u:.2f}% uncollapsed), "
            f"fault coverage {fault_c:.2f}% ({fault_u:.2f}%), {len(patterns)} patterns")
    table = defaultdict(Counter)
    for rep, members in reps:
        table[rep.unit][rep.cls] += 1
    with open(os.path.join(args.out, "classes.txt"), "w") as handle:
        handle.write("# collapsed faults by unit and class\n")
        handle.write("unit".ljust(16) + "".join(cls.rjust(8) for cls in CLASSES) + "\n")
        for unit in sorted(table):
            handle.write(unit.ljust(16) + "".join(str(table[unit][cls]).rjust(8) for cls in CLASSES) + "\n")
    with open(os.path.join(args.out, "faults.txt"), "w") as handle:
        handle.write("# class instance cell pin value pattern collapsed-members note\n")
        for rep, members in reps:
            handle.write(f"{rep.cls} {rep.instance} {rep.cell} {rep.pin} {rep.value} {rep.pattern} "
                         f"{len(members)} {rep.note}\n".rstrip() + "\n")
    return True


if __name__ == "__main__":
    sys.exit(main())
