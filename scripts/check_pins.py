#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_pins.py
# Placed pins against the pin order and abstract
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys


class CheckError(Exception):
    pass


def require_file(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file: {path}")


# ----------------------------------------------------------------------
# Pin order file
# ----------------------------------------------------------------------

ORDER_LINE = re.compile(r"^(north|south)\s+(\S+)$")


def read_order(path):
    """Ports of each edge, west to east."""
    require_file(path)
    edges = {"north": [], "south": []}
    seen = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = ORDER_LINE.match(text)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed line: {text}")
            edge, port = match.groups()
            if port in seen:
                raise CheckError(f"{path}:{number}: {port} listed twice, first on line {seen[port]}")
            seen[port] = number
            edges[edge].append(port)
    if not seen:
        raise CheckError(f"{path}: no ports")
    return edges


# ----------------------------------------------------------------------
# DEF: die area and pins
# ----------------------------------------------------------------------

def point(words, at):
    if words[at] != "(" or words[at + 3] != ")":
        raise ValueError
    return int(words[at + 1]), int(words[at + 2])


def read_def_pin(words):
    """One PINS statement: name, use and its shapes as (layer, box) in
    database units, with the placement applied."""
    name = words[1]
    use = "SIGNAL"
    shapes = []
    layers = []
    at = 2
    while at < len(words):
        if words[at] != "+":
            raise ValueError
        key = words[at + 1]
        if key in ("NET", "DIRECTION", "USE"):
            if key == "USE":
                use = words[at + 2]
            at += 3
        elif key in ("SPECIAL", "PORT"):
            if key == "PORT" and layers:
                raise ValueError
            at += 2
        elif key == "LAYER":
            shift = at + 3
            if words[shift] == "MASK":
                shift += 2
            low, high = point(words, shift), point(words, shift + 4)
            layers.append((words[at + 2], low, high))
            at = shift + 8
        elif key in ("PLACED", "FIXED", "COVER"):
            x, y = point(words, at + 2)
            # Every pin of the flow is placed N; another orientation would
            # need its shapes turned, which this reader does not do.
            if words[at + 6] != "N":
                raise CheckError(f"pin {name}: orientation {words[at + 6]} not handled")
            for layer, low, high in layers:
                shapes.append((layer, (x + low[0], y + low[1], x + high[0], y + high[1])))
            layers = []
            at += 7
        else:
            raise ValueError
    if layers:
        raise CheckError(f"pin {name}: not placed")
    return name, use, shapes


def read_def(path):
    """Units, die box and pins of a DEF; the file is read up to END PINS."""
    require_file(path)
    units = None
    die = None
    pins = {}
    statement = None
    start = 0
    with open(path) as handle:
        section = False
        for number, line in enumerate(handle, 1):
            words = re.findall(r'"[^"]*"|\S+', line)
            if not words or words[0].startswith("#"):
                continue
            if not section:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    if len(words) != 10:
                        raise CheckError(f"{path}:{number}: unparsed DIEAREA: {line.strip()}")
                    die = point(words, 1) + point(words, 5)
                elif words[0] == "PINS":
                    section = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            if statement is None:
                if words[0] != "-":
                    raise CheckError(f"{path}:{number}: unparsed line in PINS: {line.strip()}")
                statement, start = [], number
            statement.extend(words)
            if statement[-1] == ";":
                try:
                    name, use, shapes = read_def_pin(statement[:-1])
                except (ValueError, IndexError):
                    raise CheckError(f"{path}:{start}: unparsed pin: {' '.join(statement[:12])}")
                pins[name] = {"use": use, "shapes": shapes}
                statement = None
        else:
            raise CheckError(f"{path}: no PINS section" if not section else f"{path}: no END PINS")
    if units is None or die is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA before PINS")
    return units, die, pins


def edge_of(box, die):
    sides = []
    if box[3] == die[3]:
        sides.append("north")
    if box[1] == die[1]:
        sides.append("south")
    if box[0] == die[0]:
        sides.append("west")
    if box[2] == die[2]:
        sides.append("east")
    return sides[0] if len(sides) == 1 else "none" if not sides else "corner"


# ----------------------------------------------------------------------
# LEF abstract: size and pin shapes of the block
# ----------------------------------------------------------------------

def read_lef(path):
    require_file(path)
    macros = {}
    macro = None
    pin = None
    pin_name = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            head = words[0]
            try:
                if head == "MACRO":
                    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif head == "PIN":
                    pin_name = words[1]
                    pin = {"use": "SIGNAL", "shapes": []}
                    macro["pins"][pin_name] = pin
                elif head == "END" and pin is not None and words[1:2] == [pin_name]:
                    pin = None
                    layer = None
                elif head == "END" and pin is None and len(words) > 1 and macros.get(words[1]) is macro:
                    macro = None
                elif pin is not None and head == "USE":
                    pin["use"] = words[1]
                elif pin is not None and head == "LAYER":
                    layer = words[1]
                elif pin is not None and head == "RECT":
                    first = 3 if words[1] == "MASK" else 1
                    pin["shapes"].append((layer, tuple(float(word) for word in words[first:first + 4])))
                elif pin is not None and head in ("POLYGON", "PATH"):
                    raise CheckError(f"{path}:{number}: pin shape {head} not handled")
                elif pin is None and head == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif pin is None and head == "ORIGIN":
                    macro["origin"] = (float(words[1]), float(words[2]))
            except (ValueError, IndexError):
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
    return macros


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text, details=()):
        print(("pass  " if passed else "FAIL  ") + text)
        for line in list(details)[:10]:
            print("        " + line)
        if len(details) > 10:
            print(f"        ... {len(details) - 10} more")
        if not passed:
            self.failures += 1


