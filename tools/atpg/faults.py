# ----------------------------------------------------------------------
# faults.py
# Stuck-at fault list, collapsing and structural classes
# ----------------------------------------------------------------------

from collections import defaultdict, deque
from itertools import product

from circuit import evaluate_tree, substitute
from model import ICG_ENA, ICG_SE, PIN_D, PIN_SE, PIN_SI, RD_FLOP, RD_GATE, RD_ICG, RD_MACRO, RD_PORT

CLASSES = ["DT", "DI", "UU", "TI", "BL", "RE", "AU", "ND"]


class Fault:
    __slots__ = ("id", "instance", "cell", "pin", "value", "net", "reader", "pin_code", "kind", "index",
                 "site", "members", "cls", "pattern", "note", "unit")

    def __init__(self, id, instance, cell, pin, value, net, kind, index, site):
        self.id = id
        self.instance = instance
        self.cell = cell
        self.pin = pin
        self.value = value
        self.net = net
        self.kind = kind        # gate, flop, icg
        self.index = index      # gate, flop or clock gate index
        self.site = site        # output, input
        self.reader = -1
        self.pin_code = 0
        self.members = 1
        self.cls = None
        self.pattern = -1
        self.note = ""
        self.unit = unit_of(instance)


def unit_of(name):
    head = name.split(".")[0].split("/")[0]
    return head if head.startswith("u_") else "top"


# ----------------------------------------------------------------------
# Fault list
# ----------------------------------------------------------------------

def fault_list(model):
    """Every pin of every logic cell stuck at 0 and 1"""
    faults = []

    def add(instance, cell, pin, net, kind, index, site, reader=None, pin_code=0):
        for value in (0, 1):
            fault = Fault(len(faults), instance, cell, pin, value, net, kind, index, site)
            if reader is not None:
                fault.reader = reader
                fault.pin_code = pin_code
            faults.append(fault)

    for index, gate in enumerate(model.gates):
        cell = gate["cell"]
        position = model.position.get(index)
        for k, pin in enumerate(cell.inputs):
            reader = (RD_GATE << 28) | position if position is not None else None
            add(gate["name"], cell.name, pin, gate["in"][k], "gate", index, "input", reader, k)
        for k, pin in enumerate(cell.outputs):
            add(gate["name"], cell.name, pin, gate["out"][k], "gate", index, "output")
    for index, flop in enumerate(model.flops):
        for pin, code in (("D", PIN_D), ("SI", PIN_SI), ("SE", PIN_SE)):
            add(flop["name"], flop["cell"].name, pin, flop[pin], "flop", index, "input",
                (RD_FLOP << 28) | index, code)
        add(flop["name"], flop["cell"].name, "CLK", flop["CLK"], "flop", index, "clock")
        add(flop["name"], flop["cell"].name, "QN", flop["QN"], "flop", index, "output")
    for index, icg in enumerate(model.icgs):
        for pin, code in (("ENA", ICG_ENA), ("SE", ICG_SE)):
            add(icg["name"], icg["cell"].name, pin, icg[pin], "icg", index, "input", (RD_ICG << 28) | index, code)
        add(icg["name"], icg["cell"].name, "CLK", icg["CLK"], "icg", index, "clock")
        add(icg["name"], icg["cell"].name, "GCLK", icg["GCLK"], "icg", index, "output")
    return faults


# ----------------------------------------------------------------------
# Collapsing
# ----------------------------------------------------------------------

class Union:
    def __init__(self, size):
        self.parent = list(range(size))

    def find(self, a):
        while self.parent[a] != a:
            self.parent[a] = self.parent[self.parent[a]]
            a = self.parent[a]
        return a

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[max(a, b)] = min(a, b)


def controlling(cell):
    """(input, value) -> output value where the input alone fixes the
    output of a one-output cell"""
    if len(cell.outputs) != 1:
        return {}
    tree = cell.trees[cell.outputs[0]]
    result = {}
    for pin in cell.inputs:
        others = [other for other in cell.inputs if other != pin]
        for value in (0, 1):
            reduced = substitute(tree, pin, ("const", value))
            seen = set()
            for values in product((0, 1), repeat=len(others)):
                seen.add(evaluate_tree(reduced, dict(zip(others, values))))
                if len(seen) > 1:
                    break
            if len(seen) == 1:
                result[(pin, value)] = seen.pop()
    return result


