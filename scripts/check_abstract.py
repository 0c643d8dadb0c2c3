#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_abstract.py
# Abstract LEF pins and obstructions against the routed DEF
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter


class CheckError(Exception):
    pass


# DEF pin orientation as a map of a shape's offset from the pin's place
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}

NUMBER = r"(-?\d+)"
DEF_LAYER = re.compile(r"^\+ LAYER (\S+)(?: MASK \d+)?(?: (?:SPACING|DESIGNRULEWIDTH) \d+)? "
                       rf"\( {NUMBER} {NUMBER} \) \( {NUMBER} {NUMBER} \)$")
DEF_PLACE = re.compile(rf"^\+ (?:FIXED|PLACED|COVER) \( {NUMBER} {NUMBER} \) (\S+)(?: ;)?$")
DEF_HEAD = re.compile(r"^- (\S+) \+ NET \S+(?: \+ SPECIAL)?(?: \+ DIRECTION (\w+))?(?: \+ USE (\w+))?(?: ;)?$")


# ----------------------------------------------------------------------
# Routed DEF: die and pin shapes in database units
# ----------------------------------------------------------------------

def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(rf"^DIEAREA \( {NUMBER} {NUMBER} \) \( {NUMBER} {NUMBER} \) ;", text, re.M)
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS", start)
    if not units or not die or start < 0 or end < 0:
        raise CheckError(f"{path}: no UNITS, DIEAREA or PINS section")

    pins = {}
    name = None
    waiting = []
    for line in text[start:end].split("\n")[2:]:
        line = line.strip()
        if not line:
            continue
        if line.startswith("- "):
            match = DEF_HEAD.match(line)
            if not match:
                raise CheckError(f"{path}: unparsed pin line: {line}")
            name = match.group(1)
            pins[name] = {"direction": match.group(2), "shapes": []}
        elif line == "+ PORT":
            waiting = []
        elif line.startswith("+ LAYER"):
            match = DEF_LAYER.match(line)
            if not match:
                raise CheckError(f"{path}: unparsed pin shape: {line}")
            waiting.append((match.group(1), [int(value) for value in match.groups()[1:]]))
        elif line.startswith(("+ FIXED", "+ PLACED", "+ COVER")):
            match = DEF_PLACE.match(line)
            if not match or match.group(3) not in ORIENTATIONS:
                raise CheckError(f"{path}: unparsed pin place: {line}")
            x, y, turn = int(match.group(1)), int(match.group(2)), ORIENTATIONS[match.group(3)]
            for layer, (x1, y1, x2, y2) in waiting:
                (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
                pins[name]["shapes"].append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
            waiting = []
        else:
            raise CheckError(f"{path}: unparsed pin line: {line}")
    return int(units.group(1)), [int(value) for value in die.groups()], pins


# ----------------------------------------------------------------------
# Abstract LEF: size, pin shapes and obstructions in microns
# ----------------------------------------------------------------------

def read_lef(path, design):
    macro = None
    section = None
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "MACRO":
                macro = {"size": None, "pins": {}, "directions": {}, "obstructions": {}} if words[1] == design else None
            elif macro is None:
                continue
            elif section is None and words[0] == "END" and words[1:] == [design]:
                return macro
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                section = ("pin", words[1])
                macro["pins"][words[1]] = []
            elif words[0] == "OBS":
                section = ("obstruction", None)
            elif words[0] == "END" and section is not None and (section[0] == "obstruction" or words[1:] == [section[1]]):
                section = None
            elif section and section[0] == "pin" and words[0] == "DIRECTION":
                macro["directions"][section[1]] = words[1]
            elif section and words[0] == "LAYER":
                layer = words[1]
            elif section and words[0] == "RECT":
                first = 3 if words[1] == "MASK" else 1
                box = tuple(float(word) for word in words[first:first + 4])
                if section[0] == "pin":
                    macro["pins"][section[1]].append((layer, *box))
                else:
                    macro["obstructions"].setdefault(layer, []).append(box)
            elif section and words[0] in ("POLYGON", "PATH", "VIA"):
                raise CheckError(f"{path}:{number}: shape {words[0]} not handled")
        except (IndexError, ValueError):
            raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
    raise CheckError(f"{path}: no complete MACRO {design}")


def first_gap(boxes, die):
    """A point of the die that no box covers, or None."""
    boxes = sorted(boxes)
    edges = sorted({value for box in boxes for value in (box[0], box[2]) if die[0] < value < die[2]} | {die[0], die[2]})
    active = []
    waiting = 0
    for left, right in zip(edges, edges[1:]):
        while waiting < len(boxes) and boxes[waiting][0] <= left:
            active.append(boxes[waiting])
            waiting += 1
        active = [box for box in active if box[2] >= right]
        reach = die[1]
        for box in sorted(active, key=lambda box: box[1]):
            if box[1] > reach:
                break
            reach = max(reach, box[3])
        if reach < die[3]:
            return ((left + right) / 2, reach)
    return None


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the abstract's pins and obstructions against the DEF.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the block")
    parser.add_argument("--lef", required=True, help="abstract LEF of the block")
    parser.add_argument("--design", default="kenitra_bvh")
    parser.add_argument("--obstructed", default="M1,M2,M3,M4,M5,M6,M7",
                        help="layers that the obstructions must cover over the whole outline")
    args = parser.parse_args()

    try:
        units, die, pins = read_def(args.def_path)
        macro = read_lef(args.lef, args.design)
    except (CheckError, OSError) as error:
        print(f"ERROR {error}")
        print("check_abstract: could not run")
        return 2

    failures = []
    outline = [value / units for value in die]
    if macro["size"] != (outline[2] - outline[0], outline[3] - outline[1]):
        failures.append(f"size {macro['size']} against the die {outline}")

    # Pin shapes as layer and centre in database units, with their count
    def centres(shapes):
        return Counter((layer, x1 + x2, y1 + y2) for layer, x1, y1, x2, y2 in shapes)

    for name in sorted(set(pins) | set(macro["pins"])):
        if name not in macro["pins"] or name not in pins:
            failures.append(f"{name}: only in the {'DEF' if name in pins else 'LEF'}")
            continue
        layout = centres(pins[name]["shapes"])
        abstract = centres((layer, *(round(value * units) for value in box)) for layer, *box in macro["pins"][name])
        if layout != abstract:
            def shown(shapes):
                return ", ".join(f"{layer} ({x / 2 / units:.4f} {y / 2 / units:.4f})" for layer, x, y in sorted(shapes)[:3])
            failures.append(f"{name}: DEF has {shown(layout - abstract)}, LEF has {shown(abstract - layout)}")
        if pins[name]["direction"] != macro["directions"].get(name):
            failures.append(f"{name}: direction {pins[name]['direction']} in the DEF, "
                            f"{macro['directions'].get(name)} in the LEF")
    shapes = sum(len(pin["shapes"]) for pin in pins.values())
    print(f"pins: {len(pins)} with {shapes} shapes in the DEF, {len(macro['pins'])} in the LEF")

    for layer in args.obstructed.split(","):
        boxes = macro["obstructions"].get(layer, [])
        gap = first_gap(boxes, (0.0, 0.0, *macro["size"]))
        print(f"obstruction {layer}: {len(boxes)} rectangles, " +
              ("the whole outline" if gap is None else f"open at ({gap[0]:.3f} {gap[1]:.3f})"))
        if gap is not None:
            failures.append(f"obstruction on {layer} leaves ({gap[0]:.3f} {gap[1]:.3f}) open")

    for failure in failures[:20]:
        print(f"FAIL  {failure}")
    if failures:
        print(f"check_abstract: {len(failures)} faults")
        return 1
    print("check_abstract: every pin on the DEF's layer and centre, obstructions complete")
    return 0


if __name__ == "__main__":
    sys.exit(main())