def signal_pins(pins, units, die, report):
    """Signal pins by name: edge, layer and box in um."""
    placed = {}
    shapeless = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            shapeless.append(f"{name}: {len(pin['shapes'])} shapes")
            continue
        layer, box = pin["shapes"][0]
        placed[name] = {"edge": edge_of(box, die), "layer": layer,
                        "box": tuple(value / units for value in box)}
    report.check(not shapeless, "every signal pin has one placed shape", shapeless)
    return placed


def check_order(report, order, placed):
    listed = {port: edge for edge, ports in order.items() for port in ports}
    missing = sorted(port for port in listed if port not in placed)
    extra = sorted(port for port in placed if port not in listed)
    report.check(not missing, f"every port of the pin order is placed ({len(listed)})", missing)
    report.check(not extra, "no pin outside the pin order", extra)

    wrong_edge = [f"{port} on {placed[port]['edge']}, listed {edge}"
                  for port, edge in listed.items() if port in placed and placed[port]["edge"] != edge]
    report.check(not wrong_edge, "every pin on its listed edge", wrong_edge)

    for edge, ports in order.items():
        present = [port for port in ports if port in placed]
        centres = [(placed[port]["box"][0] + placed[port]["box"][2]) / 2 for port in present]
        reversed_pairs = [f"{first} at x {x_first:.3f} is not west of {second} at x {x_second:.3f}"
                          for first, second, x_first, x_second
                          in zip(present, present[1:], centres, centres[1:]) if x_first >= x_second]
        report.check(not reversed_pairs, f"{edge} edge west to east in the pin order ({len(present)} pins)",
                     reversed_pairs)


