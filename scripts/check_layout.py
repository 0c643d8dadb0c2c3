#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_layout.py
# Floorplan and scan targets of a placed layout
# ----------------------------------------------------------------------

import argparse
import fnmatch
import math
import os
import re
import sys
from collections import defaultdict


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------

SETTING = re.compile(r"^(?:override\s+)?(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|=)\s*(.*)$")


INCLUDE = re.compile(r"^include\s+\$\(PROJECT_DIR\)/(\S+)$")


def read_settings(path):
    settings = {}
    project_dir = os.path.dirname(os.path.dirname(os.path.abspath(path)))
    with open(path) as handle:
        lines = handle.read().split("\n")
    number = 0
    while number < len(lines):
        line = lines[number]
        number += 1
        while line.endswith("\\") and number < len(lines):
            line = line[:-1] + " " + lines[number]
            number += 1
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        included = INCLUDE.match(text)
        if included:
            settings.update(read_settings(os.path.join(project_dir, included.group(1))))
            continue
        match = SETTING.match(text)
        if not match:
            raise CheckError(f"{path}:{number}: unparsed line: {text}")
        settings[match.group(1)] = match.group(3).strip()
    return settings


def setting(settings, name, default=None):
    if name not in settings:
        if default is not None:
            return default
        raise CheckError(f"flow settings lack {name}")
    return settings[name]


# ----------------------------------------------------------------------
# LEF: sizes, classes and pin directions of the masters
# ----------------------------------------------------------------------

def read_lef(path, masters, sites):
    macro = None
    pin = None
    site = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": "CORE", "size": None, "pins": {}}
                masters[words[1]] = macro
            elif words[0] == "SITE" and macro is None:
                site = words[1]
            elif words[0] == "SIZE" and site is not None and macro is None:
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif macro is not None and words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif macro is not None and words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif macro is not None and words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = "INPUT"
            elif pin is not None and words[0] == "DIRECTION":
                macro["pins"][pin] = words[1]
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif macro is not None and words[0] == "END" and len(words) > 1 and masters.get(words[1]) is macro:
                macro = None


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

class Tokens:
    """DEF words with their line numbers."""

    def __init__(self, path):
        self.path = path
        self.words = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if line.lstrip().startswith("#"):
                    continue
                for word in re.findall(r'"[^"]*"|\S+', line):
                    self.words.append((word, number))
        self.at = 0

    def peek(self):
        return self.words[self.at][0] if self.at < len(self.words) else None

    def line(self):
        return self.words[min(self.at, len(self.words) - 1)][1] if self.words else 0

    def take(self, expected=None):
        if self.at >= len(self.words):
            raise CheckError(f"{self.path}: unexpected end of file")
        word, number = self.words[self.at]
        if expected is not None and word != expected:
            raise CheckError(f"{self.path}:{number}: unparsed: expected '{expected}', found '{word}'")
        self.at += 1
        return word

    def statement(self):
        """Words up to the closing ';'."""
        start = self.line()
        words = []
        while True:
            word = self.take()
            if word == ";":
                return words, start
            words.append(word)

    def fail(self, start, words):
        text = " ".join(words[:12])
        raise CheckError(f"{self.path}:{start}: unparsed statement: {text}")


def point(words, at):
    if words[at] != "(" or words[at + 3] != ")":
        raise ValueError
    return int(words[at + 1]), int(words[at + 2])


