# ----------------------------------------------------------------------
# chaintest.py
# Chain test and the faults that it detects
# ----------------------------------------------------------------------

from collections import defaultdict

import numpy as np

from model import X

# Shift frames are numbered from 0. Frame f ends with shift edge f + 1.
# The load drives bit f on scan_in in frame f (f < L); the unload shows
# bit i on scan_out in frame L + i.


# The chain test is three loads: 0011 repeated, then two pseudo-random
# sequences fixed for each chain. The random loads give every flop D and
# SI values that seldom agree, so a flop that loads D in shift shows, and
# every unload but the last is compared while known bits enter.
FLUSHES = 3


def flush_bit(index, load=0, chain=0):
    if load == 0:
        return (index // 2) % 2
    state = (0x9E3779B9 ^ ((chain + 1) * 0x85EBCA6B) ^ (index * 0xC2B2AE35) ^ (load * 0x27D4EB2F)) & 0xFFFFFFFF
    for _ in range(3):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
    return state >> 31


def is_clock_fault(model, fault):
    if fault.site == "clock":
        return True
    if fault.kind == "gate" and fault.index in model.clock_gates:
        return True
    return fault.kind == "icg" and fault.site == "output"


class ChainTest:
    def __init__(self, model, engine):
        self.model = model
        self.engine = engine
        self.shifts = max(len(chain["flops"]) for chain in model.chains)
        self.position = {}
        for number, chain in enumerate(model.chains):
            for position, flop in enumerate(chain["flops"]):
                self.position[flop] = (number, position)
        self.path_chain = {}
        for number, chain in enumerate(model.chains):
            pass
        self.expected = [self.unload(chain) for chain in model.chains]
        self.evidence = {}

    def unload(self, chain, load=0):
        """Expected unload bits of a chain test load, X beyond the chain"""
        length = len(chain["flops"])
        number = self.model.chains.index(chain)
        bits = []
        for i in range(self.shifts):
            if i < length:
                bits.append(flush_bit(self.shifts - length + i, load, number) ^ chain["out_polarity"])
            else:
                bits.append(X)
        return bits

    def load_bits(self, chain, load=0):
        number = self.model.chains.index(chain)
        return [flush_bit(i, load, number) for i in range(self.shifts)]

    def constant_mismatch(self, number):
        """First unload bit that a chain held at 0, and one held at 1, get
        wrong; None where the chain test holds only one value"""
        bits = self.expected[number]
        first_one = next((i for i, bit in enumerate(bits) if bit == 1), None)
        first_zero = next((i for i, bit in enumerate(bits) if bit == 0), None)
        if first_one is None or first_zero is None:
            return None
        return first_one, first_zero

    # --------------------------------------------------------------
    # Classes
    # --------------------------------------------------------------

    def classify(self, reps):
        model = self.model
        path_chain = {}
        for number, chain in enumerate(model.chains):
            for flop in chain["flops"]:
                path_chain[model.flops[flop]["QN"]] = number
        for net in model.scan_path_nets:
            pass
        chain_of_net = self.chain_of_path_nets()
        clock_flops = self.clock_flops()
        shown = 0
        se_faults = []
        for rep, members in reps:
            if rep.cls is not None:
                continue
            claim = None
            for member in members:
                claim = self.path_claim(member, chain_of_net)
                if claim:
                    break
                if is_clock_fault(model, member):
                    claim = self.clock_claim(member, clock_flops)
                    if claim is None:
                        claim = ("AU", "clock of macros alone")
                    break
                if member.kind == "flop" and member.pin == "SE" and member.value == 0 \
                        and model.observed[member.index] and len(members) <= 2:
                    se_faults.append((rep, members, member.index))
                    break
            if claim:
                cls, note = claim
                for member in members:
                    member.cls = cls
                rep.cls = cls
                rep.note = note
                shown += cls == "DI"
        return shown

    def chain_of_path_nets(self):
        model = self.model
        chain_of = {}
        for number, chain in enumerate(model.chains):
            start = chain["in_net"]
            nets = [start]
            for flop in chain["flops"]:
                nets.append(model.flops[flop]["QN"])
            for net in nets:
                chain_of[net] = number
        for net in model.scan_path_nets:
            if net not in chain_of:
                chain_of[net] = None
        # nets between stages take the chain of the stage they follow
        for number, chain in enumerate(model.chains):
            pass
        return chain_of

    def path_claim(self, fault, chain_of_net):
        """A stuck scan path holds its chain's output at one value"""
        model = self.model
        number = None
        if fault.kind == "flop" and fault.pin in ("SI", "QN") and model.observed[fault.index]:
            number = self.position[fault.index][0]
        elif fault.kind == "gate" and fault.index in model.scan_path_gates:
            number = self.gate_chain(fault.index)
        elif fault.site == "output" and fault.net in model.scan_path_nets:
            number = self.net_chain(fault.net)
        if number is None:
            return None
        mismatch = self.constant_mismatch(number)
        if mismatch is None:
            return None
        return "DI", f"scan path of chain {number}: held output mismatches at unload bits {mismatch[0]}, {mismatch[1]}"

    def gate_chain(self, gate):
        net = self.model.gates[gate]["out"][0]
        return self.net_chain(net)

    def net_chain(self, net):
        """Chain whose scan path holds the net: the stage that reads it"""
        model = self.model
        if not hasattr(self, "net_chains"):
            self.net_chains = {}
            for number, chain in enumerate(model.chains):
                starts = [chain["in_net"]] + [model.flops[flop]["QN"] for flop in chain["flops"]]
                for start in starts:
                    stack = [start]
                    while stack:
                        current = stack.pop()
                        if current in self.net_chains:
                            continue
                        self.net_chains[current] = number
                        for kind, position, pin in model.readers.get(current, []):
                            if kind == 0:
                                gate = model.order[position]
                                if gate in model.scan_path_gates:
                                    stack.extend(model.gates[gate]["out"])
        return self.net_chains.get(net)

    # --------------------------------------------------------------
    # Clock faults
    # --------------------------------------------------------------

    def clock_flops(self):
        """Chain flops below each clock net"""
        model = self.model
        below = defaultdict(set)
        driver_gate = {}
        for index, gate in enumerate(model.gates):
            for net in gate["out"]:
                driver_gate[net] = index
        icg_of_gclk = {icg["GCLK"]: index for index, icg in enumerate(model.icgs)}
        for index, flop in enumerate(model.flops):
            if not model.observed[index] or model.flop_group[index] < 0:
                continue
            net = flop["CLK"]
            while net is not None:
                below[net].add(index)
                if net in driver_gate and driver_gate[net] in model.clock_gates:
                    net = model.gates[driver_gate[net]]["in"][0]
                elif net in icg_of_gclk:
                    net = model.icgs[icg_of_gclk[net]]["CLK"]
                else:
                    net = None
        return below

    def clock_claim(self, fault, below):
        """A chain flop that no longer clocks holds one value, unknown, so
        its chain's output is held at 0 or at 1; both mismatch"""
        model = self.model
        if fault.kind == "flop":
            flops = {fault.index} if model.observed[fault.index] else set()
        elif fault.kind == "icg":
            flops = below.get(model.icgs[fault.index]["GCLK"], set())
        else:
            gate = model.gates[fault.index]
            flops = below.get(gate["out"][0], set())
        for flop in sorted(flops):
            number = self.position[flop][0]
            mismatch = self.constant_mismatch(number)
            if mismatch is not None:
                return "DI", (f"clock of chain {number} position {self.position[flop][1]}: held chain "
                              f"mismatches at unload bits {mismatch[0]}, {mismatch[1]}")
        return None

    # --------------------------------------------------------------
    # Scan enable of one flop stuck at 0
    # --------------------------------------------------------------

    def shift_ports(self):
        """scan_en 1 in every frame, the flush on scan_in for L frames,
        then X"""
        model = self.model
        frames = (FLUSHES + 1) * self.shifts
        scan_en = model.ports["scan_en"][1][0]
        nets = [scan_en] + [chain["in_net"] for chain in model.chains]
        values = np.full((frames, len(nets)), X, dtype=np.int32)
        values[:, 0] = 1
        for load in range(FLUSHES):
            for frame in range(self.shifts):
                for number in range(len(model.chains)):
                    values[load * self.shifts + frame, 1 + number] = flush_bit(frame, load, number)
        return frames, nets, values

    def scan_enable_nets(self):
        """scan_en and the buffers and inverters that carry it, with the
        value that each net holds in shift"""
        model = self.model
        start = model.ports["scan_en"][1][0]
        nets = {start: 1}
        stack = [start]
        while stack:
            net = stack.pop()
            for kind, position, pin in model.readers.get(net, []):
                if kind != 0:
                    continue
                gate = model.gates[model.order[position]]
                cell = gate["cell"]
                tree = cell.trees[cell.outputs[0]] if len(gate["out"]) == 1 else None
                if len(gate["in"]) != 1 or tree not in (("in", cell.inputs[0]), ("not", ("in", cell.inputs[0]))):
                    continue
                value = nets[net] if tree[0] == "in" else 1 - nets[net]
                if gate["out"][0] not in nets:
                    nets[gate["out"][0]] = value
                    stack.append(gate["out"][0])
        return nets

    def enable_claims(self, reps, threads):
        """Scan enable stuck at 0 at a flop, a clock gate or a buffer of its
        tree: the chain test is simulated with the fault, a lane each"""
        model = self.model
        tree = self.scan_enable_nets()
        candidates = []
        for rep, members in reps:
            if rep.cls is not None:
                continue
            for member in members:
                # the stuck value that differs from the net's value in shift
                if member.net in tree and member.value != tree[member.net]:
                    candidates.append((rep, members))
                    break
        if not candidates:
            return 0
        frames, nets, values = self.shift_ports()
        expected = np.zeros((frames, len(model.chains)), dtype=np.uint8)
        for load in range(FLUSHES):
            for number, chain in enumerate(model.chains):
                for i, bit in enumerate(self.unload(chain, load)):
                    if bit != X:
                        expected[(load + 1) * self.shifts + i, number] = 1 if bit == 1 else 2
        out_nets = [chain["out_net"] for chain in model.chains]
        chosen = [rep for rep, _ in candidates]
        net = np.array([fault.net for fault in chosen], dtype=np.int32)
        value = np.array([fault.value for fault in chosen], dtype=np.int32)
        reader = np.array([fault.reader if fault.site == "input" else -1 for fault in chosen], dtype=np.int32)
        pin = np.array([fault.pin_code for fault in chosen], dtype=np.int32)
        result = self.engine.shift_faults(frames, nets, values.reshape(-1), net, value, reader, pin,
                                          out_nets, expected, threads)
        shown = 0
        for (rep, members), code in zip(candidates, result):
            if code < 0:
                continue
            frame, number = divmod(int(code), len(model.chains))
            load, bit = divmod(frame - self.shifts, self.shifts)
            note = f"chain test: load {load} chain {number} unload bit {bit} differs"
            for member in members:
                member.cls = "DI"
            rep.cls = "DI"
            rep.note = note
            shown += 1
        self.enable_candidates = len(candidates)
        return shown


# ----------------------------------------------------------------------
# Unload of a memory pattern
# ----------------------------------------------------------------------

def unload_claims(run, args, model, engine, reps, patterns, chain):
    """A flop whose scan enable is stuck at 0 loads D while the response
    shifts out. After a memory pattern a collar's read register has D on
    the macro's read data, which holds while the macros are not accessed,
    so the unload of that pattern can show it. Each such claim is the
    fault simulation of the pattern's unload from its captured state,
    with X entering at scan_in."""
    from atpg import lane_bits, unload_bits

    candidates = []
    for rep, members in reps:
        if rep.cls not in (None, "AU", "ND"):
            continue
        if any(m.kind == "flop" and m.pin == "SE" and m.value == 0 for m in members):
            candidates.append((rep, members))
    memory = [pattern for pattern in patterns if pattern.pulses == 3]
    if not candidates or not memory or not model.macros:
        return 0

    # the memory pattern that leaves each macro's read data most known
    lanes = 64 * args.words
    best = {}
    for start in range(0, len(memory), lanes):
        chunk = memory[start:start + lanes]
        load = np.zeros((len(model.flops), 2, args.words), dtype=np.uint64)
        for lane, pattern in enumerate(chunk):
            word, bit = divmod(lane, 64)
            mask = np.uint64(1 << bit)
            load[pattern.load == 1, 0, word] |= mask
            load[pattern.load == 0, 1, word] |= mask
        engine.good(load, 3)
        rd = engine.read_data()
        for m in range(len(model.macros)):
            for lane, pattern in enumerate(chunk):
                known = int(np.count_nonzero(lane_bits(rd[m], lane) != 2))
                if known > best.get(m, (0, None))[0]:
                    best[m] = (known, pattern)
    chosen = []
    for m, (known, pattern) in sorted(best.items()):
        if pattern is not None and pattern not in chosen:
            chosen.append(pattern)

    shifts = chain.shifts
    scan_en = model.ports["scan_en"][1][0]
    nets = [scan_en] + [c["in_net"] for c in model.chains]
    values = np.full((shifts, len(nets)), X, dtype=np.int32)
    values[:, 0] = 1
    out_nets = [c["out_net"] for c in model.chains]
    shown = 0
    for pattern in chosen:
        open_now = [(rep, members) for rep, members in candidates if rep.cls in (None, "AU", "ND")]
        if not open_now:
            break
        load = np.zeros((len(model.flops), 2, args.words), dtype=np.uint64)
        load[pattern.load == 1, 0, 0] = np.uint64(1)
        load[pattern.load == 0, 1, 0] = np.uint64(1)
        _, state, _ = engine.good(load, 3)
        start_state = np.ascontiguousarray(state[3][:, :, 0])
        start_rd = np.ascontiguousarray(engine.read_data()[:, :, :, 0])
        expected = np.zeros((shifts, len(model.chains)), dtype=np.uint8)
        for number, c in enumerate(model.chains):
            bits, _ = unload_bits(model, c, shifts, pattern.response)
            for i, bit in enumerate(bits):
                if bit != "X":
                    expected[i, number] = 1 if bit == "1" else 2
        chosen_reps = [rep for rep, _ in open_now]
        net = np.array([fault.net for fault in chosen_reps], dtype=np.int32)
        value = np.array([fault.value for fault in chosen_reps], dtype=np.int32)
        reader = np.array([fault.reader if fault.site == "input" else -1 for fault in chosen_reps], dtype=np.int32)
        pin = np.array([fault.pin_code for fault in chosen_reps], dtype=np.int32)
        result = engine.shift_faults(shifts, nets, values.reshape(-1), net, value, reader, pin, out_nets,
                                     expected, args.threads, start_state, start_rd)
        found = 0
        for (rep, members), code in zip(open_now, result):
            if code < 0:
                continue
            frame, number = divmod(int(code), len(model.chains))
            rep.cls = "DT"
            rep.pattern = pattern.number
            rep.note = f"at the unload of its pattern: chain {number} bit {frame} differs"
            for member in members:
                member.cls = "DT"
            found += 1
        shown += found
        run.log(f"  unload of memory pattern {pattern.number + FLUSHES}: {found} scan enable faults shown")
    return shown
