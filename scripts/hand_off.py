#!/usr/bin/env python3
# ==============================================================================
# hand_off.py
# Sign-off reports and index of a revision's views
# ==============================================================================

import argparse
import hashlib
import json
import os
import re
import shutil
import sys
import tomllib
from collections import defaultdict

INDEX = re.compile(r"^(.*)\[(\d+)\]$")
SOURCE = re.compile(r"^\s*source\s+(.+?)\s*$")


class Fault(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def items(report, check, prefix):
    found = [item for item in report["checks"].get(check, {}).get("items", []) if item["name"].startswith(prefix)]
    if not found:
        raise Fault(f"the run has no {check} items named {prefix}*")
    return found


# ==============================================================================
# Run and its inputs
# ==============================================================================

def read_run(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        raise Fault(f"no readable sign-off report: {error}")
    if report.get("verdict") in ("PARTIAL", "ERROR") or report.get("not_run"):
        raise Fault(f"{path} is not a whole run (verdict {report.get('verdict')}, "
                    f"not run: {', '.join(report.get('not_run') or []) or 'none'})")
    return report


# The layout and constraints in the views must be the files that the run
# judged, byte for byte.
def check_inputs(report, layout, views, sdc_files):
    inputs = report.get("inputs", {})
    for path in layout:
        if path not in inputs:
            raise Fault(f"{path} is not an input of run {report['name']}")
        if sha256(path) != inputs[path]:
            raise Fault(f"{path} differs from the file that run {report['name']} signed off")
    for path in sdc_files:
        copy = os.path.join(views, path)
        if not os.path.isfile(copy):
            raise Fault(f"mode constraints {path} are missing from {views}")
        if sha256(copy) != sha256(path):
            raise Fault(f"{copy} differs from {path}")
        if path in inputs and inputs[path] != sha256(path):
            raise Fault(f"{path} differs from the file that run {report['name']} read")
    for path in inputs:
        if path.startswith("constraints/") and not os.path.isfile(os.path.join(views, path)):
            raise Fault(f"run {report['name']} read {path}, which is missing from {views}")


def mode_constraints(config):
    with open(config, "rb") as source:
        modes = tomllib.load(source).get("mode", [])
    if not modes:
        raise Fault(f"{config} lists no [[mode]]")
    return [(mode["name"], mode["sdc"]) for mode in modes]


# ==============================================================================
# Reports
# ==============================================================================

def copy_reports(folder, views, report):
    copied = []
    for item in items(report, "slack", "setup/"):
        _, mode, corner = item["name"].split("/")
        for name in ("setup.rpt", "hold.rpt"):
            relative = os.path.join("timing", mode, corner, name)
            copied.append(copy_report(folder, views, relative))
    for item in items(report, "ir", "drop/"):
        relative = os.path.join("ir", item["name"].split("/")[1] + ".log")
        copied.append(copy_report(folder, views, relative))
    return copied


def copy_report(folder, views, relative):
    source = os.path.join(folder, relative)
    if not os.path.isfile(source) or os.path.getsize(source) == 0:
        raise Fault(f"the run has no report {source}")
    target = os.path.join(views, "reports", relative)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    shutil.copyfile(source, target)
    return os.path.join("reports", relative)


# ==============================================================================
# Port budgets from the timer's tables
# ==============================================================================

def read_table(path):
    periods = {}
    delays = defaultdict(lambda: {"direction": None, "clock": None, "max": None, "min": None})
    slacks = []
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "clock":
                periods[fields[1]] = float(fields[2])
            elif fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
                port = fields[-1].removeprefix("ports:")
                entry = delays[port]
                entry["direction"] = "input" if fields[1] == "set_input_delay" else "output"
                entry["clock"] = fields[fields.index("-clock") + 1].removeprefix("clocks:")
                value = float(fields[2])
                if "-min" not in fields:
                    entry["max"] = value if entry["max"] is None else max(entry["max"], value)
                if "-max" not in fields:
                    entry["min"] = value if entry["min"] is None else min(entry["min"], value)
            elif fields[0] == "slack":
                slacks.append((fields[1], float(fields[4]), fields[5], fields[6]))
    if not periods or not delays:
        raise Fault(f"{path} holds no clocks or port delays")
    return periods, delays, slacks


def group_name(ports):
    indexed = [INDEX.match(port) for port in ports]
    if len(ports) == 1:
        return ports[0]
    if all(indexed) and len({match.group(1) for match in indexed}) == 1:
        bits = sorted(int(match.group(2)) for match in indexed)
        if bits == list(range(bits[0], bits[-1] + 1)):
            return f"{indexed[0].group(1)}[{bits[-1]}:{bits[0]}]"
        return f"{indexed[0].group(1)} ({len(ports)} bits)"
    return f"{len(ports)} ports"


def port_budgets(folder, report):
    corners = defaultdict(list)
    for item in items(report, "slack", "setup/"):
        _, mode, corner = item["name"].split("/")
        corners[mode].append(corner)

    rows = []
    for mode, mode_corners in corners.items():
        groups = defaultdict(list)
        worst = {}
        for index, corner in enumerate(mode_corners):
            path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
            try:
                periods, delays, slacks = read_table(path)
            except OSError as error:
                raise Fault(f"no timing table: {error}")
            if index == 0:
                for port, entry in delays.items():
                    base = INDEX.match(port).group(1) if INDEX.match(port) else port
                    groups[(base, entry["direction"], entry["clock"], entry["max"], entry["min"])].append(port)
                first_periods = periods
            for kind, slack, end, start in slacks:
                for port in (start, end):
                    if port in delays and ((port, kind) not in worst or slack < worst[(port, kind)][0]):
                        worst[(port, kind)] = (slack, corner)

        for (base, direction, clock, high, low), ports in sorted(groups.items()):
            period = first_periods[clock]
            setup = min((worst[(port, "max")] for port in ports if (port, "max") in worst), default=None)
            hold = min((worst[(port, "min")] for port in ports if (port, "min") in worst), default=None)
            rows.append({
                "mode": mode, "ports": group_name(sorted(ports)), "count": len(ports), "direction": direction,
                "clock": clock, "max": high, "min": low, "share": None if high is None else 100.0 * high / period,
                "setup": setup, "hold": hold,
            })
    return rows


def picoseconds(value):
    return "-" if value is None else f"{1000.0 * value:.1f}"


def slack_text(entry):
    return "-" if entry is None else f"{1000.0 * entry[0]:+.1f} {entry[1]}"


# ==============================================================================
# Excerpt
# ==============================================================================

def write_excerpt(path, folder, report, layout, rows):
    figures = report["figures"]
    lines = [
        f"# Generated by scripts/hand_off.py from {folder}/report.json and the run's",
        "# timing/MODE/CORNER/sta.tsv. Do not edit.",
        "",
        "Run",
        "",
        f"  name        {report['name']}",
        f"  verdict     {report['verdict']}",
    ]
    for file in layout:
        lines.append(f"  layout      {file}  sha256 {report['inputs'][file]}")

    lines += [
        "",
        "Port budgets",
        "",
        "  Outside delays as the run's timer read them, in ps, counted from the mean",
        "  arrival of the clock at the block's registers. Slack is the worst over the",
        "  corners of the endpoints whose worst path starts or ends at the ports, and a",
        "  dash means that no endpoint's worst path does.",
        "",
    ]
    width = max(len(row["ports"]) for row in rows)
    lines.append(f"  {'mode':<6} {'ports':<{width}} {'count':>5} {'dir':<6} {'clock':<8} "
                 f"{'max':>8} {'share':>7} {'min':>7} {'setup slack':>13} {'hold slack':>13}")
    for row in rows:
        share = "-" if row["share"] is None else f"{row['share']:.1f}%"
        lines.append(f"  {row['mode']:<6} {row['ports']:<{width}} {row['count']:>5} {row['direction']:<6} "
                     f"{row['clock']:<8} {picoseconds(row['max']):>8} {share:>7} {picoseconds(row['min']):>7} "
                     f"{slack_text(row['setup']):>13} {slack_text(row['hold']):>13}")
    lines += ["", "  Sign-off items", ""]
    for prefix in ("input_delay/", "output_delay/"):
        for item in items(report, "sdc", prefix):
            lines.append(f"  {item['status']:<5} sdc {item['name']}: {item['text']}")

    lines += ["", "Clock arrival", "",
              "  Mean arrival at the block's registers, which the top level balances to.", ""]
    arrivals = [(name, value) for name, value in figures.items()
                if name.startswith("clock_arrival_") and name.endswith("_ns")]
    if not arrivals:
        raise Fault("the run has no clock_arrival figures")
    for name, value in arrivals:
        lines.append(f"  {name:<40} {1000.0 * value:8.1f} ps")
    for name in ("clock_latency_ns", "clock_skew_ns", "port_skew_ns"):
        if name in figures:
            lines.append(f"  {name:<40} {1000.0 * figures[name]:8.1f} ps")
    lines += [""]
    for item in items(report, "clocks", "port_skew/"):
        lines.append(f"  {item['status']:<5} clocks {item['name']}: {item['text']}")

    lines += ["", "Static IR drop", ""]
    for item in items(report, "ir", "drop/"):
        lines.append(f"  {item['status']:<5} ir {item['name']}: {item['text']}")
    for check in ("ir", "power"):
        for note in report["checks"].get(check, {}).get("notes", []):
            lines.append(f"  note: {note}")
    for name in ("ir_drop_pct", "ir_drop_mv", "power_mw", "macro_power_mw"):
        if name in figures:
            lines.append(f"  {name:<40} {figures[name]:8.2f}")

    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as excerpt:
        excerpt.write("\n".join(lines) + "\n")


# ==============================================================================
# Index
# ==============================================================================

def write_index(views, top, revision, report, modes, corners, reports):
    files = [
        (f"{top}.gds", "layout with fill, SRAMs as empty cells"),
        (f"{top}.lef", "abstract: outline, pins, obstructions"),
    ]
    for corner in corners:
        files.append((f"{top}_{corner}.lib", f"timing view at {corner.upper()}, functional mode, no port drivers"))
    files += [
        (f"{top}.v", "final netlist with the scan chains"),
        (f"{top}.spef", "parasitics of the final layout, one set of RC rules for every corner"),
        ("pin_order.txt", "every port with its edge, layer, position and order"),
        ("reports/signoff_excerpt.txt", "port budgets, clock arrival and IR drop of the run"),
    ]
    files += [(path, "report of the run") for path in reports]
    mode_of = {path: name for name, sdc_files in modes for path in sdc_files}
    constraints = sorted(os.path.relpath(os.path.join(root, name), views)
                         for root, _, names in os.walk(os.path.join(views, "constraints"))
                         for name in names if name.endswith(".sdc"))
    for path in sorted(set(constraints) | set(mode_of)):
        files.append((path, f"constraints of mode {mode_of[path]}" if path in mode_of
                      else "constraints that another file sources, no mode of its own"))

    missing = [path for path, _ in files if not os.path.isfile(os.path.join(views, path))
               or os.path.getsize(os.path.join(views, path)) == 0]
    if missing:
        raise Fault(f"missing or empty in {views}: {' '.join(missing)}")

    width = max(len(path) for path, _ in files)
    lines = [
        f"Andernach-TPL views of revision {revision}",
        "",
        "Generated by scripts/hand_off.py. Do not edit.",
        "",
        f"The layout is the one that sign-off run {report['name']} judged, with the verdict {report['verdict']}.",
        "SRAM timing and power rest on a typical-only view, so their figures are estimates.",
        "",
        f"{'File':<{width}}  Contents",
    ]
    lines += [f"{path:<{width}}  {text}" for path, text in files]
    lines += ["", "Each mode is timed with the constraints below, read from this folder.", ""]
    for name, sdc_files in modes:
        lines.append(f"{name:<8}  {' '.join(sdc_files)}")
    lines += ["",
              "The constraints keep the project's folders, because a file may source",
              "another by a path relative to itself. A file outside this folder must be",
              "found at the same path at the top level. They source these files:", ""]
    for path in constraints:
        with open(os.path.join(views, path)) as sdc:
            for line in sdc:
                match = SOURCE.match(line)
                if match:
                    lines.append(f"{path}: source {match.group(1)}")
    with open(os.path.join(views, "README.txt"), "w") as index:
        index.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="sign-off reports and index of a revision's views")
    parser.add_argument("--signoff", required=True, help="output folder of the revision's sign-off run")
    parser.add_argument("--config", required=True, help="the revision's part of the sign-off configuration")
    parser.add_argument("--views", required=True, help="views folder")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="corners of the timing views")
    parser.add_argument("--layout", nargs="+", required=True, help="DEF and GDS that the run judged")
    parser.add_argument("--check-inputs", action="store_true", help="only check the run, layout and constraints")
    args = parser.parse_args()

    try:
        report = read_run(args.signoff)
        modes = mode_constraints(args.config)
        check_inputs(report, args.layout, args.views, [path for _, files in modes for path in files])
        if args.check_inputs:
            print(f"hand-off: {args.revision} layout and constraints are those of run {report['name']}")
            return 0
        reports = copy_reports(args.signoff, args.views, report)
        rows = port_budgets(args.signoff, report)
        write_excerpt(os.path.join(args.views, "reports", "signoff_excerpt.txt"), args.signoff, report,
                      args.layout, rows)
        write_index(args.views, args.top, args.revision, report, modes, args.corners, reports)
    except (OSError, KeyError, ValueError, Fault) as error:
        print(f"hand-off: FAIL {args.revision}: {error}")
        return 1
    print(f"hand-off: {args.revision} views of run {report['name']} ({report['verdict']}), "
          f"{len(reports)} reports, {len(rows)} port groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
