#!/usr/bin/env python3
# ==============================================================================
# check_eco.py
# Lane pins, changed cells and frozen clock tree
# ==============================================================================

import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
FILL = re.compile(r"^FILLER")


class Layout:
    def __init__(self, path):
        self.path = path
        self.die = None
        self.cells = {}
        self.pins = {}
        self.clock_pins = {}
        self.read()

    def read(self):
        section = None
        statement = []
        with open(self.path) as handle:
            for line in handle:
                text = line.strip()
                if section is None:
                    match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                    if match:
                        self.die = tuple(int(value) for value in match.groups())
                    for name in ("COMPONENTS", "PINS", "NETS"):
                        if text.startswith(name + " "):
                            section = name
                    continue
                if text == f"END {section}":
                    if statement:
                        self.take(section, statement)
                    section = None
                    statement = []
                    continue
                if text.startswith("- "):
                    if statement:
                        self.take(section, statement)
                    statement = [text]
                elif statement:
                    statement.append(text)
                if text.endswith(";") and statement:
                    self.take(section, statement)
                    statement = []
        if self.die is None or not self.cells or not self.pins:
            raise ValueError(f"{self.path}: no die area, components or pins read")

    def take(self, section, lines):
        text = " ".join(lines)
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if not match:
                raise ValueError(f"{self.path}: unread component: {text[:120]}")
            name, master, x, y, orient = match.groups()
            if not FILL.match(master):
                self.cells[name] = (master, int(x), int(y), orient)
        elif section == "PINS":
            name = text.split()[1]
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if "+ USE POWER" in text or "+ USE GROUND" in text:
                return
            if not layer or not place:
                raise ValueError(f"{self.path}: pin {name} has no layer or place")
            if place.group(3) != "N":
                raise ValueError(f"{self.path}: pin {name} is turned {place.group(3)}")
            x, y = int(place.group(1)), int(place.group(2))
            low_x, low_y, high_x, high_y = (int(value) for value in layer.group(2, 3, 4, 5))
            self.pins[name] = (layer.group(1), x + low_x, y + low_y, x + high_x, y + high_y)
        elif section == "NETS":
            if "+ USE CLOCK" not in text:
                return
            head = text.split(" + ")[0]
            name = head.split()[1]
            self.clock_pins[name] = sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def lane_order(pins):
    order = []
    lane = 0
    while f"lane_valid[{lane}]" in pins:
        if lane == 0:
            bit = 0
            while f"lane_frame_count[{bit}]" in pins:
                order.append(f"lane_frame_count[{bit}]")
                bit += 1
            order.append("lane_frame_start")
        order += [f"lane_data[{bit}]" for bit in range(48 * lane, 48 * lane + 48)]
        order.append(f"lane_valid[{lane}]")
        lane += 1
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    arguments = parser.parse_args()

    base = Layout(arguments.base)
    eco = Layout(arguments.eco)
    faults = []

    # Lane pins
    order = lane_order(eco.pins)
    lane_ports = [name for name in eco.pins if name.startswith("lane_")]
    if len(order) != len(lane_ports) or not order:
        faults.append(f"{len(lane_ports)} lane ports, {len(order)} in the lane order")
    x_low, _, x_high, y_high = eco.die
    middle = (x_low + x_high) // 2
    previous = None
    for name in order:
        layer, x_min, _, x_max, y_max = eco.pins[name]
        x = (x_min + x_max) // 2
        if y_max != y_high:
            faults.append(f"{name} ends at y {y_max}, not on the north edge at {y_high}")
        if layer not in arguments.layers:
            faults.append(f"{name} is on {layer}")
        if not middle <= x <= x_high:
            faults.append(f"{name} at x {x} is outside the east half of the north edge")
        if previous is not None and x >= previous[1]:
            faults.append(f"{name} at x {x} is not west of {previous[0]} at x {previous[1]}")
        previous = (name, x)
    for name, pin in base.pins.items():
        if name.startswith("lane_"):
            continue
        if eco.pins.get(name) != pin:
            faults.append(f"{name} moved from {pin} to {eco.pins.get(name)}")
    if set(base.pins) != set(eco.pins):
        faults.append("the two layouts have different ports")

    # Cells added, moved and resized
    added = [name for name in eco.cells if name not in base.cells]
    removed = [name for name in base.cells if name not in eco.cells]
    moved = [name for name in eco.cells if name in base.cells and eco.cells[name][1:] != base.cells[name][1:]]
    resized = [name for name in eco.cells if name in base.cells and eco.cells[name][0] != base.cells[name][0]]

    # Clock tree and registers
    clock_cells = {cell for pins in base.clock_pins.values() for cell, _ in pins if cell != "PIN"}
    held = {name for name, cell in base.cells.items() if SEQUENTIAL.match(cell[0])} | clock_cells
    changed = sorted(name for name in held if eco.cells.get(name) != base.cells.get(name))
    for name in changed[:20]:
        faults.append(f"register or clock cell {name} changed from {base.cells.get(name)} to {eco.cells.get(name)}")
    if len(changed) > 20:
        faults.append(f"{len(changed) - 20} more registers or clock cells changed")
    new_registers = [name for name in added if SEQUENTIAL.match(eco.cells[name][0])]
    if new_registers:
        faults.append(f"{len(new_registers)} registers or clock gates added, {new_registers[0]} first")
    if base.clock_pins != eco.clock_pins:
        nets = sorted(set(base.clock_pins) ^ set(eco.clock_pins)) or sorted(
            name for name in base.clock_pins if base.clock_pins[name] != eco.clock_pins.get(name))
        faults.append(f"{len(nets)} clock nets differ in their pins, {nets[0]} first")
    if not clock_cells:
        faults.append(f"{arguments.base} has no clock net")

    if len(added) + len(moved) > arguments.budget:
        faults.append(f"{len(added)} cells added and {len(moved)} moved, above {arguments.budget}")

    print(f"eco-check: {len(order)} lane pins on the north edge, from x {eco.pins[order[0]][1] / 1000:.3f} "
          f"to {eco.pins[order[-1]][1] / 1000:.3f} um")
    print(f"eco-check: {len(added)} cells added, {len(moved)} moved, {len(resized)} resized, {len(removed)} removed")
    print(f"eco-check: {len(held)} registers and clock cells, {len(changed)} changed, "
          f"{len(base.clock_pins)} clock nets")
    for name in added:
        print(f"eco-check: added {name} {eco.cells[name][0]}")
    if faults:
        print("\n".join(faults[:40]))
        print(f"eco-check: FAIL, {len(faults)} faults")
        return 1
    print("eco-check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
