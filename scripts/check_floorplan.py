#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py
# Floorplan, pin, scan and layer targets of the placement
# ==============================================================================

import argparse
import fnmatch
import re
import sys
from collections import defaultdict


class InputError(Exception):
    pass


# ==============================================================================
# Settings
# ==============================================================================

def read_settings(path):
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split(";#")[0].strip()
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"set\s+(\w+)\s+(.+)", line)
            if not match:
                raise InputError(f"{path}:{number}: not a plain setting: {line}")
            name, value = match.groups()
            if value.startswith("{") and value.endswith("}"):
                settings[name] = [convert(word) for word in value[1:-1].split()]
            else:
                settings[name] = convert(value)
    return settings


def convert(word):
    try:
        return float(word) if re.fullmatch(r"-?[0-9.]+(e-?[0-9]+)?", word) else word
    except ValueError:
        return word


# ==============================================================================
# LEF
# ==============================================================================

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "PIN":
                    pin = {"direction": "", "use": "SIGNAL", "rects": []}
                    master.pins[words[1]] = pin
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is not None and words[0] == "LAYER":
                    layer = words[1]
                elif pin is not None and words[0] == "RECT":
                    pin["rects"].append((layer, *[float(value) for value in words[1:5]]))
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] in master.pins:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    return masters


# ==============================================================================
# DEF
# ==============================================================================

class Layout:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_layers = defaultdict(set)
        self.special_wires = []
        self.tracks_y = {}


def unescape(name):
    return name.replace("\\", "")


def statements(tokens, start):
    """Yields the statements of a section, each a list of tokens, up to END."""
    statement = []
    index = start
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and not statement:
            return
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
        index += 1
    raise InputError("a DEF section has no END")


def points(words):
    values = []
    index = 0
    while index < len(words):
        if words[index] == "(":
            values.append(words[index + 1:index + 3])
            index += 4
        else:
            index += 1
    return values


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    tokens = text.replace(";", " ; ").split()
    layout = Layout()
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "UNITS":
            layout.units = float(tokens[index + 3])
        elif token == "DIEAREA":
            x0, y0, x1, y1 = (int(value) for value in
                              (tokens[index + 2], tokens[index + 3], tokens[index + 6], tokens[index + 7]))
            layout.die = (x0, y0, x1, y1)
        elif token == "TRACKS" and tokens[index + 1] == "Y":
            words = tokens[index:tokens.index(";", index)]
            layer = words[words.index("LAYER") + 1]
            layout.tracks_y.setdefault(layer, (int(words[2]), int(words[6])))
        elif token == "ROW":
            words = tokens[index:tokens.index(";", index)]
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            layout.rows.append((x, y, x + count * step))
        elif token in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and tokens[index + 2] == ";":
            start = index + 3
            reader = {"COMPONENTS": read_component, "PINS": read_pin,
                      "NETS": read_net, "SPECIALNETS": read_special_net}[token]
            for statement in statements(tokens, start):
                if not statement or statement[0] != "-":
                    raise InputError(f"{path}: unexpected text in {token}: {' '.join(statement[:8])}")
                reader(layout, statement)
            index = tokens.index("END", start)
            while tokens[index + 1] != token:
                index = tokens.index("END", index + 1)
        index += 1
    if layout.die is None or not layout.components:
        raise InputError(f"{path}: no die area or no components")
    return layout


def read_component(layout, words):
    name, master = unescape(words[1]), words[2]
    status, x, y, orient = "UNPLACED", 0, 0, "N"
    for place, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[place - 1] == "+":
            status = word
            x, y, orient = int(words[place + 2]), int(words[place + 3]), words[place + 5]
    layout.components[name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}


def read_pin(layout, words):
    name = unescape(words[1])
    pin = {"net": None, "direction": "", "use": "SIGNAL", "layer": None, "rect": None, "x": None, "y": None}
    for place, word in enumerate(words):
        following = words[place + 1] if place + 1 < len(words) else ""
        if word == "NET":
            pin["net"] = unescape(following)
        elif word == "DIRECTION":
            pin["direction"] = following
        elif word == "USE":
            pin["use"] = following
        elif word == "LAYER" and pin["layer"] is None:
            pin["layer"] = following
            corners = points(words[place + 2:place + 10])
            pin["rect"] = tuple(int(value) for corner in corners for value in corner)
        elif word in ("PLACED", "FIXED") and words[place - 1] == "+":
            pin["x"], pin["y"] = int(words[place + 2]), int(words[place + 3])
    layout.pins[name] = pin


