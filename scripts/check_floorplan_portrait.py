#!/usr/bin/env python3
# ==============================================================================
# check_floorplan_portrait.py
# Floorplan, pin, scan and layer targets of the portrait outline
# ==============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as base  # noqa: E402
from check_floorplan import InputError  # noqa: E402

ASPECT_TOLERANCE      = 0.01
UTILIZATION_TOLERANCE = 0.01
ORIENTATIONS          = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
UPRIGHT               = ("N", "FN")


# ==============================================================================
# Inputs
# ==============================================================================

# Later files replace the settings of earlier ones, as the flow reads them.
# The shared reader takes any value after the name, so a Tcl expression or a
# variable is refused here rather than read as a word.
PLAIN_SETTING = re.compile(r"set\s+\w+\s+(\{[^{}\[\]$\";]*\}|[^\s{}\[\]$\";]+)")


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.split(";#")[0].strip()
                if line and not line.startswith("#") and not PLAIN_SETTING.fullmatch(line):
                    raise InputError(f"{path}:{number}: not a plain setting: {line}")
        settings.update(base.read_settings(path))
    return settings


# The shared reader skips sections it does not find, so each one is required
# here and its declared count held against what was read, to avoid checking a
# truncated DEF.
def read_def(path):
    layout = base.read_def(path)
    with open(path) as handle:
        text = handle.read()
    read = {"COMPONENTS": len(layout.components), "PINS": len(layout.pins), "NETS": len(layout.nets)}
    for section in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{section} (\d+) ;", text, re.MULTILINE)
        if not match:
            raise InputError(f"{path}: no {section} section")
        if section in read and read[section] != int(match.group(1)):
            raise InputError(f"{path}: {section} declares {match.group(1)} items, {read[section]} read")
    if not layout.rows or not layout.tracks_y or not layout.special_wires:
        raise InputError(f"{path}: no rows, tracks or supply wires")
    return layout


def core_of(layout, row_height):
    core = base.core_box(layout)
    return (core[0], core[1], core[2], core[3] + row_height)


# ==============================================================================
# Outline
# ==============================================================================

def check_utilization(checks, floorplan, placement, masters, settings, core):
    prefix = settings["spare_prefix"]
    area = {"cells": 0, "spares": 0}
    for layout, kind in ((floorplan, "cells"), (placement, "spares")):
        for name in layout.components:
            if name.startswith(prefix) == (kind == "spares"):
                box = base.box_of(layout, masters, name)
                area[kind] += (box[2] - box[0]) * (box[3] - box[1])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = area["cells"] / core_area
    faults = []
    if abs(utilization - settings["core_utilization"]) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization at the floorplan {100 * utilization:.1f}%, "
                      f"planned {100 * settings['core_utilization']:.0f}%")
    checks.result("utilization", faults,
                  f"{100 * utilization:.1f}% of the core, spares {100 * area['spares'] / core_area:.1f}% beside")


def check_outline(checks, floorplan, placement, settings, row_height, paths):
    faults = []
    margin = round(settings["core_margin"] * floorplan.units)
    planned = 1 / settings["core_aspect"]
    cores = []
    for layout, path in zip((floorplan, placement), paths):
        core = core_of(layout, row_height)
        cores.append(core)
        width = (core[2] - core[0]) / layout.units
        height = (core[3] - core[1]) / layout.units
        if abs(height / width - planned) > ASPECT_TOLERANCE:
            faults.append(f"{os.path.basename(path)}: core {width:.2f} x {height:.2f} um, height over width "
                          f"{height / width:.3f}, planned {planned:.2f}")
        grown = (core[0] - margin, core[1] - margin, core[2] + margin, core[3] + margin)
        if layout.die != grown:
            faults.append(f"{os.path.basename(path)}: die {layout.die} is not the core grown by "
                          f"{settings['core_margin']} um")
    if floorplan.die != placement.die or cores[0] != cores[1]:
        faults.append("the placement's die or core differs from the floorplan's")
    core = cores[0]
    checks.result("outline", faults,
                  f"{(core[2] - core[0]) / floorplan.units:.2f} x {(core[3] - core[1]) / floorplan.units:.2f} um "
                  f"core, height over width {(core[3] - core[1]) / (core[2] - core[0]):.3f}")