def collapse(model, faults):
    """Equivalence classes: a net's one driver and one load, then an
    input whose value fixes a one-output combinational cell's output"""
    union = Union(len(faults))
    by_pin = {}
    for fault in faults:
        by_pin[(fault.kind, fault.index, fault.pin, fault.value)] = fault.id

    # one driver and one load, ports and macro pins counted as loads
    loads = defaultdict(list)
    for fault in faults:
        if fault.site in ("input", "clock") and fault.value == 0:
            loads[fault.net].append(fault)
    for net, readers in model.all_readers.items():
        for kind, index, pin in readers:
            if kind == "macro":
                loads[net].append(None)
    for name, (direction, nets) in model.ports.items():
        if direction == "output":
            for net in nets:
                loads[net].append(None)
    for fault in faults:
        if fault.site != "output" or fault.value != 0:
            continue
        readers = loads.get(fault.net, [])
        if len(readers) == 1 and readers[0] is not None:
            load = readers[0]
            for value in (0, 1):
                union.join(by_pin[(fault.kind, fault.index, fault.pin, value)],
                           by_pin[(load.kind, load.index, load.pin, value)])

    # controlling values of one-output combinational cells
    cache = {}
    for index, gate in enumerate(model.gates):
        cell = gate["cell"]
        if cell.name not in cache:
            cache[cell.name] = controlling(cell)
        for (pin, value), out in cache[cell.name].items():
            union.join(by_pin[("gate", index, pin, value)], by_pin[("gate", index, cell.outputs[0], out)])

    classes = defaultdict(list)
    for fault in faults:
        classes[union.find(fault.id)].append(fault)
    return classes


def representative(members):
    """The member that the simulator takes: an output (stem) if any"""
    for site in ("output", "input", "clock"):
        for fault in members:
            if fault.site == site:
                return fault
    return members[0]


# ----------------------------------------------------------------------
# Structural classes
# ----------------------------------------------------------------------

def tie_values(model):
    """Nets that tie cells and constants alone hold, by three-valued
    evaluation with every other source X"""
    values = {}
    for value, net in model.const_nets.items():
        values[net] = value
    for position, index in enumerate(model.order):
        gate = model.gates[index]
        cell = gate["cell"]
        inputs = {pin: values.get(net, 2) for pin, net in zip(cell.inputs, gate["in"])}
        for pin, net in zip(cell.outputs, gate["out"]):
            value = evaluate3(cell.trees[pin], inputs)
            if value != 2:
                values[net] = value
    return values


def evaluate3(tree, values):
    kind = tree[0]
    if kind == "in":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        a = evaluate3(tree[1], values)
        return a if a == 2 else 1 - a
    a = evaluate3(tree[1], values)
    b = evaluate3(tree[2], values)
    if kind == "and":
        if a == 0 or b == 0:
            return 0
        return 1 if a == 1 and b == 1 else 2
    if kind == "or":
        if a == 1 or b == 1:
            return 1
        return 0 if a == 0 and b == 0 else 2
    if a == 2 or b == 2:
        return 2
    return a ^ b


