#!/usr/bin/env python3
# ==============================================================================
# fix_picture.py
# Picture of a metal-only fix: the spares it used and the wires of their nets
# ==============================================================================

"""Draws a fixed layout from its DEF as a PNG: the cells in grey, the SRAMs in
dark grey, every spare cell in blue, the spares that the fix used in red, and
the routed wires of every net with a pin on a used spare in orange.

    fix_picture.py --def FIXED.def --used USED_SPARES.txt --lef A.lef ...
                   --width PIXELS -o PICTURE.png

The list of used spares is the fix's own (instance, master, x, y, role, ...).
A used spare that the DEF does not hold, a DEF without a die area or a net
section, or a master without a size in the LEF files fails the script.
"""

import argparse
import re
import struct
import sys
import zlib

GREY = (200, 200, 200)
DARK = (110, 110, 110)
BLUE = (60, 110, 230)
RED = (220, 20, 20)
ORANGE = (245, 150, 20)
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif words[0] == "SIZE" and macro and len(words) >= 4:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    units = None
    die = None
    cells = {}
    nets = {}
    section = None
    statement = []
    placed = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("NETS "):
                    section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            body = " ".join(statement)
            statement = []
            if not body.startswith("- "):
                continue
            if section == "components":
                words = body.split()
                match = placed.search(body)
                if match:
                    cells[words[1]] = (words[2], int(match.group(1)), int(match.group(2)), match.group(3))
            else:
                name = body.split()[1]
                head, _, routing = body.partition("+ ROUTED")
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                nets[name] = (pins, routing)
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA line")
    if not cells or not nets:
        raise ValueError(f"{path}: no placed components or no nets")
    return units, die, cells, nets


def read_used(path):
    used = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            used.append(words[0])
    if not used:
        raise ValueError(f"{path}: lists no used spare")
    return used


def segments(routing):
    """Wire segments of a ROUTED clause as point pairs, in DEF units."""
    result = []
    for part in re.split(r"\bNEW\b|\+ ROUTED", routing):
        points = []
        for x_text, y_text in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", part):
            x = points[-1][0] if x_text == "*" and points else (int(x_text) if x_text != "*" else None)
            y = points[-1][1] if y_text == "*" and points else (int(y_text) if y_text != "*" else None)
            if x is None or y is None:
                continue
            points.append((x, y))
        result.extend(zip(points, points[1:]))
    return result


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.rows = [bytearray(WHITE * width) for _ in range(height)]

    def dot(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            row = self.rows[self.height - 1 - y]
            row[3 * x:3 * x + 3] = bytes(colour)

    def box(self, x0, y0, x1, y1, colour):
        for y in range(max(0, y0), min(self.height, y1 + 1)):
            for x in range(max(0, x0), min(self.width, x1 + 1)):
                self.dot(x, y, colour)

    def line(self, x0, y0, x1, y1, colour):
        steps = max(abs(x1 - x0), abs(y1 - y0), 1)
        for step in range(steps + 1):
            self.dot(round(x0 + (x1 - x0) * step / steps), round(y0 + (y1 - y0) * step / steps), colour)

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)

        def chunk(kind, body):
            return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        sizes = read_sizes(args.lef)
        units, die, cells, nets = read_def(args.def_path)
        used = read_used(args.used)
    except (OSError, ValueError) as error:
        print(f"fix-picture: FAIL {error}")
        return 1
    missing = [name for name in used if name not in cells]
    if missing:
        print(f"fix-picture: FAIL {len(missing)} used spares are not in the DEF, first {missing[0]}")
        return 1

    scale = args.width / (die[2] - die[0])
    height = round((die[3] - die[1]) * scale)
    canvas = Canvas(args.width, height)

    def pixel(x, y):
        return round((x - die[0]) * scale), round((y - die[1]) * scale)

    def cell_box(name):
        master, x, y, orient = cells[name]
        if master not in sizes:
            raise KeyError(master)
        width, depth = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, depth = depth, width
        x0, y0 = pixel(x, y)
        x1, y1 = pixel(x + width * units, y + depth * units)
        return x0, y0, max(x0, x1 - 1), max(y0, y1 - 1)

    skipped = re.compile(r"^(FILLER|TAP|DECAP|PHY_|fill|tap)", re.IGNORECASE)
    try:
        for name, (master, x, y, orient) in cells.items():
            if skipped.match(name) or master.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            if name.startswith("spare_"):
                continue
            colour = DARK if sizes.get(master, (0, 0))[0] > 5 else GREY
            canvas.box(*cell_box(name), colour)
        for name in cells:
            if name.startswith("spare_"):
                canvas.box(*cell_box(name), BLUE)
        used_set = set(used)
        drawn = 0
        for name, (pins, routing) in nets.items():
            if not any(instance in used_set for instance, _ in pins):
                continue
            drawn += 1
            for (x0, y0), (x1, y1) in segments(routing):
                canvas.line(*pixel(x0, y0), *pixel(x1, y1), ORANGE)
        for name in used:
            x0, y0, x1, y1 = cell_box(name)
            canvas.box(x0 - 2, y0 - 2, x1 + 2, y1 + 2, RED)
    except KeyError as error:
        print(f"fix-picture: FAIL master {error} has no size in the LEF files")
        return 1
    for x in range(args.width):
        canvas.dot(x, 0, BLACK)
        canvas.dot(x, height - 1, BLACK)
    for y in range(height):
        canvas.dot(0, y, BLACK)
        canvas.dot(args.width - 1, y, BLACK)
    canvas.write(args.output)
    print(f"fix-picture: {len(used)} used spares, {drawn} nets drawn, {args.width} x {height} pixels, {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
