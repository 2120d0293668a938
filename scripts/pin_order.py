#!/usr/bin/env python3
# ==============================================================================
# pin_order.py
# Pin edge, layer, position and order from a DEF
# ==============================================================================

import argparse
import re
import sys

EDGES = ("south", "east", "north", "west")
PLACEMENT = re.compile(r"^\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
SHAPE = re.compile(r"^\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+SPACING\s+\d+|\s+DESIGNRULEWIDTH\s+\d+)?"
                   r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class Unreadable(Exception):
    pass


# ==============================================================================
# Reader
# ==============================================================================

# Only the header and the PINS section are read, so that a routed DEF of some
# hundred MB takes seconds.
def read_def(path):
    units = None
    die = None
    declared = None
    statements = []
    current = ""
    with open(path) as source:
        for line in source:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if declared is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                    if len(points) < 2:
                        raise Unreadable(f"{path}: DIEAREA has {len(points)} points")
                    die = (min(p[0] for p in points), min(p[1] for p in points),
                           max(p[0] for p in points), max(p[1] for p in points))
                elif re.match(r"^PINS\s+\d+\s*;", line):
                    declared = int(line.split()[1])
                continue
            if line.startswith("END PINS"):
                break
            current += " " + line
            if current.rstrip().endswith(";"):
                statements.append(current.strip().rstrip(";").strip())
                current = ""
        else:
            if declared is not None:
                raise Unreadable(f"{path}: the PINS section has no END PINS")

    if units is None:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    if die is None:
        raise Unreadable(f"{path}: no DIEAREA")
    if declared is None:
        raise Unreadable(f"{path}: no PINS section")
    pins = [parse_pin(path, statement) for statement in statements]
    if len(pins) != declared:
        raise Unreadable(f"{path}: {len(pins)} pins read, {declared} declared")
    return units, die, pins


def parse_pin(path, statement):
    if not statement.startswith("-"):
        raise Unreadable(f"{path}: unparsed pin '{statement[:80]}'")
    name = statement.split()[1]
    pin = {"name": name, "direction": "-", "use": "SIGNAL", "ports": []}
    shapes = []
    for part in ("+" + item for item in statement.split("+")[1:]):
        part = part.strip()
        fields = part.split()
        if len(fields) < 2:
            continue
        if fields[1] == "DIRECTION":
            pin["direction"] = fields[2].lower()
        elif fields[1] == "USE":
            pin["use"] = fields[2]
        elif fields[1] == "PORT":
            shapes = []
        elif fields[1] == "LAYER":
            match = SHAPE.match(part)
            if not match:
                raise Unreadable(f"{path}: pin {name} has an unparsed shape '{part}'")
            layer, *box = match.groups()
            shapes.append((layer, tuple(int(value) for value in box)))
        elif fields[1] in ("PLACED", "FIXED", "COVER"):
            match = PLACEMENT.match(part)
            if not match:
                raise Unreadable(f"{path}: pin {name} has an unparsed placement '{part}'")
            x, y, orient = match.groups()
            for layer, box in shapes:
                pin["ports"].append((layer, place(box, int(x), int(y), orient)))
            shapes = []
    if not pin["ports"]:
        raise Unreadable(f"{path}: pin {name} is not placed")
    return pin


# DEF orientations as rotations and mirrors of the pin's own shape
TRANSFORMS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


def place(box, x, y, orient):
    if orient not in TRANSFORMS:
        raise Unreadable(f"orientation {orient} is not a DEF orientation")
    corners = [TRANSFORMS[orient](px, py) for px, py in ((box[0], box[1]), (box[2], box[3]))]
    xs = [x + corner[0] for corner in corners]
    ys = [y + corner[1] for corner in corners]
    return (min(xs), min(ys), max(xs), max(ys))


# ==============================================================================
# Edges and order
# ==============================================================================

def edges_touched(box, die):
    touched = []
    if box[1] <= die[1]:
        touched.append("south")
    if box[2] >= die[2]:
        touched.append("east")
    if box[3] >= die[3]:
        touched.append("north")
    if box[0] <= die[0]:
        touched.append("west")
    return touched


# Each edge is counted anticlockwise round the block, so that an order that
# runs south to north on the east edge runs east to west on the north edge.
def along_edge(edge, x, y):
    return {"south": x, "east": y, "north": -x, "west": -y}[edge]


def pin_rows(pins, die):
    rows = []
    faults = []
    for pin in pins:
        supply = pin["use"] in ("POWER", "GROUND")
        for layer, box in pin["ports"]:
            x = (box[0] + box[2]) / 2
            y = (box[1] + box[3]) / 2
            touched = edges_touched(box, die)
            if supply:
                edge = "area"
            elif len(touched) == 1:
                edge = touched[0]
            elif not touched:
                faults.append(f"pin {pin['name']} on {layer} at ({x:.0f}, {y:.0f}) lies off every edge")
                continue
            else:
                faults.append(f"pin {pin['name']} on {layer} touches the {' and '.join(touched)} edges")
                continue
            rows.append({"name": pin["name"], "direction": pin["direction"], "edge": edge,
                         "layer": layer, "x": x, "y": y})
        if not supply and len(pin["ports"]) > 1:
            faults.append(f"pin {pin['name']} has {len(pin['ports'])} shapes")
    if faults:
        raise Unreadable("; ".join(faults[:10]) + (f" and {len(faults) - 10} more" if len(faults) > 10 else ""))

    ordered = []
    for edge in EDGES + ("area",):
        on_edge = [row for row in rows if row["edge"] == edge]
        if edge == "area":
            on_edge.sort(key=lambda row: (row["x"], row["name"]))
        else:
            on_edge.sort(key=lambda row: (along_edge(edge, row["x"], row["y"]), row["layer"], row["name"]))
        for order, row in enumerate(on_edge):
            row["order"] = order
            ordered.append(row)
    return ordered


# ==============================================================================
# Output
# ==============================================================================

def write_table(path, design, rows, units, die):
    width = max(len(row["name"]) for row in rows)
    counts = {edge: sum(1 for row in rows if row["edge"] == edge) for edge in EDGES + ("area",)}
    lines = [
        f"# Generated by scripts/pin_order.py from {design}. Do not edit.",
        f"# Die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um, origin at its southwest corner.",
        "# Positions are pin centres in um. The order counts anticlockwise round the block:",
        "# south edge west to east, east edge south to north, north edge east to west,",
        "# west edge north to south. Supply straps over the block (area) count west to east.",
        "# " + ", ".join(f"{edge} {count}" for edge, count in counts.items()),
        "#",
        f"# {'edge':<6} {'order':>5}  {'port':<{width}}  {'direction':<9} {'layer':<5} {'x_um':>9} {'y_um':>9}",
    ]
    for row in rows:
        lines.append(f"  {row['edge']:<6} {row['order']:>5}  {row['name']:<{width}}  {row['direction']:<9} "
                     f"{row['layer']:<5} {row['x'] / units:>9.3f} {row['y'] / units:>9.3f}")
    with open(path, "w") as table:
        table.write("\n".join(lines) + "\n")
    return counts


def main():
    parser = argparse.ArgumentParser(description="pin edge, layer, position and order from a DEF")
    parser.add_argument("design", help="DEF of the block")
    parser.add_argument("output", help="pin order table")
    args = parser.parse_args()

    try:
        units, die, pins = read_def(args.design)
        rows = pin_rows(pins, die)
    except (OSError, ValueError, Unreadable) as error:
        print(f"pin-order: FAIL {error}")
        return 1
    if not rows:
        print(f"pin-order: FAIL no pins in {args.design}")
        return 1

    counts = write_table(args.output, args.design, rows, units, die)
    print(f"pin-order: {len(pins)} ports, " + ", ".join(f"{edge} {count}" for edge, count in counts.items())
          + f", written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