# ==============================================================================
# SRAM field
# ==============================================================================

# Slice s takes column s // rows and row s % rows, so the slices run west to
# east under their own pins on the south edge.
def slot(slice_index, rows):
    column, row = divmod(slice_index, rows)
    return row, column


# Column x from the west core edge, and row y from the south core edge, each
# row raised onto the SRAM pin layer's track grid and kept the wide-metal
# spacing above the one below
def field_plan(layout, masters, settings, core):
    sram = masters[settings["sram_master"]]
    width = round(sram.width * layout.units)
    height = round(sram.height * layout.units)
    columns = int(settings["sram_columns"])
    for name in ("sram_orientations", "channel_after_column"):
        if not isinstance(settings[name], list) or len(settings[name]) != columns:
            raise InputError(f"{name} does not give one value for each of {columns} columns")

    column_x = []
    x = core[0]
    for column in range(columns):
        column_x.append(x)
        x += width
        if settings["channel_after_column"][column]:
            x += round(settings["channel_width"] * layout.units)

    pin_layer = settings["sram_pin_layer"]
    if pin_layer not in layout.tracks_y:
        raise InputError(f"the layout has no {pin_layer} tracks")
    track_offset, track_pitch = layout.tracks_y[pin_layer]
    pin_y = [(rect[2] + rect[4]) / 2 for pin in sram.pins.values() if pin["use"] == "SIGNAL"
             for rect in pin["rects"] if rect[0] == pin_layer]
    if not pin_y:
        raise InputError(f"{settings['sram_master']} has no signal pin on {pin_layer}")
    phase = track_offset - round(min(pin_y) * layout.units)
    spacing = round(settings["sram_row_spacing"] * layout.units)
    row_y = []
    y = core[1]
    for row in range(int(settings["sram_rows"])):
        y = phase + -(-(y - phase) // track_pitch) * track_pitch
        row_y.append(y)
        y += height + spacing
    return column_x, row_y, width


def check_macros(checks, layout, masters, settings, core):
    faults = []
    sram = masters[settings["sram_master"]]
    columns = int(settings["sram_columns"])
    rows = int(settings["sram_rows"])
    column_x, row_y, width = field_plan(layout, masters, settings, core)
    if column_x[-1] + width > core[2]:
        faults.append("the SRAM field is wider than the core")

    placed = {}
    for name, component in layout.components.items():
        if component["master"] != settings["sram_master"]:
            continue
        match = re.search(r"g_slice\[(\d+)\]", name)
        if not match:
            faults.append(f"{name} names no slice")
            continue
        placed[int(match.group(1))] = (name, component)
    if sorted(placed) != list(range(rows * columns)):
        faults.append(f"SRAMs found for slices {sorted(placed)}")

    # Position, orientation and status of each slice
    for slice_index, (name, component) in sorted(placed.items()):
        row, column = slot(slice_index, rows)
        wanted = (column_x[column], row_y[row])
        if (component["x"], component["y"]) != wanted:
            faults.append(f"{name} at ({component['x']}, {component['y']}), row {row} column {column} "
                          f"is at {wanted}")
        planned = settings["sram_orientations"][column]
        if ORIENTATIONS.get(planned) not in UPRIGHT:
            faults.append(f"column {column} is planned as {planned}, which is not upright")
        elif component["orient"] != ORIENTATIONS[planned]:
            faults.append(f"{name} has orientation {component['orient']}, column {column} wants "
                          f"{ORIENTATIONS[planned]} ({planned})")
        if component["orient"] not in UPRIGHT:
            faults.append(f"{name} is not upright (R0 or MY)")
        if component["status"] not in ("FIXED", "COVER"):
            faults.append(f"{name} is {component['status']}, not fixed")

    # Pins face a channel of at least the least width
    pin_x = [rect[1] for pin in sram.pins.values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
    pins_west = sum(pin_x) / len(pin_x) < sram.width / 2
    boxes = {name: base.box_of(layout, masters, name) for name, _ in placed.values()}
    least = round(settings["channel_min_width"] * layout.units)
    for name, box in boxes.items():
        facing_west = pins_west != (layout.components[name]["orient"] in ("FN", "S"))
        gap_low, gap_high = (box[0] - least, box[0]) if facing_west else (box[2], box[2] + least)
        probe = (gap_low, box[1], gap_high, box[3])
        blocked = [other for other, other_box in boxes.items() if other != name and base.overlaps(probe, other_box)]
        if blocked or gap_low < core[0] or gap_high > core[2]:
            faults.append(f"{name} faces {'west' if facing_west else 'east'} into less than "
                          f"{settings['channel_min_width']} um of channel")
    checks.result("macros", faults, f"{len(placed)} SRAMs in {rows} rows and {columns} columns")
    return boxes


# ==============================================================================
# Lane band
# ==============================================================================

def check_density(checks, layout, masters, settings, core, sram_boxes):
    faults = []
    south = core[3] - round(settings["lane_band_width"] * layout.units)
    area = 0
    for name, component in layout.components.items():
        if component["master"] == settings["sram_master"] or component["status"] == "UNPLACED":
            continue
        box = base.box_of(layout, masters, name)
        if south <= (box[1] + box[3]) / 2 < core[3]:
            area += (box[2] - box[0]) * (box[3] - box[1])
    density = area / ((core[2] - core[0]) * (core[3] - south))
    if density > settings["lane_band_density"]:
        faults.append(f"lane band {100 * density:.1f}% full, limit {100 * settings['lane_band_density']:.0f}%")
    field_top = max(box[3] for box in sram_boxes.values())
    if field_top + round(settings["tap_band_min_height"] * layout.units) > south:
        faults.append("the SRAM field and its tap band reach into the lane band")
    checks.result("lane band", faults, f"{100 * density:.1f}% full along the north edge")


# ==============================================================================
# Pins
# ==============================================================================

def check_pins(checks, layout, masters, settings, core, sram_boxes):
    faults = []
    column_x, _, width = field_plan(layout, masters, settings, core)
    die = layout.die
    reach = layout.units
    rows = int(settings["sram_rows"])
    columns = int(settings["sram_columns"])

    def on_side(port, side, layers):
        pin = layout.pins[port]
        if pin["x"] is None:
            faults.append(f"{port} has no pin")
            return False
        distance = {"west": pin["x"] - die[0], "south": pin["y"] - die[1],
                    "north": die[3] - pin["y"]}[side]
        if distance > reach:
            faults.append(f"{port} is not on the {side} edge")
            return False
        if pin["layer"] not in layers:
            faults.append(f"{port} is on {pin['layer']}, the {side} edge takes {' and '.join(layers)}")
        return True

    def in_order(ports):
        placed = [port for port in ports if layout.pins[port]["x"] is not None]
        for previous, port in zip(placed, placed[1:]):
            if layout.pins[port]["x"] <= layout.pins[previous]["x"]:
                faults.append(f"{port} is out of order, west of {previous}")
                return

    grouped = set()

    # Slices on the south edge, in bit order, each column pair under its own slices
    slices = base.bus(layout, "slice_data")
    count = rows * columns
    if len(slices) % count:
        raise InputError(f"{len(slices)} slice_data bits do not divide among {count} slices")
    bits = len(slices) // count
    on_edge = [port for port in slices if on_side(port, "south", settings["pin_layers_south"])]
    in_order(on_edge)
    on_edge = set(on_edge)
    for index, port in enumerate(slices):
        if port not in on_edge:
            continue
        first = slot(index // bits, rows)[1] // 2 * 2
        last = min(first + 1, columns - 1)
        if not column_x[first] <= layout.pins[port]["x"] <= column_x[last] + width:
            faults.append(f"{port} of slice {index // bits} is outside SRAM columns {first} and {last}")
    grouped.update(slices)

    # Lanes on the north edge, in lane order, each in its own band, frame outputs first
    valid = base.bus(layout, "lane_valid")
    data = base.bus(layout, "lane_data")
    lanes = len(valid)
    if len(data) % lanes:
        raise InputError(f"{len(data)} lane_data bits do not divide among {lanes} lanes")
    lane_bits = len(data) // lanes
    band = (core[2] - core[0]) / lanes
    order = base.bus(layout, "lane_frame_count") + ["lane_frame_start"]
    for lane in range(lanes):
        ports = data[lane * lane_bits:(lane + 1) * lane_bits] + [valid[lane]]
        for port in ports:
            x = layout.pins[port]["x"]
            if x is not None and not core[0] + lane * band <= x <= core[0] + (lane + 1) * band:
                faults.append(f"{port} is outside the band of lane {lane}")
        order += ports
    on_edge = [port for port in order if on_side(port, "north", settings["pin_layers_north"])]
    in_order(on_edge)
    grouped.update(order)

    # Reset, scan, test, SYSREF and configuration on the west edge above the field
    west = ["rst_n", "sysref", "test_mode", "scan_en"]
    west += [port for port in layout.pins if port.startswith(("cfg_", "scan_in[", "scan_out["))]
    field_top = max(box[3] for box in sram_boxes.values())
    on_edge = [port for port in west if on_side(port, "west", settings["pin_layers_side"])]
    for port in on_edge:
        if layout.pins[port]["y"] <= field_top:
            faults.append(f"{port} is not north of the SRAM field")
    if on_edge and min(on_edge, key=lambda port: layout.pins[port]["y"]) != "rst_n":
        faults.append("rst_n is not the southmost pin of the west edge")
    grouped.update(west)

    # Clock at the southwest corner, west of every slice pin
    clock_layer = settings["pin_layers_south"][-1]
    if on_side("clk", "south", [clock_layer]):
        x = layout.pins["clk"]["x"]
        if not core[0] <= x <= core[0] + round(settings["south_pin_margin"] * layout.units):
            faults.append(f"clk is {(x - core[0]) / layout.units:.2f} um from the southwest core corner")
        south = [port for port in slices if layout.pins[port]["x"] is not None
                 and layout.pins[port]["y"] - die[1] <= reach]
        if any(layout.pins[port]["x"] <= x for port in south):
            faults.append("clk is not the westmost pin of the south edge")
    grouped.add("clk")

    others = [port for port, pin in layout.pins.items() if pin["use"] == "SIGNAL" and port not in grouped]
    if others:
        faults.append(f"ports outside the pin plan: {others[:10]}")
    checks.result("pins", faults, f"{len(grouped)} signal pins")


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Holds a portrait placement to its floorplan and scan targets.")
    parser.add_argument("--settings", nargs="+", required=True, help="settings files, later ones overriding")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan")
    parser.add_argument("--placement", required=True, help="DEF of the placement")
    parser.add_argument("--chains", required=True, help="chain file of the scan stitching")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        masters = base.read_lef(arguments.lef)
        floorplan = read_def(arguments.floorplan)
        placement = read_def(arguments.placement)
        row_height = round(masters[settings["tap_master"]].height * placement.units)
        missing = sorted({component["master"] for layout in (floorplan, placement)
                          for component in layout.components.values()} - set(masters))
        if missing:
            raise InputError(f"masters missing from the LEF files: {missing[:5]}")

        checks = base.Checks()
        core = core_of(floorplan, row_height)
        check_utilization(checks, floorplan, placement, masters, settings, core)
        check_outline(checks, floorplan, placement, settings, row_height,
                      (arguments.floorplan, arguments.placement))
        sram_boxes = check_macros(checks, placement, masters, settings, core)
        if not sram_boxes:
            raise InputError(f"no {settings['sram_master']} in the placement")
        base.check_keepouts(checks, placement, masters, settings, core, sram_boxes)
        check_density(checks, placement, masters, settings, core, sram_boxes)
        check_pins(checks, placement, masters, settings, core, sram_boxes)
        base.check_scan(checks, placement, masters, settings, arguments.chains)
        base.check_layers(checks, placement, settings)
    except (InputError, OSError, KeyError, ValueError, IndexError, TypeError, ZeroDivisionError) as error:
        print(f"ERROR {type(error).__name__}: {error}")
        print("0 passed, 1 failed")
        return 2

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
