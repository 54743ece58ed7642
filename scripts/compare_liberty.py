#!/usr/bin/env python3
import argparse
import re
import sys

# Port arcs of a block's timing model, each as the first entry of its tables (zero input and related slew,
# smallest load): the arc's own delay or constraint, which the chip team's budgets start from.

parser = argparse.ArgumentParser(usage="scripts/compare_liberty.py REFERENCE NEW.lib [--limit PS]   (port arcs)\n"
                                 "       scripts/compare_liberty.py --table LIB > ARCS.txt   (the arc table of a model)")
parser.add_argument("reference", help="a Liberty model, or an arc table written by --table")
parser.add_argument("new", nargs="?")
parser.add_argument("--table", action="store_true")
parser.add_argument("--limit", type=float, default=2.0, help="ps; larger differences are listed (default 2)")
arguments = parser.parse_args()


def fail(message):
    print(f"compare_liberty: FAIL: {message}")
    sys.exit(1)


def read_liberty(path, text):
    """(pin, related pin, timing type, table) -> first value, for every timing group of every pin."""
    arcs = {}
    pin = None
    related = None
    kind = None
    table = None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', words)
        if match:
            pin = match.group(1)
            continue
        if words.startswith("timing()") or words.startswith("timing ()"):
            related = kind = table = None
            continue
        match = re.match(r'related_pin\s*:\s*"?([^";]+)"?\s*;', words)
        if match:
            related = match.group(1)
            continue
        match = re.match(r'timing_type\s*:\s*"?([^";]+)"?\s*;', words)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r'(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(', words)
        if match:
            table = match.group(1)
            continue
        match = re.match(r'values\s*\(\s*"([^"]*)"', words)
        if match and table and pin and related:
            try:
                value = float(match.group(1).split(",")[0])
            except ValueError:
                fail(f"{path}:{number}: unparsed values")
            arcs[(pin, related, kind or "combinational", table)] = value
            table = None
    if not arcs:
        fail(f"{path}: no timing arcs")
    return arcs


def read_table(path, text):
    arcs = {}
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] != "arc" or len(words) != 6:
            fail(f"{path}:{number}: unparsed line")
        arcs[tuple(words[1:5])] = float(words[5])
    if not arcs:
        fail(f"{path}: no arcs")
    return arcs


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    return read_table(path, text) if text.startswith("# Arc table") else read_liberty(path, text)


reference = read(arguments.reference)
if arguments.table:
    print(f"# Arc table of {arguments.reference}, written by scripts/compare_liberty.py --table")
    for key in sorted(reference):
        print("arc " + " ".join(key) + f" {reference[key]:.2f}")
    sys.exit(0)
if arguments.new is None:
    parser.error("NEW.lib is needed")
new = read(arguments.new)

missing = sorted(set(reference) - set(new))
added = sorted(set(new) - set(reference))
differing = sorted((key for key in set(reference) & set(new) if abs(new[key] - reference[key]) > arguments.limit),
                   key=lambda key: -abs(new[key] - reference[key]))
print(f"Timing model {arguments.new} against {arguments.reference}: {len(new)} arcs, first table entries, ps")
for key in missing:
    print(f"missing: {' '.join(key)}")
for key in added:
    print(f"new: {' '.join(key)}")
print(f"{len(differing)} arcs differ by more than {arguments.limit:g} ps")
for key in differing:
    print(f"{key[0]:16s} {key[1]:10s} {key[2]:16s} {key[3]:16s} {reference[key]:9.2f} {new[key]:9.2f} {new[key] - reference[key]:+8.2f}")
if missing or added:
    fail(f"{len(missing)} arcs missing and {len(added)} new")
print("compare_liberty: PASS: the same arcs; differences listed")