class Def:
    ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
    SECTIONS = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS",
                "NONDEFAULTRULES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS"}

    def __init__(self, path):
        if not os.path.isfile(path):
            raise CheckError(f"missing file: {path}")
        self.path = path
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.net_layers = defaultdict(set)
        self.special_layers = defaultdict(set)
        tokens = Tokens(path)
        while tokens.peek() is not None:
            keyword = tokens.peek()
            if keyword in self.SECTIONS:
                self.section(tokens)
                continue
            if keyword == "END":
                tokens.take()
                tokens.take("DESIGN")
                if tokens.peek() is not None:
                    raise CheckError(f"{path}:{tokens.line()}: unparsed text after END DESIGN")
                break
            words, start = tokens.statement()
            try:
                self.header(words)
            except (ValueError, IndexError):
                tokens.fail(start, words)
        else:
            raise CheckError(f"{path}: no END DESIGN")
        if self.die is None:
            raise CheckError(f"{path}: no DIEAREA")

    def header(self, words):
        head = words[0]
        if head in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY") and len(words) == 2:
            return
        if head == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            self.units = int(words[3])
        elif head == "DIEAREA":
            first, second = point(words, 1), point(words, 5)
            if len(words) != 9:
                raise ValueError
            self.die = (first[0], first[1], second[0], second[1])
        elif head == "ROW":
            x, y = int(words[3]), int(words[4])
            if words[5] not in self.ORIENTS or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                raise ValueError
            count, step = int(words[7]), int(words[11])
            self.rows.append((words[2], x, y, count, step))
        elif head == "TRACKS" and words[1] in ("X", "Y") and words[3] == "DO" and words[5] == "STEP":
            return
        elif head == "GCELLGRID" and words[1] in ("X", "Y"):
            return
        else:
            raise ValueError

    def section(self, tokens):
        name = tokens.take()
        tokens.take()
        tokens.take(";")
        while tokens.peek() != "END":
            tokens.take("-")
            words, start = tokens.statement()
            try:
                getattr(self, "read_" + name.lower(), self.read_other)(words)
            except (ValueError, IndexError, KeyError):
                tokens.fail(start, ["-"] + words)
        tokens.take("END")
        tokens.take(name)

    def read_other(self, words):
        return

    def read_components(self, words):
        name, master = words[0], words[1]
        entry = {"master": master, "status": "UNPLACED", "x": 0, "y": 0, "orient": "N"}
        at = 2
        while at < len(words):
            if words[at] != "+":
                raise ValueError
            key = words[at + 1]
            if key in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["x"], entry["y"] = point(words, at + 2)
                entry["orient"] = words[at + 6]
                if entry["orient"] not in self.ORIENTS:
                    raise ValueError
                entry["status"] = key
                at += 7
            elif key == "UNPLACED":
                at += 2
            elif key in ("SOURCE", "WEIGHT", "REGION"):
                at += 3
            elif key == "HALO":
                at += 6
            else:
                raise ValueError
        self.components[name] = entry

    def read_pins(self, words):
        name = words[0]
        entry = {"net": None, "direction": None, "use": "SIGNAL", "ports": []}
        port = None
        at = 1
        while at < len(words):
            if words[at] != "+":
                raise ValueError
            key = words[at + 1]
            if key == "NET":
                entry["net"] = words[at + 2]
                at += 3
            elif key == "DIRECTION":
                entry["direction"] = words[at + 2]
                at += 3
            elif key == "USE":
                entry["use"] = words[at + 2]
                at += 3
            elif key == "SPECIAL":
                at += 2
            elif key == "PORT":
                port = {"layers": [], "location": None}
                entry["ports"].append(port)
                at += 2
            elif key == "LAYER":
                if port is None:
                    port = {"layers": [], "location": None}
                    entry["ports"].append(port)
                layer = words[at + 2]
                shift = at + 3
                if words[shift] == "MASK":
                    shift += 2
                first, second = point(words, shift), point(words, shift + 4)
                port["layers"].append((layer, first, second))
                at = shift + 8
            elif key in ("PLACED", "FIXED", "COVER"):
                if port is None:
                    port = {"layers": [], "location": None}
                    entry["ports"].append(port)
                port["location"] = point(words, at + 2)
                if words[at + 6] not in self.ORIENTS:
                    raise ValueError
                at += 7
            else:
                raise ValueError
        self.pins[name] = entry

    def read_blockages(self, words):
        if words[0] != "PLACEMENT":
            if words[0] == "LAYER":
                return
            raise ValueError
        at = 1
        while words[at] == "+":
            at += 2 if words[at + 1] in ("SOFT", "PUSHDOWN") else 3
        if words[at] != "RECT":
            raise ValueError
        first, second = point(words, at + 1), point(words, at + 5)
        self.blockages.append((first[0], first[1], second[0], second[1]))

    def read_nets(self, words):
        name = words[0]
        pins = []
        at = 1
        while at < len(words) and words[at] == "(":
            pins.append((words[at + 1], words[at + 2]))
            if words[at + 3] != ")":
                raise ValueError
            at += 4
        while at < len(words):
            if words[at] != "+":
                raise ValueError
            key = words[at + 1]
            if key in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE"):
                at += 3
            elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                at = self.wiring(words, at, self.net_layers[name])
            else:
                raise ValueError
        self.nets[name] = pins

    def read_specialnets(self, words):
        name = words[0]
        self.special_layers["__current__"] = self.special_layers[name]
        at = 1
        while at < len(words) and words[at] == "(":
            at += 4
        while at < len(words):
            if words[at] != "+":
                raise ValueError
            key = words[at + 1]
            if key in ("USE", "SOURCE", "WEIGHT", "VOLTAGE"):
                at += 3
            elif key in ("ROUTED", "FIXED", "COVER"):
                at = self.wiring(words, at, self.special_layers[name])
            else:
                raise ValueError

    def wiring(self, words, at, layers):
        """Wires and vias up to the next '+' that does not continue them.
        A segment counts on its layer if it is a wire: for a special net,
        one with a width, two points and no fill shape."""
        segment = None

        def close(segment):
            if segment is None:
                return
            layer, width, points, shape = segment
            if width is None or (width > 0 and points >= 2 and shape != "DRCFILL"):
                layers.add(layer)

        while at < len(words):
            word = words[at]
            if word == "+" and words[at + 1] in ("SHAPE", "STYLE", "MASK"):
                if words[at + 1] == "SHAPE" and segment is not None:
                    segment[3] = words[at + 2]
                at += 3
            elif word in ("NEW", "+") and (word == "NEW" or words[at + 1] in ("ROUTED", "FIXED", "COVER")):
                close(segment)
                at += 1 if word == "NEW" else 2
                layer = words[at]
                if not re.fullmatch(r"M\d+|Pad", layer):
                    raise ValueError
                width = None
                if re.fullmatch(r"\d+", words[at + 1]):
                    width = int(words[at + 1])
                    at += 1
                segment = [layer, width, 0, None]
                at += 1
            elif word == "+":
                break
            elif word == "(":
                end = at + 4 if words[at + 3] == ")" else at + 5
                if words[end - 1] != ")":
                    raise ValueError
                segment[2] += 1
                at = end
            elif word == "RECT":
                # A patch: RECT ( dx1 dy1 dx2 dy2 ) from the last point
                if words[at + 1] != "(" or words[at + 6] != ")":
                    raise ValueError
                at += 7
            elif word in ("VIRTUAL", "TAPER"):
                at += 1
            elif word == "TAPERRULE":
                at += 2
            elif re.fullmatch(r"[A-Za-z][A-Za-z0-9_]*", word):
                at += 1
            else:
                raise ValueError
        close(segment)
        return at


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = []

    def check(self, passed, text):
        print(("pass  " if passed else "FAIL  ") + text)
        if not passed:
            self.failures.append(text)


