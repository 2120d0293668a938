#!/usr/bin/env python3
# ==============================================================================
# zero_power.py
# SRAM Liberty copy with every power figure zero
# ==============================================================================

# The kit's SRAM view charges 1.345 pJ on every clock edge. The copy keeps its
# timing and sets every internal power table and every leakage figure to zero,
# so that sign-off can add the specification's figure for each instance.

import argparse
import re
import sys

INTERNAL_POWER = re.compile(r"\binternal_power\s*\(")
VALUES = re.compile(r"^(\s*values\s*\()(.*)$")
NUMBER = re.compile(r"[0-9.eE+-]+")
LEAKAGE = re.compile(r"^(\s*(?:cell_)?leakage_power\s*:)[^;]*;")
POWER_TABLE = re.compile(r"\b(rise|fall)_power\s*\(")
ZERO_VALUES = re.compile(r'values\s*\(\s*"0(\s*,\s*0)*"\s*\)')


# ==============================================================================
# Copy
# ==============================================================================

def zero_lines(lines):
    depth = 0
    group_depth = None
    for line in lines:
        if group_depth is None and INTERNAL_POWER.search(line):
            group_depth = depth + 1
        if group_depth is not None:
            match = VALUES.match(line)
            if match:
                ending = line[len(line.rstrip("\r\n")):]
                line = match.group(1) + NUMBER.sub("0", match.group(2)) + ending
        line = LEAKAGE.sub(r"\1 0;", line)
        yield line
        depth += line.count("{") - line.count("}")
        if group_depth is not None and depth < group_depth:
            group_depth = None


# ==============================================================================
# Check
# ==============================================================================

def power_faults(lines):
    tables = 0
    zero_tables = 0
    leakage = []
    pending = 0
    for number, line in enumerate(lines, 1):
        if POWER_TABLE.search(line):
            tables += 1
            pending = 4
        if pending:
            if ZERO_VALUES.search(line):
                zero_tables += 1
                pending = 0
            else:
                pending -= 1
        match = LEAKAGE.match(line)
        if match and re.search(r"[1-9]", line.split(":", 1)[1]):
            leakage.append(number)
    faults = []
    if tables == 0:
        faults.append("no power table found")
    elif zero_tables != tables:
        faults.append(f"{zero_tables} of {tables} power tables are zero")
    if leakage:
        faults.append(f"{len(leakage)} leakage figures are not zero (line {leakage[0]})")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="only check LIB")
    parser.add_argument("lib")
    parser.add_argument("output", nargs="?")
    args = parser.parse_args()

    lines = open(args.lib).read().splitlines(keepends=True)
    if not args.check:
        if not args.output:
            parser.error("an output file is needed unless --check is given")
        lines = list(zero_lines(lines))

    faults = power_faults(lines)
    if faults:
        for fault in faults:
            print(f"zero-power: {args.lib}: {fault}")
        return 1

    if args.output:
        with open(args.output, "w") as stream:
            stream.writelines(lines)
    print(f"zero-power: {args.output or args.lib}: every power table and leakage figure is zero")
    return 0


if __name__ == "__main__":
    sys.exit(main())
