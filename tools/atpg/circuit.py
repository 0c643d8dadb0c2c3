# ----------------------------------------------------------------------
# circuit.py
# Netlist, cell functions and the capture model
# ----------------------------------------------------------------------

import gzip
import re
from collections import defaultdict, deque


class CircuitError(Exception):
    pass


# ----------------------------------------------------------------------
# Boolean expressions of Liberty functions
# ----------------------------------------------------------------------

OP_IN, OP_NOT, OP_AND, OP_OR, OP_XOR, OP_C0, OP_C1 = range(7)

TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


def tokens(text):
    out = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        if match.group(1):
            out.append(("name", match.group(1)))
        elif match.group(2):
            out.append(("const", match.group(2)))
        elif match.group(3).strip():
            out.append(("op", match.group(3)))
    return out


def parse_function(text):
    """Expression tree of a Liberty function: ('in', name), ('not', a),
    ('and'|'or'|'xor', a, b), ('const', v)."""
    items = tokens(text)
    position = [0]

    def peek():
        return items[position[0]] if position[0] < len(items) else None

    def take():
        item = items[position[0]]
        position[0] += 1
        return item

    def primary():
        item = peek()
        if item is None:
            raise CircuitError(f"function ends early: {text}")
        if item == ("op", "!"):
            take()
            node = ("not", primary())
        elif item == ("op", "("):
            take()
            node = expr_or()
            if peek() != ("op", ")"):
                raise CircuitError(f"unbalanced function: {text}")
            take()
        elif item[0] == "name":
            take()
            node = ("in", item[1])
        elif item[0] == "const":
            take()
            node = ("const", int(item[1]))
        else:
            raise CircuitError(f"unparsed function: {text}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def expr_xor():
        node = primary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, primary())
        return node

    def expr_and():
        node = expr_xor()
        while True:
            item = peek()
            if item in (("op", "*"), ("op", "&")):
                take()
                node = ("and", node, expr_xor())
            elif item is not None and (item[0] in ("name", "const") or item in (("op", "("), ("op", "!"))):
                node = ("and", node, expr_xor())
            else:
                return node

    def expr_or():
        node = expr_and()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            node = ("or", node, expr_and())
        return node

    tree = expr_or()
    if position[0] != len(items):
        raise CircuitError(f"unparsed function: {text}")
    return tree


def compile_tree(tree, inputs):
    """Postfix program over the cell's input list."""
    program = []

    def walk(node):
        kind = node[0]
        if kind == "in":
            if node[1] not in inputs:
                raise CircuitError(f"function names no input pin: {node[1]}")
            program.append(OP_IN | (inputs.index(node[1]) << 8))
        elif kind == "const":
            program.append(OP_C1 if node[1] else OP_C0)
        elif kind == "not":
            walk(node[1])
            program.append(OP_NOT)
        else:
            walk(node[1])
            walk(node[2])
            program.append({"and": OP_AND, "or": OP_OR, "xor": OP_XOR}[kind])

    walk(tree)
    return program


def evaluate_tree(tree, values):
    kind = tree[0]
    if kind == "in":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate_tree(tree[1], values)
    a = evaluate_tree(tree[1], values)
    b = evaluate_tree(tree[2], values)
    return {"and": a & b, "or": a | b, "xor": a ^ b}[kind]


def substitute(tree, name, replacement):
    kind = tree[0]
    if kind == "in":
        return replacement if tree[1] == name else tree
    if kind == "const":
        return tree
    if kind == "not":
        return ("not", substitute(tree[1], name, replacement))
    return (kind, substitute(tree[1], name, replacement), substitute(tree[2], name, replacement))


# ----------------------------------------------------------------------
# Liberty cells
# ----------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state_functions = {}
        self.ff = None
        self.statetable = None
        self.clock_gating = None
        self.bus = False
        self.kind = None
        self.inputs = []
        self.outputs = []
        self.trees = {}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