def check_abstract(report, lef_path, design_name, units, die, pins, placed):
    macros = read_lef(lef_path)
    if design_name not in macros:
        raise CheckError(f"{lef_path}: no MACRO {design_name}")
    macro = macros[design_name]
    if macro["size"] is None:
        raise CheckError(f"{lef_path}: MACRO {design_name} has no SIZE")
    tolerance = 0.5 / units
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    report.check(abs(macro["size"][0] - width) < tolerance and abs(macro["size"][1] - height) < tolerance,
                 f"abstract size {macro['size'][0]:.3f} x {macro['size'][1]:.3f} um is the die's "
                 f"{width:.3f} x {height:.3f} um")

    # LEF shapes count from the macro's origin, DEF shapes from the die's
    shift_x = die[0] / units - macro["origin"][0]
    shift_y = die[1] / units - macro["origin"][1]

    def lef_box(box):
        return (box[0] + shift_x, box[1] + shift_y, box[2] + shift_x, box[3] + shift_y)

    def same(first, second):
        return all(abs(a - b) < tolerance for a, b in zip(first, second))

    missing = sorted(name for name in placed if name not in macro["pins"])
    extra = sorted(name for name, pin in macro["pins"].items()
                   if pin["use"] not in ("POWER", "GROUND") and name not in placed)
    report.check(not missing, f"every signal pin of the layout is in the abstract ({len(placed)})", missing)
    report.check(not extra, "no signal pin in the abstract outside the layout", extra)

    moved = []
    for name, pin in placed.items():
        if name not in macro["pins"]:
            continue
        shapes = macro["pins"][name]["shapes"]
        if len(shapes) != 1:
            moved.append(f"{name}: {len(shapes)} shapes in the abstract")
            continue
        layer, box = shapes[0]
        box = lef_box(box)
        if layer != pin["layer"] or not same(box, pin["box"]):
            moved.append(f"{name}: abstract {layer} ({box[0]:.3f} {box[1]:.3f}) ({box[2]:.3f} {box[3]:.3f}),"
                         f" layout {pin['layer']} ({pin['box'][0]:.3f} {pin['box'][1]:.3f})"
                         f" ({pin['box'][2]:.3f} {pin['box'][3]:.3f})")
    report.check(not moved, "every signal pin of the abstract on the layout's layer and box", moved)

    # Supply pins: the same shapes on both sides
    supplies = sorted(name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND"))
    abstract_supplies = sorted(name for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND"))
    report.check(supplies == abstract_supplies,
                 f"supply pins {' '.join(supplies)} in the layout, {' '.join(abstract_supplies)} in the abstract")
    for name in supplies:
        if name not in macro["pins"]:
            continue
        layout = [(layer, tuple(value / units for value in box)) for layer, box in pins[name]["shapes"]]
        abstract = [(layer, lef_box(box)) for layer, box in macro["pins"][name]["shapes"]]

        def unmatched(shapes, others):
            return [f"{layer} ({box[0]:.3f} {box[1]:.3f}) ({box[2]:.3f} {box[3]:.3f})" for layer, box in shapes
                    if not any(layer == other and same(box, other_box) for other, other_box in others)]

        lost = unmatched(layout, abstract)
        added = unmatched(abstract, layout)
        report.check(not lost and not added,
                     f"supply pin {name}: {len(layout)} shapes in the layout, {len(abstract)} in the abstract, all matched",
                     [f"layout only: {text}" for text in lost] + [f"abstract only: {text}" for text in added])


# ----------------------------------------------------------------------
# Placed pin list
# ----------------------------------------------------------------------

def write_list(path, def_path, order, placed):
    lines = [
        f"# Placed signal pins of {def_path}, written by scripts/check_pins.py",
        "# Along each edge west to east; x and y are the pin centre in um",
        "",
        f"{'edge':<6} {'index':>5}  {'port':<16} {'layer':<5} {'x':>9} {'y':>9}",
    ]
    for edge in order:
        ports = sorted((name for name, pin in placed.items() if pin["edge"] == edge),
                       key=lambda name: placed[name]["box"][0])
        for index, name in enumerate(ports, 1):
            box = placed[name]["box"]
            lines.append(f"{edge:<6} {index:>5}  {name:<16} {placed[name]['layer']:<5} "
                         f"{(box[0] + box[2]) / 2:>9.3f} {(box[1] + box[3]) / 2:>9.3f}")
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser(description="Check placed pins against the pin order and the abstract.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--order", required=True, help="pin order file")
    parser.add_argument("--lef", help="abstract LEF of the block, checked against the DEF")
    parser.add_argument("--design", default="kenitra_bvh", help="macro name in the abstract")
    parser.add_argument("--list", dest="list_path", help="write the placed pin list here when all checks pass")
    args = parser.parse_args()

    report = Report()
    try:
        order = read_order(args.order)
        units, die, pins = read_def(args.def_path)
        placed = signal_pins(pins, units, die, report)
        check_order(report, order, placed)
        if args.lef is not None:
            check_abstract(report, args.lef, args.design, units, die, pins, placed)
    except CheckError as error:
        print(f"ERROR {error}")
        print("check_pins: could not run")
        return 2
    if report.failures:
        print(f"check_pins: {report.failures} of the checks failed")
        return 1
    if args.list_path:
        write_list(args.list_path, args.def_path, order, placed)
    print("check_pins: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
