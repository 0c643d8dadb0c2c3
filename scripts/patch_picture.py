#!/usr/bin/env python3
# ----------------------------------------------------------------------
# patch_picture.py
# Picture of an ECO's new cells in the routed block
# ----------------------------------------------------------------------
"""Draw the cells of a final DEF that its start DEF lacks.

New cells are red, the start's cells grey, macros blue and fill left
out, over an area of the block given in micrometres.
"""

import argparse
import re
import struct
import zlib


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
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    start = components(args.start)
    final = components(args.final)
    x1, y1, x2, y2 = args.area
    width = int((x2 - x1) * args.scale)
    height = int((y2 - y1) * args.scale)
    pixels = [[255] * (3 * width) for _ in range(height)]

    def fill(x, y, w, h, colour):
        left = max(0, int((x - x1) * args.scale))
        right = min(width, int((x + w - x1) * args.scale) + 1)
        top = max(0, int((y2 - y - h) * args.scale))
        bottom = min(height, int((y2 - y) * args.scale) + 1)
        for row in range(top, bottom):
            for column in range(left, right):
                pixels[row][3 * column:3 * column + 3] = colour

    new = 0
    for layer in ("old", "new"):
        for name, (master, x, y, orient) in final.items():
            if master.startswith(("FILLER", "DECAP", "TAPCELL")):
                continue
            if master not in sizes:
                raise SystemExit(f"no LEF size of {master}")
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            is_new = name not in start
            if (layer == "new") != is_new:
                continue
            if master.startswith("fake"):
                colour = (70, 90, 170)
            elif is_new:
                colour = (220, 30, 30)
                new += 1
            else:
                colour = (200, 200, 200)
            fill(x, y, w, h, colour)
    write_png(args.out, width, height, pixels)
    print(f"patch_picture: {new} new cells drawn, {width} x {height} pixels")


if __name__ == "__main__":
    main()