GROUP = re.compile(r"^\s*([A-Za-z_]+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*([A-Za-z_]+)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(paths, only=None):
    """Cells of the Liberty files, with pin directions, functions, ff
    groups and clock gate tables. Timing and power groups are skipped."""
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        text = text.replace("\\\n", " ")
        stack = []
        cell = None
        pin = None
        for line in text.split("\n"):
            group = GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2).replace('"', "").strip()
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = Cell(name) if only is None or only(name) else None
                    if cell is not None:
                        cells[name] = cell
                elif cell is not None and kind in ("pin", "bus") and len(stack) == 3:
                    pin = name
                    if kind == "bus":
                        cell.bus = True
                elif cell is not None and kind == "ff" and len(stack) == 3:
                    cell.ff = {"names": [part.strip() for part in name.split(",")]}
                elif cell is not None and kind == "statetable" and len(stack) == 3:
                    cell.statetable = {"heads": name}
                    table = re.search(r"table\s*:\s*\"([^\"]*)\"", line)
                    if table:
                        cell.statetable["table"] = table.group(1)
                for _ in range(line.count("}")):
                    closed = stack.pop() if stack else None
                    if closed in ("pin", "bus") and len(stack) == 2:
                        pin = None
                    if closed == "cell":
                        cell = None
                continue
            attribute = ATTRIBUTE.match(line)
            if attribute and cell is not None:
                key, value = attribute.group(1), attribute.group(2).strip()
                depth = len(stack)
                if depth == 2 and key == "clock_gating_integrated_cell":
                    cell.clock_gating = value
                elif depth == 3 and pin is not None and stack[-1] in ("pin", "bus"):
                    if key == "direction":
                        cell.directions[pin] = value
                    elif key == "function":
                        cell.functions[pin] = value
                    elif key == "state_function":
                        cell.state_functions[pin] = value
                elif depth == 3 and stack[-1] == "ff" and cell.ff is not None:
                    cell.ff[key] = value
                elif depth == 3 and stack[-1] == "statetable" and key == "table":
                    cell.statetable["table"] = value
            for _ in range(line.count("}")):
                closed = stack.pop() if stack else None
                if closed in ("pin", "bus") and len(stack) == 2:
                    pin = None
                if closed == "cell":
                    cell = None
    return cells


def classify(cell):
    """Kind, pins and function trees of a cell that the netlist uses"""
    if cell.kind is not None:
        return cell
    signal = {pin: direction for pin, direction in cell.directions.items() if direction in ("input", "output")}
    cell.inputs = sorted(pin for pin, direction in signal.items() if direction == "input")
    cell.outputs = sorted(pin for pin, direction in signal.items() if direction == "output")
    if cell.bus:
        cell.kind = "macro"
    elif not signal:
        cell.kind = "physical"
    elif cell.clock_gating:
        cell.kind = "icg"
        if cell.clock_gating != "latch_posedge_precontrol" or set(cell.inputs) != {"CLK", "ENA", "SE"}:
            raise CircuitError(f"{cell.name}: clock gate {cell.clock_gating} with pins {cell.inputs} is not modelled")
        check_icg_table(cell)
    elif cell.ff is not None:
        cell.kind = "flop"
        if set(cell.ff) - {"names", "clocked_on", "next_state", "power_down_function"}:
            raise CircuitError(f"{cell.name}: flip-flop with {sorted(cell.ff)} is not modelled")
        if cell.ff.get("clocked_on") != "CLK":
            raise CircuitError(f"{cell.name}: flip-flop clocked on {cell.ff.get('clocked_on')} is not modelled")
        state, inverse = cell.ff["names"]
        cell.trees["next"] = parse_function(cell.ff["next_state"])
        for pin in cell.outputs:
            function = cell.functions.get(pin)
            if function not in (state, inverse):
                raise CircuitError(f"{cell.name}: output {pin} is {function}, not the state")
            cell.trees[pin] = ("in", "STATE") if function == state else ("not", ("in", "STATE"))
    elif cell.statetable is not None:
        raise CircuitError(f"{cell.name}: latch is not modelled")
    else:
        cell.kind = "comb"
        for pin in cell.outputs:
            if pin not in cell.functions:
                raise CircuitError(f"{cell.name}: output {pin} has no function")
            cell.trees[pin] = parse_function(cell.functions[pin])
    return cell


