#!/usr/bin/env python3
# ==============================================================================
# port_budgets.py
# Port budgets of a revision in sign-off's constraints
# ==============================================================================

# Reads the constraints as sign-off's timer wrote them back (effective.sdc of
# each corner), and holds the -max delay of every port that a pattern names to
# at least its share of the period. Each pattern must match some port.

import argparse
import fnmatch
import re
import sys

DELAY = re.compile(r"^set_(input|output)_delay\s+(\S+)\s+(.*)$")
PORTS = re.compile(r"\[get_ports\s+\{([^}]*)\}\]")


def budget(text):
    pattern, share = text.split("=")
    return pattern, float(share)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--period", type=float, required=True, help="ns")
    parser.add_argument("--input", type=budget, action="append", default=[], help="PATTERN=SHARE")
    parser.add_argument("--output", type=budget, action="append", default=[], help="PATTERN=SHARE")
    parser.add_argument("--tolerance", type=float, default=0.001, help="ns")
    parser.add_argument("sdc", nargs="+")
    args = parser.parse_args()

    faults = 0
    for path in args.sdc:
        delays = {"input": {}, "output": {}}
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            print(f"port-budgets: {path}: {error}")
            return 1
        for line in lines:
            match = DELAY.match(line.strip())
            if not match or " -max" not in match.group(3):
                continue
            try:
                value = float(match.group(2))
            except ValueError:
                print(f"port-budgets: {path}: unreadable delay in: {line.strip()}")
                return 1
            for port in PORTS.findall(match.group(3)):
                for name in port.split():
                    kind = delays[match.group(1)]
                    kind[name] = max(kind.get(name, value), value)

        for kind, budgets in (("input", args.input), ("output", args.output)):
            for pattern, share in budgets:
                least = share * args.period
                ports = {name: value for name, value in delays[kind].items() if fnmatch.fnmatchcase(name, pattern)}
                if not ports:
                    print(f"port-budgets: {path}: no {kind} delay on {pattern}")
                    faults += 1
                    continue
                short = sorted(name for name, value in ports.items() if value < least - args.tolerance)
                lowest = min(ports.values())
                if short:
                    print(f"port-budgets: {path}: {len(short)} of {len(ports)} {kind}s {pattern} below "
                          f"{share:.0%} ({least:.4f} ns), lowest {lowest:.4f} ns at {short[0]}")
                    faults += 1
                else:
                    print(f"port-budgets: {path}: {len(ports)} {kind}s {pattern} at {share:.0%} or more, "
                          f"lowest {lowest:.4f} ns")

    print(f"port-budgets: {'FAIL' if faults else 'pass'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