def read_net(layout, words):
    name = unescape(words[1])
    connections = []
    place = 2
    while place < len(words) and words[place] == "(":
        connections.append((unescape(words[place + 1]), words[place + 2]))
        place += 4
    layout.nets[name] = connections
    for place, word in enumerate(words):
        if word in ("ROUTED", "FIXED", "COVER", "NEW") and place + 1 < len(words):
            layout.net_layers[words[place + 1]].add(name)


def read_special_net(layout, words):
    for place, word in enumerate(words):
        if word not in ("ROUTED", "FIXED", "COVER", "NEW"):
            continue
        layer = words[place + 1]
        shape = ""
        end = place + 2
        while end < len(words) and words[end] not in ("NEW", ";"):
            if words[end] == "SHAPE":
                shape = words[end + 1]
            end += 1
        segment = words[place:end]
        is_via = bool(segment) and segment[-1] not in (")", "*") and len(points(segment)) == 1
        if not is_via:
            layout.special_wires.append((words[1], layer, shape))


# ==============================================================================
# Geometry
# ==============================================================================

def box_of(layout, masters, name):
    component = layout.components[name]
    master = masters[component["master"]]
    width = round(master.width * layout.units)
    height = round(master.height * layout.units)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def core_box(layout):
    if not layout.rows:
        raise InputError("the layout has no rows")
    return (min(row[0] for row in layout.rows), min(row[1] for row in layout.rows),
            max(row[2] for row in layout.rows), max(row[1] for row in layout.rows))


# ==============================================================================
# Checks
# ==============================================================================

class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, faults, note=""):
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {len(faults)} faults")
            for fault in faults[:20]:
                print(f"  {fault}")
        else:
            self.passed += 1
            print(f"PASS {name}{': ' + note if note else ''}")


