#!/usr/bin/env python3
# ==============================================================================
# check_spares.py
# Spare-cell groups of a placed or routed layout
# ==============================================================================

import argparse
import re
import sys
import time
from collections import Counter, defaultdict, namedtuple

from check_floorplan import InputError, read_lef, read_settings

FLOP_GATES = {"dff": "icg", "dffcfg": "icgcfg"}
GATE_FLOPS = {"icg": "dff", "icgcfg": "dffcfg"}
GATE_CLOCKS = {"icg": "clk", "icgcfg": "cfg_clk"}
FLOP_CLOCKS = {"dff": "clk", "dffcfg": "cfg_clk"}
TIE_KINDS = ("tielo", "tiehi")
SPECIAL_KINDS = set(FLOP_GATES) | set(GATE_CLOCKS) | set(TIE_KINDS)
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
REPEATER = re.compile(r"(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"(INV|CKINV)")
ITEMS = ("groups", "fixed", "logic", "flops", "gates", "reach")
ROLES = ("logic", "flop", "open")


# ==============================================================================
# Settings
# ==============================================================================

class Plan:
    def __init__(self, paths):
        settings = {}
        for path in paths:
            settings.update(read_settings(path))
        missing = [name for name in ("spare_prefix", "spare_kinds", "spare_tie_low", "spare_tie_high",
                                     "spare_clock_gate", "spare_config_modules", "spare_reach")
                   if name not in settings]
        if missing:
            raise InputError(f"settings missing from {' '.join(paths)}: {' '.join(missing)}")

        listed = settings["spare_kinds"]
        if not isinstance(listed, list) or len(listed) % 3:
            raise InputError("spare_kinds is not a list of kind, master and count")
        self.counts = {}
        self.masters = {}
        for kind, master, count in zip(listed[0::3], listed[1::3], listed[2::3]):
            if not isinstance(count, float) or count < 1:
                raise InputError(f"spare_kinds gives {kind} the count {count}")
            self.counts[kind] = int(count)
            self.masters[kind] = master
        if "dff" not in self.masters:
            raise InputError("spare_kinds has no dff")
        self.kinds = list(self.counts)
        self.counts.update(tielo=1, tiehi=1)
        self.masters.update(tielo=settings["spare_tie_low"], tiehi=settings["spare_tie_high"],
                            icg=settings["spare_clock_gate"], icgcfg=settings["spare_clock_gate"],
                            dffcfg=self.masters["dff"])

        modules = settings["spare_config_modules"]
        self.config_modules = modules if isinstance(modules, list) else [modules]
        self.reach = float(settings["spare_reach"])
        self.prefix = str(settings["spare_prefix"])
        self.name = re.compile(re.escape(self.prefix) + r"(\d{3}_\d{3})_([a-z0-9]+)_(\d+)")


# ==============================================================================
# DEF
# ==============================================================================

class Layout:
    def __init__(self):
        self.units = None
        self.components = {}
        self.ports = {}
        self.nets = {}


def unescape(name):
    return name.replace("\\", "")


def read_component(layout, words):
    status, x, y, orient = "UNPLACED", 0, 0, "N"
    for word in ("PLACED", "FIXED", "COVER"):
        if word in words:
            place = words.index(word)
            status = word
            x, y, orient = int(words[place + 2]), int(words[place + 3]), words[place + 5]
    layout.components[unescape(words[1])] = (words[2], status, x, y, orient)


def read_port(layout, words):
    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
    layout.ports[unescape(words[1])] = direction


def read_net(layout, words):
    connections = []
    place = 2
    while place + 3 < len(words) and words[place] == "(":
        if words[place + 3] != ")":
            raise InputError(f"net {words[1]}: unread connection {' '.join(words[place:place + 4])}")
        connections.append((unescape(words[place + 1]), unescape(words[place + 2])))
        place += 4
    if place != len(words):
        raise InputError(f"net {words[1]}: unread text {' '.join(words[place:place + 4])}")
    layout.nets[unescape(words[1])] = connections


READERS = {"COMPONENTS": read_component, "PINS": read_port, "NETS": read_net}


def read_def(path):
    """Reads components, ports and nets. A net's wiring is skipped from its
    first '+' on, so a routed DEF reads as quickly as a placed one."""
    layout = Layout()
    sections = set()
    section = None
    statement = []
    skipping = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if skipping and ";" not in line:
                continue
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) > 3:
                    layout.units = float(words[3])
                elif words[0] in READERS and len(words) == 3 and words[2] == ";":
                    section = words[0]
                    sections.add(section)
                continue
            if words == ["END", section]:
                if statement or skipping:
                    raise InputError(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue
            if not statement and words[-1] == ";" and words.count(";") == 1 and words[0] == "-" \
                    and section == "COMPONENTS":
                read_component(layout, words[:-1])
                continue
            while words:
                if skipping:
                    if ";" not in words:
                        break
                    words = words[words.index(";"):]
                    skipping = False
                end = words.index(";") if ";" in words else len(words)
                part = words[:end]
                if section == "NETS" and "+" in part:
                    part = part[:part.index("+")]
                    skipping = True
                statement += part
                if end == len(words):
                    break
                if len(statement) < 2 or statement[0] != "-":
                    raise InputError(f"{path}:{number}: unread text in {section}: {' '.join(statement[:6])}")
                READERS[section](layout, statement)
                statement = []
                skipping = False
                words = words[end + 1:]
    if section is not None:
        raise InputError(f"{path}: ends inside {section}")
    for name in READERS:
        if name not in sections:
            raise InputError(f"{path}: no {name} section")
    if layout.units is None:
        raise InputError(f"{path}: no UNITS")
    return layout


# ==============================================================================
# Scan chains
# ==============================================================================

def read_chains(path):
    """Returns the chains (clock, scan_in port, flops in order) and each flop's
    chain and position."""
    chains = {}
    positions = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain" and len(words) == 7 and words[1].isdigit() and words[3].isdigit():
                chains[int(words[1])] = {"clock": words[2], "length": int(words[3]), "scan_in": words[5],
                                         "scan_out": words[6]}
            elif words[0] == "flop" and len(words) == 4 and words[1].isdigit() and words[2].isdigit():
                positions[words[3]] = (int(words[1]), int(words[2]))
            else:
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if not chains:
        raise InputError(f"{path}: no chains")
    for chain in chains.values():
        chain["flops"] = [None] * chain["length"]
    for flop, (index, position) in positions.items():
        if index not in chains or position >= chains[index]["length"] or chains[index]["flops"][position]:
            raise InputError(f"{path}: flop {flop} at position {position} of chain {index} does not fit the chain")
        chains[index]["flops"][position] = flop
    for index, chain in chains.items():
        if None in chain["flops"]:
            raise InputError(f"{path}: chain {index} lists fewer than its {chain['length']} flops")
    return chains, positions


# ==============================================================================
# Spares used by a fix
# ==============================================================================

UsedSpare = namedtuple("UsedSpare", "master x y role detail line")


class Used:
    """The fix's list: instance, master, origin in um, role and detail."""

    def __init__(self, path):
        self.path = path
        self.entries = {}
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if len(words) < 5:
                    raise InputError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
                name, master, x, y, role = words[:5]
                try:
                    x, y = float(x), float(y)
                except ValueError:
                    raise InputError(f"{path}:{number}: unparsed place: {line.strip()[:80]}")
                if role not in ROLES:
                    raise InputError(f"{path}:{number}: role {role} is none of {', '.join(ROLES)}")
                if name in self.entries:
                    raise InputError(f"{path}:{number}: {name} is listed twice")
                detail = " ".join(words[5:])
                if role == "flop" and not detail:
                    raise InputError(f"{path}:{number}: flop {name} names no register")
                self.entries[name] = UsedSpare(master, x, y, role, detail, number)

    def role(self, name):
        entry = self.entries.get(name)
        return entry.role if entry else None


def unlisted(used, name):
    """A note on the faults of a spare that the fix's list leaves out."""
    if used is None or name in used.entries:
        return ""
    return ", and the used list does not name it"


# ==============================================================================
# Connectivity
# ==============================================================================

class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.pin_net = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        unknown = sorted({master for master, *_ in layout.components.values()} - set(masters))
        if unknown:
            raise InputError(f"masters missing from the LEF files: {' '.join(unknown[:5])}")
        for net, connections in layout.nets.items():
            for component, pin in connections:
                if component == "PIN":
                    if pin not in layout.ports:
                        raise InputError(f"net {net} names the unknown port {pin}")
                    if layout.ports[pin] == "INPUT":
                        self.drivers[net].append((component, pin))
                    continue
                if component not in layout.components:
                    raise InputError(f"net {net} names the unknown component {component}")
                if pin not in self.pins(component):
                    raise InputError(f"net {net} names pin {pin}, which {self.master(component)} lacks")
                self.pin_net[(component, pin)] = net
                if self.pins(component)[pin]["direction"] == "OUTPUT":
                    self.drivers[net].append((component, pin))
                else:
                    self.loads[net].append((component, pin))

    def master(self, component):
        return self.layout.components[component][0]

    def pins(self, component):
        return self.masters[self.master(component)].pins

    def signal_pins(self, component, direction):
        return [pin for pin, data in self.pins(component).items()
                if data["direction"] == direction and data["use"] in ("SIGNAL", "CLOCK")]

    def repeater_input(self, component, pattern):
        """The input of a single-input cell whose master matches the pattern."""
        inputs = self.signal_pins(component, "INPUT")
        if len(inputs) == 1 and pattern.match(self.master(component)):
            return inputs[0]
        return None

    def trace(self, component, pin, follow):
        """Follows the net on a pin back to its source. follow(cell, pin) names
        the input to go on from, or None where the trace stops. Returns the
        source (component or 'PIN', pin) and, without one, the reason."""
        net = self.pin_net.get((component, pin))
        for _ in range(64):
            if net is None:
                return None, "is unconnected"
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, f"reaches net {net} with {len(drivers)} drivers"
            source, source_pin = drivers[0]
            if source == "PIN":
                return drivers[0], ""
            through = follow(source, source_pin)
            if through is None:
                return drivers[0], ""
            net = self.pin_net.get((source, through))
        return None, "runs through more than 64 cells"

    def through(self, pattern):
        return lambda component, pin: self.repeater_input(component, pattern)

    def static_fault(self, component, pin, port):
        """A static input must carry its port's level. The repair after the
        clock tree rebuilds such trees of inverter pairs, so inverters are
        passed and only their count must be even."""
        inverters = []

        def follow(cell, _):
            through = self.repeater_input(cell, REPEATER)
            if through and INVERTER.match(self.master(cell)):
                inverters.append(cell)
            return through
        source, reason = self.trace(component, pin, follow)
        if source != ("PIN", port):
            return f"{component} {pin} {describe(source, reason)}, not from port {port}"
        if len(inverters) % 2:
            return f"{component} {pin} is the inverse of port {port}, through {len(inverters)} inverters"
        return None

    def sinks(self, component, pin):
        """Pins reached from an output through buffers and inverters."""
        found = []
        pending = [self.pin_net.get((component, pin))]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            found += [("PIN", port) for name, port in self.layout.nets[net] if name == "PIN"]
            for load, load_pin in self.loads[net]:
                if self.repeater_input(load, REPEATER) == load_pin:
                    pending += [self.pin_net.get((load, output)) for output in self.signal_pins(load, "OUTPUT")]
                else:
                    found.append((load, load_pin))
        return found


def describe(source, reason):
    if source is None:
        return reason
    if source[0] == "PIN":
        return f"comes from port {source[1]}"
    return f"comes from {source[0]} {source[1]}"


# ==============================================================================
# Spare cells
# ==============================================================================

class Spares:
    def __init__(self, layout, plan):
        self.kind = {}
        self.group = {}
        self.unnamed = []
        self.groups = defaultdict(lambda: defaultdict(list))
        for name in layout.components:
            if not name.startswith(plan.prefix):
                continue
            match = plan.name.fullmatch(name)
            if not match:
                self.unnamed.append(name)
                continue
            group, kind = plan.prefix + match.group(1), match.group(2)
            self.kind[name] = kind
            self.group[name] = group
            self.groups[group][kind].append(name)

    def of_kind(self, *kinds):
        return sorted(name for name, kind in self.kind.items() if kind in kinds)

    def tie_net(self, netlist, group, kind):
        for tie in self.groups[group].get(kind, []):
            for pin in netlist.signal_pins(tie, "OUTPUT"):
                return netlist.pin_net.get((tie, pin))
        return None


class Result:
    def __init__(self):
        self.lines = []
        self.failed = []

    def add(self, lines):
        self.lines += lines
        print("\n".join(lines))

    def item(self, name, faults, note):
        if not faults:
            self.add([f"check-spares: {name}: PASS {note}"])
            return
        self.failed.append(name)
        lines = [f"check-spares: {name}: FAIL {len(faults)} faults, {note}"]
        lines += [f"  {fault}" for fault in faults[:20]]
        if len(faults) > 20:
            lines.append(f"  and {len(faults) - 20} more")
        self.add(lines)


# ==============================================================================
# Checks
# ==============================================================================

def check_groups(result, layout, plan, spares):
    faults = [f"{name} names no group and kind" for name in spares.unnamed]
    optional = Counter()
    for group, kinds in sorted(spares.groups.items()):
        for kind, cells in sorted(kinds.items()):
            if kind not in plan.masters:
                faults.append(f"{group} has {len(cells)} cells of the unknown kind {kind}")
                continue
            for name in cells:
                master = layout.components[name][0]
                if master != plan.masters[kind]:
                    faults.append(f"{name} is a {master}, not a {plan.masters[kind]}")
            if kind in plan.counts and len(cells) != plan.counts[kind]:
                faults.append(f"{group} has {len(cells)} {kind}, {plan.counts[kind]} planned")
            elif kind not in plan.counts:
                optional[kind] += 1
                if len(cells) > 1:
                    faults.append(f"{group} has {len(cells)} {kind}, at most 1 planned")
        for kind in plan.counts:
            if kind not in kinds:
                faults.append(f"{group} has no {kind}")
    if not spares.groups:
        faults.append(f"no spare groups (no component named {plan.prefix}<X>_<Y>_<kind>_<n>)")
    kinds = ", ".join(f"{kind} {count}" for kind, count in plan.counts.items())
    extra = ", ".join(f"{kind} in {optional[kind]}" for kind in ("icg", "icgcfg", "dffcfg"))
    result.item("groups", faults, f"{len(spares.groups)} groups of {kinds}; {extra} groups")


def check_fixed(result, layout, spares):
    cells = sorted(spares.kind) + spares.unnamed
    faults = [f"{name} is {layout.components[name][1]}, not FIXED" for name in cells
              if layout.components[name][1] != "FIXED"]
    result.item("fixed", faults, f"{len(cells)} spare cells")


def check_used(result, layout, spares, used):
    faults = []
    for name, entry in used.entries.items():
        if name not in layout.components:
            faults.append(f"{name} is not in the layout")
            continue
        kind = spares.kind.get(name)
        if kind is None:
            faults.append(f"{name} is no spare cell")
            continue
        master, _, x, y, _ = layout.components[name]
        if master != entry.master:
            faults.append(f"{name} is a {master} in the layout, not the listed {entry.master}")
        if abs(entry.x * layout.units - x) > 0.5 or abs(entry.y * layout.units - y) > 0.5:
            faults.append(f"{name} is at ({x / layout.units:.3f}, {y / layout.units:.3f}) um in the layout, "
                          f"not at the listed ({entry.x:.3f}, {entry.y:.3f})")

        # Role against kind
        if entry.role == "logic" and kind in SPECIAL_KINDS:
            faults.append(f"{name} is a spare {kind}, which cannot stand as patch logic")
        elif entry.role == "flop" and kind == "dffcfg":
            faults.append(f"{name} is a spare dffcfg on cfg_clk, where a clk patch register "
                          f"would be an unsynchronized crossing")
        elif entry.role == "flop" and kind != "dff":
            faults.append(f"{name} is a spare {kind}, not a spare dff")
        elif entry.role == "open" and kind == "icgcfg":
            faults.append(f"{name} gates cfg_clk, whose spare dffcfg flops no fix may use")
        elif entry.role == "open" and kind != "icg":
            faults.append(f"{name} is a spare {kind}, not a spare icg")
    roles = Counter(entry.role for entry in used.entries.values())
    result.item("used", faults, f"{len(used.entries)} spares in {used.path}: "
                                f"{roles['logic']} logic, {roles['flop']} flop, {roles['open']} open")


def used_logic_faults(layout, netlist, spares, name):
    """Patch logic takes its inputs from function nets or its own group's
    ties, and its output drives something."""
    faults = []
    group = spares.group[name]
    for pin in netlist.signal_pins(name, "INPUT"):
        net = netlist.pin_net.get((name, pin))
        drivers = netlist.drivers.get(net, [])
        if net is None:
            faults.append(f"{name} input {pin} is unconnected")
        elif len(drivers) != 1:
            faults.append(f"{name} input {pin} is on net {net} with {len(drivers)} drivers")
        elif spares.kind.get(drivers[0][0]) in TIE_KINDS and spares.group[drivers[0][0]] != group:
            faults.append(f"{name} input {pin} is on net {net}, a tie of {spares.group[drivers[0][0]]}, "
                          f"not of {group}")
    for pin in netlist.signal_pins(name, "OUTPUT"):
        net = netlist.pin_net.get((name, pin))
        if net is None or len(layout.nets[net]) < 2:
            faults.append(f"{name} output {pin} drives nothing, so the spare is still tied and open")
    return faults


def check_logic(result, layout, netlist, spares, used=None):
    faults = []
    logic = [name for name, kind in sorted(spares.kind.items()) if kind not in SPECIAL_KINDS]
    patched = 0
    for name in logic:
        group = spares.group[name]
        if used is not None and used.role(name) == "logic":
            patched += 1
            faults += used_logic_faults(layout, netlist, spares, name)
            continue
        for pin in netlist.signal_pins(name, "INPUT"):
            net = netlist.pin_net.get((name, pin))
            drivers = netlist.drivers.get(net, [])
            if net is None:
                faults.append(f"{name} input {pin} is unconnected{unlisted(used, name)}")
            elif len(drivers) != 1 or spares.group.get(drivers[0][0]) != group \
                    or spares.kind[drivers[0][0]] not in TIE_KINDS:
                faults.append(f"{name} input {pin} is on net {net}, not on a tie of {group}{unlisted(used, name)}")
        for pin in netlist.signal_pins(name, "OUTPUT"):
            net = netlist.pin_net.get((name, pin))
            if net is not None and len(layout.nets[net]) > 1:
                faults.append(f"{name} output {pin} is connected to net {net} "
                              f"({len(layout.nets[net]) - 1} other pins){unlisted(used, name)}")

    ties = spares.of_kind(*TIE_KINDS)
    for name in ties:
        group = spares.group[name]
        for pin in netlist.signal_pins(name, "OUTPUT"):
            net = netlist.pin_net.get((name, pin))
            for load, load_pin in (layout.nets[net] if net else []):
                if (load, load_pin) != (name, pin) and spares.group.get(load) != group:
                    where = f"port {load_pin}" if load == "PIN" else f"{load} {load_pin}"
                    faults.append(f"{name} output {pin} reaches {where}, outside {group}")
    if used is None:
        result.item("logic", faults, f"{len(logic)} logic spares tied and open, {len(ties)} tie cells")
    else:
        result.item("logic", faults, f"{len(logic) - patched} logic spares tied and open, "
                                     f"{patched} in patch logic, {len(ties)} tie cells")


def check_flops(result, netlist, spares, chains, positions, used=None):
    faults = []
    flops = spares.of_kind(*FLOP_GATES)
    registers = 0
    for name in flops:
        kind = spares.kind[name]
        group = spares.group[name]
        register = kind == "dff" and used is not None and used.role(name) == "flop"
        registers += register

        # D tied low, or from patch logic; SE on scan_en
        low = spares.tie_net(netlist, group, "tielo")
        net = netlist.pin_net.get((name, "D"))
        drivers = netlist.drivers.get(net, [])
        if register:
            if net is None:
                faults.append(f"{name} D is unconnected")
            elif len(drivers) != 1:
                faults.append(f"{name} D is on net {net} with {len(drivers)} drivers")
            elif spares.kind.get(drivers[0][0]) in TIE_KINDS:
                faults.append(f"{name} D is on tie net {net}, so the patch register holds a constant")
        elif net is None or net != low:
            faults.append(f"{name} D is on {net or 'no net'}, not on the tie-low net of {group}{unlisted(used, name)}")
        fault = netlist.static_fault(name, "SE", "scan_en")
        if fault:
            faults.append(fault)

        # Clock from a spare gate, opened for a patch register
        gate = FLOP_GATES[kind]
        source, reason = netlist.trace(name, "CLK", netlist.through(REPEATER))
        if source is None or spares.kind.get(source[0]) != gate or source[1] != "GCLK":
            faults.append(f"{name} CLK {describe(source, reason)}, not from a spare {gate} GCLK")
        elif register and used.role(source[0]) != "open":
            faults.append(f"{name} CLK comes from {source[0]} GCLK, which the used list does not name as open")

        # Place on its chain
        if name not in positions:
            faults.append(f"{name} is on no chain of the chain file")
            continue
        index, position = positions[name]
        chain = chains[index]
        if chain["clock"] != FLOP_CLOCKS[kind]:
            faults.append(f"{name} is on chain {index}, which shifts on {chain['clock']}")
        expected = ("PIN", chain["scan_in"]) if position == 0 else (chain["flops"][position - 1], "QN")
        source, reason = netlist.trace(name, "SI", netlist.through(REPEATER))
        if source != expected:
            previous = f"port {expected[1]}" if position == 0 else f"{expected[0]} QN"
            faults.append(f"{name} is off chain {index}: SI {describe(source, reason)}, not from {previous}")

        # A patch register's output feeds more than the chain
        if register:
            last = position == chain["length"] - 1
            following = ("PIN", chain["scan_out"]) if last else (chain["flops"][position + 1], "SI")
            if not [sink for sink in netlist.sinks(name, "QN") if sink != following]:
                faults.append(f"{name} QN drives nothing but its scan chain")
    counts = Counter(spares.kind[name] for name in flops)
    if used is None:
        result.item("flops", faults, f"{counts['dff']} dff and {counts['dffcfg']} dffcfg, "
                                     f"tied, clocked and on their chains")
    else:
        result.item("flops", faults, f"{counts['dff']} dff and {counts['dffcfg']} dffcfg, clocked and on "
                                     f"their chains, {registers} holding patch registers and the rest tied")


def check_gates(result, netlist, spares, used=None):
    faults = []
    gates = spares.of_kind(*GATE_CLOCKS)
    clocked = Counter()
    opened = 0
    for name in gates:
        kind = spares.kind[name]
        group = spares.group[name]
        net = netlist.pin_net.get((name, "ENA"))
        if kind == "icg" and used is not None and used.role(name) == "open":
            opened += 1
            high = spares.tie_net(netlist, group, "tiehi")
            if net is None or net != high:
                faults.append(f"{name} ENA is on {net or 'no net'}, not on the tie-high net of {group}")
        else:
            low = spares.tie_net(netlist, group, "tielo")
            if net is None or net != low:
                faults.append(f"{name} ENA is on {net or 'no net'}, not on the tie-low net of {group}"
                              f"{unlisted(used, name)}")
        fault = netlist.static_fault(name, "SE", "test_mode")
        if fault:
            faults.append(fault)
        clock = GATE_CLOCKS[kind]
        source, reason = netlist.trace(name, "CLK", netlist.through(REPEATER))
        if source != ("PIN", clock):
            faults.append(f"{name} CLK {describe(source, reason)}, not from port {clock}")

        # Its clock reaches spare flops alone
        flop = GATE_FLOPS[kind]
        for sink, pin in netlist.sinks(name, "GCLK"):
            if spares.kind.get(sink) == flop and pin == "CLK":
                clocked[name] += 1
            else:
                where = f"port {pin}" if sink == "PIN" else f"{sink} {pin}"
                faults.append(f"{name} GCLK reaches {where}, which is no spare {flop}")
        if not clocked[name]:
            faults.append(f"{name} GCLK clocks no spare {flop}")
    counts = Counter(spares.kind[name] for name in gates)
    note = f"{counts['icg']} icg and {counts['icgcfg']} icgcfg, clocking {sum(clocked.values())} spare flops"
    if used is not None:
        note += f", {opened} opened and the rest shut"
    result.item("gates", faults, note)


# ==============================================================================
# Reach
# ==============================================================================

def centre(layout, masters, name):
    master, _, x, y, orient = layout.components[name]
    width, height = masters[master].width, masters[master].height
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / layout.units + width / 2, y / layout.units + height / 2


class Index:
    """Points by square of a quarter of the reach. Each square keeps the points
    within reach of any part of it, the nearest to its centre first."""

    def __init__(self, points, reach):
        self.reach = reach
        self.size = reach / 4
        self.points = points
        self.squares = defaultdict(list)
        self.candidates = {}
        for x, y in points:
            self.squares[(int(x // self.size), int(y // self.size))].append((x, y))

    def near(self, column, row):
        low_x, low_y = column * self.size, row * self.size
        high_x, high_y = low_x + self.size, low_y + self.size
        middle_x, middle_y = low_x + self.size / 2, low_y + self.size / 2
        found = []
        for step_x in range(-4, 5):
            for step_y in range(-4, 5):
                for x, y in self.squares.get((column + step_x, row + step_y), []):
                    if max(low_x - x, 0, x - high_x) + max(low_y - y, 0, y - high_y) <= self.reach:
                        found.append((abs(x - middle_x) + abs(y - middle_y), x, y))
        return [(x, y) for _, x, y in sorted(found)]

    def nearest(self, x, y, bound):
        """The distance to some point within bound, else to the nearest point."""
        square = (int(x // self.size), int(y // self.size))
        if square not in self.candidates:
            self.candidates[square] = self.near(*square)
        best = float("inf")
        for point_x, point_y in self.candidates[square]:
            distance = abs(x - point_x) + abs(y - point_y)
            if distance <= bound:
                return distance
            best = min(best, distance)
        if best > self.reach:
            best = min((abs(x - point_x) + abs(y - point_y) for point_x, point_y in self.points), default=best)
        return best


def clock_port(netlist, name):
    """The port that clocks a register, through buffers, inverters and clock gates."""
    def follow(component, pin):
        if pin == "GCLK":
            return "CLK"
        return netlist.repeater_input(component, REPEATER)
    source, _ = netlist.trace(name, "CLK", follow)
    return source[1] if source and source[0] == "PIN" else None


def check_reach(result, layout, netlist, masters, plan, spares):
    faults = []
    functional = [name for name, (master, *_) in layout.components.items()
                  if name not in spares.kind and name not in spares.unnamed and not PHYSICAL.match(master)
                  and not masters[master].kind.startswith("BLOCK")]
    centres = [centre(layout, masters, name) for name in functional]
    table = [f"{'Kind':<8} {'Spares':>6} {'Worst um':>9} {'Beyond':>7}  Cell"]
    worst_of = {}
    for kind in plan.kinds:
        index = Index([centre(layout, masters, name) for name in spares.of_kind(kind)], plan.reach)
        if not index.points:
            faults.append(f"no spare {kind} to reach")
            table.append(f"{kind:<8} {0:>6} {'-':>9} {len(functional):>7}")
            continue
        worst, worst_cell, beyond = -1.0, "", 0
        for name, (x, y) in zip(functional, centres):
            # A cell with a spare nearer than the worst so far and within
            # reach is passed at the first such spare.
            distance = index.nearest(x, y, min(worst, plan.reach))
            if distance > plan.reach:
                beyond += 1
            if distance > worst:
                worst, worst_cell = distance, name
        if beyond:
            faults.append(f"{beyond} cells beyond {plan.reach:g} um of a spare {kind}, "
                          f"the farthest {worst_cell} at {worst:.1f} um")
        worst_of[kind] = worst
        table.append(f"{kind:<8} {len(index.points):>6} {worst:>9.1f} {beyond:>7}  {worst_cell}")

    # Configuration registers judged by their centroid
    index = Index([centre(layout, masters, name) for name in spares.of_kind("dffcfg")], plan.reach)
    registers = [name for name in functional if "CLK" in netlist.pins(name) and "GCLK" not in netlist.pins(name)]
    for module in plan.config_modules:
        found = [name for name in registers if name.startswith((module + ".", module + "/"))
                 and clock_port(netlist, name) == "cfg_clk"]
        if not found:
            faults.append(f"no cfg_clk registers found in {module}")
            continue
        points = [centre(layout, masters, name) for name in found]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        distance = index.nearest(x, y, 0.0)
        if not index.points:
            faults.append(f"no spare dffcfg to reach the cfg_clk registers of {module}")
        elif distance > plan.reach:
            faults.append(f"the centroid of the {len(found)} cfg_clk registers of {module} is "
                          f"{distance:.1f} um from a spare dffcfg, beyond {plan.reach:g} um")
        worst_of["dffcfg"] = max(worst_of.get("dffcfg", 0.0), distance)
        table.append(f"{'dffcfg':<8} {len(index.points):>6} {distance:>9.1f} {int(distance > plan.reach):>7}  "
                     f"centroid of {len(found)} cfg_clk registers of {module}")
    result.add(table)
    farthest = max(worst_of, key=worst_of.get, default=None)
    note = f"{len(functional)} function cells, reach {plan.reach:g} um"
    if farthest:
        note += f", farthest {worst_of[farthest]:.1f} um from a {farthest}"
    result.item("reach", faults, note)


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Holds a layout's spare cells to the spare-cell plan.")
    parser.add_argument("layout", help="placed or routed DEF")
    parser.add_argument("--chains", required=True, help="scan chain file of the same layout")
    parser.add_argument("--settings", nargs="+", required=True, help="layout settings, later files overriding")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--used", help="a fix's list of the spares that it uses")
    parser.add_argument("--report", help="file for the result")
    args = parser.parse_args()
    start = time.time()
    items = ITEMS + ("used",) if args.used else ITEMS

    result = Result()
    try:
        plan = Plan(args.settings)
        masters = read_lef(args.lef)
        layout = read_def(args.layout)
        chains, positions = read_chains(args.chains)
        netlist = Netlist(layout, masters)
        spares = Spares(layout, plan)
        used = Used(args.used) if args.used else None
        for name, data in masters.items():
            if name in plan.masters.values() and not data.pins:
                raise InputError(f"{name} has no pins in the LEF files")
        result.add([f"check-spares: read {args.layout} ({len(layout.components)} components, "
                    f"{len(layout.nets)} nets) and {args.chains} ({len(positions)} flops in {len(chains)} chains)"])
        check_groups(result, layout, plan, spares)
        check_fixed(result, layout, spares)
        if used is not None:
            check_used(result, layout, spares, used)
        check_logic(result, layout, netlist, spares, used)
        check_flops(result, netlist, spares, chains, positions, used)
        check_gates(result, netlist, spares, used)
        check_reach(result, layout, netlist, masters, plan, spares)
        seconds = time.time() - start
        if result.failed:
            result.add([f"check-spares: FAIL {len(result.failed)} of {len(items)} items "
                        f"({', '.join(result.failed)}), {seconds:.1f} s"])
        else:
            result.add([f"check-spares: PASS {len(items)} items, {len(spares.groups)} groups, {seconds:.1f} s"])
    except (InputError, OSError) as error:
        result.failed.append("inputs")
        result.add([f"check-spares: FAIL cannot read the inputs: {error}"])
    except (KeyError, ValueError, IndexError) as error:
        result.failed.append("inputs")
        result.add([f"check-spares: FAIL stopped on an unexpected input: {type(error).__name__}: {error}"])

    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(result.lines) + "\n")
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
