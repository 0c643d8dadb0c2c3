#!/usr/bin/env python3
# ----------------------------------------------------------------------
# bist_map.py
# Macro to memory test controller map
# ----------------------------------------------------------------------

import argparse
import gzip
import hashlib
import os
import re
import sys
from collections import defaultdict

GENERATOR = "scripts/bist_map.py"

CONTROLLERS = ("u_mbist_bank", "u_mbist_queue")

# Use of each macro, from its place in the RTL hierarchy
USES = [
    (re.compile(r"^u_bank(\d)\.u_ram_(lo|hi)\.u_macro$"),
     lambda match: f"record bank {match.group(1)} half {0 if match.group(2) == 'lo' else 1}"),
    (re.compile(r"^u_bank(\d)\.u_ram\.u_macro$"), lambda match: f"record bank {match.group(1)}"),
    (re.compile(r"^u_queue\.u_stack_ram\.u_macro$"), lambda match: "binned task stack"),
    (re.compile(r"^u_queue\.u_fifo_ram\.u_macro$"), lambda match: "linear task FIFO"),
    (re.compile(r"^u_node_asm\.g_slice\[(\d)\]\.u_ram\.u_macro$"),
     lambda match: f"node staging slice {match.group(1)}"),
]

# Registers held while the macro number is worked out (RTL names)
RESET_STAGE    = "u_reset.stage2"
TEST_START     = "u_regs.mbist_run"
TEST_RUNNING   = "u_regs.test_running"
TEST_PENDING   = "u_regs.test_pending"
FAULT_SEEN     = "u_regs.fault_seen"
FAULT_MACRO    = "u_regs.fault_macro"
CTRL_FAIL_ANY  = "fail_any"
CTRL_FAIL_SLOT = "fail_index"

SCAN_PINS = {"SI", "SE"}

FIELDS = ["instance", "cell", "controller", "collar", "number", "depth", "x", "y", "orientation", "use"]
EXPECTED_FIELDS = FIELDS[:6] + ["use"]

# OpenDB names, as the specification writes them
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "FW": "MXR90", "E": "R270", "FE": "MYR90"}


class MapError(Exception):
    pass


# ----------------------------------------------------------------------
# Liberty: pin directions and output functions
# ----------------------------------------------------------------------

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
GROUP = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*\"?([^\")]*)\"?.*\{")
ATTRIBUTE = re.compile(r"^\s*(direction|function|clock)\s*:\s*\"?([^\";]*)\"?\s*;")


def cell_key(name):
    return VT_SUFFIX.sub("", name)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.sequential = False

    def opaque(self):
        return self.sequential or any(function is None for function in self.outputs.values())


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        stack = []
        with opener(path, "rt") as handle:
            for line in handle:
                match = GROUP.match(line)
                if match:
                    kind, name = match.group(1), match.group(2).strip()
                    if kind == "cell":
                        cell = Cell(name)
                        cells[cell_key(name)] = cell
                    elif kind in ("pin", "bus") and cell is not None:
                        pin = name
                    elif kind in ("ff", "latch", "statetable") and cell is not None:
                        cell.sequential = True
                    stack.append(kind)
                    line = line[match.end():]
                elif cell is not None and pin is not None and stack and stack[-1] in ("pin", "bus"):
                    attribute = ATTRIBUTE.match(line)
                    if attribute:
                        key, value = attribute.group(1), attribute.group(2).strip()
                        if key == "direction" and value == "input":
                            cell.inputs.append(pin)
                        elif key == "direction" and value == "output":
                            cell.outputs.setdefault(pin, None)
                        elif key == "function" and pin in cell.outputs:
                            cell.outputs[pin] = parse_function(value, f"{path}: {cell.name} {pin}")
                        elif key == "clock" and value == "true":
                            cell.clocks.add(pin)
                if "clock_gating_integrated_cell" in line and cell is not None:
                    cell.sequential = True
                for character in line:
                    if character == "{":
                        stack.append("group")
                    elif character == "}":
                        if not stack:
                            raise MapError(f"{path}: unbalanced braces")
                        closed = stack.pop()
                        if closed in ("pin", "bus"):
                            pin = None
                        elif closed == "cell":
                            cell = None
    if not cells:
        raise MapError("no Liberty cells read")
    return cells


