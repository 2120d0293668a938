#!/usr/bin/env python3
# ==============================================================================
# delay_cells.py
# Delay cells of a final netlist, by the sink they pad
# ==============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

DELAY_CELL = re.compile(r"^HB([1-4])xp67_ASAP7_75t_(R|L|SL)$")
DELAY_LIKE = re.compile(r"^HB\w*$")
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = re.compile(r"^(SDF[HL]|DFF|ASYNC_DFF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
SRAM_PINS = {
    "wdata_in": "sram_data",
    "raddr_in": "sram_control",
    "waddr_in": "sram_control",
    "wen_in": "sram_control",
    "ren_in": "sram_control",
}
MASTERS = ["HB1", "HB2", "HB3", "HB4"]

GROUPS = [
    ("sram_data", "SRAM write data", "sram-data"),
    ("sram_control", "SRAM address, enable", "sram-control"),
    ("register", "Register D", "reg"),
    ("scan", "Scan SI", "scan"),
    ("other", "Other logic", "other"),
]

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-F_xXzZ?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},.;:#=])
""", re.X)


class Unreadable(Exception):
    pass


# ==============================================================================
# Netlist reader
# ==============================================================================

def tokens(path):
    with open(path) as netlist:
        text = netlist.read()

    # Comments go, their line breaks stay for the messages
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n") or " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    line = 1
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"{path}:{line}: unexpected text '{text[position:position + 40].strip()}'")
        if match.lastgroup == "space":
            line += match.group().count("\n")
        else:
            value = match.group()
            if match.lastgroup == "escaped":
                value = value[1:]
            found.append((match.lastgroup, value, line))
        position = match.end()
    return found


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = tokens(path)
        self.index = 0
        self.modules = {}

    def fail(self, what):
        if self.index < len(self.tokens):
            kind, value, line = self.tokens[self.index]
            raise Unreadable(f"{self.path}:{line}: {what}, found '{value}'")
        raise Unreadable(f"{self.path}: {what} at the end of the file")

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset][1]
        return None

    def take(self, expected=None, kind=None):
        if self.index >= len(self.tokens):
            self.fail(f"expected '{expected or kind}'")
        token_kind, value, line = self.tokens[self.index]
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}'")
        if kind is not None and token_kind not in kind:
            self.fail(f"expected a {'/'.join(kind)}")
        self.index += 1
        return value

    def identifier(self):
        return self.take(kind=("name", "escaped"))

    def number(self):
        return int(self.take(kind=("number",)))

    def optional_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def parse(self):
        while self.index < len(self.tokens):
            if self.take() != "module":
                self.index -= 1
                self.fail("expected 'module'")
            self.module()
        if not self.modules:
            raise Unreadable(f"{self.path}: no module")
        return self.modules

    def module(self):
        name = self.identifier()
        if name in self.modules:
            self.fail(f"module {name} defined twice")
        module = {"vectors": {}, "ports": {}, "instances": [], "aliases": []}
        self.modules[name] = module
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                self.identifier()
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

        while True:
            word = self.peek()
            if word is None:
                self.fail("expected 'endmodule'")
            if word == "endmodule":
                self.take()
                return
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif word == "assign":
                self.assign(module)
            else:
                self.instance(module)

    def declaration(self, module):
        direction = self.take()
        if self.peek() == "wire":
            self.take()
        bits = self.optional_range()
        while True:
            name = self.identifier()
            if bits is not None:
                module["vectors"][name] = bits
            if direction != "wire":
                module["ports"][name] = direction
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def assign(self, module):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        module["aliases"].append((left, right))

    def instance(self, module):
        master = self.identifier()
        if self.peek() == "#":
            self.fail(f"parameters on an instance of {master} are not read")
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"instance {name}: expected a named pin (.PIN(net)), connections by position are not read")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module["instances"].append((master, name, pins))

    # A connection is a list of items, most significant first: a net name,
    # with an optional bit or part select, or a constant.
    def expression(self):
        if self.peek() == "{":
            self.take("{")
            items = []
            while True:
                items.extend(self.expression())
                if self.peek() != ",":
                    break
                self.take(",")
            self.take("}")
            return items
        kind = self.tokens[self.index][0] if self.index < len(self.tokens) else None
        if kind in ("constant", "number"):
            return [("constant", self.take())]
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek() == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            return [("select", name, high, low)]
        return [("net", name)]


def bits_of(module, items):
    bits = []
    for item in items:
        if item[0] == "constant":
            bits.append(None)
        elif item[0] == "select":
            kind, name, high, low = item
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
        elif item[1] in module["vectors"]:
            high, low = module["vectors"][item[1]]
            step = -1 if high >= low else 1
            bits.extend(f"{item[1]}[{index}]" for index in range(high, low + step, step))
        else:
            bits.append(item[1])
    return bits


def read_netlist(path):
    modules = Parser(path).parse()
    used = {master for module in modules.values() for master, name, pins in module["instances"]}
    tops = [name for name in modules if name not in used]
    if len(modules) != 1 or len(tops) != 1:
        raise Unreadable(f"{path}: {len(modules)} modules, a flat netlist has one")
    module = modules[tops[0]]
    if not module["instances"]:
        raise Unreadable(f"{path}: module {tops[0]} has no instances")

    # Nets joined by assign statements are one net
    parent = {}

    def root(bit):
        while parent.get(bit, bit) != bit:
            bit = parent[bit]
        return bit

    for left, right in module["aliases"]:
        left_bits = bits_of(module, left)
        right_bits = bits_of(module, right)
        if len(left_bits) != len(right_bits):
            raise Unreadable(f"{path}: an assign joins {len(left_bits)} bits to {len(right_bits)}")
        for a, b in zip(left_bits, right_bits):
            if a is not None and b is not None and root(a) != root(b):
                parent[root(a)] = root(b)

    loads = defaultdict(list)
    instances = []
    for master, name, pins in module["instances"]:
        connections = {}
        for pin, items in pins.items():
            connections[pin] = [root(bit) if bit is not None else None for bit in bits_of(module, items)]
            for bit in connections[pin]:
                if bit is not None:
                    loads[bit].append((len(instances), pin))
        instances.append((master, name, connections))

    outputs = defaultdict(list)
    for port, direction in module["ports"].items():
        if direction == "input":
            continue
        for bit in bits_of(module, [("net", port)]):
            outputs[root(bit)].append(bit)
    return instances, loads, outputs


# ==============================================================================
# Delay chains
# ==============================================================================

def classify(master, pin, macro):
    if master == macro:
        return SRAM_PINS.get(pin)
    if SEQUENTIAL.match(master):
        return {"D": "register", "SI": "scan"}.get(pin, "other")
    if STANDARD_CELL.match(master):
        return "other"
    return None


def single_pin(connections, pin, name, master):
    bits = connections.get(pin, [])
    if len(bits) != 1 or bits[0] is None:
        raise Unreadable(f"delay cell {name} ({master}) has no net on {pin}")
    return bits[0]


# Follows the output of a delay cell through further delay cells and returns
# the groups of the first other sinks.
def chain_sinks(start, instances, loads, outputs, macro):
    groups = set()
    pending = [start]
    seen = {start}
    while pending:
        index = pending.pop()
        master, name, connections = instances[index]
        net = single_pin(connections, "Y", name, master)
        sinks = [(other, pin) for other, pin in loads[net] if (other, pin) != (index, "Y")]
        if not sinks and not outputs.get(net):
            raise Unreadable(f"delay cell {name} drives nothing (net {net})")
        if outputs.get(net):
            groups.add("other")
        for other, pin in sinks:
            sink_master, sink_name, sink_connections = instances[other]
            if DELAY_CELL.match(sink_master):
                if pin != "A":
                    raise Unreadable(f"{name} drives pin {pin} of delay cell {sink_name}")
                if other not in seen:
                    seen.add(other)
                    pending.append(other)
                continue
            group = classify(sink_master, pin, macro)
            if group is None:
                raise Unreadable(f"{name} drives {sink_name}/{pin} ({sink_master}), which fits no group")
            groups.add(group)
    if not groups:
        raise Unreadable(f"the chain from delay cell {instances[start][1]} closes on itself")
    return groups


# ==============================================================================
# Count and judge
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Delay cells by the sink at the end of each chain")
    parser.add_argument("netlist", help="flat Verilog netlist")
    parser.add_argument("--macro", default="fakeregfile_64x64", help="SRAM master")
    parser.add_argument("--report", help="file for the result table")
    parser.add_argument("--max-total", type=int)
    parser.add_argument("--max-sram", type=int, help="SRAM write data, address and enables together")
    parser.add_argument("--max-registers", type=int, help="register D, scan SI and other logic together")
    for key, title, option in GROUPS:
        parser.add_argument(f"--max-{option}", type=int, dest=f"max_{key}")
    args = parser.parse_args()

    try:
        instances, loads, outputs = read_netlist(args.netlist)
        masters = {master for master, name, pins in instances}
        unknown = sorted(master for master in masters
                         if DELAY_LIKE.match(master) and not DELAY_CELL.match(master))
        if unknown:
            raise Unreadable(f"delay cell masters outside the kit's four: {' '.join(unknown)}")
        unknown = sorted(master for master in masters if master != args.macro and not STANDARD_CELL.match(master))
        if unknown:
            raise Unreadable(f"{len(unknown)} masters are neither kit cells nor {args.macro}: {' '.join(unknown[:10])}")
        counts = {key: Counter() for key, title, option in GROUPS}
        mixed = 0
        for index, (master, name, connections) in enumerate(instances):
            match = DELAY_CELL.match(master)
            if not match:
                continue
            single_pin(connections, "A", name, master)
            groups = chain_sinks(index, instances, loads, outputs, args.macro)
            if len(groups) == 1:
                owner = min(groups)
            else:
                owner = "other"
                mixed += 1
            counts[owner][f"HB{match.group(1)}"] += 1
    except (OSError, UnicodeDecodeError, Unreadable) as error:
        print(f"delay-cells: FAIL cannot read the netlist: {error}")
        return 1

    lines = [f"{'Group':<24}" + "".join(f"{master:>7}" for master in MASTERS) + f"{'Total':>8}"]
    totals = Counter()
    for key, title, option in GROUPS:
        row = counts[key]
        totals.update(row)
        lines.append(f"{title:<24}" + "".join(f"{row[master]:>7}" for master in MASTERS) + f"{sum(row.values()):>8}")
    total = sum(totals.values())
    lines.append(f"{'All':<24}" + "".join(f"{totals[master]:>7}" for master in MASTERS) + f"{total:>8}")
    lines.append("A chain counts in a group only when every sink at its end belongs to it. Output")
    lines.append(f"ports and chains with sinks in several groups ({mixed} here) count as other logic.")

    figures = {key: sum(counts[key].values()) for key, title, option in GROUPS}
    figures["total"] = total
    figures["sram"] = figures["sram_data"] + figures["sram_control"]
    figures["registers"] = total - figures["sram"]
    titles = {key: title for key, title, option in GROUPS}
    titles.update(total="all delay cells", sram="SRAM inputs", registers="register D, scan SI and other logic")
    faults = []
    for key in ["total", "sram", "registers"] + [key for key, title, option in GROUPS]:
        limit = getattr(args, f"max_{key}")
        if limit is not None and figures[key] > limit:
            faults.append(f"{titles[key]}: {figures[key]} above the limit of {limit}")

    if faults:
        summary = f"delay-cells: FAIL {', '.join(faults)} in {args.netlist}"
    else:
        summary = f"delay-cells: PASS {total} delay cells in {args.netlist}"
    print("\n".join(lines))
    print(summary)
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines + [summary]) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
