#!/usr/bin/env python3
# ----------------------------------------------------------------------
# patch_picture.py
# Picture of an ECO's new cells in the routed block
# ----------------------------------------------------------------------
"""Draw the cells of a final DEF that its start DEF lacks.

New cells are red, the start's cells grey, macros blue and fill left
out, over an area of the block given in micrometres. For a metal-only
revision, the spares that a patch uses are red in a red frame, the other
spares green, marked cells gold in a black frame, and the wires of the
named nets are drawn in their layers' colours with black vias.
"""

import argparse
import fnmatch
import re
import struct
import zlib

NEW_COLOUR    = (220, 30, 30)
OLD_COLOUR    = (200, 200, 200)
MACRO_COLOUR  = (70, 90, 170)
USED_COLOUR   = (220, 30, 30)
SPARE_COLOUR  = (40, 150, 70)
MARK_COLOUR   = (255, 200, 0)
FRAME_COLOUR  = (0, 0, 0)
VIA_COLOUR    = (0, 0, 0)
LAYER_COLOURS = {
    "M1": (120, 80, 40),
    "M2": (30, 70, 220),
    "M3": (0, 170, 200),
    "M4": (150, 40, 190),
    "M5": (240, 130, 0),
    "M6": (120, 120, 0),
    "M7": (200, 60, 120),
    "M8": (90, 90, 90),
    "M9": (40, 40, 40),
}
WIRE_PIXELS  = 2
VIA_PIXELS   = 3
FRAME_MARGIN = 5
FRAME_PIXELS = 2