def box_of(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = component["x"] / units, component["y"] / units
    return (x0, y0, x0 + width, y0 + height)


def overlaps(a, b, margin=0.0):
    return (a[0] < b[2] - margin and b[0] < a[2] - margin and
            a[1] < b[3] - margin and b[1] < a[3] - margin)


def layer_number(layer):
    return int(layer[1:]) if re.fullmatch(r"M\d+", layer) else 99


def check_floorplan(report, design, floorplan, masters, sites, settings):
    units = design.units
    die = [value / units for value in design.die]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    report.check(abs(die_width / die_height - 1.5) < 0.001 and die_width > die_height,
                 f"outline {die_width:.2f} x {die_height:.2f} um is 3:2 with the long edge north")

    # Core: the rows' bounding box in the floorplan, before any row is cut
    if not floorplan.rows:
        raise CheckError(f"{floorplan.path}: no rows")
    site_width, row_height = sites[floorplan.rows[0][0]]
    rows = [(x / units, y / units, x / units + count * step / units, y / units + row_height)
            for _, x, y, count, step in floorplan.rows]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    macros = {name: c for name, c in design.components.items()
              if masters[c["master"]]["class"].startswith("BLOCK")}
    macro_boxes = {name: box_of(c, masters, units) for name, c in macros.items()}

    # Utilization: cells and macros over the core, taps, fill and
    # decap (class CORE SPACER) left out
    def cell_area(components):
        total = 0.0
        for component in components.values():
            master = masters[component["master"]]
            if component["master"].startswith("TAPCELL") or master["class"] == "CORE SPACER":
                continue
            total += master["size"][0] * master["size"][1]
        return total

    planned = cell_area(floorplan.components) / core_area
    placed = cell_area(design.components) / core_area
    # Bank macros: two 256x64 halves for each bank, or one 256x128
    bank_master = setting(settings, "MACRO_NAMES").split()[0]
    whole_banks = bank_master == "fakeram_256x128"
    bank_width = masters[bank_master]["size"][0]
    channel = float(setting(settings, "BANK_CHANNEL"))
    high = math.ceil((bank_width + channel) / site_width - 1e-6) * site_width
    # Units leave one M4 pitch (48 nm) to the next, as the floorplan does
    unit = math.ceil((high + bank_width + 0.048) / site_width - 1e-6) * site_width
    south_row = 4 * unit + float(setting(settings, "SOUTH_GAP"))
    step = 2.16
    limit = setting(settings, "DIE_AREA_LIMIT", "")
    if limit:
        # A derivative's outline is the largest 3:2 die in grid steps
        # within its area limit; the utilization follows from it
        die_area = die_width * die_height
        larger = (die_height + step) * 1.5 * (die_height + step)
        report.check(die_area <= float(limit) and larger > float(limit) and core[0] - die[0] == step,
                     f"die {die_area:.1f} um2 within the limit of {float(limit):.0f} um2, and one grid step "
                     f"more would pass it ({larger:.1f} um2); utilization at the floorplan {100 * planned:.1f}%")
    else:
        by_row = (core[2] - core[0]) - south_row < 1.5 * step + 1e-3
        report.check(planned <= 0.525 and (planned >= 0.50 or by_row),
                     f"utilization at the floorplan {100 * planned:.1f}% (52% target; "
                     f"{'south row sets the width' if by_row else 'area sets the outline'})")
    ceiling = float(setting(settings, "UTILIZATION_CEILING", "0.70"))
    report.check(placed < ceiling, f"utilization of this layout {100 * placed:.1f}% (cells and macros, "
                 f"no taps, fill or decap; under {100 * ceiling:.0f}%)")

    # Macros: orientation, grid, inside the core, no overlap
    expected_macros = int(setting(settings, "MACRO_COUNT"))
    report.check(len(macros) == expected_macros, f"{len(macros)} macros placed ({expected_macros} expected)")
    bad_orient = [n for n, c in macros.items() if c["orient"] not in ("N", "FN")]
    report.check(not bad_orient, "macros in R0 or MY only" + (f": {bad_orient[:4]}" if bad_orient else ""))
    off_grid = []
    for name, component in macros.items():
        x, y = component["x"] / units, component["y"] / units
        if abs((x - core[0]) / site_width - round((x - core[0]) / site_width)) > 1e-3 or \
           abs((y - core[1]) / row_height - round((y - core[1]) / row_height)) > 1e-3:
            off_grid.append(name)
    report.check(not off_grid, "macros on the site and row grid" + (f": {off_grid[:4]}" if off_grid else ""))
    outside = [n for n, b in macro_boxes.items()
               if b[0] < core[0] - 1e-6 or b[1] < core[1] - 1e-6 or b[2] > core[2] + 1e-6 or b[3] > core[3] + 1e-6]
    report.check(not outside, "macros inside the core" + (f": {outside[:4]}" if outside else ""))
    names = sorted(macro_boxes)
    overlapping = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                   if overlaps(macro_boxes[a], macro_boxes[b], 1e-6)]
    report.check(not overlapping, "macros do not overlap" + (f": {overlapping[:2]}" if overlapping else ""))

    # Bank units: the halves of a bank, or two whole banks 2k and 2k+1,
    # face each other across the channel with the west one mirrored
    facing = []
    if whole_banks:
        pattern, sides, units_checked = r"u_bank(\d)\.(?:.*\.)?u_ram\.", ("west", "east"), range(4)
    else:
        pattern, sides, units_checked = None, ("lo", "hi"), range(8)
    for index in units_checked:
        members = {}
        for name in macros:
            clean = name.replace("\\", "")
            if whole_banks:
                match = re.match(pattern, clean)
                if match and int(match.group(1)) in (2 * index, 2 * index + 1):
                    members["west" if int(match.group(1)) == 2 * index else "east"] = name
            else:
                match = re.match(rf"u_bank{index}\.(?:.*\.)?u_ram_(lo|hi)\.", clean)
                if match:
                    members[match.group(1)] = name
        label = f"banks {2 * index}, {2 * index + 1}" if whole_banks else f"bank {index}"
        if set(members) != set(sides):
            facing.append(f"{label} macros")
            continue
        west, east = macros[members[sides[0]]], macros[members[sides[1]]]
        gap = macro_boxes[members[sides[1]]][0] - macro_boxes[members[sides[0]]][2]
        if west["orient"] != "FN" or east["orient"] != "N" or abs(gap - channel) > site_width:
            facing.append(f"{label} ({west['orient']}, {east['orient']}, {gap:.2f} um)")
    report.check(not facing, (f"banks 2k and 2k+1 face a {channel:g} um channel, bank 2k MY" if whole_banks else
                              f"bank halves face a {channel:g} um channel, low half MY")
                 + (f": {facing}" if facing else ""))

    # Channels: a gap under 14 um is a seam narrower than the row halos,
    # blocked and without rows
    halo = max(float(setting(settings, "MACRO_ROWS_HALO_X")), float(setting(settings, "MACRO_ROWS_HALO_Y")))
    blockages = [tuple(v / units for v in b) for b in design.blockages]
    placed_rows = [(x / units, y / units, x / units + count * step_ / units, y / units + row_height)
                   for _, x, y, count, step_ in design.rows]
    gaps = []
    for a in names:
        ax0, ay0, ax1, ay1 = macro_boxes[a]
        gaps += [(a, "core", (core[0], ay0, ax0, ay1), ax0 - core[0]),
                 (a, "core", (ax1, ay0, core[2], ay1), core[2] - ax1),
                 (a, "core", (ax0, core[1], ax1, ay0), ay0 - core[1]),
                 (a, "core", (ax0, ay1, ax1, core[3]), core[3] - ay1)]
        for b in names:
            bx0, by0, bx1, by1 = macro_boxes[b]
            if bx0 >= ax1 and min(ay1, by1) > max(ay0, by0):
                gaps.append((a, b, (ax1, max(ay0, by0), bx0, min(ay1, by1)), bx0 - ax1))
            if by0 >= ay1 and min(ax1, bx1) > max(ax0, bx0):
                gaps.append((a, b, (max(ax0, bx0), ay1, min(ax1, bx1), by0), by0 - ay1))
    narrow = []
    for a, b, box, distance in gaps:
        if distance <= 1e-6 or distance >= 14.0:
            continue
        blocked = any(blk[0] <= box[0] + 1e-3 and blk[1] <= box[1] + 1e-3 and
                      blk[2] >= box[2] - 1e-3 and blk[3] >= box[3] - 1e-3 for blk in blockages)
        with_rows = any(overlaps(row, box, 1e-3) for row in placed_rows)
        if distance >= 2 * halo or not blocked or with_rows:
            narrow.append(f"{a} / {b}: {distance:.2f} um")
    report.check(not narrow, "no channel under 14 um; seams are blocked and rowless"
                 + (f": {narrow[:3]}" if narrow else ""))

    # Halos: no row reaches into a macro
    in_halo = [name for name, box in macro_boxes.items()
               if any(overlaps(row, box, 1e-3) for row in placed_rows)]
    report.check(not in_halo, "rows are cut around every macro" + (f": {in_halo[:3]}" if in_halo else ""))

    # Taps: every row keeps one
    taps = defaultdict(int)
    for component in design.components.values():
        if component["master"].startswith("TAPCELL"):
            taps[component["y"]] += 1
    tapless = [name for name, x, y, count, step_ in design.rows if taps[y] == 0]
    report.check(not tapless, f"every row has a tap ({len(design.rows)} rows)"
                 + (f": {tapless[:3]}" if tapless else ""))
    return core, unit


