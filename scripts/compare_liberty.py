#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

# Port arcs of a block's timing model, each as the first entry of its tables (zero input and related slew,
# smallest load): the arc's own delay or constraint, which the chip team's budgets start from.

parser = argparse.ArgumentParser(usage="scripts/compare_liberty.py REFERENCE NEW.lib [--limit PS]   (port arcs)\n"
                                 "       scripts/compare_liberty.py --table LIB > ARCS.txt   (the arc table of a model)\n"
                                 "       scripts/compare_liberty.py A.lib B.lib --every-entry [--limit PS]   (two models)")
parser.add_argument("reference", help="a Liberty model, or an arc table written by --table")
parser.add_argument("new", nargs="?")
parser.add_argument("--table", action="store_true")
parser.add_argument("--every-entry", action="store_true",
                    help="compare every entry and index of every table of two models, and fail on a difference over the limit")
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


# EVERY ENTRY
# Each table of each timing group, with its index vectors, is one arc. A group is known by its pin, related
# pin, timing type and condition, and groups that share all four are told apart by their order.
def read_tables(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(str(error))
    templates = {}
    arcs = {}
    seen = Counter()
    template = pin = group = table = values = None
    for number, line in enumerate(lines, 1):
        words = line.strip()
        if values is None and words.startswith("values") and table is not None:
            values = []
        if values is not None:
            values.append(words)
            if ");" not in words:
                continue
            text = " ".join(values).split("(", 1)[1]
            values = None
            try:
                numbers = [float(value) for value in re.findall(r'[^\s",\\();]+', text)]
            except ValueError:
                fail(f"{path}:{number}: unparsed values")
            key, indexes = table
            arcs[key] = (indexes, numbers)
            table = None
            continue
        match = re.match(r'lu_table_template\s*\(\s*"?([^")]+)"?\s*\)', words)
        if match:
            template = templates.setdefault(match.group(1), {})
            continue
        match = re.match(r'(index_[123])\s*\(\s*"([^"]*)"', words)
        if match:
            try:
                vector = [float(value) for value in match.group(2).split(",")]
            except ValueError:
                fail(f"{path}:{number}: unparsed index")
            if table is not None:
                table[1][match.group(1)] = vector
            elif template is not None:
                template[match.group(1)] = vector
            continue
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', words)
        if match:
            pin = match.group(1)
            template = group = None
            continue
        if re.match(r'timing\s*\(\s*\)', words):
            group = {"related": "-", "type": "combinational", "condition": "-"}
            template = None
            continue
        match = re.match(r'(related_pin|timing_type|sdf_cond|when)\s*:\s*"?([^";]+)"?\s*;', words)
        if match and group is not None:
            field = {"related_pin": "related", "timing_type": "type"}.get(match.group(1), "condition")
            group[field] = match.group(2).replace(" ", "")
            continue
        match = re.match(r'(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)'
                         r'\s*\(\s*"?(\w*)"?\s*\)', words)
        if match and group is not None and pin is not None:
            base = (pin, group["related"], group["type"], group["condition"], match.group(1))
            seen[base] += 1
            table = (base + (str(seen[base]),), dict(templates.get(match.group(2), {})))
    if not arcs:
        fail(f"{path}: no timing tables")
    return arcs


if arguments.every_entry:
    if arguments.new is None:
        parser.error("two models are needed")
    first = read_tables(arguments.reference)
    second = read_tables(arguments.new)
    missing = sorted(set(first) - set(second))
    added = sorted(set(second) - set(first))
    entries = 0
    largest = (0.0, None)
    differing = []
    for key in sorted(set(first) & set(second)):
        (first_indexes, first_values), (second_indexes, second_values) = first[key], second[key]
        shapes = [len(first_values) == len(second_values), sorted(first_indexes) == sorted(second_indexes)]
        shapes += [len(first_indexes[name]) == len(second_indexes[name]) for name in first_indexes
                   if name in second_indexes]
        if not all(shapes):
            differing.append((key, None, "tables of different shape"))
            continue
        pairs = list(zip(first_values, second_values))
        for name in sorted(first_indexes):
            pairs += list(zip(first_indexes[name], second_indexes[name]))
        entries += len(first_values)
        difference = max(abs(b - a) for a, b in pairs)
        if difference > largest[0] or largest[1] is None:
            largest = (difference, key)
        if difference > arguments.limit:
            differing.append((key, difference, ""))
    print(f"Timing model {arguments.new} against {arguments.reference}: every entry and index of every table, ps")
    for key in missing:
        print(f"missing: {' '.join(key)}")
    for key in added:
        print(f"new: {' '.join(key)}")
    common = set(first) & set(second)
    groups = {key[:4] + key[5:] for key in common}
    where = f" ({' '.join(largest[1][:5])})" if largest[0] > 0 else ""
    print(f"{len(groups)} arcs (timing groups) compared, with {len(common)} tables and {entries} entries; "
          f"largest difference {largest[0]:.4f} ps{where}")
    print(f"{len(differing)} tables differ by more than {arguments.limit:g} ps")
    for key, difference, note in sorted(differing, key=lambda row: -(row[1] or 0)):
        print(f"{' '.join(key[:5]):60s} {note or f'{difference:.2f}'}")
    if missing or added:
        fail(f"{len(missing)} arcs missing and {len(added)} new")
    if differing:
        fail(f"{len(differing)} tables differ by more than {arguments.limit:g} ps")
    print(f"compare_liberty: PASS: every arc within {arguments.limit:g} ps")
    sys.exit(0)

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
