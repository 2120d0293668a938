#!/usr/bin/env python3
# ==============================================================================
# placement_digest.py
# Digest of every component's placement in a layout
# ==============================================================================

import argparse
import hashlib
import os
import sys
from collections import Counter, defaultdict

PLACEMENTS = ("PLACED", "FIXED", "COVER")


class InputError(Exception):
    pass


# ==============================================================================
# Components
# ==============================================================================

def unescape(name):
    return name.replace("\\", "")


def component_entry(words, where):
    """One statement without its '-' and ';' as name, master, status, x, y,
    orientation. A component without a place is UNPLACED at '-'."""
    if len(words) < 2:
        raise InputError(f"{where}: a component without a master")
    name, master = unescape(words[0]), words[1]
    status, x, y, orient = "UNPLACED", "-", "-", "-"
    place = 2
    while place < len(words):
        if words[place] != "+" or place + 1 >= len(words):
            raise InputError(f"{where}: unread text in component {name}: {' '.join(words[place:place + 4])}")
        keyword = words[place + 1]
        end = place + 2
        while end < len(words) and words[end] != "+":
            end += 1
        if keyword in PLACEMENTS:
            fields = words[place + 2:end]
            if len(fields) != 5 or fields[0] != "(" or fields[3] != ")":
                raise InputError(f"{where}: unread placement of {name}: {' '.join(fields)}")
            try:
                x, y = str(int(fields[1])), str(int(fields[2]))
            except ValueError:
                raise InputError(f"{where}: unread placement of {name}: {' '.join(fields)}")
            status, orient = keyword, fields[4]
        elif keyword == "UNPLACED":
            status = keyword
        place = end
    return name, master, status, x, y, orient


def read_components(path):
    """Returns the DEF's distance units and its components."""
    units = None
    declared = None
    components = []
    statement = []
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if declared is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3:
                    units = words[3]
                elif words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise InputError(f"{path}:{number}: unread section header: {line.strip()}")
                    declared = int(words[1])
                continue
            if words == ["END", "COMPONENTS"]:
                if statement:
                    raise InputError(f"{path}:{number}: the components end inside a statement")
                break
            for word in line.replace(";", " ; ").split():
                if not statement:
                    if word != "-":
                        raise InputError(f"{path}:{number}: unread text in the components: {word}")
                    start = number
                if word == ";":
                    components.append(component_entry(statement[1:], f"{path}:{start}"))
                    statement = []
                else:
                    statement.append(word)
        else:
            if declared is None:
                raise InputError(f"{path}: no COMPONENTS section")
            raise InputError(f"{path}: ends inside the components")
    if units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    if len(components) != declared:
        raise InputError(f"{path}: declares {declared} components and holds {len(components)}")
    names = Counter(entry[0] for entry in components)
    twice = [name for name, count in names.items() if count > 1]
    if twice:
        raise InputError(f"{path}: {len(twice)} component names given twice, the first {sorted(twice)[0]}")
    return units, components


# ==============================================================================
# Digest
# ==============================================================================

class Digest:
    """The placement list's hash, with counts by master and status and a
    short hash for each master, so that a difference can be named."""

    def __init__(self):
        self.units = None
        self.count = 0
        self.total = ""
        self.masters = {}
        self.statuses = {}

    @classmethod
    def of_layout(cls, path):
        digest = cls()
        digest.units, components = read_components(path)
        digest.count = len(components)
        total = hashlib.sha256()
        by_master = defaultdict(hashlib.sha256)
        counts = Counter()
        for entry in sorted(components):
            line = (" ".join(entry) + "\n").encode()
            total.update(line)
            by_master[entry[1]].update(line)
            counts[entry[1]] += 1
        digest.total = total.hexdigest()
        digest.masters = {master: (counts[master], by_master[master].hexdigest()[:16]) for master in counts}
        digest.statuses = dict(Counter(entry[2] for entry in components))
        return digest

    @classmethod
    def of_file(cls, path):
        digest = cls()
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                try:
                    if words[0] == "units" and len(words) == 2:
                        digest.units = words[1]
                    elif words[0] == "components" and len(words) == 4 and words[2] == "sha256":
                        digest.count, digest.total = int(words[1]), words[3]
                    elif words[0] == "status" and len(words) == 3:
                        digest.statuses[words[1]] = int(words[2])
                    elif words[0] == "master" and len(words) == 4:
                        digest.masters[words[1]] = (int(words[2]), words[3])
                    else:
                        raise ValueError
                except ValueError:
                    raise InputError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
        if digest.units is None or not digest.total:
            raise InputError(f"{path}: no units or components line")
        if sum(count for count, _ in digest.masters.values()) != digest.count \
                or sum(digest.statuses.values()) != digest.count:
            raise InputError(f"{path}: the counts by master or status do not add up to {digest.count}")
        return digest

    def write(self, path, layout, script):
        lines = [f"# Placement digest of {layout}, written by {script}",
                 f"units {self.units}",
                 f"components {self.count} sha256 {self.total}"]
        lines += [f"status {status} {count}" for status, count in sorted(self.statuses.items())]
        lines += [f"master {master} {count} {short}" for master, (count, short) in sorted(self.masters.items())]
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    def first_difference(self, other):
        """The first difference of this layout from the digest, or None."""
        if self.units != other.units:
            return f"distance units {self.units} in the layout, {other.units} in the digest"
        if self.count != other.count:
            return f"{self.count} components in the layout, {other.count} in the digest"
        for master in sorted(set(self.masters) | set(other.masters)):
            have = self.masters.get(master, (0, ""))[0]
            want = other.masters.get(master, (0, ""))[0]
            if have != want:
                return f"master {master}: {have} components in the layout, {want} in the digest"
        for status in sorted(set(self.statuses) | set(other.statuses)):
            have, want = self.statuses.get(status, 0), other.statuses.get(status, 0)
            if have != want:
                return f"status {status}: {have} components in the layout, {want} in the digest"
        for master in sorted(self.masters):
            if self.masters[master] != other.masters[master]:
                count = self.masters[master][0]
                cells = "its component differs" if count == 1 else f"its {count} components differ"
                return f"master {master}: {cells} in name, place, orientation or status"
        if self.total != other.total:
            return "the component lists differ"
        return None


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Digest of every component's placement in a DEF.")
    parser.add_argument("layout", help="DEF")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--output", help="digest file to write")
    action.add_argument("--check", help="digest file that the layout must match")
    args = parser.parse_args()
    script = os.path.relpath(os.path.abspath(__file__))

    try:
        layout = Digest.of_layout(args.layout)
        if args.output:
            layout.write(args.output, args.layout, script)
            print(f"placement-digest: {layout.count} components of {args.layout}, "
                  f"sha256 {layout.total}, written to {args.output}")
            return 0
        expected = Digest.of_file(args.check)
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"placement-digest: FAIL cannot read the inputs: {error}")
        return 1

    difference = layout.first_difference(expected)
    if difference:
        print(f"placement-digest: FAIL {args.layout} against {args.check}: {difference}")
        return 1
    print(f"placement-digest: PASS {layout.count} components of {args.layout} match {args.check}, "
          f"sha256 {layout.total}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
