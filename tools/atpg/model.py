# ----------------------------------------------------------------------
# model.py
# Capture model, chains and the fault list of a netlist
# ----------------------------------------------------------------------

import re
from collections import defaultdict, deque
from itertools import product

from circuit import CircuitError, classify, compile_tree, evaluate_tree, substitute

RD_GATE, RD_FLOP, RD_ICG, RD_MACRO, RD_PORT = range(5)
PIN_D, PIN_SI, PIN_SE = range(3)
ICG_ENA, ICG_SE = range(2)
X = 2


# ----------------------------------------------------------------------
# Chain order file
# ----------------------------------------------------------------------

def plain_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_chains(path):
    """Chains in shift order: ports, flops with their polarity, and the
    polarity at scan_out"""
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#") or words[0] == "chain":
                continue
            if len(words) != 4 or not words[0].isdigit() or words[2] not in ("0", "1"):
                raise CircuitError(f"{path}:{number}: unparsed line: {line.strip()}")
            chain = chains.setdefault(int(words[0]), {"in": None, "out": None, "flops": [], "inverted": []})
            if words[1] == "in":
                chain["in"] = words[3]
            elif words[1] == "out":
                chain["out"] = words[3]
                chain["out_inverted"] = int(words[2])
            elif words[1].isdigit() and int(words[1]) == len(chain["flops"]):
                chain["flops"].append(plain_name(words[3]))
                chain["inverted"].append(int(words[2]))
            else:
                raise CircuitError(f"{path}:{number}: position out of order: {line.strip()}")
    if not chains:
        raise CircuitError(f"{path}: no chain")
    for index, chain in chains.items():
        if chain["in"] is None or chain["out"] is None or not chain["flops"]:
            raise CircuitError(f"{path}: chain {index} lacks its ports or flops")
    return [chains[index] for index in sorted(chains)]


# ----------------------------------------------------------------------
# Capture model
# ----------------------------------------------------------------------

