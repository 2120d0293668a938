#!/usr/bin/env python3
# ==============================================================================
# compare_lef.py
# Compares two abstracts' outline and pins
# ==============================================================================

"""Fails unless two LEF abstracts of one block have the same size and the same
pins, each with the same direction, layers and rectangles."""

import argparse
import re
import sys

# Statements inside a pin that carry nothing the comparison reads
PIN_IGNORED = {"ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAPARTIALMETALAREA",
               "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA", "ANTENNAMAXAREACAR",
               "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR", "SHAPE", "TAPERRULE", "MUSTJOIN"}


class Fault(Exception):
    pass


def statements(path):
    """Yields (line number, words) for each statement, without comments."""
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.split("#", 1)[0].strip()
            if line:
                yield number, line.rstrip(";").split()


def read_abstract(path, macro_name):
    macros = {}
    block = None
    pin = None
    layer = None
    in_port = False
    for number, words in statements(path):
        keyword = words[0]
        where = f"{path}:{number}"
        if block is None:
            if keyword == "MACRO":
                if len(words) != 2:
                    raise Fault(f"{where}: MACRO without one name")
                block = {"size": None, "pins": {}}
                macros[words[1]] = block
            continue
        if pin is None:
            if keyword == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise Fault(f"{where}: SIZE not read as 'SIZE W BY H'")
                block["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                if len(words) != 2:
                    raise Fault(f"{where}: PIN without one name")
                if words[1] in block["pins"]:
                    raise Fault(f"{where}: pin {words[1]} given twice")
                pin = {"direction": None, "use": None, "shapes": set()}
                block["pins"][words[1]] = pin
                pin_name = words[1]
            elif keyword == "OBS":
                pin = {"obs": True}
                pin_name = None
            elif keyword == "END" and len(words) == 2 and words[1] in macros:
                block = None
            elif keyword in {"CLASS", "ORIGIN", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY"}:
                pass
            else:
                raise Fault(f"{where}: unread statement {keyword} in a macro")
            continue
        if pin.get("obs"):
            if keyword == "END" and len(words) == 1:
                pin = None
            continue
        if in_port:
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                numbers = words[1:]
                if numbers and numbers[0] == "MASK":
                    numbers = numbers[2:]
                if len(numbers) != 4 or layer is None:
                    raise Fault(f"{where}: RECT not read as four numbers on a layer")
                box = tuple(round(float(value), 4) for value in numbers)
                pin["shapes"].add((layer, box))
            elif keyword == "END" and len(words) == 1:
                in_port = False
                layer = None
            else:
                raise Fault(f"{where}: unread statement {keyword} in a pin's port")
            continue
        if keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "PORT":
            in_port = True
        elif keyword == "END" and len(words) == 2 and words[1] == pin_name:
            if not pin["shapes"]:
                raise Fault(f"{where}: pin {pin_name} has no rectangle")
            pin = None
        elif keyword in PIN_IGNORED:
            pass
        else:
            raise Fault(f"{where}: unread statement {keyword} in pin {pin_name}")
    if block is not None or pin is not None or in_port:
        raise Fault(f"{path}: ends inside a macro")
    if macro_name not in macros:
        raise Fault(f"{path}: no macro {macro_name}")
    abstract = macros[macro_name]
    if abstract["size"] is None:
        raise Fault(f"{path}: macro {macro_name} has no SIZE")
    if not abstract["pins"]:
        raise Fault(f"{path}: macro {macro_name} has no pins")
    return abstract


def differences(reference, other):
    found = []
    if reference["size"] != other["size"]:
        found.append(f"size {reference['size'][0]} x {reference['size'][1]} against "
                     f"{other['size'][0]} x {other['size'][1]}")
    for name in sorted(set(reference["pins"]) - set(other["pins"])):
        found.append(f"pin {name} missing")
    for name in sorted(set(other["pins"]) - set(reference["pins"])):
        found.append(f"pin {name} added")
    for name in sorted(set(reference["pins"]) & set(other["pins"])):
        mine, theirs = reference["pins"][name], other["pins"][name]
        for key in ("direction", "use"):
            if mine[key] != theirs[key]:
                found.append(f"pin {name}: {key} {mine[key]} against {theirs[key]}")
        for layer, box in sorted(mine["shapes"] - theirs["shapes"]):
            found.append(f"pin {name}: {layer} {box} missing")
        for layer, box in sorted(theirs["shapes"] - mine["shapes"]):
            found.append(f"pin {name}: {layer} {box} added")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="the base revision's LEF")
    parser.add_argument("other", help="the LEF that must place in its stead")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--report", help="file for the result")
    args = parser.parse_args()
    try:
        reference = read_abstract(args.reference, args.macro)
        other = read_abstract(args.other, args.macro)
    except (Fault, OSError, ValueError, IndexError) as error:
        print(f"lef-compare: FAIL {error}")
        return 1
    found = differences(reference, other)
    shapes = sum(len(pin["shapes"]) for pin in reference["pins"].values())
    lines = [f"size {reference['size'][0]} x {reference['size'][1]} um, "
             f"{len(reference['pins'])} pins, {shapes} pin rectangles compared"]
    lines += found[:50]
    if len(found) > 50:
        lines.append(f"and {len(found) - 50} more")
    verdict = f"lef-compare: {'FAIL' if found else 'PASS'} {len(found)} differences"
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    sys.stdout.write(text)
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