def check_pins(report, design, core, unit, units):
    die_top = design.die[3]
    die_bottom = design.die[1]
    north, south, other = [], [], []
    bad_layer = []
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["ports"] or pin["ports"][0]["location"] is None or not pin["ports"][0]["layers"]:
            other.append(name)
            continue
        port = pin["ports"][0]
        x, y = port["location"]
        layer, first, second = port["layers"][0]
        if not 2 <= layer_number(layer) <= 7:
            bad_layer.append(f"{name} on {layer}")
        if y + second[1] >= die_top:
            north.append((x, name))
        elif y + first[1] <= die_bottom:
            south.append((x / units, name))
        else:
            other.append(name)

    expected = ([f"in_data[{bit}]" for bit in range(256)] + ["in_valid", "in_ready"] +
                [f"out_data[{bit}]" for bit in range(256)] + ["out_valid", "out_ready"])
    order = [name for _, name in sorted(north)]
    first_bad = next((i for i, (a, b) in enumerate(zip(order, expected)) if a != b), None)
    report.check(order == expected,
                 "north edge holds in_data[0..255], in_valid, in_ready, out_data[0..255], out_valid, out_ready"
                 " west to east" + ("" if order == expected else
                                    f": position {first_bad}: {order[first_bad] if first_bad is not None else len(order)}"
                                    f" where {expected[first_bad] if first_bad is not None else len(expected)} belongs"))
    gap = (core[0] + 2 * unit, core[2] - 2 * unit)
    outside_gap = [name for x, name in south if not gap[0] <= x <= gap[1]]
    report.check(not other and not outside_gap,
                 f"the other {len(south)} ports on the south edge in the centre gap"
                 + (f": {(other + outside_gap)[:4]}" if other or outside_gap else ""))
    report.check(not bad_layer, "signal pins on M2 to M7" + (f": {bad_layer[:3]}" if bad_layer else ""))
    supply = {name: sorted({layer for port in pin["ports"] for layer, _, _ in port["layers"]})
              for name, pin in design.pins.items() if pin["use"] in ("POWER", "GROUND")}
    report.check(any("VDD" in n and "M9" in l for n, l in supply.items()) and
                 any("VSS" in n and "M9" in l for n, l in supply.items()),
                 f"supply pins on M8 and M9: {sorted(set(l for v in supply.values() for l in v))}")