def check_utilization(checks, layout, masters, settings, row_height):
    core = core_box(layout)
    core = (core[0], core[1], core[2], core[3] + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0
    for name, component in layout.components.items():
        box = box_of(layout, masters, name)
        area += (box[2] - box[0]) * (box[3] - box[1])
    utilization = area / core_area
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    faults = []
    if abs(utilization - settings["core_utilization"]) > 0.01:
        faults.append(f"utilization at the floorplan {100 * utilization:.1f}%, "
                      f"planned {100 * settings['core_utilization']:.0f}%")
    if abs(aspect / settings["core_aspect"] - 1) > 0.01:
        faults.append(f"core aspect {aspect:.3f}, planned {settings['core_aspect']}")
    checks.result("utilization", faults,
                  f"{100 * utilization:.1f}% of a {(core[2] - core[0]) / layout.units:.2f} x "
                  f"{(core[3] - core[1]) / layout.units:.2f} um core")
    return core


def check_macros(checks, layout, masters, settings, core):
    faults = []
    sram = masters[settings["sram_master"]]
    width = round(sram.width * layout.units)
    height = round(sram.height * layout.units)
    columns = int(settings["sram_columns"])
    rows = int(settings["sram_rows"])
    orientations = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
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

    # Column x from the first row, then each slice against its row and column
    column_x = []
    x = core[0]
    for column in range(columns):
        column_x.append(x)
        x += width
        if settings["channel_after_column"][column]:
            x += round(settings["channel_width"] * layout.units)
    # Rows stack from the south core edge, each raised onto the pin layer's
    # track grid and kept the wide-metal spacing above the one below
    pin_layer = settings["sram_pin_layer"]
    if pin_layer not in layout.tracks_y:
        raise InputError(f"the layout has no {pin_layer} tracks")
    track_offset, track_pitch = layout.tracks_y[pin_layer]
    pin_y = [(rect[2] + rect[4]) / 2 for pin in sram.pins.values() if pin["use"] == "SIGNAL"
             for rect in pin["rects"] if rect[0] == pin_layer]
    if not pin_y:
        raise InputError(f"{settings['sram_master']} has no signal pin on {pin_layer}")
    pin_phase = round(min(pin_y) * layout.units)
    phase = track_offset - pin_phase
    spacing = round(settings["sram_row_spacing"] * layout.units)
    row_y = []
    y = core[1]
    for row in range(rows):
        y = phase + -(-(y - phase) // track_pitch) * track_pitch
        row_y.append(y)
        y += height + spacing
    for slice_index, (name, component) in sorted(placed.items()):
        row, column = divmod(slice_index, columns)
        wanted = (column_x[column], row_y[row])
        if (component["x"], component["y"]) != wanted:
            faults.append(f"{name} at ({component['x']}, {component['y']}), row {row} column {column} "
                          f"is at {wanted}")
        orient = orientations[settings["sram_orientations"][column]]
        if component["orient"] != orient:
            faults.append(f"{name} has orientation {component['orient']}, column {column} wants {orient}")
        if component["status"] not in ("FIXED", "COVER"):
            faults.append(f"{name} is {component['status']}, not fixed")

    # Pins face a channel of at least the least width
    pin_x = [rect[1] for pin in sram.pins.values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
    pins_west = sum(pin_x) / len(pin_x) < sram.width / 2
    boxes = {name: box_of(layout, masters, name) for name, _ in placed.values()}
    least = round(settings["channel_min_width"] * layout.units)
    for name, box in boxes.items():
        facing_west = pins_west != (layout.components[name]["orient"] in ("FN", "S"))
        gap_low, gap_high = (box[0] - least, box[0]) if facing_west else (box[2], box[2] + least)
        probe = (gap_low, box[1], gap_high, box[3])
        blocked = [other for other, other_box in boxes.items() if other != name and overlaps(probe, other_box)]
        if blocked or gap_low < core[0] or gap_high > core[2]:
            faults.append(f"{name} faces {'west' if facing_west else 'east'} into less than "
                          f"{settings['channel_min_width']} um of channel")
    checks.result("macros", faults, f"{len(placed)} SRAMs in {rows} rows and {columns} columns")
    return boxes


def check_keepouts(checks, layout, masters, settings, core, sram_boxes):
    faults = []
    halo = round(settings["macro_halo"] * layout.units)
    grown = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in sram_boxes.values()]
    for name, component in layout.components.items():
        if component["master"] == settings["sram_master"] or component["status"] == "UNPLACED":
            continue
        box = box_of(layout, masters, name)
        if any(overlaps(box, keepout) for keepout in grown):
            faults.append(f"{name} lies within {settings['macro_halo']} um of an SRAM")
    least = settings["row_min_width"] * layout.units
    for x0, y, x1 in layout.rows:
        if x1 - x0 < least:
            faults.append(f"row at ({x0}, {y}) is {(x1 - x0) / layout.units:.2f} um wide")
    field_top = max(box[3] for box in sram_boxes.values())
    band = (core[3] - field_top) / layout.units
    if band < settings["tap_band_min_height"]:
        faults.append(f"{band:.2f} um of rows above the SRAMs, {settings['tap_band_min_height']} planned")
    checks.result("keepouts", faults, f"{band:.2f} um above the SRAM field")


def lane_band_density(layout, masters, settings, core):
    west = core[2] - round(settings["lane_band_width"] * layout.units)
    area = 0
    for name, component in layout.components.items():
        if component["master"] == settings["sram_master"] or component["status"] == "UNPLACED":
            continue
        box = box_of(layout, masters, name)
        if west <= (box[0] + box[2]) / 2 < core[2]:
            area += (box[2] - box[0]) * (box[3] - box[1])
    return area / ((core[2] - west) * (core[3] - core[1]))


def check_density(checks, layout, masters, settings, core):
    density = lane_band_density(layout, masters, settings, core)
    faults = []
    if density > settings["lane_band_density"]:
        faults.append(f"lane band {100 * density:.1f}% full, limit {100 * settings['lane_band_density']:.0f}%")
    checks.result("lane band", faults, f"{100 * density:.1f}% full")


def bus(layout, name):
    bits = {}
    for port in layout.pins:
        match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", port)
        if match:
            bits[int(match.group(1))] = port
    if not bits:
        raise InputError(f"no port {name}")
    return [bits[index] for index in sorted(bits)]


def check_pins(checks, layout, settings, core, sram_boxes):
    faults = []
    die = layout.die
    reach = layout.units

    def on_side(port, side, layers):
        pin = layout.pins[port]
        if pin["x"] is None:
            faults.append(f"{port} has no pin")
            return False
        position = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1]}[side]
        if position > reach:
            faults.append(f"{port} is not on the {side} edge")
            return False
        if pin["layer"] not in layers:
            faults.append(f"{port} is on {pin['layer']}, the {side} edge takes {' and '.join(layers)}")
        return True

    def in_order(ports, axis):
        values = [layout.pins[port][axis] for port in ports if layout.pins[port][axis] is not None]
        for first, second, port in zip(values, values[1:], ports[1:]):
            if second <= first:
                faults.append(f"{port} is out of order")
                return

    grouped = set()

    # Slices on the west edge, level with their SRAM rows
    slices = bus(layout, "slice_data")
    count = int(settings["sram_rows"] * settings["sram_columns"])
    width = len(slices) // count
    for port in slices:
        on_side(port, "west", settings["pin_layers_side"])
    in_order(slices, "y")
    srams = {int(re.search(r"g_slice\[(\d+)\]", name).group(1)): box for name, box in sram_boxes.items()}
    for index, port in enumerate(slices):
        box = srams.get(index // width)
        y = layout.pins[port]["y"]
        if box and y is not None and not box[1] <= y <= box[3]:
            faults.append(f"{port} is not level with the SRAM of slice {index // width}")
    grouped.update(slices)

    # Lanes on the east edge, in lane order, each in its own band
    valid = bus(layout, "lane_valid")
    data = bus(layout, "lane_data")
    lanes = len(valid)
    width = len(data) // lanes
    order = bus(layout, "lane_frame_count") + ["lane_frame_start"]
    band = (core[3] - core[1]) / lanes
    for lane in range(lanes):
        ports = data[lane * width:(lane + 1) * width] + [valid[lane]]
        for port in ports:
            y = layout.pins[port]["y"]
            if y is not None and not core[1] + lane * band <= y <= core[1] + (lane + 1) * band:
                faults.append(f"{port} is outside the band of lane {lane}")
        order += ports
    for port in order:
        on_side(port, "east", settings["pin_layers_side"])
    in_order(order, "y")
    grouped.update(order)

    # Clock at the southwest corner, then the reset, then the rest of the south edge
    south = ["clk", "rst_n", "sysref", "cfg_clk", "cfg_rst_n", "test_mode", "scan_en"]
    south += [port for port in layout.pins if port.startswith(("cfg_in_", "cfg_out_", "scan_in", "scan_out"))]
    for port in south:
        on_side(port, "south", settings["pin_layers_south"])
    placed = sorted((layout.pins[port]["x"], port) for port in south if layout.pins[port]["x"] is not None)
    if [port for _, port in placed[:2]] != ["clk", "rst_n"]:
        faults.append(f"the westmost south pins are {[port for _, port in placed[:2]]}, not clk and rst_n")
    grouped.update(south)

    others = [port for port, pin in layout.pins.items() if pin["use"] == "SIGNAL" and port not in grouped]
    if others:
        faults.append(f"ports outside the pin plan: {others[:10]}")
    checks.result("pins", faults, f"{len(grouped)} signal pins")


# ==============================================================================
# Scan chains
# ==============================================================================

class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.pin_net = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_net = {}
        for net, connections in layout.nets.items():
            for component, pin in connections:
                if component == "PIN":
                    self.port_net[pin] = net
                    if layout.pins[pin]["direction"] == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                self.pin_net[(component, pin)] = net
                if self.direction(component, pin) == "OUTPUT":
                    self.driver[net] = (component, pin)
                else:
                    self.loads[net].append((component, pin))

    def master(self, component):
        return self.layout.components[component]["master"]

    def direction(self, component, pin):
        return self.masters[self.master(component)].pins[pin]["direction"]

    def single_input(self, component):
        master = self.masters[self.master(component)]
        inputs = [pin for pin, data in master.pins.items()
                  if data["direction"] == "INPUT" and data["use"] == "SIGNAL"]
        return inputs[0] if len(inputs) == 1 else None

    def is_repeater(self, component):
        return re.match(r"(BUF|HB|INV|CKINV)", self.master(component)) is not None

    def clock_root(self, component):
        net = self.pin_net.get((component, "CLK"))
        for _ in range(32):
            if net is None or net not in self.driver:
                return None
            source, pin = self.driver[net]
            if source == "PIN":
                return pin
            if self.master(source).startswith("ICG"):
                net = self.pin_net.get((source, "CLK"))
            elif self.single_input(source):
                net = self.pin_net.get((source, self.single_input(source)))
            else:
                return None
        return None

    def takes_other_clock(self, flop):
        root = self.clock_root(flop)
        pending = [self.pin_net.get((flop, "D"))]
        seen = set()
        for _ in range(6):
            following = []
            for net in pending:
                if net is None or net in seen or net not in self.driver:
                    continue
                seen.add(net)
                source, _ = self.driver[net]
                if source == "PIN":
                    continue
                master = self.masters[self.master(source)]
                if master.kind.startswith("BLOCK"):
                    continue
                pins = master.pins
                if "CLK" in pins:
                    if self.clock_root(source) != root:
                        return True
                    continue
                following += [self.pin_net.get((source, pin)) for pin, data in pins.items()
                              if data["direction"] == "INPUT" and data["use"] == "SIGNAL"]
            pending = following
        return False

    def reached(self, net):
        """Pins and ports reached from a net through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for component, pin in self.layout.nets.get(net, []):
                if component == "PIN":
                    if self.layout.pins[pin]["direction"] == "OUTPUT":
                        found.append(("PIN", pin, inversions))
                    continue
                if self.direction(component, pin) == "OUTPUT":
                    continue
                if self.is_repeater(component) and not self.master(component).startswith(("SDF", "DFF")):
                    output = self.pin_net.get((component, "Y"))
                    if output:
                        extra = 1 if "INV" in self.master(component) else 0
                        pending.append((output, inversions + extra))
                else:
                    found.append((component, pin, inversions))
        return found


def check_scan(checks, layout, masters, settings, chain_file):
    faults = []
    netlist = Netlist(layout, masters)
    sequential = [name for name, component in layout.components.items()
                  if "CLK" in masters[component["master"]].pins and not component["master"].startswith("ICG")]
    scan = [name for name in sequential if layout.components[name]["master"].startswith("SDFH")]
    for name in sequential:
        master = layout.components[name]["master"]
        if not master.startswith("SDFH") and not fnmatch.fnmatch(master, settings["sync_flop_pattern"]):
            faults.append(f"{name} ({master}) is neither a scan flop nor a reset synchronizer")

    # Follow each chain from scan_in to scan_out
    chains = []
    parities = []
    on_chain = {}
    count = len(bus(layout, "scan_in"))
    for index in range(count):
        order = []
        inversions = 0
        net = netlist.port_net.get(f"scan_in[{index}]")
        ended = False
        for _ in range(len(scan) + 1):
            if net is None:
                faults.append(f"chain {index} stops after {len(order)} flops")
                break
            reached = netlist.reached(net)
            ends = [item[2] for item in reached if item[:2] == ("PIN", f"scan_out[{index}]")]
            if ends:
                inversions += ends[0]
                ended = True
                break
            shifts = [item for item in reached if item[1] == "SI"]
            if len(shifts) != 1:
                faults.append(f"chain {index} reaches {len(shifts)} scan inputs after {len(order)} flops")
                break
            flop = shifts[0][0]
            inversions += shifts[0][2] + 1
            if flop in on_chain:
                faults.append(f"{flop} is on chains {on_chain[flop]} and {index}")
                break
            on_chain[flop] = index
            order.append(flop)
            net = netlist.pin_net.get((flop, "QN"))
        if not ended:
            faults.append(f"chain {index} does not reach scan_out[{index}]")
        chains.append(order)
        parities.append(inversions % 2)

    missing = [name for name in scan if name not in on_chain]
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")

    # One clock a chain, the planned count on each clock, even lengths
    counts = defaultdict(list)
    for index, order in enumerate(chains):
        roots = {netlist.clock_root(flop) for flop in order}
        if len(roots) != 1:
            faults.append(f"chain {index} runs on clocks {sorted(str(root) for root in roots)}")
            continue
        counts[roots.pop()].append(len(order))
    for clock, number in ((settings["scan_clock_main"], settings["scan_chains_main"]),
                          (settings["scan_clock_config"], settings["scan_chains_config"])):
        lengths = counts.get(clock, [])
        if len(lengths) != int(number):
            faults.append(f"{len(lengths)} chains on {clock}, {int(number)} planned")
        elif max(lengths) - min(lengths) > 1:
            faults.append(f"chains on {clock} run from {min(lengths)} to {max(lengths)} flops")

    # No chain ends on a flop whose data cone reaches another clock, as the first
    # stage of a synchronizer does
    for index, order in enumerate(chains):
        if order and netlist.takes_other_clock(order[-1]):
            faults.append(f"chain {index} ends on {order[-1]}, which takes data across clocks")

    # Every scan enable on scan_en
    enabled = {item[0] for item in netlist.reached(netlist.port_net.get("scan_en")) if item[1] == "SE"}
    unenabled = [name for name in scan if name not in enabled]
    if unenabled:
        faults.append(f"{len(unenabled)} scan enables off scan_en, such as {unenabled[0]}")

    # The chain file that the shift simulation reads
    if chain_file:
        recorded = defaultdict(list)
        recorded_parity = {}
        with open(chain_file) as handle:
            for line in handle:
                words = line.split()
                if words and words[0] == "flop":
                    recorded[int(words[1])].append(words[3])
                elif words and words[0] == "chain":
                    recorded_parity[int(words[1])] = int(words[4])
        for index, order in enumerate(chains):
            if recorded.get(index) != order:
                faults.append(f"chain {index} differs from {chain_file}")
            if recorded_parity.get(index) != parities[index]:
                faults.append(f"chain {index} inverts {parities[index]} times modulo 2, {chain_file} says "
                              f"{recorded_parity.get(index)}")

    lengths = ", ".join(f"{clock}: {len(sizes)} of {min(sizes)} to {max(sizes)}" for clock, sizes in counts.items())
    checks.result("scan", faults, f"{len(on_chain)} flops in {len(chains)} chains ({lengths})")


# ==============================================================================
# Layers
# ==============================================================================

def layer_number(name):
    match = re.fullmatch(r"M(\d+)", str(name))
    if not match:
        raise InputError(f"{name} is not a metal layer")
    return int(match.group(1))


def check_layers(checks, layout, settings):
    faults = []
    low, high = (layer_number(layer) for layer in settings["signal_layer_limit"])
    first, last = (layer_number(layer) for layer in settings["signal_layers"])
    if not low <= first <= last <= high:
        faults.append(f"signal layers {settings['signal_layers']} reach outside {settings['signal_layer_limit']}")
    for layer, nets in layout.net_layers.items():
        if not low <= layer_number(layer) <= high:
            faults.append(f"{len(nets)} signal nets routed on {layer}")
    for port, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != settings["supply_pin_layer"]:
                faults.append(f"supply pin {port} is on {pin['layer']}")
        elif pin["layer"] is None or not low <= layer_number(pin["layer"]) <= high:
            faults.append(f"pin {port} is on {pin['layer']}")
    supply_layers = {"M1", "M2", settings["strap_layer"]}
    for net, layer, shape in layout.special_wires:
        if shape != "DRCFILL" and layer not in supply_layers:
            faults.append(f"{net} has a {shape.lower() or 'wire'} on {layer}")
    checks.result("layers", sorted(set(faults)),
                  f"signals {'-'.join(settings['signal_layers'])}, supply on M1, M2 and {settings['strap_layer']}")


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Holds a placement to the floorplan and scan targets.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan")
    parser.add_argument("--placement", required=True, help="DEF of the placement")
    parser.add_argument("--chains", help="chain file of the scan stitching")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        masters = read_lef(arguments.lef)
        floorplan = read_def(arguments.floorplan)
        placement = read_def(arguments.placement)
        site = masters[settings["tap_master"]]
        row_height = round(site.height * placement.units)
        missing = sorted({component["master"] for layout in (floorplan, placement)
                          for component in layout.components.values()} - set(masters))
        if missing:
            raise InputError(f"masters missing from the LEF files: {missing[:5]}")

        checks = Checks()
        core = check_utilization(checks, floorplan, masters, settings, row_height)
        sram_boxes = check_macros(checks, placement, masters, settings, core)
        check_keepouts(checks, placement, masters, settings, core, sram_boxes)
        check_density(checks, placement, masters, settings, core)
        check_pins(checks, placement, settings, core, sram_boxes)
        check_scan(checks, placement, masters, settings, arguments.chains)
        check_layers(checks, placement, settings)
    except (InputError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"ERROR {type(error).__name__}: {error}")
        print("0 passed, 1 failed")
        return 2

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
