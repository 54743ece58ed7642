#!/usr/bin/env python3
"""Wire length by layer and via count of named nets, read from the routed statements of a DEF.

usage: scripts/net_wires.py DEF NET [NET ...]   (or --nets FILE)

A net that the DEF lacks, or that has no routed wire or via, fails.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser(usage="scripts/net_wires.py DEF NET [NET ...] [--nets FILE]")
parser.add_argument("def_file")
parser.add_argument("nets", nargs="*")
parser.add_argument("--nets", dest="nets_file", help="a file of net names, one a line")
arguments = parser.parse_args()

names = list(arguments.nets)
if arguments.nets_file:
    names += [line.strip() for line in open(arguments.nets_file) if line.strip()]
if not names:
    sys.exit("net_wires: FAIL: no net named")

text = open(arguments.def_file).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
if not units or "\nNETS " not in text:
    sys.exit(f"net_wires: FAIL: {arguments.def_file} has no units or no NETS section")
dbu = int(units.group(1))
section = text[text.index("\nNETS "):text.index("\nEND NETS")]

found = {}
for statement in section.split(";"):
    fields = statement.split()
    if len(fields) < 2 or fields[0] != "-":
        continue
    name = fields[1].replace("\\", "")
    if name not in names:
        continue
    lengths, vias = {}, {}
    layer, point = None, None
    index = 2
    while index < len(fields):
        field = fields[index]
        if field in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer, point = fields[index + 1], None
            index += 2
            continue
        if field == "+":
            layer, point = None, None
        elif field in ("RECT", "VIRTUAL") or (field == "(" and layer is None):
            while index < len(fields) and fields[index] != ")":
                index += 1
        elif field == "(":
            x = point[0] if fields[index + 1] == "*" and point else int(fields[index + 1])
            y = point[1] if fields[index + 2] == "*" and point else int(fields[index + 2])
            if point is not None:
                lengths[layer] = lengths.get(layer, 0) + abs(x - point[0]) + abs(y - point[1])
            point = (x, y)
            index += 3
            while index < len(fields) and fields[index] != ")":
                index += 1
        elif layer is not None and point is not None and re.match(r"^[A-Za-z_]", field) and field != "MASK":
            vias[field] = vias.get(field, 0) + 1
        index += 1
    found[name] = (lengths, vias)

failed = False
print(f"{'net':<24} {'um':>8}  by layer; vias")
for name in names:
    if name not in found:
        print(f"net_wires: FAIL: {name} is not in {arguments.def_file}")
        failed = True
        continue
    lengths, vias = found[name]
    if not lengths and not vias:
        print(f"net_wires: FAIL: {name} has no routed wire or via")
        failed = True
        continue
    total = sum(lengths.values()) / dbu
    layers = ", ".join(f"{layer} {length / dbu:.2f}" for layer, length in sorted(lengths.items()) if length)
    via_text = ", ".join(f"{via} {count}" for via, count in sorted(vias.items()))
    print(f"{name:<24} {total:8.2f}  {layers or 'none'}; {via_text or 'no via'}")
sys.exit(1 if failed else 0)