def check_layers(report, design, settings):
    top = setting(settings, "MAX_ROUTING_LAYER")
    low = setting(settings, "MIN_ROUTING_LAYER")
    report.check(layer_number(top) <= 7 and layer_number(low) >= 1,
                 f"flow routes signals on {low} to {top} (M1 to M7 allowed)")
    high = sorted({layer for layers in design.net_layers.values() for layer in layers if layer_number(layer) > 7})
    report.check(not high, "no signal wire above M7" + (f": {high}" if high else ""))
    power = sorted({layer for name, layers in design.special_layers.items() if name != "__current__"
                    for layer in layers})
    report.check(power == ["M1", "M2", "M5", "M6", "M8", "M9"],
                 f"supply rails and straps on {', '.join(power)} (M1, M2, M5, M6, M8 and M9 expected)")


# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

def read_chains(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file: {path}")
    chains = defaultdict(lambda: {"in": None, "out": None, "flops": []})
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if len(words) != 4 or not words[0].isdigit() or words[2] not in ("0", "1"):
                raise CheckError(f"{path}:{number}: unparsed line: {text}")
            chain = chains[int(words[0])]
            if words[1] in ("in", "out"):
                chain[words[1]] = words[3]
            elif words[1].isdigit() and int(words[1]) == len(chain["flops"]):
                chain["flops"].append((words[3], int(words[2])))
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {text}")
    return chains


def check_scan(report, design, masters, chains, count, branches=False, spares=frozenset()):
    # Connectivity of the placed netlist
    pin_net = {}
    loads = defaultdict(list)
    for net, pins in design.nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                pin_net[(inst, pin)] = net
                if design.pins[pin]["direction"] == "OUTPUT":
                    loads[net].append((inst, pin))
                continue
            pin_net[(inst, pin)] = net
            direction = masters[design.components[inst]["master"]]["pins"].get(pin, "INPUT")
            if direction == "INPUT":
                loads[net].append((inst, pin))

    def reach(net):
        """Input pins behind net, through buffers and inverters, with parity."""
        found = {}
        todo = [(net, 0)]
        seen = set()
        while todo:
            current, parity = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                if inst == "PIN":
                    found[(inst, pin)] = parity
                    continue
                master = design.components[inst]["master"]
                if re.match(r"(BUF|HB\d|INV|CKINV)", master) and pin == "A":
                    out = pin_net.get((inst, "Y"))
                    if out:
                        todo.append((out, parity ^ master.startswith(("INV", "CKINV"))))
                else:
                    found[(inst, pin)] = parity
        return found

    # Spare flops stay off the chains; the spare checks hold them
    scan_flops = {name for name, c in design.components.items()
                  if c["master"].startswith("SDFH") and name not in spares}
    plain = [name for name, c in design.components.items()
             if re.match(r"(DFF|DHL|DLL)", c["master"])]
    report.check(not plain, f"{len(scan_flops)} scan flops, no plain flop left"
                 + (f": {plain[:3]}" if plain else ""))

    lengths = [len(chains[c]["flops"]) for c in sorted(chains)]
    spread = (max(lengths) - min(lengths)) / max(lengths) if lengths and max(lengths) else 1.0
    report.check(len(chains) == count and spread <= 0.05,
                 f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops "
                 f"({100 * spread:.1f}% apart, {count} within 5% expected)")
    listed = [name for c in chains.values() for name, _ in c["flops"]]
    missing = scan_flops - set(listed)
    extra = set(listed) - scan_flops
    report.check(not missing and not extra and len(listed) == len(set(listed)),
                 "every scan flop is in exactly one chain"
                 + (f": {len(missing)} missing, {len(extra)} unknown" if missing or extra else ""))

    enable = reach(pin_net.get(("PIN", "scan_en")))
    enables = [(inst, "SE") for inst, c in design.components.items()
               if c["master"].startswith(("SDFH", "ICG")) and inst not in spares]
    wrong = [inst for inst, pin in enables if enable.get((inst, pin)) != 0]
    report.check(not wrong, f"scan_en reaches the enable of {len(enables) - len(wrong)} scan flops and clock gates"
                 + (f"; not: {wrong[:3]}" if wrong else ""))

    broken = []
    for index in sorted(chains):
        chain = chains[index]
        source = pin_net.get(("PIN", chain["in"]))
        for position, (flop, _) in enumerate(chain["flops"]):
            if reach(source).get((flop, "SI")) != 0:
                broken.append(f"chain {index} at {position}")
                break
            source = pin_net.get((flop, "QN"))
        else:
            if reach(source).get(("PIN", chain["out"])) != 0:
                broken.append(f"chain {index} at {chain['out']}")
    report.check(not broken, "chains connect scan_in, every flop's QN to the next SI, and scan_out"
                 + (f": {broken[:3]}" if broken else ""))
    if branches:
        check_branches(report, design, masters, chains, pin_net)


def check_branches(report, design, masters, chains, pin_net):
    """Each clock branch's flops follow each other in every chain. A
    flop's branch is the first driver above its clock pin that is not a
    buffer or an inverter: a clock gate, or the clock port."""
    driver = {}
    for (inst, pin), net in pin_net.items():
        if inst == "PIN":
            if design.pins[pin]["direction"] == "INPUT":
                driver[net] = (inst, pin)
        elif masters[design.components[inst]["master"]]["pins"].get(pin) == "OUTPUT":
            driver[net] = (inst, pin)

    def branch(flop):
        net = pin_net.get((flop, "CLK"))
        for _ in range(64):
            if net not in driver:
                return None
            inst, pin = driver[net]
            if inst == "PIN" or not re.match(r"(BUF|HB\d|INV|CKINV)", design.components[inst]["master"]):
                return inst if inst != "PIN" else f"port {pin}"
            net = pin_net.get((inst, "A"))
        return None

    unknown = []
    split = []
    links = 0
    for index in sorted(chains):
        keys = [branch(flop) for flop, _ in chains[index]["flops"]]
        unknown += [flop for (flop, _), key in zip(chains[index]["flops"], keys) if key is None]
        runs = [key for at, key in enumerate(keys) if at == 0 or key != keys[at - 1]]
        links += len(runs) - 1
        repeated = sorted({key for key in runs if runs.count(key) > 1 and key is not None})
        split += [f"chain {index}: {key}" for key in repeated]
    report.check(not unknown and not split,
                 f"each clock branch's flops follow each other in every chain ({links} links between branches)"
                 + (f": no branch for {unknown[:2]}" if unknown else "")
                 + (f": split {len(split)} times, {split[:2]}" if split else ""))


# ----------------------------------------------------------------------
# Spare cells and revision field
# ----------------------------------------------------------------------

SPARE_NAME = re.compile(r"spare_(\d{2})_(\d{2})_([A-Za-z0-9]+)_(\d+)$")
REGISTER = re.compile(r"(ASYNC_DFF|DFF|SDF|DHL|DLL)")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")
TIE_TYPES = ("tielo", "tiehi")


def read_used_spares(path):
    """Instance names, the first word of each line."""
    if not os.path.isfile(path):
        raise CheckError(f"missing file: {path}")
    used = set()
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text and not text.startswith("#"):
                used.add(text.split()[0])
    return used


def read_mix(settings):
    words = setting(settings, "SPARE_MIX").split()
    if not words or len(words) % 3 or not all(count.isdigit() for count in words[2::3]):
        raise CheckError(f"SPARE_MIX is not a list of master, type and count: {' '.join(words)}")
    mix = [(words[at], words[at + 1], int(words[at + 2])) for at in range(0, len(words), 3)]
    if "tielo" not in [kind for _, kind, _ in mix]:
        raise CheckError("SPARE_MIX has no tielo cell to tie the inputs to")
    return mix


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def check_spares(report, design, masters, chains, settings, core, used):
    units = design.units
    mix = read_mix(settings)
    grid = setting(settings, "SPARE_GRID").split()
    if len(grid) != 2 or not all(value.isdigit() and int(value) > 0 for value in grid):
        raise CheckError(f"SPARE_GRID is not a column and a row count: {' '.join(grid)}")
    columns, grid_rows = int(grid[0]), int(grid[1])
    reach = float(setting(settings, "SPARE_REACH"))
    share = float(setting(settings, "SPARE_SHARE"))

    spares = {name: c for name, c in design.components.items() if name.startswith("spare_")}
    if not spares:
        report.check(False, f"spare cells: none in {design.path}, though the settings ask for a "
                     f"{columns} x {grid_rows} grid of clusters")
        return
    unknown = sorted(used - set(spares))
    if unknown:
        raise CheckError(f"used spares that are not spare cells of the layout: {unknown[:5]}")

    # Clusters by tile
    clusters = defaultdict(dict)
    misnamed = []
    for name, component in spares.items():
        match = SPARE_NAME.match(name)
        if not match:
            misnamed.append(name)
            continue
        column, row, kind, index = match.groups()
        clusters[(int(column), int(row))][(kind, int(index))] = name
    spare_cells = [name for name in spares
                   if SPARE_NAME.match(name) and SPARE_NAME.match(name).group(3) not in TIE_TYPES]

    def tile_name(tile):
        return f"spare_{tile[0]:02d}_{tile[1]:02d}"

    # Count: standard cells are every component but macros (class BLOCK)
    # and physical-only cells (taps, fill, decap, end caps and antenna
    # cells); ties, buffers of the tree and the spares themselves count
    cells = 0
    for component in design.components.values():
        master_class = masters[component["master"]]["class"]
        if master_class.startswith("BLOCK") or master_class.startswith(PHYSICAL_CLASSES):
            continue
        cells += 1
    percent = 100.0 * len(spare_cells) / cells if cells else 0.0
    report.check(percent >= share,
                 f"{len(spare_cells)} spare cells, {percent:.2f}% of {cells} standard cells "
                 f"(at least {share:g}% asked; ties not counted as spares)")

    # Mix: each cluster holds exactly the listed masters and counts
    expected = {(kind, index): master for master, kind, count in mix for index in range(count)}
    wrong_mix = [f"{name}: not a spare_CC_RR_TYPE_N name" for name in sorted(misnamed)]
    for tile in sorted(clusters):
        cluster = clusters[tile]
        missing = sorted(f"{kind}_{index}" for kind, index in set(expected) - set(cluster))
        extra = sorted(f"{kind}_{index}" for kind, index in set(cluster) - set(expected))
        masters_wrong = sorted(f"{kind}_{index} is {spares[cluster[(kind, index)]]['master']}"
                               for kind, index in set(expected) & set(cluster)
                               if spares[cluster[(kind, index)]]["master"] != expected[(kind, index)])
        faults = ([f"no {', '.join(missing)}"] if missing else []) + \
                 ([f"extra {', '.join(extra)}"] if extra else []) + masters_wrong
        if faults:
            wrong_mix.append(f"{tile_name(tile)}: {'; '.join(faults)}")
    mix_text = ", ".join(f"{count} {kind}" for _, kind, count in mix)
    report.check(not wrong_mix, f"{len(clusters)} clusters, each of exactly {mix_text}"
                 + (f": {len(wrong_mix)} wrong, {wrong_mix[:3]}" if wrong_mix else ""))

    # Grid: each cluster within the tile that its name gives
    tile_width = (core[2] - core[0]) / columns
    tile_height = (core[3] - core[1]) / grid_rows
    boxes = {name: box_of(component, masters, units) for name, component in spares.items()}
    outside = []
    for tile in sorted(clusters):
        names = list(clusters[tile].values())
        unplaced = [name for name in names if spares[name]["status"] == "UNPLACED"]
        if unplaced:
            outside.append(f"{unplaced[0]} is unplaced")
            continue
        low_x = min(boxes[name][0] for name in names)
        low_y = min(boxes[name][1] for name in names)
        high_x = max(boxes[name][2] for name in names)
        high_y = max(boxes[name][3] for name in names)
        tile_box = (core[0] + tile[0] * tile_width, core[1] + tile[1] * tile_height,
                    core[0] + (tile[0] + 1) * tile_width, core[1] + (tile[1] + 1) * tile_height)
        if tile[0] >= columns or tile[1] >= grid_rows:
            outside.append(f"{tile_name(tile)} names a tile beyond the {columns} x {grid_rows} grid")
        elif (low_x < tile_box[0] - 1e-3 or low_y < tile_box[1] - 1e-3 or
              high_x > tile_box[2] + 1e-3 or high_y > tile_box[3] + 1e-3):
            outside.append(f"{tile_name(tile)} spans ({low_x:.3f} {low_y:.3f}) to ({high_x:.3f} {high_y:.3f}), "
                           f"its tile ({tile_box[0]:.3f} {tile_box[1]:.3f}) to ({tile_box[2]:.3f} {tile_box[3]:.3f})")
    pitch = tile_width <= 20.0 and tile_height <= 20.0
    empty = sum(1 for column in range(columns) for row in range(grid_rows) if (column, row) not in clusters)
    report.check(not outside and pitch,
                 f"{len(clusters)} clusters each in its own tile of the {columns} x {grid_rows} grid "
                 f"({tile_width:.2f} x {tile_height:.2f} um tiles, 20 um at most), "
                 f"{empty} tiles without a cluster"
                 + (f": {len(outside)} misplaced, {outside[:2]}" if outside else ""))

    # Reach: cluster cells in buckets of the reach, so a register's nearest
    # cell within the reach is in its own bucket or a neighbour
    buckets = defaultdict(list)
    for name in spares:
        if spares[name]["status"] != "UNPLACED":
            x, y = centre(boxes[name])
            buckets[(int(x // reach), int(y // reach))].append((x, y, name))
    everything = [entry for bucket in buckets.values() for entry in bucket]
    registers = [name for name, component in design.components.items()
                 if REGISTER.match(component["master"]) and name not in spares]
    unplaced = [name for name in registers if design.components[name]["status"] == "UNPLACED"]
    worst = (0.0, None, None)
    far = 0
    for name in registers:
        if design.components[name]["status"] == "UNPLACED":
            continue
        x, y = centre(box_of(design.components[name], masters, units))
        key = (int(x // reach), int(y // reach))
        nearby = [entry for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                  for entry in buckets.get((key[0] + dx, key[1] + dy), [])]
        best = min(((math.hypot(sx - x, sy - y), spare) for sx, sy, spare in nearby), default=(math.inf, None))
        if best[0] > reach:
            best = min(((math.hypot(sx - x, sy - y), spare) for sx, sy, spare in everything),
                       default=(math.inf, None))
            far += 1
        if best[0] > worst[0]:
            worst = (best[0], name, best[1])
    placed = len(registers) - len(unplaced)
    detail = (f"; worst {worst[1]} at {worst[0]:.2f} um from {worst[2]}" if worst[1] else "")
    report.check(bool(registers) and not unplaced and far == 0,
                 f"{placed - far} of {len(registers)} registers within {reach:g} um of a spare cluster"
                 + detail
                 + (f"; {len(unplaced)} of {len(registers)} registers unplaced, such as {unplaced[0]}"
                    if unplaced else ""))

    # Revision pairs by the hierarchy that holds them
    patterns = setting(settings, "REVISION_CELLS").split()
    pairs = defaultdict(list)
    for name in design.components:
        plain = name.replace("\\", "")
        if any(fnmatch.fnmatchcase(plain, pattern) for pattern in patterns):
            pairs[plain.rsplit(".", 1)[0]].append(name)

    # Fixed
    loose = [name for name in sorted(spares) if spares[name]["status"] != "FIXED"]
    loose += [name for names in pairs.values() for name in sorted(names)
              if design.components[name]["status"] != "FIXED"]
    report.check(not loose, f"{len(spares)} spare and tie cells of the clusters and "
                 f"{sum(len(names) for names in pairs.values())} revision ties are FIXED"
                 + (f": {len(loose)} not, {[(n, design.components[n]['status']) for n in loose[:3]]}"
                    if loose else ""))

    # Ties: inputs on the cluster's tie net, outputs open
    pin_net = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            if inst in spares:
                pin_net[(inst, pin)] = net
    wrong_ties = []
    for tile in sorted(clusters):
        tie = f"{tile_name(tile)}_tie"
        tielo = clusters[tile].get(("tielo", 0))
        members = set(clusters[tile].values())
        pins = design.nets.get(tie)
        if pins is None:
            wrong_ties.append(f"no net {tie}")
            continue
        drivers = [(inst, pin) for inst, pin in pins
                   if inst != "PIN" and masters[design.components[inst]["master"]]["pins"].get(pin) == "OUTPUT"]
        if tielo is None or drivers != [(tielo, "L")]:
            wrong_ties.append(f"{tie} driven by {drivers}, not by the cluster's tielo")
        strangers = sorted({inst for inst, _ in pins if inst not in members})
        if strangers:
            wrong_ties.append(f"{tie} reaches {strangers[:2]} outside the cluster")
        for name in sorted(members - used):
            for pin, direction in masters[spares[name]["master"]]["pins"].items():
                net = pin_net.get((name, pin))
                if direction == "INPUT" and net != tie:
                    wrong_ties.append(f"{name} {pin} on {net}, not {tie}")
                elif direction == "OUTPUT" and name != tielo and net is not None:
                    wrong_ties.append(f"{name} {pin} drives {net}")
    report.check(not wrong_ties,
                 f"spare inputs on their cluster's tielo net, outputs open "
                 f"({len(used)} used spares allowed)"
                 + (f": {len(wrong_ties)} faults, {wrong_ties[:3]}" if wrong_ties else ""))

    # Chains: spare flops stay off them, scan pins tied
    listed = {name for chain in chains.values() for name, _ in chain["flops"]}
    stitched = sorted(listed & set(spares))
    flops = [name for name in spares if REGISTER.match(spares[name]["master"])]
    untied = []
    for name in sorted(flops):
        tie = f"{name.rsplit('_', 2)[0]}_tie"
        untied += [f"{name} {pin} on {pin_net.get((name, pin))}" for pin in ("SI", "SE")
                   if pin_net.get((name, pin)) != tie]
    report.check(not stitched and not untied,
                 f"none of the {len(flops)} spare flops on a scan chain, SI and SE on the tie net"
                 + (f": in chains {stitched[:3]}" if stitched else "")
                 + (f": {untied[:3]}" if untied else ""))

    # Revision: a TIELO and a TIEHI abutting in one row
    wrong_pairs = []
    for bit in sorted(pairs):
        names = pairs[bit]
        kinds = sorted(design.components[name]["master"][:5] for name in names)
        if kinds != ["TIEHI", "TIELO"]:
            wrong_pairs.append(f"{bit}: {len(names)} cells ({', '.join(kinds)})")
            continue
        first, second = sorted((box_of(design.components[name], masters, units) for name in names))
        if any(design.components[name]["status"] == "UNPLACED" for name in names):
            wrong_pairs.append(f"{bit}: unplaced")
        elif abs(first[1] - second[1]) > 1e-3 or abs(first[2] - second[0]) > 1e-3:
            wrong_pairs.append(f"{bit}: cells at ({first[0]:.3f} {first[1]:.3f}) and "
                               f"({second[0]:.3f} {second[1]:.3f}), not abutting in one row")
    report.check(bool(pairs) and not wrong_pairs,
                 f"{len(pairs)} revision bits, each a TIELO and a TIEHI abutting in one row"
                 + ("" if pairs else f": REVISION_CELLS ({' '.join(patterns)}) match no cell")
                 + (f": {wrong_pairs[:3]}" if wrong_pairs else ""))


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan with its grid")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--chains", required=True, help="scan chain order")
    parser.add_argument("--lef", action="append", default=[], help="LEF files; default the flow's")
    parser.add_argument("--used-spares", help="spare cells that a metal revision uses, one name a line")
    args = parser.parse_args()

    report = Report()
    try:
        for path in (args.def_path, args.floorplan, args.config, args.chains):
            if not os.path.isfile(path):
                raise CheckError(f"missing file: {path}")
        settings = read_settings(args.config)
        lefs = args.lef
        if not lefs:
            platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
            lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
            for vt in setting(settings, "ASAP7_USE_VT").split():
                lefs.append(os.path.join(platform, f"asap7sc7p5t_28_{vt[:-2]}_1x_220121a.lef"))
            for macro in setting(settings, "MACRO_NAMES").split():
                lefs.append(os.path.join(platform, f"{macro}.lef"))
        masters, sites = {}, {}
        for path in lefs:
            if not os.path.isfile(path):
                raise CheckError(f"missing file: {path}")
            read_lef(path, masters, sites)

        design = Def(args.def_path)
        floorplan = Def(args.floorplan)
        unknown = sorted({c["master"] for c in design.components.values() if c["master"] not in masters})
        if unknown:
            raise CheckError(f"{args.def_path}: masters without LEF: {unknown[:5]}")
        strays = sorted({f"{net}: {inst}" for net, pins in design.nets.items() for inst, _ in pins
                         if inst != "PIN" and inst not in design.components})
        if strays:
            raise CheckError(f"{args.def_path}: nets on instances that are not components: {strays[:3]}")
        chains = read_chains(args.chains)

        core, unit = check_floorplan(report, design, floorplan, masters, sites, settings)
        check_pins(report, design, core, unit, design.units)
        check_layers(report, design, settings)
        with_spares = "SPARE_GRID" in settings
        if args.used_spares and not with_spares:
            raise CheckError(f"{args.config} holds no SPARE_GRID, so --used-spares has nothing to check")
        used = read_used_spares(args.used_spares) if args.used_spares else set()
        spares = {name for name in design.components if name.startswith("spare_")} if with_spares else set()
        check_scan(report, design, masters, chains, int(setting(settings, "SCAN_CHAINS")),
                   setting(settings, "SCAN_STITCH_BRANCHES", "0") == "1", spares)
        if with_spares:
            check_spares(report, design, masters, chains, settings, core, used)
    except CheckError as error:
        print(f"ERROR {error}")
        return 2
    if report.failures:
        print(f"check_layout: {len(report.failures)} of the checks failed")
        return 1
    print("check_layout: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
