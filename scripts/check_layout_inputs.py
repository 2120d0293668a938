#!/usr/bin/env python3
# ==============================================================================
# check_layout_inputs.py
# Final layout against the build's netlist and constraints
# ==============================================================================

import argparse
import hashlib
import os
import re
import sys

# The layout stages whose stamps list the constraints, as flow/flow.mk writes them
SDC_STAGES = ("1_floorplan", "4_cts", "5_route_global", "6_route_detail", "7_finish")
NETLIST_STAGE = "1_floorplan"

STAMP_LINE = re.compile(r"^([0-9a-f]{64}) [ *](.+)$")
DECLARATION = ("input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)

# Instances that the layout adds: fill, tap and end caps, port buffers, the
# clock tree and the SRAM clock buffers, repair and hold cells, spare cells
PHYSICAL_ONLY = re.compile(r"^(FILLER_|TAP_TAPCELL_ROW_|PHY_EDGE_ROW_)")
LAYOUT_ADDED = re.compile(r"^(port_buffer_|sram_clock_buffer_|clkbuf_|spare_)"
                          r"|^(input|output|rebuffer|load_slew|remap|hold)\d+$")

# Tie cells split off for each load are named after that load with a number.
TIE_CELL = re.compile(r"^TIE(HI|LO)x")
TIE_NAME = re.compile(r"^(.+)_\d+$")

# A cell's kind is its master without drive and threshold voltage. Scan
# insertion swaps each plain flop for its scan twin under the same name.
KIND = re.compile(r"^(\w+?)(x[0-9p]+f?)?_ASAP7_75t_(R|L|SL)$")
SCAN_TWINS = {"SDFH": "DFFHQN"}


class Unreadable(Exception):
    pass


# ==============================================================================
# Readers
# ==============================================================================

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_stamp(path):
    """Returns {file: hash}. The first line holds the stage's command text."""
    with open(path) as source:
        lines = source.read().splitlines()
    if not lines:
        raise Unreadable(f"{path} is empty")
    entries = {}
    for number, line in enumerate(lines[1:], 2):
        match = STAMP_LINE.match(line)
        if not match:
            raise Unreadable(f"{path}:{number}: unparsed line '{line[:80]}'")
        entries[match.group(2)] = match.group(1)
    return entries


def netlist_instances(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", ";", text)

    instances = {}
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("module "):
            modules += 1
            continue
        if statement.split()[0] in DECLARATION:
            continue
        match = INSTANCE.match(statement)
        if not match or modules == 0:
            raise Unreadable(f"{path}: unparsed statement '{statement[:80]}'")
        instances[match.group(2).lstrip("\\")] = match.group(1)
    if modules != 1:
        raise Unreadable(f"{path}: {modules} modules, where a flat netlist has one")
    return instances


def layout_instances(path):
    instances = {}
    declared = None
    statement = ""
    with open(path) as source:
        for line in source:
            if declared is None:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                declared = int(match.group(1)) if match else None
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            fields = statement.strip().split()
            complete = statement.count(";") == 1 and statement.rstrip().endswith(";")
            if len(fields) < 3 or fields[0] != "-" or not complete:
                raise Unreadable(f"{path}: unparsed component '{statement.strip()[:80]}'")
            instances[re.sub(r"\\(.)", r"\1", fields[1])] = fields[2]
            statement = ""
        else:
            raise Unreadable(f"{path}: no complete COMPONENTS section")
    if len(instances) != declared:
        raise Unreadable(f"{path}: {len(instances)} components read, {declared} declared")
    return instances


# ==============================================================================
# Provenance
# ==============================================================================

def check_stamps(flow_dir, root, netlist, constraints):
    """Returns the faults found in the stage stamps of flow_dir."""
    own = {path: sha256(os.path.join(root, path)) for path in [netlist] + constraints}
    stages = sorted(name[:-4] for name in os.listdir(flow_dir) if re.match(r"^\d_\w+\.sha$", name))
    for stage in SDC_STAGES:
        if stage not in stages:
            raise Unreadable(f"no stamp {stage}.sha in {flow_dir}")

    faults = []
    for stage in stages:
        entries = read_stamp(os.path.join(flow_dir, f"{stage}.sha"))
        netlists = sorted(path for path in entries if path.endswith(".v"))
        sdc_files = sorted(path for path in entries if path.endswith(".sdc"))
        expected = [netlist] if stage == NETLIST_STAGE else []
        if netlists != expected:
            faults.append(f"{stage}.sha lists netlist {' '.join(netlists) or 'none'}, "
                          f"not {' '.join(expected) or 'none'}")
        if (stage in SDC_STAGES or sdc_files) and sdc_files != sorted(constraints):
            faults.append(f"{stage}.sha lists SDC {' '.join(sdc_files) or 'none'}, not {' '.join(constraints)}")
        for path in sorted(set(netlists + sdc_files) & set(own)):
            if entries[path] != own[path]:
                faults.append(f"{stage}.sha holds hash {entries[path][:12]} of {path}, "
                              f"which now hashes to {own[path][:12]}")
    print(f"layout-inputs: stamps {', '.join(stages)} read in {flow_dir}")
    print(f"layout-inputs: {netlist} at {own[netlist][:12]}, "
          + ", ".join(f"{path} at {own[path][:12]}" for path in constraints))
    return faults


# ==============================================================================
# Content
# ==============================================================================

def kind(master):
    match = KIND.match(master)
    name = match.group(1) if match else master
    return SCAN_TWINS.get(name, name)


def layout_added(name, master, layout):
    if PHYSICAL_ONLY.match(name) or LAYOUT_ADDED.match(name):
        return True
    tie = TIE_NAME.match(name)
    return bool(TIE_CELL.match(master) and tie and tie.group(1) in layout)


def check_cells(netlist_path, layout_path, limits):
    """Returns the faults found between the netlist's instances and the layout's."""
    netlist = netlist_instances(netlist_path)
    layout = layout_instances(layout_path)
    if not netlist:
        raise Unreadable(f"{netlist_path} holds no instances")

    kept = [name for name in netlist if name in layout]
    changed = [name for name in kept if kind(netlist[name]) != kind(layout[name])]
    placed = [name for name in layout if not PHYSICAL_ONLY.match(name)]
    foreign = [name for name in placed
               if name not in netlist and not layout_added(name, layout[name], layout)]

    kept_share = 100.0 * len(kept) / len(netlist)
    kind_share = 100.0 * (len(kept) - len(changed)) / max(len(kept), 1)
    foreign_share = 100.0 * len(foreign) / max(len(placed), 1)
    print(f"layout-inputs: {len(kept)} of {len(netlist)} netlist instances in the layout "
          f"({kept_share:.2f}%), limit {limits.min_kept:g}%")
    print(f"layout-inputs: {len(kept) - len(changed)} of {len(kept)} of them of the same cell kind "
          f"({kind_share:.2f}%), limit {limits.min_same_kind:g}%")
    print(f"layout-inputs: {len(foreign)} of {len(placed)} placed instances from neither the netlist "
          f"nor the layout ({foreign_share:.2f}%), limit {limits.max_foreign:g}%"
          + (f", as {' '.join(sorted(foreign)[:5])}" if foreign else ""))

    faults = []
    if kept_share < limits.min_kept:
        faults.append(f"{kept_share:.2f}% of the netlist instances in the layout")
    if kind_share < limits.min_same_kind:
        examples = [f"{name} {netlist[name]} placed as {layout[name]}" for name in sorted(changed)[:3]]
        faults.append(f"{kind_share:.2f}% of the kept instances of the same cell kind, as {', '.join(examples)}")
    if foreign_share > limits.max_foreign:
        faults.append(f"{foreign_share:.2f}% of the placed instances from neither the netlist nor the layout")
    return faults


# ==============================================================================
# Verdict
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="A final layout against its build's netlist and constraints")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, as the stamps name it")
    parser.add_argument("--constraints", nargs="+", required=True, help="SDC files, as the stamps name them")
    parser.add_argument("--flow", required=True, help="layout folder with the stage stamps and final.def")
    parser.add_argument("--root", default=".", help="folder that the paths above start from")
    parser.add_argument("--min-kept", type=float, required=True, help="percent of netlist instances")
    parser.add_argument("--min-same-kind", type=float, required=True, help="percent of kept instances")
    parser.add_argument("--max-foreign", type=float, required=True, help="percent of placed instances")
    args = parser.parse_args()

    flow_dir = os.path.normpath(os.path.join(args.root, args.flow))
    netlist_path = os.path.normpath(os.path.join(args.root, args.netlist))
    means = {"stamps": lambda: check_stamps(flow_dir, args.root, args.netlist, args.constraints),
             "cells": lambda: check_cells(netlist_path, os.path.join(flow_dir, "final.def"), args)}
    faults = []
    for name, check in means.items():
        try:
            faults += [f"{name}: {fault}" for fault in check()]
        except OSError as error:
            faults.append(f"{name}: cannot read {error.filename}: {error.strerror}")
        except (Unreadable, UnicodeDecodeError) as error:
            faults.append(f"{name}: {error}")

    for fault in faults:
        print(f"layout-inputs: FAIL {fault}")
    print(f"layout-inputs: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