def check_icg_table(cell):
    """The gate must open on ENA or SE while CLK is low and hold while
    CLK is high, which is the model of the fault simulator."""
    heads = cell.statetable["heads"].split(",")[0].split()
    rows = [row.strip() for row in cell.statetable.get("table", "").split(",") if row.strip()]
    if heads != ["CLK", "ENA", "SE"] or not rows:
        raise CircuitError(f"{cell.name}: clock gate table over {heads} is not modelled")
    seen = {}
    for row in rows:
        inputs, _, value = [part.split() for part in row.split(":")]
        if inputs[0] == "L":
            seen[(inputs[1], inputs[2])] = value[0]
        elif inputs[0] != "H" or value[0] != "N":
            raise CircuitError(f"{cell.name}: clock gate row '{row}' is not modelled")
    for ena in "LH":
        for se in "LH":
            want = "H" if "H" in (ena, se) else "L"
            if seen.get((ena, se)) != want:
                raise CircuitError(f"{cell.name}: clock gate does not open on ENA or SE ({ena} {se})")
    if cell.state_functions.get("GCLK", "").replace(" ", "") not in ("CLK&IQ", "CLK*IQ", "(CLK&IQ)", "(CLK*IQ)"):
        raise CircuitError(f"{cell.name}: GCLK is {cell.state_functions.get('GCLK')}")


# ----------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------

VTOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def vtokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in VTOKEN.finditer(text):
        if match.group(1) is not None:
            yield ("id", match.group(1))
        elif match.group(2) is not None:
            yield ("id", match.group(2))
        elif match.group(3) is not None:
            yield ("const", match.group(3))
        elif match.group(4) is not None:
            yield ("num", match.group(4))
        else:
            yield ("sym", match.group(5))


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def read_verilog(path, top):
    with open(path) as handle:
        items = list(vtokens(handle.read()))
    netlist = Netlist()
    position = 0
    count = len(items)

    def expect(value):
        nonlocal position
        if items[position][1] != value:
            raise CircuitError(f"{path}: '{value}' expected, '{items[position][1]}' found")
        position += 1

    def net_reference():
        """A net, a bit of a bus, or a constant"""
        nonlocal position
        kind, value = items[position]
        position += 1
        if kind == "const":
            bits = value.split("'")[1][1:].replace("_", "")
            if value.split("'")[0] != "1" or bits not in ("0", "1"):
                raise CircuitError(f"{path}: constant {value} is not modelled")
            return "1'b" + bits
        if kind != "id":
            raise CircuitError(f"{path}: net expected, '{value}' found")
        if position < count and items[position][1] == "[":
            index = items[position + 1][1]
            if items[position + 2][1] != "]":
                raise CircuitError(f"{path}: part select of {value} is not modelled")
            position += 3
            return f"{value}[{index}]"
        if value in netlist.widths and netlist.widths[value] is not None:
            raise CircuitError(f"{path}: whole bus {value} connected, which is not modelled")
        return value

    in_module = False
    while position < count:
        kind, value = items[position]
        if value == "module":
            name = items[position + 1][1]
            position += 2
            while items[position][1] != ";":
                position += 1
            position += 1
            in_module = name == top
            if in_module:
                netlist.top = name
            continue
        if value == "endmodule":
            in_module = False
            position += 1
            continue
        if not in_module:
            position += 1
            continue
        if value in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if items[position][1] == "[":
                high = int(items[position + 1][1])
                low = int(items[position + 3][1])
                if low != 0:
                    raise CircuitError(f"{path}: range [{high}:{low}] is not modelled")
                width = high + 1
                position += 5
            while True:
                name = items[position][1]
                position += 1
                netlist.widths[name] = width
                if value != "wire":
                    netlist.ports[name] = (value, width)
                if items[position][1] == ",":
                    position += 1
                    continue
                expect(";")
                break
            continue
        if value == "assign":
            position += 1
            left = net_reference()
            expect("=")
            right = net_reference()
            expect(";")
            netlist.assigns.append((left, right))
            continue
        if kind == "id":
            cell = value
            name = items[position + 1][1]
            position += 2
            expect("(")
            pins = {}
            while items[position][1] != ")":
                expect(".")
                pin = items[position][1]
                position += 1
                expect("(")
                if items[position][1] == ")":
                    pins[pin] = None
                elif items[position][1] == "{":
                    # concatenation on a bus pin, most significant first
                    position += 1
                    bits = [net_reference()]
                    while items[position][1] == ",":
                        position += 1
                        bits.append(net_reference())
                    expect("}")
                    pins[pin] = bits
                else:
                    pins[pin] = net_reference()
                expect(")")
                if items[position][1] == ",":
                    position += 1
            expect(")")
            expect(";")
            netlist.instances.append((cell, name, pins))
            continue
        raise CircuitError(f"{path}: unparsed statement at '{value}'")
    if netlist.top is None:
        raise CircuitError(f"{path}: module {top} not found")
    return netlist
