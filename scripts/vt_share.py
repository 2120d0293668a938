#!/usr/bin/env python3
# ==============================================================================
# vt_share.py
# SLVT share of the standard cells in a netlist or DEF
# ==============================================================================

import argparse
import re
import sys
from collections import Counter

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
DECLARATION = ("input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(?:#\s*\(.*\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\((.*)\)$", re.S)


class Unreadable(Exception):
    pass


# ==============================================================================
# Readers
# ==============================================================================

def verilog_masters(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", ";", text)

    modules = {}
    current = None
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("module "):
            current = statement.split()[1].split("(")[0]
            modules[current] = Counter()
            continue
        if statement.split()[0] in DECLARATION:
            continue
        match = INSTANCE.match(statement)
        if current is None or not match:
            raise Unreadable(f"{path}: unparsed statement '{statement[:80]}'")
        modules[current][match.group(1)] += 1
    if not modules:
        raise Unreadable(f"{path}: no module")

    # Cells of submodules count once for every instance of them
    used = {master for counts in modules.values() for master in counts}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise Unreadable(f"{path}: {len(tops)} top modules ({' '.join(tops)})")

    def flatten(name, depth=0):
        if depth > 32:
            raise Unreadable(f"{path}: module {name} instantiates itself")
        total = Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, inner in flatten(master, depth + 1).items():
                    total[leaf] += inner * count
            else:
                total[master] += count
        return total

    return flatten(tops[0])


def def_masters(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS section")
    masters = Counter()
    statements = [s.strip() for s in section.group(2).split(";") if s.strip()]
    for statement in statements:
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            raise Unreadable(f"{path}: unparsed component '{statement[:80]}'")
        masters[fields[2]] += 1
    if len(statements) != int(section.group(1)):
        raise Unreadable(f"{path}: {len(statements)} components read, {section.group(1)} declared")
    return masters


# ==============================================================================
# Count and judge
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells")
    parser.add_argument("design", help="Verilog netlist or DEF")
    parser.add_argument("--max-percent", type=float, required=True)
    parser.add_argument("--macro", action="append", default=[], help="macro master, left out of the count")
    parser.add_argument("--report", help="file for the result table")
    args = parser.parse_args()

    try:
        masters = def_masters(args.design) if args.design.endswith(".def") else verilog_masters(args.design)
    except (OSError, Unreadable) as error:
        print(f"vt-share: FAIL cannot read the design: {error}")
        return 1

    counts = Counter()
    unknown = []
    for master, count in masters.items():
        if master in args.macro:
            counts["macro"] += count
        elif PHYSICAL_ONLY.match(master):
            counts["physical"] += count
        elif STANDARD_CELL.match(master):
            counts[STANDARD_CELL.match(master).group(1)] += count
        else:
            unknown.append(master)
    if unknown:
        print(f"vt-share: FAIL {len(unknown)} masters are neither kit cells nor named macros: {' '.join(sorted(unknown)[:10])}")
        return 1

    cells = counts["L"] + counts["R"] + counts["SL"]
    if cells == 0:
        print(f"vt-share: FAIL no standard cells in {args.design}")
        return 1
    share = 100.0 * counts["SL"] / cells

    lines = [
        f"{'Threshold':<28} {'Cells':>8} {'Share':>8}",
        f"{'LVT':<28} {counts['L']:>8} {100.0 * counts['L'] / cells:>7.2f}%",
        f"{'RVT':<28} {counts['R']:>8} {100.0 * counts['R'] / cells:>7.2f}%",
        f"{'SLVT':<28} {counts['SL']:>8} {share:>7.2f}%",
        f"{'Standard cells':<28} {cells:>8}",
        f"{'Tap, fill and decap (out)':<28} {counts['physical']:>8}",
        f"{'Macros (out)':<28} {counts['macro']:>8}",
    ]
    verdict = "PASS" if share <= args.max_percent else "FAIL"
    summary = (f"vt-share: {verdict} SLVT {counts['SL']} of {cells} standard cells ({share:.2f}%), "
               f"limit {args.max_percent:g}%, in {args.design}")
    print("\n".join(lines))
    print(summary)
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines + [summary]) + "\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
