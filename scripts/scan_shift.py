#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py
# Chain tables and planted chain faults for the shift test
# ==============================================================================

import argparse
import re
import sys

CLOCKS = ("clk", "cfg_clk")
SCAN_FLOP = re.compile(r"^SDFH")
SYNC_FLOP = re.compile(r"^DFFASRHQNx1_ASAP7_75t_")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


class Unreadable(Exception):
    pass


# ==============================================================================
# Inputs
# ==============================================================================

def read_chains(path):
    chains = {}
    flops = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain" and len(fields) == 7:
            index, clock, length, parity = int(fields[1]), fields[2], int(fields[3]), int(fields[4])
            if clock not in CLOCKS or fields[5] != f"scan_in[{index}]" or fields[6] != f"scan_out[{index}]":
                raise Unreadable(f"{path}:{number}: chain {index} has clock {clock} and ports {fields[5]} {fields[6]}")
            chains[index] = {"clock": clock, "length": length, "parity": parity}
            flops[index] = []
        elif fields[0] == "flop" and len(fields) == 4:
            index, position = int(fields[1]), int(fields[2])
            if index not in flops or position != len(flops[index]):
                raise Unreadable(f"{path}:{number}: flop out of order")
            flops[index].append(fields[3])
        else:
            raise Unreadable(f"{path}:{number}: unparsed line '{line.strip()}'")

    if sorted(chains) != list(range(len(chains))) or not chains:
        raise Unreadable(f"{path}: chains {sorted(chains)} are not numbered from 0")
    for index, chain in chains.items():
        if chain["length"] != len(flops[index]):
            raise Unreadable(f"{path}: chain {index} records {chain['length']} flops and lists {len(flops[index])}")
        # Every stage inverts, so the recorded parity must follow the length.
        if chain["parity"] != chain["length"] % 2:
            raise Unreadable(f"{path}: chain {index} records parity {chain['parity']} for {chain['length']} stages")
        chain["flops"] = flops[index]
    return chains


def read_instances(path):
    instances = {}
    for line in open(path):
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            name = match.group(2)
            instances[name[1:] if name.startswith("\\") else name] = match.group(1)
    if not instances:
        raise Unreadable(f"{path}: no cell instances")
    return instances


# Every scan flop of the netlist is on exactly one chain, and only the reset
# synchronizers stay off the chains.
def check_coverage(chains, instances):
    faults = []
    listed = {}
    for index, chain in chains.items():
        for name in chain["flops"]:
            if name in listed:
                faults.append(f"{name} is on chains {listed[name]} and {index}")
            listed[name] = index
            master = instances.get(name)
            if master is None:
                faults.append(f"chain {index} lists {name}, which the netlist lacks")
            elif not SCAN_FLOP.match(master):
                faults.append(f"chain {index} lists {name}, a {master}")
    for name, master in instances.items():
        if SCAN_FLOP.match(master) and name not in listed:
            faults.append(f"scan flop {name} is on no chain")
        elif REGISTER.match(master) and not SCAN_FLOP.match(master) and not SYNC_FLOP.match(master):
            faults.append(f"register {name} ({master}) is not a scan flop")
    return faults


# ==============================================================================
# Chain table for the bench
# ==============================================================================

def reference(name):
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return f"dut.{name}.QN"
    return f"dut.\\{name} .QN"


def write_table(chains, path):
    count = len(chains)
    longest = max(chain["length"] for chain in chains.values())
    order = [chains[index] for index in range(count)]
    lines = [
        f"localparam int CHAINS  = {count};",
        f"localparam int LONGEST = {longest};",
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(c['length']) for c in order)}}};",
        f"localparam bit PARITY [CHAINS] = '{{{', '.join(str(c['parity']) for c in order)}}};",
        f"localparam int DOMAIN [CHAINS] = '{{{', '.join(str(CLOCKS.index(c['clock'])) for c in order)}}};",
        "",
        "logic  stage [CHAINS][LONGEST];",
        "string stage_name [CHAINS][LONGEST];",
        "",
        "task automatic sample_stages();",
    ]
    for index, chain in enumerate(order):
        for position, name in enumerate(chain["flops"]):
            lines.append(f"  stage[{index}][{position}] = {reference(name)};")
    lines += ["endtask", "", "initial begin"]
    for index, chain in enumerate(order):
        for position, name in enumerate(chain["flops"]):
            lines.append(f"  stage_name[{index}][{position}] = \"{name}\";")
    lines.append("end")
    with open(path, "w") as table:
        table.write("\n".join(lines) + "\n")
    return sum(chain["length"] for chain in order)


# ==============================================================================
# Planted faults
# ==============================================================================

def instance_span(text, name):
    escaped = f"\\{name} " if not re.fullmatch(r"[A-Za-z_]\w*", name) else f"{name} "
    start = text.find(f" {escaped}")
    if start < 0 or text.find(f" {escaped}", start + 1) >= 0:
        raise Unreadable(f"instance {name} is not found exactly once")
    end = text.index(";", start)
    return start, end


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(rf"\.{pin}\(([^()]*)\)", text[start:end])
    if not match:
        raise Unreadable(f"{name} has no pin {pin}")
    return match.group(1)


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    body, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        raise Unreadable(f"{name} has {count} pins {pin}")
    return text[:start] + body + text[end:]


# swap CHAIN POSITION: stages POSITION and POSITION + 1 trade places
# cut CHAIN POSITION: the stage's scan input is left open
def plant(case, chains, text):
    for number, line in enumerate(open(case), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 3 or fields[0] not in ("swap", "cut"):
            raise Unreadable(f"{case}:{number}: unparsed line '{line.strip()}'")
        index, position = int(fields[1]), int(fields[2])
        flops = chains[index]["flops"]
        if fields[0] == "cut":
            text = set_pin(text, flops[position], "SI", "")
            continue
        if position + 2 >= len(flops):
            raise Unreadable(f"{case}:{number}: a swap needs a stage after the pair")
        first, second, after = flops[position], flops[position + 1], flops[position + 2]
        before = pin_net(text, first, "SI")
        first_out = pin_net(text, first, "QN")
        second_out = pin_net(text, second, "QN")
        text = set_pin(text, second, "SI", before)
        text = set_pin(text, first, "SI", second_out)
        text = set_pin(text, after, "SI", first_out)
    return text


# ==============================================================================
# Commands
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="chain tables and planted chain faults")
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table", help="check the chain list and write the bench's chain table")
    table.add_argument("netlist")
    table.add_argument("chains")
    table.add_argument("output")
    fault = commands.add_parser("plant", help="write a copy of a netlist with a planted chain fault")
    fault.add_argument("case")
    fault.add_argument("netlist")
    fault.add_argument("chains")
    fault.add_argument("output")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        if args.command == "plant":
            text = plant(args.case, chains, open(args.netlist).read())
            with open(args.output, "w") as netlist:
                netlist.write(text)
            return 0
        faults = check_coverage(chains, read_instances(args.netlist))
    except (OSError, ValueError, KeyError, IndexError, Unreadable) as error:
        print(f"scan-shift: FAIL cannot read the chains: {error}")
        return 1

    if faults:
        print("\n".join(faults[:20]))
        print(f"scan-shift: FAIL {len(faults)} faults in the chain list")
        return 1
    stages = write_table(chains, args.output)
    print(f"scan-shift: chain list holds {len(chains)} chains and {stages} stages")
    return 0


if __name__ == "__main__":
    sys.exit(main())