def plain(name):
    return name.replace("\\", "")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_units(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                return float(line.split()[3])
            if line.startswith("COMPONENTS"):
                break
    return 1000.0


def components(path):
    found = {}
    inside = False
    units = 1000.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if inside and match:
                name, master, x, y, orient = match.groups()
                found[name] = (master, int(x) / units, int(y) / units, orient)
    if not found:
        raise SystemExit(f"{path}: no placed components")
    return found


def name_list(path):
    """First word of each line, or the names under a metal diff's net list."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    if "nets with new wiring" in (line.strip() for line in lines):
        start = [line.strip() for line in lines].index("nets with new wiring") + 1
        lines = [line for line in lines[start:] if line.startswith(" ")]
    names = [line.split()[0] for line in lines if line.strip() and not line.lstrip().startswith("#")]
    if not names:
        raise SystemExit(f"{path}: no names")
    return [plain(name) for name in names]


# Wiring of a net as segments (layer, x1, y1, x2, y2), rectangles
# (layer, x1, y1, x2, y2) and via points (name, x, y), in micrometres
def net_wiring(path, wanted):
    units = def_units(path)
    tokens = {}
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            words = line.split()
            if words and words[0] == "-" and len(words) > 1:
                current = plain(words[1]) if plain(words[1]) in wanted else None
                if current:
                    tokens[current] = []
            if current:
                tokens[current] += re.findall(r"[()]|[^\s()]+", line)
                if line.rstrip().endswith(";"):
                    current = None
    if not tokens:
        raise SystemExit(f"{path}: none of the nets {', '.join(sorted(wanted))}")
    return {name: parse_routes(name, words, units) for name, words in tokens.items()}


def parse_routes(name, words, units):
    segments, rects, vias = [], [], []
    layer = None
    last = None
    index = 0

    def numbers(count):
        nonlocal index
        if words[index] != "(":
            raise SystemExit(f"net {name}: '(' expected at '{words[index]}'")
        values = words[index + 1:index + 1 + count]
        index += 1 + count
        while words[index] != ")":
            index += 1
        index += 1
        return values

    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(words):
            layer = words[index + 1]
            last = None
            index += 2
        elif word == "+" or word == ";":
            layer = None
            index += 1
        elif layer is None:
            index += 1
        elif word == "TAPER":
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word == "(":
            x, y = numbers(2)
            point = (last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units)
            if last is not None:
                segments.append((layer, last[0], last[1], point[0], point[1]))
            last = point
        elif word == "RECT":
            index += 1
            dx1, dy1, dx2, dy2 = (int(value) / units for value in numbers(4))
            rects.append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
        elif word == "VIRTUAL":
            index += 1
            x, y = numbers(2)
            last = (last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units)
        else:
            if last is None:
                raise SystemExit(f"net {name}: via {word} without a point")
            vias.append((word, last[0], last[1]))
            index += 1
    return segments, rects, vias


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--scale", type=float, default=5.0, help="pixels per micrometre")
    parser.add_argument("--spares", metavar="PATTERN", help="name pattern of the spare cells")
    parser.add_argument("--used", metavar="FILE", help="spares that the patch uses, first word of each line")
    parser.add_argument("--mark", metavar="PATTERN", action="append", default=[],
                        help="name pattern of cells to frame; names are matched without DEF escapes, "
                             "so ? stands for a bracket")
    parser.add_argument("--nets", metavar="FILE",
                        help="nets whose wiring is drawn, one a line, or a metal diff report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    start = components(args.start)
    final = components(args.final)
    used = set(name_list(args.used)) if args.used else set()
    missing = used - {plain(name) for name in final}
    if missing:
        raise SystemExit(f"{args.final}: no used spare {', '.join(sorted(missing))}")
    wanted = set(name_list(args.nets)) if args.nets else set()
    nets = net_wiring(args.final, wanted) if wanted else {}
    x1, y1, x2, y2 = args.area
    width = int((x2 - x1) * args.scale)
    height = int((y2 - y1) * args.scale)
    pixels = [[255] * (3 * width) for _ in range(height)]

    def paint(left, top, right, bottom, colour):
        for row in range(max(0, top), min(height, bottom)):
            for column in range(max(0, left), min(width, right)):
                pixels[row][3 * column:3 * column + 3] = colour

    def fill(x, y, w, h, colour):
        left = int((x - x1) * args.scale)
        right = int((x + w - x1) * args.scale) + 1
        top = int((y2 - y - h) * args.scale)
        bottom = int((y2 - y) * args.scale) + 1
        paint(left, top, right, bottom, colour)

    def spot(x, y, size, colour):
        column = int((x - x1) * args.scale)
        row = int((y2 - y) * args.scale)
        paint(column - size // 2, row - size // 2, column - size // 2 + size, row - size // 2 + size, colour)

    def frames(boxes, colour):
        boxes = [[int((x - x1) * args.scale) - FRAME_MARGIN, int((y2 - y - h) * args.scale) - FRAME_MARGIN,
                  int((x + w - x1) * args.scale) + 1 + FRAME_MARGIN, int((y2 - y) * args.scale) + 1 + FRAME_MARGIN]
                 for x, y, w, h in boxes]

        # Frames that touch merge into one around a group of cells
        merged = True
        while merged:
            merged = False
            for first in range(len(boxes)):
                for second in range(first + 1, len(boxes)):
                    a, b = boxes[first], boxes[second]
                    if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
                        boxes[first] = [min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3])]
                        del boxes[second]
                        merged = True
                        break
                if merged:
                    break
        for left, top, right, bottom in boxes:
            paint(left, top, right, top + FRAME_PIXELS, colour)
            paint(left, bottom - FRAME_PIXELS, right, bottom, colour)
            paint(left, top, left + FRAME_PIXELS, bottom, colour)
            paint(right - FRAME_PIXELS, top, right, bottom, colour)

    # Cells by rank, the start's cells first
    cells = []
    counts = {"new": 0, "used": 0, "spare": 0, "marked": 0}
    for name, (master, x, y, orient) in final.items():
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if master not in sizes:
            raise SystemExit(f"no LEF size of {master}")
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        is_new = name not in start
        marked = any(fnmatch.fnmatchcase(plain(name), pattern) for pattern in args.mark)
        if plain(name) in used:
            rank, colour, kind = 4, USED_COLOUR, "used"
        elif marked:
            rank, colour, kind = 3, MARK_COLOUR, "marked"
        elif args.spares and fnmatch.fnmatchcase(plain(name), args.spares):
            rank, colour, kind = 2, SPARE_COLOUR, "spare"
        elif master.startswith("fake"):
            rank, colour, kind = int(is_new), MACRO_COLOUR, None
        elif is_new:
            rank, colour, kind = 1, NEW_COLOUR, "new"
        else:
            rank, colour, kind = 0, OLD_COLOUR, None
        if kind:
            counts[kind] += 1
        cells.append((rank, marked, name, x, y, w, h, colour))
    cells.sort(key=lambda cell: cell[0])
    for rank, marked, name, x, y, w, h, colour in cells:
        if rank < 2:
            fill(x, y, w, h, colour)
            continue

        # Spares abut in a run, so each is drawn a pixel short on both
        # sides to tell them apart
        left = int((x - x1) * args.scale) + 1
        right = int((x + w - x1) * args.scale)
        paint(left, int((y2 - y - h) * args.scale), right, int((y2 - y) * args.scale) + 1, colour)

    # Wires of the named nets, vias on top
    for name, (segments, rects, vias) in nets.items():
        for layer, xa, ya, xb, yb in segments + rects:
            if layer not in LAYER_COLOURS:
                raise SystemExit(f"net {name}: no colour for layer {layer}")
        for layer, xa, ya, xb, yb in rects:
            fill(min(xa, xb), min(ya, yb), abs(xb - xa), abs(yb - ya), LAYER_COLOURS[layer])
        for layer, xa, ya, xb, yb in segments:
            left = int((min(xa, xb) - x1) * args.scale) - WIRE_PIXELS // 2
            right = int((max(xa, xb) - x1) * args.scale) - WIRE_PIXELS // 2 + WIRE_PIXELS
            top = int((y2 - max(ya, yb)) * args.scale) - WIRE_PIXELS // 2
            bottom = int((y2 - min(ya, yb)) * args.scale) - WIRE_PIXELS // 2 + WIRE_PIXELS
            paint(left, top, right, bottom, LAYER_COLOURS[layer])
    for name, (segments, rects, vias) in nets.items():
        for via, x, y in vias:
            spot(x, y, VIA_PIXELS, VIA_COLOUR)

    frames([cell[3:7] for cell in cells if cell[0] == 4], USED_COLOUR)
    frames([cell[3:7] for cell in cells if cell[1] and cell[0] != 4], FRAME_COLOUR)

    write_png(args.out, width, height, pixels)
    summary = f"patch_picture: {counts['new']} new cells drawn"
    if args.spares or used or args.mark:
        summary += f", {counts['used']} used spares, {counts['spare']} other spares, {counts['marked']} marked cells"
    if nets:
        summary += f", wiring of {len(nets)} nets"
    # A net that the revision removed has no wiring left to draw
    for name in sorted(wanted - set(nets)):
        print(f"patch_picture: net {name} is not in {args.final}")
    print(f"{summary}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
