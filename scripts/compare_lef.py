#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(usage="scripts/compare_lef.py REFERENCE NEW.lef   (outline and pins of the macro)\n"
                                 "       scripts/compare_lef.py --table LEF > PINS.txt   (the pin table of an abstract)")
parser.add_argument("reference", help="an abstract, or a pin table written by --table")
parser.add_argument("new", nargs="?")
parser.add_argument("--table", action="store_true")
arguments = parser.parse_args()


def read_table(path, text):
    """Size and pins of a pin table, in the form that --table writes."""
    name, size, pins = None, None, {}
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "macro" and len(words) == 2:
            name = words[1]
        elif words[0] == "size" and len(words) == 3:
            size = (float(words[1]), float(words[2]))
        elif words[0] == "pin" and len(words) == 9:
            pin = pins.setdefault(words[1], (words[2], words[3], []))
            pin[2].append((words[4], tuple(round(float(value), 4) for value in words[5:9])))
        else:
            sys.exit(f"compare_lef: FAIL: {path}:{number}: unparsed line")
    if name is None or size is None or not pins:
        sys.exit(f"compare_lef: FAIL: {path}: no macro, size or pins")
    return name, size, {pin: (direction, use, sorted(shapes)) for pin, (direction, use, shapes) in pins.items()}


def read_macro(path):
    """Size and pins (direction, use, shapes by layer) of the one macro in an abstract or a pin table."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"compare_lef: FAIL: {error}")
    if text.startswith("# Pin table"):
        return read_table(path, text)
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if len(macros) != 1:
        sys.exit(f"compare_lef: FAIL: {path} holds {len(macros)} macros, one expected")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        sys.exit(f"compare_lef: FAIL: {path}: no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        use = re.search(r"USE (\S+) ;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        pins[pin] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL", sorted(shapes))
    if not pins:
        sys.exit(f"compare_lef: FAIL: {path}: no pins")
    return name, (float(size.group(1)), float(size.group(2))), pins


reference = read_macro(arguments.reference)
if arguments.table:
    name, size, pins = reference
    print(f"# Pin table of {arguments.reference}, written by scripts/compare_lef.py --table")
    print(f"macro {name}")
    print(f"size {size[0]} {size[1]}")
    for pin in sorted(pins):
        direction, use, shapes = pins[pin]
        for layer, box in shapes:
            print(f"pin {pin} {direction} {use} {layer} " + " ".join(f"{value:.4f}" for value in box))
    sys.exit(0)
if arguments.new is None:
    parser.error("NEW.lef is needed")
new = read_macro(arguments.new)
differences = []
if reference[0] != new[0]:
    differences.append(f"macro {reference[0]} is {new[0]}")
if reference[1] != new[1]:
    differences.append(f"size {reference[1][0]} x {reference[1][1]} is {new[1][0]} x {new[1][1]}")
for pin in sorted(set(reference[2]) | set(new[2])):
    if pin not in new[2]:
        differences.append(f"pin {pin} is missing")
    elif pin not in reference[2]:
        differences.append(f"pin {pin} is new")
    elif reference[2][pin] != new[2][pin]:
        differences.append(f"pin {pin} differs in direction, use or shapes")
shapes = sum(len(pin[2]) for pin in new[2].values())
print(f"Abstract {arguments.new} against {arguments.reference}")
print(f"macro {new[0]}, size {new[1][0]} x {new[1][1]} um, {len(new[2])} pins with {shapes} shapes")
for difference in differences:
    print(f"differs: {difference}")
if differences:
    print(f"compare_lef: FAIL: {len(differences)} differences in outline and pins")
    sys.exit(1)
print("compare_lef: PASS: outline, pins, directions and pin shapes identical")