class Model:
    """Nets, the combinational gates in topological order, flops, clock
    gates and macros of a flat netlist, read as the capture sees it."""

    def __init__(self, netlist, cells, clock, holds, memory_cells, chains):
        self.netlist = netlist
        self.cells = cells
        self.net_index = {}
        self.net_names = []
        self.alias = {}
        self.build_nets()
        self.build_instances(memory_cells)
        self.trace_clock(clock)
        self.order_gates()
        self.build_readers()
        self.build_sources(holds)
        self.build_chains(chains)

    # --------------------------------------------------------------
    # Nets and aliases
    # --------------------------------------------------------------

    def find(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def net(self, name):
        if name is None:
            return None
        name = self.find(name)
        if name not in self.net_index:
            self.net_index[name] = len(self.net_names)
            self.net_names.append(name)
        return self.net_index[name]

    def fresh_net(self, label):
        name = f"<unconnected {label}>"
        return self.net(name)

    def build_nets(self):
        for left, right in self.netlist.assigns:
            left, right = self.find(left), self.find(right)
            if left != right:
                self.alias[left] = right
        self.ports = {}
        for name, (direction, width) in self.netlist.ports.items():
            bits = [name] if width is None else [f"{name}[{i}]" for i in range(width)]
            self.ports[name] = (direction, [self.net(bit) for bit in bits])
        self.const_nets = {0: self.net("1'b0"), 1: self.net("1'b1")}

    # --------------------------------------------------------------
    # Instances
    # --------------------------------------------------------------

    def build_instances(self, memory_cells):
        self.gates = []       # comb: name, cell, input nets, output nets
        self.flops = []       # name, cell, D, SI, SE, CLK, QN
        self.icgs = []        # name, cell, CLK, ENA, SE, GCLK
        self.macros = []      # name, cell, pins: name -> list of nets (LSB first)
        self.driver = {}      # net -> (kind, index, pin)
        memory = [re.compile(pattern) for pattern in memory_cells]
        for cell_name, name, pins in self.netlist.instances:
            if any(pattern.fullmatch(cell_name) for pattern in memory):
                bits = {}
                for pin, value in pins.items():
                    values = value if isinstance(value, list) else [value]
                    bits[pin] = [self.net(bit) for bit in reversed(values)]
                self.macros.append((name, cell_name, bits))
                continue
            if cell_name not in self.cells:
                raise CircuitError(f"instance {name}: cell {cell_name} is in no Liberty file given")
            cell = classify(self.cells[cell_name])
            if cell.kind == "physical":
                continue
            for pin, value in pins.items():
                if isinstance(value, list):
                    raise CircuitError(f"instance {name}: bus on pin {pin} of {cell_name}")
            unknown = set(pins) - set(cell.inputs) - set(cell.outputs)
            if unknown:
                raise CircuitError(f"instance {name}: {cell_name} has no pin {sorted(unknown)}")
            for pin in cell.inputs:
                if pins.get(pin) is None:
                    raise CircuitError(f"instance {name}: input {pin} of {cell_name} is not connected")
            inputs = [self.net(pins[pin]) for pin in cell.inputs]
            outputs = [self.net(pins[pin]) if pins.get(pin) is not None else self.fresh_net(f"{name}.{pin}")
                       for pin in cell.outputs]
            if cell.kind == "comb":
                index = len(self.gates)
                self.gates.append({"name": name, "cell": cell, "in": inputs, "out": outputs})
                for k, net in enumerate(outputs):
                    self.set_driver(net, ("gate", index, k))
            elif cell.kind == "flop":
                pin = dict(zip(cell.inputs, inputs))
                if set(cell.inputs) != {"CLK", "D", "SE", "SI"} or cell.outputs != ["QN"]:
                    raise CircuitError(f"{cell_name}: flop pins {cell.inputs} {cell.outputs} are not modelled")
                check_scan_flop(cell)
                index = len(self.flops)
                self.flops.append({"name": name, "cell": cell, "D": pin["D"], "SI": pin["SI"], "SE": pin["SE"],
                                   "CLK": pin["CLK"], "QN": outputs[0]})
                self.set_driver(outputs[0], ("flop", index, 0))
            elif cell.kind == "icg":
                pin = dict(zip(cell.inputs, inputs))
                index = len(self.icgs)
                self.icgs.append({"name": name, "cell": cell, "CLK": pin["CLK"], "ENA": pin["ENA"],
                                  "SE": pin["SE"], "GCLK": outputs[0]})
                self.set_driver(outputs[0], ("icg", index, 0))
            else:
                raise CircuitError(f"instance {name}: {cell.kind} cell {cell_name} is not modelled")
        for index, (name, cell_name, pins) in enumerate(self.macros):
            for pin, nets in pins.items():
                if macro_output(pin):
                    for bit, net in enumerate(nets):
                        if net is not None:
                            self.set_driver(net, ("macro", index, (pin, bit)))
        for direction, nets in self.ports.values():
            if direction == "input":
                for net in nets:
                    self.set_driver(net, ("port", None, None))
        for value, net in self.const_nets.items():
            self.driver.setdefault(net, ("const", value, None))

    def set_driver(self, net, driver):
        if net in self.driver:
            raise CircuitError(f"net {self.net_names[net]} has two drivers")
        self.driver[net] = driver

    # --------------------------------------------------------------
    # Clock tree
    # --------------------------------------------------------------

    def trace_clock(self, clock):
        """Clock nets from the clock port through buffers, inverters and
        clock gates, and the gates in series before each clock pin"""
        direction, nets = self.ports.get(clock, (None, None))
        if direction != "input":
            raise CircuitError(f"clock port {clock} not found")
        readers = defaultdict(list)
        for index, gate in enumerate(self.gates):
            for k, net in enumerate(gate["in"]):
                readers[net].append(("gate", index, k))
        for index, flop in enumerate(self.flops):
            for pin in ("D", "SI", "SE", "CLK"):
                readers[flop[pin]].append(("flop", index, pin))
        for index, icg in enumerate(self.icgs):
            for pin in ("CLK", "ENA", "SE"):
                readers[icg[pin]].append(("icg", index, pin))
        for index, (_, _, pins) in enumerate(self.macros):
            for pin, bits in pins.items():
                if not macro_output(pin):
                    for bit, net in enumerate(bits):
                        if net is not None:
                            readers[net].append(("macro", index, (pin, bit)))
        self.all_readers = readers

        self.clock_nets = {}          # net -> (clock gates in series, inversions)
        self.clock_gates = set()      # comb gates of the clock tree
        queue = deque([(nets[0], (), 0)])
        self.clock_nets[nets[0]] = ((), 0)
        flop_group = {}
        macro_group = {}
        while queue:
            net, gates, inversions = queue.popleft()
            for kind, index, pin in readers[net]:
                if kind == "gate":
                    gate = self.gates[index]
                    if len(gate["in"]) != 1 or len(gate["out"]) != 1:
                        raise CircuitError(f"clock reaches {gate['name']} ({gate['cell'].name}), "
                                           "which is not a buffer or inverter")
                    tree = gate["cell"].trees[gate["cell"].outputs[0]]
                    inverting = tree == ("not", ("in", gate["cell"].inputs[0]))
                    if not inverting and tree != ("in", gate["cell"].inputs[0]):
                        raise CircuitError(f"clock reaches {gate['name']} ({gate['cell'].name}), "
                                           "which is not a buffer or inverter")
                    self.clock_gates.add(index)
                    out = gate["out"][0]
                    if out not in self.clock_nets:
                        self.clock_nets[out] = (gates, inversions + inverting)
                        queue.append((out, gates, inversions + inverting))
                elif kind == "icg":
                    if pin != "CLK":
                        raise CircuitError(f"clock reaches pin {pin} of {self.icgs[index]['name']}")
                    out = self.icgs[index]["GCLK"]
                    if out not in self.clock_nets:
                        self.clock_nets[out] = (gates + (index,), inversions)
                        queue.append((out, gates + (index,), inversions))
                elif kind == "flop":
                    if pin != "CLK":
                        raise CircuitError(f"clock reaches pin {pin} of {self.flops[index]['name']}")
                    flop_group[index] = (gates, inversions)
                elif kind == "macro":
                    macro_group[(index, pin[0])] = (gates, inversions)
        for (gates, inversions) in list(flop_group.values()) + list(macro_group.values()):
            if inversions % 2:
                raise CircuitError("a clock pin is reached through an odd number of inverters, "
                                   "which the frame model does not hold")
        self.groups = {}
        self.flop_group = []
        for index, flop in enumerate(self.flops):
            if index in flop_group:
                self.flop_group.append(self.group(flop_group[index][0]))
            else:
                driver = self.driver.get(flop["CLK"])
                if driver is None or not self.constant_driver(driver):
                    raise CircuitError(f"flop {flop['name']}: clock is neither the clock tree nor a tie")
                self.flop_group.append(-1)
        self.macro_group = {key: self.group(value[0]) for key, value in macro_group.items()}

    def constant_driver(self, driver):
        kind, index, _ = driver
        if kind == "const":
            return True
        if kind == "gate":
            gate = self.gates[index]
            return not gate["in"]
        return False

    def group(self, gates):
        if gates not in self.groups:
            self.groups[gates] = len(self.groups)
        return self.groups[gates]

    # --------------------------------------------------------------
    # Combinational order
    # --------------------------------------------------------------

    def order_gates(self):
        """The capture's gates (the clock tree left out) in topological
        order; a loop stops the run"""
        logic = [index for index in range(len(self.gates)) if index not in self.clock_gates]
        driven_by = {}
        for index in logic:
            for net in self.gates[index]["out"]:
                driven_by[net] = index
        pending = {}
        users = defaultdict(list)
        for index in logic:
            count = 0
            for net in set(self.gates[index]["in"]):
                if net in self.clock_nets:
                    raise CircuitError(f"clock net {self.net_names[net]} reaches logic "
                                       f"{self.gates[index]['name']}")
                if net in driven_by:
                    count += 1
                    users[driven_by[net]].append(index)
            pending[index] = count
        ready = deque(sorted(index for index in logic if pending[index] == 0))
        order = []
        while ready:
            index = ready.popleft()
            order.append(index)
            for user in users[index]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(logic):
            stuck = [self.gates[index]["name"] for index in logic if pending[index] > 0][:5]
            raise CircuitError(f"combinational loop through {', '.join(stuck)}")
        self.order = order
        self.position = {gate: position for position, gate in enumerate(order)}

    # --------------------------------------------------------------
    # Readers for the simulator
    # --------------------------------------------------------------

    def build_readers(self):
        self.readers = defaultdict(list)
        for position, index in enumerate(self.order):
            for k, net in enumerate(self.gates[index]["in"]):
                self.readers[net].append((RD_GATE, position, k))
        for index, flop in enumerate(self.flops):
            for pin, code in (("D", PIN_D), ("SI", PIN_SI), ("SE", PIN_SE)):
                self.readers[flop[pin]].append((RD_FLOP, index, code))
        for index, icg in enumerate(self.icgs):
            for pin, code in (("ENA", ICG_ENA), ("SE", ICG_SE)):
                self.readers[icg[pin]].append((RD_ICG, index, code))
        for index, (_, _, pins) in enumerate(self.macros):
            for pin, bits in pins.items():
                if not macro_output(pin) and not macro_clock(pin):
                    for bit, net in enumerate(bits):
                        if net is not None:
                            self.readers[net].append((RD_MACRO, index, (pin, bit)))
        for name, (direction, nets) in self.ports.items():
            if direction == "output":
                for bit, net in enumerate(nets):
                    self.readers[net].append((RD_PORT, name, bit))

    # --------------------------------------------------------------
    # Sources of the capture
    # --------------------------------------------------------------

    def build_sources(self, holds):
        self.holds = dict(holds)
        self.source_values = {}
        for name, value in holds.items():
            direction, nets = self.ports.get(name, (None, None))
            if direction != "input" or len(nets) != 1:
                raise CircuitError(f"held port {name} is not a one-bit input")
            self.source_values[nets[0]] = value
        for value, net in self.const_nets.items():
            self.source_values[net] = value
        clock_port = None
        self.x_nets = []
        for net in range(len(self.net_names)):
            driver = self.driver.get(net)
            if net in self.source_values or net in self.clock_nets:
                continue
            if driver is None:
                if self.readers.get(net):
                    self.x_nets.append(net)
            elif driver[0] in ("port", "macro"):
                self.x_nets.append(net)
        del clock_port

    # --------------------------------------------------------------
    # Chains and the scan path
    # --------------------------------------------------------------

    def build_chains(self, chains):
        flop_index = {flop["name"]: index for index, flop in enumerate(self.flops)}
        self.chains = []
        self.observed = [False] * len(self.flops)
        self.scan_path_nets = set()
        self.scan_path_gates = set()
        for number, chain in enumerate(chains):
            flops = []
            for name in chain["flops"]:
                if name not in flop_index:
                    raise CircuitError(f"chain {number}: flop {name} is not in the netlist")
                flops.append(flop_index[name])
            in_net = self.port_bit(chain["in"], "input")
            out_net = self.port_bit(chain["out"], "output")
            inversions = []
            start = in_net
            for position, index in enumerate(flops):
                nets, gates, inverting = self.path(start, lambda kind, i, pin, index=index:
                                                   kind == RD_FLOP and i == index and pin == PIN_SI)
                inversions.append(inverting)
                self.scan_path_nets.update(nets)
                self.scan_path_gates.update(gates)
                self.observed[index] = True
                start = self.flops[index]["QN"]
            nets, gates, inverting = self.path(start, lambda kind, name, bit, out=chain["out"]:
                                               kind == RD_PORT and f"{name}[{bit}]" == out)
            self.scan_path_nets.update(nets)
            self.scan_path_gates.update(gates)
            # polarity: the bit entered at scan_in reaches flop p inverted
            # by every stage before it, QN included
            polarity = []
            total = 0
            for position in range(len(flops)):
                total += inversions[position]
                polarity.append(total % 2)
                total += 1
            total += inverting
            if polarity != chain["inverted"] or total % 2 != chain["out_inverted"]:
                raise CircuitError(f"chain {number}: the netlist's inversions differ from the order file")
            self.chains.append({"flops": flops, "in": chain["in"], "out": chain["out"], "in_net": in_net,
                                "out_net": out_net, "polarity": polarity, "out_polarity": total % 2})

    def memory_layouts(self):
        return [memory_layout(self, index) for index in range(len(self.macros))]

    def port_bit(self, name, direction):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        port = self.ports.get(match.group(1)) if match else None
        if port is None or port[0] != direction:
            raise CircuitError(f"chain port {name} is not an {direction} of the netlist")
        return port[1][int(match.group(2))]

    def path(self, start, is_target):
        """Nets and buffers or inverters from a net to the reader that
        is_target accepts; the number of inversions on the way"""
        queue = deque([(start, [start], [], 0)])
        seen = {start}
        while queue:
            net, nets, gates, inversions = queue.popleft()
            for kind, index, pin in self.readers.get(net, []):
                if is_target(kind, index, pin):
                    return nets, gates, inversions
            for kind, position, pin in self.readers.get(net, []):
                if kind != RD_GATE:
                    continue
                gate = self.gates[self.order[position]]
                if len(gate["in"]) != 1 or len(gate["out"]) != 1:
                    continue
                cell = gate["cell"]
                tree = cell.trees[cell.outputs[0]]
                if tree == ("in", cell.inputs[0]):
                    inverting = 0
                elif tree == ("not", ("in", cell.inputs[0])):
                    inverting = 1
                else:
                    continue
                out = gate["out"][0]
                if out not in seen:
                    seen.add(out)
                    queue.append((out, nets + [out], gates + [self.order[position]], inversions + inverting))
        raise CircuitError(f"no scan path from net {self.net_names[start]}")


MEMORY_PINS = {
    "single": {"ce": "ce_in", "we": "we_in", "addr": "addr_in", "data": "wd_in", "read": "rd_out",
               "clock": "clk"},
    "two": {"ren": "ren_in", "wen": "wen_in", "raddr": "raddr_in", "waddr": "waddr_in", "data": "wdata_in",
            "mask": "wmask_in", "read": "rdata_out", "rclock": "rclk", "wclock": "wclk"},
}


def memory_layout(model, index):
    """Pins of a macro in the simulator's order: read enable, write
    enable, read address, write address, data, mask, read data"""
    name, cell, pins = model.macros[index]
    if "ce_in" in pins:
        roles = MEMORY_PINS["single"]
        kind = 0
        read_enable, write_enable = pins[roles["ce"]], pins[roles["we"]]
        raddr = waddr = pins[roles["addr"]]
        data = pins[roles["data"]]
        mask = [-1] * len(data)
        rgroup = wgroup = model.macro_group.get((index, roles["clock"]), -1)
    elif "ren_in" in pins:
        roles = MEMORY_PINS["two"]
        kind = 1
        read_enable, write_enable = pins[roles["ren"]], pins[roles["wen"]]
        raddr, waddr = pins[roles["raddr"]], pins[roles["waddr"]]
        data = pins[roles["data"]]
        mask = pins[roles["mask"]]
        rgroup = model.macro_group.get((index, roles["rclock"]), -1)
        wgroup = model.macro_group.get((index, roles["wclock"]), -1)
    else:
        raise CircuitError(f"macro {name} ({cell}): pins {sorted(pins)} are not a modelled memory")
    read = pins[roles["read"]]
    if len(raddr) != len(waddr) or len(data) != len(read) or len(mask) != len(data) or len(data) > 128 \
            or len(read_enable) != 1 or len(write_enable) != 1:
        raise CircuitError(f"macro {name} ({cell}): pin widths are not modelled")
    nets = read_enable + write_enable + raddr + waddr + data + mask + read
    if any(net is None for net in read_enable + write_enable + raddr + waddr + data + mask):
        raise CircuitError(f"macro {name} ({cell}): an input pin is not connected")
    return {"kind": kind, "abits": len(raddr), "wbits": len(data), "rgroup": rgroup, "wgroup": wgroup,
            "nets": [-1 if net is None else net for net in nets], "read": read}


def macro_output(pin):
    return pin.startswith("rd")


def macro_clock(pin):
    return pin in ("clk", "rclk", "wclk")


def check_scan_flop(cell):
    """The flop's next state must be SE ? SI : D, held as its inverse"""
    tree = cell.trees["next"]
    for d, si, se in product((0, 1), repeat=3):
        want = 1 - (si if se else d)
        if evaluate_tree(tree, {"D": d, "SI": si, "SE": se}) != want:
            raise CircuitError(f"{cell.name}: next state is not the inverse of SE ? SI : D")
    state, inverse = cell.ff["names"]
    if cell.functions.get("QN") != state:
        raise CircuitError(f"{cell.name}: QN is not the state {state}")