def observable_nets(model, tied, blocked_by_ties):
    """Nets with a path to a compared register or to scan_out, through
    the macros from their inputs to their outputs. With blocked_by_ties,
    a gate whose output the ties hold passes nothing."""
    observed_groups = set()
    for index, observed in enumerate(model.observed):
        if observed and model.flop_group[index] >= 0:
            observed_groups.add(model.flop_group[index])
    icg_observed = set()
    for gates, group in model.groups.items():
        if group in observed_groups:
            icg_observed.update(gates)
    scan_out = set(model.ports.get("scan_out", ("output", []))[1])

    reached = set()
    queue = deque()

    def reach(net):
        if net is not None and net not in reached:
            reached.add(net)
            queue.append(net)

    for index, flop in enumerate(model.flops):
        if model.observed[index]:
            for pin in ("D", "SI", "SE"):
                reach(flop[pin])
            reach(flop["QN"])
    for index in icg_observed:
        reach(model.icgs[index]["ENA"])
        reach(model.icgs[index]["SE"])
    for net in scan_out:
        reach(net)

    driver_gate = {}
    for index, gate in enumerate(model.gates):
        for net in gate["out"]:
            driver_gate[net] = index
    macro_inputs = defaultdict(list)
    for index, (_, _, pins) in enumerate(model.macros):
        for pin, bits in pins.items():
            for net in bits:
                if net is not None:
                    macro_inputs[index]
    macro_of_output = {}
    for index, (_, _, pins) in enumerate(model.macros):
        for pin, bits in pins.items():
            if pin.startswith("rd"):
                for net in bits:
                    if net is not None:
                        macro_of_output[net] = index
    macros_done = set()
    while queue:
        net = queue.popleft()
        index = driver_gate.get(net)
        if index is not None and index not in model.clock_gates:
            if blocked_by_ties and net in tied:
                continue
            for source in model.gates[index]["in"]:
                reach(source)
        macro = macro_of_output.get(net)
        if macro is not None and macro not in macros_done:
            macros_done.add(macro)
            for pin, bits in model.macros[macro][2].items():
                if not pin.startswith("rd"):
                    for source in bits:
                        reach(source)
    return reached


def port_reach(model):
    """Nets with a path to an output port other than scan_out"""
    reached = set()
    queue = deque()
    for name, (direction, nets) in model.ports.items():
        if direction == "output" and name != "scan_out":
            for net in nets:
                if net not in reached:
                    reached.add(net)
                    queue.append(net)
    driver_gate = {}
    for index, gate in enumerate(model.gates):
        for net in gate["out"]:
            driver_gate[net] = index
    while queue:
        net = queue.popleft()
        index = driver_gate.get(net)
        if index is not None:
            for source in model.gates[index]["in"]:
                if source not in reached:
                    reached.add(source)
                    queue.append(source)
    return reached


def structural_classes(model, faults, classes):
    """TI, UU and BL, and AU for sites seen at unobserved ports alone"""
    tied = tie_values(model)
    open_paths = observable_nets(model, tied, False)
    free_paths = observable_nets(model, tied, True)
    ports = port_reach(model)
    gated = set()
    for gates, group in model.groups.items():
        if any(model.flop_group[i] == group and model.observed[i] for i in range(len(model.flops))) or \
                group in model.macro_group.values():
            gated.update(gates)
    counts = defaultdict(int)
    for members in classes.values():
        fault = representative(members)
        through = site_nets(model, fault, gated)
        if through is not None and not any(net in open_paths for net in through):
            cls = "AU" if any(net in ports for net in through) else "UU"
            if cls == "AU":
                fault.note = "seen at an unobserved output port alone"
        elif fault.net in tied and tied[fault.net] == fault.value:
            cls = "TI"
        elif through is None or fault.net in tied:
            # a fault on a tied net lifts the tie, so it blocks nothing
            cls = None
        elif fault.kind == "gate" and fault.site == "input" and all(net in tied for net in through):
            cls = "BL"
        elif not any(net in free_paths for net in through):
            cls = "BL"
        else:
            cls = None
        if cls:
            for member in members:
                member.cls = cls
            counts[cls] += len(members)
    return counts


def site_nets(model, fault, gated):
    """Nets through which the fault must pass: the outputs of the cell
    for a gate input, the net itself for an output. None where the pin
    is taken as observed (registers on a chain, clock gates before one,
    the clock tree)."""
    if fault.kind == "gate":
        gate = model.gates[fault.index]
        if fault.index in model.clock_gates:
            return None
        return list(gate["out"]) if fault.site == "input" else [fault.net]
    if fault.kind == "flop":
        if fault.site == "output":
            return [fault.net]
        return None if model.observed[fault.index] else []
    if fault.kind == "icg":
        return None if fault.index in gated else []
    return None
