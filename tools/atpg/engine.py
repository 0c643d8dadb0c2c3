# ----------------------------------------------------------------------
# engine.py
# Bridge to the compiled simulator
# ----------------------------------------------------------------------

import ctypes
import hashlib
import os
import shutil
import subprocess

import numpy as np

from circuit import CircuitError, compile_tree
from model import RD_FLOP, RD_GATE, RD_ICG, RD_MACRO, PIN_D, PIN_SI, PIN_SE, ICG_ENA, ICG_SE

SOURCE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "fsim.c")


def build_library(folder):
    """Compiles the simulator into folder, named by its source's hash"""
    with open(SOURCE, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()[:16]
    path = os.path.join(folder, f"fsim_{digest}.so")
    if not os.path.exists(path):
        compiler = shutil.which("gcc")
        if compiler is None:
            raise CircuitError("gcc not found: the simulator cannot be compiled")
        os.makedirs(folder, exist_ok=True)
        command = [compiler, "-O2", "-fopenmp", "-fPIC", "-shared", "-o", path + ".tmp", SOURCE]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            raise CircuitError("the simulator does not compile:\n" + result.stderr)
        os.replace(path + ".tmp", path)
    return ctypes.CDLL(path)


def i32(values):
    return np.ascontiguousarray(np.array(values, dtype=np.int32))


class Engine:
    """The model's arrays, held for the simulator's lifetime"""

    def __init__(self, model, folder, words):
        self.model = model
        self.words = words
        self.library = build_library(folder)
        self.arrays = []
        self.build()

    def build(self):
        model = self.model
        gates = [model.gates[index] for index in model.order]

        # programs of each cell type's outputs
        types = {}
        type_out0 = []
        prog0 = [0]
        prog = []
        gate_type = []
        for gate in gates:
            cell = gate["cell"]
            if cell.name not in types:
                types[cell.name] = len(type_out0)
                type_out0.append(len(prog0) - 1)
                for pin in cell.outputs:
                    prog.extend(compile_tree(cell.trees[pin], cell.inputs))
                    prog0.append(len(prog))
            gate_type.append(types[cell.name])
        gate_in0, gate_nin, gate_in = [], [], []
        gate_out0, gate_nout, gate_out = [], [], []
        for gate in gates:
            if len(gate["in"]) > 30:
                raise CircuitError(f"{gate['name']}: more inputs than the simulator's stack")
            gate_in0.append(len(gate_in))
            gate_nin.append(len(gate["in"]))
            gate_in.extend(gate["in"])
            gate_out0.append(len(gate_out))
            gate_nout.append(len(gate["out"]))
            gate_out.extend(gate["out"])

        # readers
        nets = len(model.net_names)
        reader0 = [0]
        reader = []
        for net in range(nets):
            for kind, index, pin in model.readers.get(net, []):
                if kind == RD_GATE:
                    reader.append((RD_GATE << 28) | index)
                elif kind == RD_FLOP:
                    reader.append((RD_FLOP << 28) | (pin << 24) | index)
                elif kind == RD_ICG:
                    reader.append((RD_ICG << 28) | (pin << 24) | index)
                elif kind == RD_MACRO:
                    reader.append((RD_MACRO << 28) | index)
            reader0.append(len(reader))

        flops = model.flops
        flop_d = [flop["D"] for flop in flops]
        flop_si = [flop["SI"] for flop in flops]
        flop_se = [flop["SE"] for flop in flops]
        flop_qn = [flop["QN"] for flop in flops]
        flop_group = list(model.flop_group)
        flop_observed = [1 if observed else 0 for observed in model.observed]
        icg_ena = [icg["ENA"] for icg in model.icgs]
        icg_se = [icg["SE"] for icg in model.icgs]

        groups = sorted(model.groups.items(), key=lambda item: item[1])
        group_icg0, group_icg = [0], []
        for gates_in_series, _ in groups:
            group_icg.extend(gates_in_series)
            group_icg0.append(len(group_icg))
        members = [[] for _ in groups]
        for index, group in enumerate(model.flop_group):
            if group >= 0:
                members[group].append(index)
        group_flop0, group_flop = [0], []
        for flop_list in members:
            group_flop.extend(flop_list)
            group_flop0.append(len(group_flop))
        icg_groups = [[] for _ in model.icgs]
        for gates_in_series, group in groups:
            for icg in gates_in_series:
                icg_groups[icg].append(group)
        icg_group0, icg_group = [0], []
        for group_list in icg_groups:
            icg_group.extend(group_list)
            icg_group0.append(len(icg_group))

        source_net = list(model.source_values)
        source_value = [model.source_values[net] for net in source_net]
        macro_kind, macro_abits, macro_wbits, macro_rgroup, macro_wgroup, macro_net0, macro_nets = \
            [], [], [], [], [], [], []
        read_nets = set()
        for layout in model.memory_layouts():
            macro_kind.append(layout["kind"])
            macro_abits.append(layout["abits"])
            macro_wbits.append(layout["wbits"])
            macro_rgroup.append(layout["rgroup"])
            macro_wgroup.append(layout["wgroup"])
            macro_net0.append(len(macro_nets))
            macro_nets.extend(layout["nets"])
            read_nets.update(net for net in layout["read"] if net is not None)
        xnet = [net for net in model.x_nets if net not in read_nets]

        self.counts = i32([nets, len(gates), len(flops), len(model.icgs), len(groups), self.words,
                           len(source_net), len(xnet), len(macro_kind)])
        arrays = [gate_type, gate_in0, gate_nin, gate_out0, gate_nout, gate_in, gate_out,
                  type_out0 + [len(prog0) - 1], prog0, prog, reader0, reader,
                  flop_d, flop_si, flop_se, flop_qn, flop_group, flop_observed,
                  icg_ena, icg_se, group_icg0, group_icg, group_flop0, group_flop, icg_group0, icg_group,
                  source_net, source_value, xnet,
                  macro_kind, macro_abits, macro_wbits, macro_rgroup, macro_wgroup, macro_net0, macro_nets]
        self.arrays = [i32(array if len(array) else [0]) for array in arrays]
        pointers = (ctypes.c_void_p * len(self.arrays))(*[array.ctypes.data for array in self.arrays])
        self.pointers = pointers
        self.library.fsim_model(self.counts.ctypes.data_as(ctypes.c_void_p), pointers)
        self.nets = nets
        self.flop_count = len(flops)
        self.group_count = max(len(groups), 1)

    # --------------------------------------------------------------
    # Good circuit
    # --------------------------------------------------------------

    def good(self, load, frames=1):
        """load: (flops, 2, words) uint64 planes of Q. Returns the net
        planes, the states of every frame and the enables."""
        w = self.words
        nets = np.zeros((frames, self.nets, 2, w), dtype=np.uint64)
        state = np.zeros((frames + 1, self.flop_count, 2, w), dtype=np.uint64)
        groups = np.zeros((frames, self.group_count, 2, w), dtype=np.uint64)
        state[0] = load
        self.library.fsim_good(ctypes.c_int(frames), nets.ctypes.data_as(ctypes.c_void_p),
                               state.ctypes.data_as(ctypes.c_void_p), groups.ctypes.data_as(ctypes.c_void_p))
        return nets, state, groups

    def faults(self, frames, good, fault_net, fault_value, fault_reader, fault_pin, result, threads):
        nets, state, groups = good
        count = len(fault_net)
        self.library.fsim_faults(ctypes.c_int(frames), nets.ctypes.data_as(ctypes.c_void_p),
                                 state.ctypes.data_as(ctypes.c_void_p), groups.ctypes.data_as(ctypes.c_void_p),
                                 ctypes.c_int(count), fault_net.ctypes.data_as(ctypes.c_void_p),
                                 fault_value.ctypes.data_as(ctypes.c_void_p),
                                 fault_reader.ctypes.data_as(ctypes.c_void_p),
                                 fault_pin.ctypes.data_as(ctypes.c_void_p),
                                 result.ctypes.data_as(ctypes.c_void_p), ctypes.c_int(threads))

    def shift(self, frames, port_net, port_value, state):
        """One lane of shift frames; returns D, SI and ENA codes per frame
        (1 is 1, 2 is 0, 0 is X)"""
        port_net = i32(port_net)
        port_value = i32(port_value)
        d = np.zeros((frames, self.flop_count), dtype=np.uint8)
        si = np.zeros((frames, self.flop_count), dtype=np.uint8)
        ena = np.zeros((frames, max(len(self.model.icgs), 1)), dtype=np.uint8)
        self.library.fsim_shift(ctypes.c_int(frames), ctypes.c_int(len(port_net)),
                                port_net.ctypes.data_as(ctypes.c_void_p), port_value.ctypes.data_as(ctypes.c_void_p),
                                state.ctypes.data_as(ctypes.c_void_p), d.ctypes.data_as(ctypes.c_void_p),
                                si.ctypes.data_as(ctypes.c_void_p), ena.ctypes.data_as(ctypes.c_void_p))
        return d, si, ena

    def read_data(self):
        """Read data of every macro after the last good frame"""
        out = np.zeros((max(len(self.model.macros), 1), 128, 2, self.words), dtype=np.uint64)
        self.library.fsim_read_data(out.ctypes.data_as(ctypes.c_void_p))
        return out

    def shift_faults(self, frames, port_net, port_value, faults_net, faults_value, faults_reader, faults_pin,
                     out_net, expected, threads, start_state=None, start_rd=None):
        """Chain test of each fault, a lane each; first mismatch code or -1"""
        port_net = i32(port_net)
        port_value = i32(port_value)
        out_net = i32(out_net)
        expected = np.ascontiguousarray(expected, dtype=np.uint8)
        result = np.full(len(faults_net), -1, dtype=np.int32)
        self.library.fsim_shift_faults(
            ctypes.c_int(frames), ctypes.c_int(len(port_net)), port_net.ctypes.data_as(ctypes.c_void_p),
            port_value.ctypes.data_as(ctypes.c_void_p), ctypes.c_int(len(faults_net)),
            faults_net.ctypes.data_as(ctypes.c_void_p), faults_value.ctypes.data_as(ctypes.c_void_p),
            faults_reader.ctypes.data_as(ctypes.c_void_p), faults_pin.ctypes.data_as(ctypes.c_void_p),
            ctypes.c_int(len(out_net)), out_net.ctypes.data_as(ctypes.c_void_p),
            expected.ctypes.data_as(ctypes.c_void_p), result.ctypes.data_as(ctypes.c_void_p), ctypes.c_int(threads),
            ctypes.c_int(16),
            None if start_state is None else np.ascontiguousarray(start_state, dtype=np.uint64).ctypes.data_as(ctypes.c_void_p),
            None if start_rd is None else np.ascontiguousarray(start_rd, dtype=np.uint64).ctypes.data_as(ctypes.c_void_p))
        return result
