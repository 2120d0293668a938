#!/usr/bin/env python3
# ==============================================================================
# layout_digest.py
# Digest of a layout's floorplan and placement
# ==============================================================================

import argparse
import hashlib
import os
import re
import sys
from collections import Counter, defaultdict

from placement_digest import PLACEMENTS, InputError, component_entry, unescape

LAYOUTS = ("floorplan", "placement")

# Key, title and the noun of an entry, in the order of comparison
SECTIONS = (
    ("header", "header", "statements"),
    ("diearea", "die area", "outlines"),
    ("rows", "rows", "rows"),
    ("tracks", "tracks", "track patterns"),
    ("vias", "vias", "vias"),
    ("pins", "pins", "pins"),
    ("specialnets", "special nets", "entries"),
    ("macros", "macros", "macros"),
    ("taps", "taps and end caps", "cells"),
    ("spares", "spare cells", "cells"),
    ("cells", "cells", "cells"),
)
TITLES = {key: title for key, title, _ in SECTIONS}

HEADER_KEYWORDS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS")
REQUIRED = ("DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "VIAS", "COMPONENTS", "PINS", "SPECIALNETS")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
INTEGER = re.compile(r"-?\d+$")
SHORT_HASH = 12

# Component kinds. Taps and end caps carry the names that tapcell gives them.
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
TAP_PREFIXES = ("TAP_TAPCELL_ROW_", "PHY_EDGE_ROW_")
SPARE_PREFIX = "spare_"

COMPONENT_KEYWORDS = {"SOURCE", "WEIGHT", "HALO", "ROUTEHALO", "REGION", "EEQMASTER", "MASKSHIFT", "PROPERTY"}
PIN_KEYWORDS = {"NET", "SPECIAL", "DIRECTION", "USE", "PORT", "LAYER", "POLYGON", "VIA",
                "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"} | set(PLACEMENTS)
VIA_ARITY = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4,
             "ROWCOL": 2, "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}
NET_ATTRIBUTES = {"USE", "VOLTAGE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP"}
WIRE_STATUSES = {"ROUTED", "FIXED", "COVER", "SHIELD"}
WIRE_OPTIONS = {"SHAPE", "STYLE", "MASK"}


# ==============================================================================
# Statement pieces
# ==============================================================================

def integers(values, where):
    for value in values:
        if not INTEGER.match(value):
            raise InputError(f"{where}: not an integer: {value}")


def point_at(tokens, index, where, loose=False):
    """The point that opens at tokens[index], and the index after it. A loose
    point, as in special wiring, may hold '*' and an extension."""
    if index >= len(tokens) or tokens[index] != "(":
        raise InputError(f"{where}: a point expected at: {' '.join(tokens[index:index + 4])}")
    end = index + 1
    while end < len(tokens) and tokens[end] != ")":
        end += 1
    values = tokens[index + 1:end]
    if end == len(tokens) or len(values) not in ((2, 3) if loose else (2,)):
        raise InputError(f"{where}: unread point: {' '.join(tokens[index:end + 1])}")
    integers([value for value in values if not (loose and value == "*")], where)
    return "( " + " ".join(values) + " )", end + 1


def points(tokens, where, least=2):
    texts, index = [], 0
    while index < len(tokens):
        text, index = point_at(tokens, index, where)
        texts.append(text)
    if len(texts) < least:
        raise InputError(f"{where}: {len(texts)} points, at least {least} expected")
    return " ".join(texts)


def placement(clause, where):
    """'+ FIXED ( x y ) N' and the like, as text."""
    if len(clause) != 6 or clause[5] not in ORIENTS:
        raise InputError(f"{where}: unread placement: + {' '.join(clause)}")
    return f"{clause[0]} {points(clause[1:5], where, 1)} {clause[5]}"


def clauses(words, where):
    """The words before the first '+', then each '+' clause without its '+'."""
    parts = [[]]
    for word in words:
        if word == "+":
            parts.append([])
        else:
            parts[-1].append(word)
    if any(not part for part in parts[1:]):
        raise InputError(f"{where}: an empty '+' clause")
    return parts[0], parts[1:]


# ==============================================================================
# Sections
# ==============================================================================

def statements(lines, path, section):
    """Yields (line number, words) of each '- ... ;' statement up to the
    section's END line."""
    words, start = [], 0
    for number, line in lines:
        if line.split() == ["END", section]:
            if words:
                raise InputError(f"{path}:{number}: {section} ends inside a statement")
            return
        for word in line.replace(";", " ; ").split():
            if not words:
                if word != "-":
                    raise InputError(f"{path}:{number}: unread text in {section}: {word}")
                start = number
                words.append(word)
            elif word == ";":
                if len(words) < 2:
                    raise InputError(f"{path}:{start}: an empty statement in {section}")
                yield start, words[1:]
                words = []
            else:
                words.append(word)
    raise InputError(f"{path}: ends inside {section}")


def read_via(words, where):
    head, parts = clauses(words, where)
    if len(head) != 1:
        raise InputError(f"{where}: unread via: {' '.join(words[:6])}")
    texts = []
    for clause in parts:
        keyword, values = clause[0], clause[1:]
        if keyword in VIA_ARITY:
            if len(values) != VIA_ARITY[keyword]:
                raise InputError(f"{where}: unread via {head[0]}: + {' '.join(clause)}")
            if keyword not in ("VIARULE", "LAYERS", "PATTERN"):
                integers(values, where)
            texts.append(" ".join(clause))
        elif keyword in ("RECT", "POLYGON") and values:
            mask = values[1:3] if values[1:2] == ["MASK"] else []
            integers(mask[1:], where)
            shape = points(values[1 + len(mask):], where, 2 if keyword == "RECT" else 3)
            texts.append(" ".join([keyword, values[0]] + mask + [shape]))
        else:
            raise InputError(f"{where}: unread via {head[0]}: + {' '.join(clause)}")
    return head[0], " + ".join(texts)


def read_pin(words, where):
    head, parts = clauses(words, where)
    if len(head) != 1:
        raise InputError(f"{where}: unread pin: {' '.join(words[:6])}")
    name = unescape(head[0])
    texts = []
    for clause in parts:
        keyword, values = clause[0], clause[1:]
        if keyword not in PIN_KEYWORDS:
            raise InputError(f"{where}: unread text in pin {name}: + {' '.join(clause)[:60]}")
        if keyword in PLACEMENTS:
            texts.append(placement(clause, where))
        elif keyword in ("LAYER", "POLYGON", "VIA"):
            if not values:
                raise InputError(f"{where}: a pin {keyword.lower()} without a name in pin {name}")
            shape = 1
            while shape < len(values) and values[shape] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                integers(values[shape + 1:shape + 2], where)
                shape += 2
            least = {"LAYER": 2, "POLYGON": 3, "VIA": 1}[keyword]
            shape_text = points(values[shape:], where, least)
            if keyword != "POLYGON" and shape_text.count("(") != least:
                raise InputError(f"{where}: unread text in pin {name}: + {' '.join(clause)[:60]}")
            texts.append(" ".join(clause[:1 + shape]) + " " + shape_text)
        elif keyword in ("SPECIAL", "PORT"):
            if values:
                raise InputError(f"{where}: unread text in pin {name}: + {' '.join(clause)[:60]}")
            texts.append(keyword)
        elif len(values) != 1 and keyword != "NETEXPR":
            raise InputError(f"{where}: unread text in pin {name}: + {' '.join(clause)[:60]}")
        else:
            texts.append(" ".join(clause))
    return name, "+ " + " + ".join(texts)


def read_wire(tokens, index, status, where):
    """One wire of special wiring from tokens[index], as (layer, text, next
    index): the layer, width, options, then points and vias."""
    if index + 1 >= len(tokens):
        raise InputError(f"{where}: a wire cut short")
    layer, width = tokens[index], tokens[index + 1]
    integers([width], where)
    texts = [status, layer, width]
    index += 2
    while index + 2 < len(tokens) and tokens[index] == "+" and tokens[index + 1] in WIRE_OPTIONS:
        texts += tokens[index + 1:index + 3]
        index += 3
    steps = 0
    while index < len(tokens) and tokens[index] not in ("NEW", "+"):
        token = tokens[index]
        if token == "(":
            text, index = point_at(tokens, index, where, loose=True)
            texts.append(text)
            steps += 1
            continue
        if token == "MASK" and index + 1 < len(tokens):
            integers([tokens[index + 1]], where)
            texts += tokens[index:index + 2]
            index += 2
            continue
        if token in (")", ";") or token in ORIENTS:
            raise InputError(f"{where}: unread wiring: {' '.join(tokens[index:index + 6])}")
        texts.append(token)
        index += 1
        if index < len(tokens) and tokens[index] in ORIENTS:
            texts.append(tokens[index])
            index += 1
        if tokens[index:index + 1] == ["DO"]:
            array = tokens[index:index + 8]
            if len(array) != 8 or array[2] != "BY" or array[4] != "STEP":
                raise InputError(f"{where}: unread via array: {' '.join(array)}")
            integers([array[1], array[3], array[5], array[6]], where)
            texts += array[:7]
            index += 7
        steps += 1
    if steps == 0:
        raise InputError(f"{where}: a wire without points: {' '.join(texts)}")
    return layer, " ".join(texts), index


def read_special_net(words, where):
    """Entries of one special net: its connections and attributes under the
    net's name, and each wire under the net and its layer."""
    name = unescape(words[0])
    index = 1
    connections = []
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            raise InputError(f"{where}: unread connection of {name}: {' '.join(words[index:index + 5])}")
        connections.append("( " + " ".join(words[index + 1:index + 3]) + " )")
        index += 4
    attributes = []
    entries = []
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise InputError(f"{where}: unread text in special net {name}: {' '.join(words[index:index + 6])}")
        keyword = words[index + 1]
        index += 2
        if keyword in WIRE_STATUSES:
            status = keyword
            if keyword == "SHIELD":
                if index >= len(words):
                    raise InputError(f"{where}: a shield of {name} without its net")
                status = f"SHIELD {words[index]}"
                index += 1
            while True:
                layer, text, index = read_wire(words, index, status, where)
                entries.append((f"{name} {layer}", text))
                if index < len(words) and words[index] == "NEW":
                    index += 1
                    continue
                break
        elif keyword in ("RECT", "POLYGON") and index < len(words):
            layer = words[index]
            end = index + 1
            while end < len(words) and words[end] != "+":
                end += 1
            shape = points(words[index + 1:end], where, 2 if keyword == "RECT" else 3)
            entries.append((f"{name} {layer}", f"{keyword} {layer} {shape}"))
            index = end
        elif keyword in NET_ATTRIBUTES and index < len(words):
            attributes.append(f"{keyword} {words[index]}")
            index += 1
        else:
            raise InputError(f"{where}: unread text in special net {name}: + {keyword}")
    entries.append((name, " ".join(connections + sorted(attributes))))
    return name, entries


def component_kind(name, master):
    if not STANDARD_CELL.search(master):
        return "macros"
    if name.startswith(TAP_PREFIXES):
        return "taps"
    if name.startswith(SPARE_PREFIX):
        return "spares"
    return "cells"


def read_component(words, where):
    """Kind, group and text of one component. Attributes beside the place,
    such as SOURCE, are kept in the text."""
    name, master, status, x, y, orient = component_entry(words, where)
    _, parts = clauses(words[2:], where)
    extras = []
    for clause in parts:
        if clause[0] in PLACEMENTS or clause[0] == "UNPLACED":
            continue
        if clause[0] not in COMPONENT_KEYWORDS:
            raise InputError(f"{where}: unread text in component {name}: + {' '.join(clause)[:60]}")
        extras.append("+ " + " ".join(clause))
    kind = component_kind(name, master)
    group = name if kind == "macros" else f"master {master}"
    return kind, name, group, " ".join([name, master, status, x, y, orient] + extras)


# ==============================================================================
# Layout
# ==============================================================================

def simple_statement(words, where, line):
    if words[-1] != ";":
        raise InputError(f"{where}: unread statement: {line.strip()[:80]}")
    return words[:-1]


def read_layout(path):
    """Entries (group, text) of each section of one DEF."""
    entries = {key: [] for key, _, _ in SECTIONS}
    found = Counter()
    ended = False

    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            where = f"{path}:{number}"
            keyword = words[0]
            if ended:
                raise InputError(f"{where}: text after END DESIGN")

            if keyword in HEADER_KEYWORDS:
                words = simple_statement(words, where, line)
                if keyword == "UNITS" and (len(words) != 4 or words[1:3] != ["DISTANCE", "MICRONS"]):
                    raise InputError(f"{where}: unread statement: {line.strip()[:80]}")
                if len(words) < 2 or found[keyword]:
                    raise InputError(f"{where}: unread or repeated statement: {line.strip()[:80]}")
                entries["header"].append((keyword, " ".join(words[1:])))

            elif keyword == "DIEAREA":
                if found[keyword]:
                    raise InputError(f"{where}: a second DIEAREA")
                entries["diearea"].append(("outline", points(simple_statement(words, where, line)[1:], where)))

            elif keyword == "ROW":
                words = simple_statement(words, where, line)
                shape = words[6:]
                if len(words) < 6 or words[5] not in ORIENTS or len(shape) not in (0, 4, 7) \
                        or shape[0:1] not in ([], ["DO"]) or shape[2:3] not in ([], ["BY"]) \
                        or shape[4:5] not in ([], ["STEP"]):
                    raise InputError(f"{where}: unread row: {line.strip()[:80]}")
                integers(words[3:5] + [value for value in shape if value not in ("DO", "BY", "STEP")], where)
                entries["rows"].append((f"y {words[4]}", " ".join(words[1:])))

            elif keyword == "TRACKS":
                words = simple_statement(words, where, line)
                if len(words) < 8 or words[1] not in ("X", "Y") or words[3] != "DO" or words[5] != "STEP":
                    raise InputError(f"{where}: unread tracks: {line.strip()[:80]}")
                integers([words[2], words[4], words[6]], where)
                rest = words[7:]
                if rest[:1] == ["MASK"]:
                    integers(rest[1:2], where)
                    rest = rest[3:] if rest[2:3] == ["SAMEMASK"] else rest[2:]
                if rest[:1] != ["LAYER"] or len(rest) < 2:
                    raise InputError(f"{where}: unread tracks: {line.strip()[:80]}")
                entries["tracks"].append((" ".join(rest[1:] + [words[1]]), " ".join(words[1:])))

            elif keyword in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                    raise InputError(f"{where}: unread section header: {line.strip()[:80]}")
                if found[keyword]:
                    raise InputError(f"{where}: a second {keyword} section")
                declared = int(words[1])
                count = read_section(keyword, lines, path, entries)
                if count is not None and count != declared:
                    raise InputError(f"{where}: {keyword} declares {declared} and holds {count}")

            elif words == ["END", "DESIGN"]:
                ended = True

            else:
                raise InputError(f"{where}: unread statement: {line.strip()[:80]}")
            found[keyword] += 1

    missing = [keyword for keyword in REQUIRED if not found[keyword]]
    if missing:
        raise InputError(f"{path}: no {', '.join(missing)}")
    if not ended:
        raise InputError(f"{path}: no END DESIGN")
    return entries


def read_section(keyword, lines, path, entries):
    """Reads one section into entries. Returns its count of statements, or
    None for the nets, which are passed over."""
    if keyword == "NETS":
        for _, line in lines:
            if line.split() == ["END", "NETS"]:
                return None
        raise InputError(f"{path}: ends inside NETS")

    names = set()
    count = 0
    for start, words in statements(lines, path, keyword):
        where = f"{path}:{start}"
        count += 1
        if keyword == "VIAS":
            name, text = read_via(words, where)
            entries["vias"].append((name, text))
        elif keyword == "PINS":
            name, text = read_pin(words, where)
            entries["pins"].append((name, text))
        elif keyword == "SPECIALNETS":
            name, wires = read_special_net(words, where)
            entries["specialnets"] += wires
        else:
            kind, name, group, text = read_component(words, where)
            entries[kind].append((group, text))
        if name in names:
            raise InputError(f"{where}: {name} is given twice in {keyword}")
        names.add(name)
    return count


# ==============================================================================
# Digest
# ==============================================================================

class Section:
    """Hash of a section's sorted entries, with a count and a short hash for
    each group, so that a difference can be named."""

    def __init__(self, count=0, total="", groups=None, same_as=None):
        self.count = count
        self.total = total
        self.groups = groups if groups is not None else {}
        self.same_as = same_as
        self.texts = {}

    @classmethod
    def of_entries(cls, entries):
        section = cls(len(entries))
        total = hashlib.sha256()
        by_group = defaultdict(hashlib.sha256)
        counts = Counter()
        texts = defaultdict(list)
        for group, text in sorted(entries):
            line = f"{group}\t{text}\n".encode()
            total.update(line)
            by_group[group].update(line)
            counts[group] += 1
            texts[group].append(text)
        section.total = total.hexdigest()
        section.groups = {group: (counts[group], by_group[group].hexdigest()[:SHORT_HASH]) for group in counts}
        section.texts = texts
        return section

    def matches(self, other):
        return self.count == other.count and self.total == other.total


def digest_of_layouts(floorplan, placement):
    return {layout: {key: Section.of_entries(entries) for key, entries in read_layout(path).items()}
            for layout, path in zip(LAYOUTS, (floorplan, placement))}


# A placement section equal to the floorplan's is written once, and its
# section line ends in 'as floorplan' in place of its groups.
def write_digest(digest, path, heading):
    lines = [heading]
    for layout in LAYOUTS:
        for key, _, _ in SECTIONS:
            section = digest[layout][key]
            twin = digest["floorplan"][key]
            if layout != "floorplan" and section.matches(twin):
                lines.append(f"section {layout} {key} {section.count} {section.total} as floorplan")
                continue
            lines.append(f"section {layout} {key} {section.count} {section.total}")
            lines += [f"group {layout} {key} {group} {count} {short}"
                      for group, (count, short) in sorted(section.groups.items())]
    with open(path + ".tmp", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".tmp", path)


def read_digest(path):
    digest = {layout: {} for layout in LAYOUTS}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            valid = len(words) >= 5 and words[1] in LAYOUTS and words[2] in TITLES
            if valid and words[0] == "section":
                layout, key = words[1], words[2]
                same = words[5:] == ["as", "floorplan"] and layout != "floorplan"
                if key in digest[layout] or not (len(words) == 5 or same) \
                        or not words[3].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", words[4]):
                    raise InputError(f"{where}: unparsed or repeated line: {line.strip()[:80]}")
                digest[layout][key] = Section(int(words[3]), words[4], same_as="floorplan" if same else None)
            elif valid and words[0] == "group" and len(words) >= 6:
                section = digest[words[1]].get(words[2])
                group = " ".join(words[3:-2])
                if section is None or section.same_as or group in section.groups or not words[-2].isdigit() \
                        or not re.fullmatch(f"[0-9a-f]{{{SHORT_HASH}}}", words[-1]):
                    raise InputError(f"{where}: unparsed or misplaced line: {line.strip()[:80]}")
                section.groups[group] = (int(words[-2]), words[-1])
            else:
                raise InputError(f"{where}: unparsed line: {line.strip()[:80]}")

    for layout in LAYOUTS:
        for key, _, _ in SECTIONS:
            section = digest[layout].get(key)
            if section is None:
                raise InputError(f"{path}: no section {layout} {key}")
            if section.same_as:
                twin = digest[section.same_as][key]
                if not section.matches(twin):
                    raise InputError(f"{path}: section {layout} {key} differs from the {section.same_as}'s")
                section.groups = twin.groups
            if sum(count for count, _ in section.groups.values()) != section.count:
                raise InputError(f"{path}: the groups of {layout} {key} do not add up to {section.count}")
    return digest


def excerpt(text, width=160):
    return text if len(text) <= width else text[:width - 3] + "..."


def first_difference(layout, expected):
    """The first difference of the layouts from the digest, or None."""
    for name in LAYOUTS:
        for key, title, noun in SECTIONS:
            have, want = layout[name][key], expected[name][key]
            if have.matches(want):
                continue
            where = f"{name} {title}"
            for group in sorted(set(have.groups) | set(want.groups)):
                have_count = have.groups.get(group, (0, ""))[0]
                want_count = want.groups.get(group, (0, ""))[0]
                if have_count == want_count:
                    continue
                if want_count == 0:
                    return f"{where}: {group} is in the layout but not in the digest"
                if have_count == 0:
                    return f"{where}: {group} is in the digest but not in the layout"
                return f"{where}: {group}: {have_count} {noun} in the layout, {want_count} in the digest"
            for group in sorted(have.groups):
                if have.groups[group] != want.groups[group]:
                    count = have.groups[group][0]
                    if count == 1:
                        return f"{where}: {group} differs (layout: {excerpt(have.texts[group][0])})"
                    return f"{where}: {group} differs ({count} {noun})"
            return f"{where}: the {noun} differ"
    return None


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Digest of a layout's floorplan and placement DEFs.")
    parser.add_argument("floorplan", help="floorplan DEF (1_floorplan.def)")
    parser.add_argument("placement", help="detailed placement DEF (3_place.def)")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--output", help="digest file to write")
    action.add_argument("--check", help="digest file that the layout must match")
    parser.add_argument("--title", help="what the digest is of, for the heading of a written digest")
    args = parser.parse_args()
    script = os.path.relpath(os.path.abspath(__file__))
    inputs = f"{args.floorplan} and {args.placement}"

    try:
        layout = digest_of_layouts(args.floorplan, args.placement)
        if not args.output:
            expected = read_digest(args.check)
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"layout-digest: FAIL cannot read the inputs: {error}")
        return 2

    placed = layout["placement"]
    counts = (f"{sum(placed[key].count for key in ('macros', 'taps', 'spares', 'cells'))} components, "
              f"{placed['pins'].count} pins, {placed['specialnets'].count} special net entries")
    if args.output:
        heading = (f"# Layout digest of {args.title}, written by {script} from {inputs}" if args.title
                   else f"# Layout digest of {inputs}, written by {script}")
        write_digest(layout, args.output, heading)
        print(f"layout-digest: {counts} of {inputs} written to {args.output}")
        return 0

    difference = first_difference(layout, expected)
    if difference:
        print(f"layout-digest: FAIL {inputs} against {args.check}: {difference}")
        return 1
    print(f"layout-digest: PASS {inputs} match {args.check}: {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