# Function syntax: ! ' * & + | ^, parentheses, juxtaposed terms as AND
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()'])")


def parse_function(text, where):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise MapError(f"{where}: unparsed function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1

    def expression(index):
        node, index = term(index)
        while index < len(tokens) and tokens[index] in ("+", "|", "^"):
            operator = "or" if tokens[index] in ("+", "|") else "xor"
            right, index = term(index + 1)
            node = (operator, node, right)
        return node, index

    def term(index):
        node, index = factor(index)
        while index < len(tokens) and tokens[index] not in ("+", "|", "^", ")"):
            if tokens[index] in ("*", "&"):
                index += 1
            right, index = factor(index)
            node = ("and", node, right)
        return node, index

    def factor(index):
        if index >= len(tokens):
            raise MapError(f"{where}: function ends early: {text!r}")
        token = tokens[index]
        if token == "!":
            node, index = factor(index + 1)
            node = ("not", node)
        elif token == "(":
            node, index = expression(index + 1)
            if index >= len(tokens) or tokens[index] != ")":
                raise MapError(f"{where}: unbalanced function {text!r}")
            index += 1
        elif token in ("0", "1"):
            node, index = ("const", int(token)), index + 1
        elif re.match(r"[A-Za-z_]", token):
            node, index = ("pin", token), index + 1
        else:
            raise MapError(f"{where}: unexpected {token!r} in {text!r}")
        while index < len(tokens) and tokens[index] == "'":
            node, index = ("not", node), index + 1
        return node, index

    node, index = expression(0)
    if index != len(tokens):
        raise MapError(f"{where}: unparsed function {text!r}")
    return node


# Three values: 0, 1 and None for unknown
def evaluate(node, value_of):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "pin":
        return value_of(node[1])
    if kind == "not":
        value = evaluate(node[1], value_of)
        return None if value is None else 1 - value
    left = evaluate(node[1], value_of)
    right = evaluate(node[2], value_of)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return 1 if left == 1 and right == 1 else None
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return 0 if left == 0 and right == 0 else None
    if left is None or right is None:
        return None
    return left ^ right


# ----------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------

VERILOG_TOKEN = re.compile(
    r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|\[(\d+)(?::(\d+))?\]|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}

    def owner(self):
        return self.name.rsplit(".", 1)[0] if "." in self.name else ""

    def unit(self):
        return self.name.split(".", 1)[0]


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        self.constants = {}
        self.vectors = {}
        self.register_index = None
        self.owner_index = None
        self.read(path)

    def read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = [match for match in VERILOG_TOKEN.finditer(text)]
        statements = []
        current = []
        for match in tokens:
            if match.group(7) == ";":
                statements.append(current)
                current = []
            else:
                current.append(match)
        modules = 0
        for statement in statements:
            if not statement:
                continue
            head = statement[0].group(2)
            if head == "endmodule":
                statement = statement[1:]
                if not statement:
                    continue
                head = statement[0].group(2)
            if head == "module":
                modules += 1
                if modules > 1:
                    raise MapError(f"{path}: more than one module; a flat netlist is needed")
            elif head in ("input", "output", "inout"):
                self.declare(head, statement[1:])
            elif head in ("wire", "supply0", "supply1", "tri", "reg"):
                continue
            elif head == "assign":
                self.assign(statement[1:])
            else:
                self.instance(statement)
        if modules != 1:
            raise MapError(f"{path}: no module")

    @staticmethod
    def net_name(match):
        return match.group(1) if match.group(1) is not None else match.group(2)

    def nets(self, tokens, where):
        nets = []
        index = 0
        while index < len(tokens):
            match = tokens[index]
            if match.group(7) in ("{", "}", ","):
                index += 1
                continue
            if match.group(5) is not None:
                literal = match.group(5)
                width, digits = literal.split("'")
                base = {"b": 2, "h": 16, "d": 10}[digits[0].lower()]
                value = int(digits[1:].replace("_", ""), base)
                for bit in reversed(range(int(width))):
                    name = f"'{(value >> bit) & 1}"
                    self.constants[name] = (value >> bit) & 1
                    nets.append(name)
                index += 1
                continue
            if match.group(1) is None and match.group(2) is None:
                raise MapError(f"{self.path}: unparsed connection in {where}: {match.group(0)!r}")
            name = self.net_name(match)
            index += 1
            if index < len(tokens) and tokens[index].group(3) is not None:
                select = tokens[index]
                high = int(select.group(3))
                low = int(select.group(4)) if select.group(4) is not None else high
                step = -1 if high >= low else 1
                nets.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                index += 1
            elif name in self.vectors:
                high, low = self.vectors[name]
                step = -1 if high >= low else 1
                nets.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            else:
                nets.append(name)
        return nets

    def declare(self, direction, tokens):
        select = None
        for match in tokens:
            if match.group(3) is not None:
                select = (int(match.group(3)), int(match.group(4) if match.group(4) is not None else match.group(3)))
                continue
            if match.group(7) == ",":
                continue
            name = self.net_name(match)
            if name is None:
                raise MapError(f"{self.path}: unparsed port declaration near {match.group(0)!r}")
            if select is not None:
                self.vectors[name] = select
                high, low = select
                step = -1 if high >= low else 1
                bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            else:
                bits = [name]
            for bit in bits:
                if direction == "input":
                    self.inputs.add(bit)
                else:
                    self.outputs.add(bit)

    def assign(self, tokens):
        equals = [index for index, match in enumerate(tokens) if match.group(7) == "="]
        if len(equals) != 1:
            raise MapError(f"{self.path}: unparsed assign near {tokens[0].group(0)!r}")
        left = self.nets(tokens[:equals[0]], "assign")
        right = self.nets(tokens[equals[0] + 1:], "assign")
        if len(left) != len(right):
            raise MapError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            instance = Instance(f"assign {target}", "assign")
            instance.pins = {"A": [source], "Y": [target]}
            self.add(instance, ["A"], ["Y"])

    def instance(self, tokens):
        if len(tokens) < 3 or tokens[0].group(2) is None or tokens[2].group(7) != "(":
            raise MapError(f"{self.path}: unparsed statement near {tokens[0].group(0)!r}")
        cell_name = tokens[0].group(2)
        name = self.net_name(tokens[1])
        cell = self.cells.get(cell_key(cell_name))
        if cell is None:
            raise MapError(f"{self.path}: {name}: no Liberty view of {cell_name}")
        instance = Instance(name, cell_name)
        index = 3
        end = len(tokens) - 1
        if tokens[end].group(7) != ")":
            raise MapError(f"{self.path}: {name}: unparsed connections")
        while index < end:
            if tokens[index].group(7) == ",":
                index += 1
                continue
            if tokens[index].group(7) != "." or tokens[index + 2].group(7) != "(":
                raise MapError(f"{self.path}: {name}: unparsed connection near {tokens[index].group(0)!r}")
            pin = tokens[index + 1].group(2)
            depth = 1
            close = index + 3
            while depth:
                if tokens[close].group(7) == "(":
                    depth += 1
                elif tokens[close].group(7) == ")":
                    depth -= 1
                close += 1
            instance.pins[pin] = self.nets(tokens[index + 3:close - 1], f"{name}.{pin}")
            index = close
        self.add(instance, cell.inputs, list(cell.outputs))

    def add(self, instance, inputs, outputs):
        if instance.name in self.instances:
            raise MapError(f"{self.path}: instance {instance.name} appears twice")
        self.instances[instance.name] = instance
        for pin, nets in instance.pins.items():
            if pin in outputs:
                for bit, net in enumerate(reversed(nets)):
                    if net in self.driver:
                        raise MapError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (instance, pin, bit)
            elif pin in inputs:
                for net in nets:
                    self.loads[net].append((instance, pin))

    def cell_of(self, instance):
        if instance.cell == "assign":
            return None
        return self.cells[cell_key(instance.cell)]

    def combinational(self, instance):
        cell = self.cell_of(instance)
        return cell is None or not cell.opaque()

    def buffer_like(self, instance):
        cell = self.cell_of(instance)
        if cell is None:
            return True
        return not cell.opaque() and len(cell.inputs) == 1 and len(cell.outputs) == 1

    def input_nets(self, instance):
        cell = self.cell_of(instance)
        pins = ["A"] if cell is None else cell.inputs
        return [net for pin in pins for net in instance.pins.get(pin, [])]

    def output_nets(self, instance):
        cell = self.cell_of(instance)
        pins = ["Y"] if cell is None else list(cell.outputs)
        return [net for pin in pins for net in instance.pins.get(pin, [])]

    # Registers and macros whose outputs reach the nets through logic
    def fanin_registers(self, nets):
        found = set()
        seen = set()
        work = list(nets)
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                continue
            instance = source[0]
            if self.combinational(instance):
                work.extend(self.input_nets(instance))
            else:
                found.add(instance.name)
        return found

    # Register data pins that the nets reach through logic
    def fanout_registers(self, nets):
        found = set()
        seen = set()
        work = list(nets)
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                if self.combinational(instance):
                    work.extend(self.output_nets(instance))
                elif pin not in SCAN_PINS and pin not in self.cell_of(instance).clocks:
                    found.add(instance.name)
        return found

    # First loads past buffers and inverters, scan pins left out
    def unit_of(self, instance):
        """Unit of a cell; one that layout repair added and named (remap*,
        say) belongs to the unit of the net that it drives."""
        if instance.name.startswith("u_"):
            return instance.unit()
        units = {net.split(".", 1)[0] for net in self.output_nets(instance) if net.startswith("u_")}
        return units.pop() if len(units) == 1 else instance.unit()

    def buffered_loads(self, nets):
        found = set()
        seen = set()
        work = list(nets)
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                if self.buffer_like(instance):
                    work.extend(self.output_nets(instance))
                elif pin not in SCAN_PINS:
                    found.add(instance.name)
        return found

    # Registers by RTL name: u_regs.fault_macro[3]$_DFFE_PP_ is bit 3 of u_regs.fault_macro
    def registers(self, base):
        if self.register_index is None:
            self.register_index = defaultdict(dict)
            pattern = re.compile(r"^(.*?)(?:\[(\d+)\])?(?:\$.*)?$")
            for name, instance in self.instances.items():
                if not self.combinational(instance):
                    match = pattern.match(name)
                    bit = int(match.group(2)) if match.group(2) is not None else None
                    self.register_index[match.group(1)][bit] = instance
        found = self.register_index.get(base)
        if not found:
            raise MapError(f"{self.path}: no register {base}")
        return found

    def owned(self, owner):
        if self.owner_index is None:
            self.owner_index = defaultdict(list)
            for instance in self.instances.values():
                self.owner_index[instance.owner()].append(instance)
        return self.owner_index.get(owner, [])

    # State value of a register: the flop's stored bit, seen at Q or QN
    def settle(self, held, targets):
        values = {}

        def net_value(net):
            if net in values:
                return values[net]
            if net in self.constants:
                return self.constants[net]
            source = self.driver.get(net)
            if source is None:
                return None
            instance, pin, bit = source
            values[net] = None
            if instance.name in held:
                state = held[instance.name]
                result = None if state is None else (1 - state if pin.startswith("QN") else state)
            elif not self.combinational(instance):
                result = None
            elif instance.cell == "assign":
                result = net_value(instance.pins["A"][0])
            else:
                function = self.cell_of(instance).outputs[pin]
                result = evaluate(function, lambda name: pin_value(instance, name))
            values[net] = result
            return result

        def pin_value(instance, pin):
            nets = instance.pins.get(pin)
            if not nets or len(nets) != 1:
                return None
            return net_value(nets[0])

        return {name: pin_value(instance, "D") for name, instance in targets.items()}


# ----------------------------------------------------------------------
# DEF placement
# ----------------------------------------------------------------------

def read_placement(path, names):
    placement = {}
    scale = None
    inside = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    with open(path) as handle:
        for line in handle:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("-"):
                match = component.match(line)
                if not match:
                    continue
                name = match.group(1).replace("\\", "")
                if name in names:
                    placement[name] = (match.group(2), int(match.group(4)), int(match.group(5)), match.group(6))
    if scale is None:
        raise MapError(f"{path}: no UNITS DISTANCE MICRONS")
    if not inside:
        raise MapError(f"{path}: no COMPONENTS section")
    missing = sorted(set(names) - set(placement))
    if missing:
        raise MapError(f"{path}: macros not placed: {', '.join(missing)}")
    return {name: (cell, x / scale, y / scale, orientation) for name, (cell, x, y, orientation) in placement.items()}


# ----------------------------------------------------------------------
# Map from the netlist
# ----------------------------------------------------------------------

def macro_use(name):
    for pattern, describe in USES:
        match = pattern.match(name)
        if match:
            return describe(match)
    raise MapError(f"macro {name} has no known use")


def find_collar(netlist, macro):
    cell = netlist.cell_of(macro)
    outputs = [net for pin in cell.outputs for net in macro.pins.get(pin, [])]
    inputs = [net for pin in cell.inputs if pin not in cell.clocks for net in macro.pins.get(pin, [])]
    captures = netlist.fanout_registers(outputs)
    owners = {netlist.instances[name].owner() for name in captures}
    if len(owners) != 1:
        raise MapError(f"{macro.name}: read data captured by {len(owners)} groups of registers ({', '.join(sorted(owners))})")
    collar = owners.pop()
    drivers = {netlist.instances[name].owner() for name in netlist.fanin_registers(inputs)}
    if collar not in drivers:
        raise MapError(f"{macro.name}: registers of {collar} capture its read data but drive none of its pins")
    return collar


def find_fail_register(netlist, collar):
    found = []
    for instance in netlist.owned(collar):
        if netlist.combinational(instance):
            continue
        loads = netlist.buffered_loads(netlist.output_nets(instance))
        units = {netlist.unit_of(netlist.instances[name]) for name in loads}
        reached = units & set(CONTROLLERS)
        if reached:
            if len(units) != 1:
                raise MapError(f"{instance.name} drives {', '.join(sorted(units))}, not a controller alone")
            found.append((instance, reached.pop()))
    if len(found) != 1:
        names = ", ".join(instance.name for instance, _ in found) or "none"
        raise MapError(f"{collar}: {len(found)} registers reach a memory test controller ({names})")
    return found[0]


def address_depth(netlist, macro):
    cell = netlist.cell_of(macro)
    widths = {len(macro.pins.get(pin, [])) for pin in cell.inputs if "addr" in pin}
    if len(widths) != 1 or 0 in widths:
        raise MapError(f"{macro.name}: address pins of unequal or no width")
    return 2 ** widths.pop()


def bits_value(values, what):
    number = 0
    for bit, value in values.items():
        if bit is None or value is None:
            raise MapError(f"{what}: bit {bit} is not decided")
        number |= value << bit
    return number


# The number is worked out from the gates: the controller's slot register
# takes the one failing collar, then the register block's fault register
# takes the controller's report, with every other register unknown.
def reported_number(netlist, controller, fail_register, all_fail_registers):
    stage2 = netlist.registers(RESET_STAGE)
    held = {instance.name: 1 for instance in stage2.values()}
    held.update({instance.name: 0 for instance in netlist.registers(TEST_START).values()})
    for register in all_fail_registers[controller]:
        held[register] = 1 if register == fail_register else 0
    held.update({instance.name: 0 for instance in netlist.registers(f"{controller}.{CTRL_FAIL_ANY}").values()})
    slots = netlist.registers(f"{controller}.{CTRL_FAIL_SLOT}")
    slot_values = netlist.settle(held, {bit: instance for bit, instance in slots.items()})
    slot = bits_value(slot_values, f"{controller}.{CTRL_FAIL_SLOT} with {fail_register} failing")

    held = {instance.name: 1 for instance in stage2.values()}
    for name, value in ((TEST_START, 0), (TEST_PENDING, 0), (TEST_RUNNING, 1), (FAULT_SEEN, 0)):
        held.update({instance.name: value for instance in netlist.registers(name).values()})
    for other in CONTROLLERS:
        state = 1 if other == controller else 0
        held.update({instance.name: state for instance in netlist.registers(f"{other}.{CTRL_FAIL_ANY}").values()})
    for bit, instance in slots.items():
        held[instance.name] = (slot >> bit) & 1
    fault = netlist.registers(FAULT_MACRO)
    fault_values = netlist.settle(held, fault)
    return bits_value(fault_values, f"{FAULT_MACRO} with {controller} reporting slot {slot}")


def derive_map(netlist, def_path, kit_cells):
    macros = sorted((instance for instance in netlist.instances.values() if instance.cell in kit_cells),
                    key=lambda instance: instance.name)
    if not macros:
        raise MapError(f"{netlist.path}: no instance of {', '.join(kit_cells)}")
    placement = read_placement(def_path, {macro.name for macro in macros})

    rows = []
    fail_registers = defaultdict(list)
    for macro in macros:
        collar = find_collar(netlist, macro)
        register, controller = find_fail_register(netlist, collar)
        fail_registers[controller].append(register.name)
        def_cell, x, y, orientation = placement[macro.name]
        if def_cell != macro.cell:
            raise MapError(f"{macro.name}: {macro.cell} in the netlist, {def_cell} in the DEF")
        rows.append({
            "instance": macro.name,
            "cell": macro.cell,
            "controller": controller,
            "collar": collar,
            "fail_register": register.name,
            "depth": str(address_depth(netlist, macro)),
            "x": f"{x:.3f}",
            "y": f"{y:.3f}",
            "orientation": ORIENTATIONS.get(orientation, orientation),
            "use": macro_use(macro.name),
        })
    for row in rows:
        row["number"] = str(reported_number(netlist, row["controller"], row["fail_register"], fail_registers))
    rows.sort(key=lambda row: int(row["number"]))
    return rows


# ----------------------------------------------------------------------
# Map files
# ----------------------------------------------------------------------

def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write_map(path, rows, netlist_path, def_path):
    widths = {field: max(len(field), *(len(row[field]) for row in rows)) for field in FIELDS[:-1]}
    lines = [
        f"# {os.path.basename(path)}",
        "# Macro to memory test controller map of kenitra_bvh",
        f"# generated by {GENERATOR}; do not edit",
        f"# netlist {netlist_path} sha256 {file_hash(netlist_path)}",
        f"# layout  {def_path} sha256 {file_hash(def_path)}",
        "# The number is the one that the MBIST register reports for a fault in",
        "# the macro, the depth is in words, and x and y give the lower left",
        "# corner of the placed macro in um.",
        "#",
        "# " + "  ".join(field.ljust(widths[field]) for field in FIELDS[:-1]) + "  use",
    ]
    for row in rows:
        lines.append("  " + "  ".join(row[field].ljust(widths[field]) for field in FIELDS[:-1]) + "  " + row["use"])
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_table(path, fields):
    rows = []
    header = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("# netlist ") or text.startswith("# layout "):
                words = text.split()
                header[words[1]] = (words[2], words[4] if len(words) > 4 else "")
                continue
            if not text or text.startswith("#"):
                continue
            words = text.split(None, len(fields) - 1)
            if len(words) != len(fields):
                raise MapError(f"{path}:{number}: unparsed row: {text}")
            row = dict(zip(fields, words))
            row["line"] = number
            rows.append(row)
    if not rows:
        raise MapError(f"{path}: no rows")
    return rows, header


# ----------------------------------------------------------------------
# Check of a written map
# ----------------------------------------------------------------------

def confirm_row(netlist, row, fail_registers):
    faults = []
    macro = netlist.instances.get(row["instance"])
    if macro is None:
        return [f"no instance {row['instance']} in the netlist"]
    if macro.cell != row["cell"]:
        faults.append(f"cell {macro.cell} in the netlist, {row['cell']} in the map")
    cell = netlist.cell_of(macro)
    inputs = [net for pin in cell.inputs if pin not in cell.clocks for net in macro.pins.get(pin, [])]
    outputs = [net for pin in cell.outputs for net in macro.pins.get(pin, [])]
    drivers = {netlist.instances[name].owner() for name in netlist.fanin_registers(inputs)}
    if row["collar"] not in drivers:
        faults.append(f"no register of {row['collar']} drives the macro's pins")
    captures = {netlist.instances[name].owner() for name in netlist.fanout_registers(outputs)}
    if captures != {row["collar"]}:
        faults.append(f"read data captured by {', '.join(sorted(captures)) or 'nothing'}, not {row['collar']} alone")
    try:
        register, controller = find_fail_register(netlist, row["collar"])
    except MapError as error:
        return faults + [str(error)]
    if controller != row["controller"]:
        faults.append(f"fail register {register.name} drives {controller}, not {row['controller']}")
        return faults
    try:
        number = reported_number(netlist, controller, register.name, fail_registers)
    except MapError as error:
        return faults + [str(error)]
    if str(number) != row["number"]:
        faults.append(f"the MBIST register reports {number} for a fault here, not {row['number']}")
    if str(address_depth(netlist, macro)) != row["depth"]:
        faults.append(f"{address_depth(netlist, macro)} words, not {row['depth']}")
    return faults


def check_map(args, netlist):
    faults = []

    def fault(text):
        faults.append(text)
        print(f"bist_map: FAIL {text}")

    rows, header = read_table(args.map, FIELDS)
    expected, _ = read_table(args.expected, EXPECTED_FIELDS)

    # Stale map
    for key, path in (("netlist", args.netlist), ("layout", args.def_file)):
        if key not in header:
            fault(f"{args.map}: header names no {key}")
        elif header[key][1] != file_hash(path):
            fault(f"{args.map}: written from another {key} than {path}")

    # Rows against the documents' table
    by_instance = {row["instance"]: row for row in rows}
    if len(by_instance) != len(rows):
        fault(f"{args.map}: an instance appears twice")
    listed = {row["instance"]: row for row in expected}
    for name in sorted(set(listed) - set(by_instance)):
        fault(f"{name}: in {args.expected}, missing from the map")
    for name in sorted(set(by_instance) - set(listed)):
        fault(f"{name}: in the map, not in {args.expected}")
    for name in sorted(set(listed) & set(by_instance)):
        for field in EXPECTED_FIELDS[1:]:
            if listed[name][field] != by_instance[name][field]:
                fault(f"{name}: {field} {by_instance[name][field]!r} in the map, "
                      f"{listed[name][field]!r} in {args.expected} line {listed[name]['line']}")

    # Rows against the netlist and the layout
    derived = {row["instance"]: row for row in derive_map(netlist, args.def_file, args.kit_cell)}
    fail_registers = defaultdict(list)
    for row in derived.values():
        fail_registers[row["controller"]].append(row["fail_register"])
    for row in rows:
        name = row["instance"]
        for text in confirm_row(netlist, row, fail_registers):
            fault(f"{name}: {text}")
        if name not in derived:
            continue
        for field in FIELDS[1:]:
            if derived[name][field] != row[field]:
                fault(f"{name}: {field} {row[field]!r} in the map, {derived[name][field]!r} from the netlist and layout")
    for name in sorted(set(derived) - set(by_instance)):
        fault(f"{name}: macro of the netlist missing from the map")

    if faults:
        print(f"BIST MAP FAIL: {len(faults)} faults in {len(rows)} rows")
        return 1
    print(f"BIST MAP PASS: {len(rows)} macros, each row confirmed in {args.netlist} and {args.def_file}")
    return 0


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write or check the macro to memory test controller map.")
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file of cells and macros")
    parser.add_argument("--kit-cell", action="append", required=True, help="kit cell of a memory macro")
    parser.add_argument("--map", required=True, help="map to write or check")
    parser.add_argument("--expected", help="table of the documents, for check")
    args = parser.parse_args()

    # Logic cones are walked by recursion, some through long buffer chains
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 100000))

    try:
        cells = read_liberty(args.liberty)
        missing = [name for name in args.kit_cell if name not in cells]
        if missing:
            raise MapError(f"no Liberty view of {', '.join(missing)}")
        netlist = Netlist(args.netlist, cells)
        if args.action == "write":
            rows = derive_map(netlist, args.def_file, args.kit_cell)
            write_map(args.map, rows, args.netlist, args.def_file)
            for row in rows:
                print(f"{row['number']:>3}  {row['instance']:<40} {row['controller']:<14} {row['collar']}")
            print(f"bist_map: wrote {args.map}, {len(rows)} macros")
            return 0
        if not args.expected:
            raise MapError("check needs --expected")
        return check_map(args, netlist)
    except (OSError, MapError) as error:
        print(f"bist_map: ERROR {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
