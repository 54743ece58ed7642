#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

# The worst setup and hold slack of each flat read-back against the sign-off run of the same grade, which
# gives them per mode and corner in report.json (setup_slack_MODE_CORNER_ns, hold_slack_MODE_CORNER_ns).
# The read-back's clock periods must be those that sign-off set for the mode and corner (effective.sdc).
# The run must have read the hand-off's layout, and its extraction must be the shipped SPEF apart from the
# date line.

parser = argparse.ArgumentParser(usage="scripts/compare_slack.py RUN FLAT.txt... --grade GRADE --layout DEF "
                                 "--parasitics SPEF_DIR [--limit PS]")
parser.add_argument("run", help="output folder of the sign-off run")
parser.add_argument("reports", nargs="+", help="flat read-back reports (readback/flat_GRADE_MODE_CORNER.txt)")
parser.add_argument("--grade", required=True)
parser.add_argument("--layout", required=True, help="the routed DEF of the hand-off")
parser.add_argument("--parasitics", required=True, help="the hand-off's spef folder (silistra_dll_CORNER.spef)")
parser.add_argument("--limit", type=float, default=2.0, help="ps (default 2)")
arguments = parser.parse_args()

HEADER = re.compile(r"^Flat read-back of mode (\w+) at (\w+):")
WORST = re.compile(r"^worst (setup|hold) slack (-?[0-9.]+) ps$")
CLOCK = re.compile(r"^clock (\S+) period ([0-9.]+) ps$")
SIGNOFF_CLOCK = re.compile(r"^create_clock -name (\S+) -period ([0-9.]+) ")


def fail(message):
    print(f"compare_slack: FAIL: {message}")
    sys.exit(1)


def digest(path, skip=None):
    hasher = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for line in handle:
                if skip is None or not line.startswith(skip):
                    hasher.update(line)
    except OSError as error:
        fail(str(error))
    return hasher.hexdigest()


try:
    with open(os.path.join(arguments.run, "report.json")) as handle:
        report = json.load(handle)
    figures = report["figures"]
    inputs = report["inputs"]
except (OSError, ValueError, KeyError) as error:
    fail(f"{arguments.run}: no figures or inputs in report.json: {error}")

# SAME LAYOUT
layout = digest(arguments.layout)
if layout not in inputs.values():
    fail(f"{arguments.run} read no input with the SHA-256 of {arguments.layout} ({layout[:12]})")

rows = []
problems = []
periods_differ = 0
for path in arguments.reports:
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(str(error))
    match = HEADER.match(lines[0]) if lines else None
    if not match:
        fail(f"{path}: no read-back header")
    mode, corner = match.groups()
    worst = {}
    clocks = {}
    for line in lines:
        if WORST.match(line):
            check, slack = WORST.match(line).groups()
            worst[check] = float(slack)
        elif CLOCK.match(line):
            name, period = CLOCK.match(line).groups()
            clocks[name] = float(period)

    # CLOCK PERIODS
    effective = os.path.join(arguments.run, "timing", mode, corner, "effective.sdc")
    try:
        expected = {match.group(1): float(match.group(2)) * 1000 for match in
                    map(SIGNOFF_CLOCK.match, open(effective).read().splitlines()) if match}
    except OSError as error:
        fail(f"no clocks of sign-off at {mode} {corner}: {error}")
    if not expected:
        fail(f"{effective} creates no clock")
    for name in sorted(set(expected) | set(clocks)):
        if name not in clocks or name not in expected or abs(clocks[name] - expected[name]) > 0.001:
            periods_differ += 1
            problems.append(f"{mode} {corner}: clock {name} has period {clocks.get(name, 'none')} ps in the read-back "
                            f"and {expected.get(name, 'none')} ps in sign-off")

    # WORST SLACK
    for check in ("setup", "hold"):
        key = f"{check}_slack_{mode}_{corner}_ns"
        own = worst.get(check)
        theirs = figures.get(key)
        if own is None:
            problems.append(f"{path}: no worst {check} slack")
        if theirs is None:
            problems.append(f"{arguments.run}/report.json: no figure {key}")
        if own is None or theirs is None:
            rows.append((mode, corner, check, own, None, None))
            continue
        difference = own - theirs * 1000
        rows.append((mode, corner, check, own, theirs * 1000, difference))
        if abs(difference) > arguments.limit:
            problems.append(f"{mode} {corner} {check}: {own:.3f} ps read back, {theirs * 1000:.3f} ps in sign-off")


# SAME PARASITICS
corners = sorted({row[1] for row in rows})
other_parasitics = []
for corner in corners:
    shipped = os.path.join(arguments.parasitics, f"silistra_dll_{corner}.spef")
    extracted = os.path.join(arguments.run, "parasitics", f"{corner}.spef")
    if digest(shipped, b"*DATE ") != digest(extracted, b"*DATE "):
        other_parasitics.append(corner)
        problems.append(f"{extracted} is not {shipped} apart from its date line")


def number(value, sign=""):
    return "-" if value is None else f"{value:{sign}.3f}"


order = {"SS": 0, "TT": 1, "FF": 2}
rows.sort(key=lambda row: (row[0], order.get(row[1], 3), row[1], row[2] != "setup"))
print(f"{arguments.grade} grade: worst slack of the flat read-back against sign-off run {arguments.run}, ps")
print(f"{'mode':6} {'corner':6} {'check':6} {'read-back':>10} {'sign-off':>10} {'difference':>10}")
for mode, corner, check, own, theirs, difference in rows:
    print(f"{mode:6} {corner:6} {check:6} {number(own):>10} {number(theirs):>10} {number(difference, '+'):>10}")
print(f"layout: the run read {arguments.layout} (SHA-256 {layout[:12]})")
print(f"parasitics: the run's extraction is the shipped SPEF apart from its date line at "
      f"{len(corners) - len(other_parasitics)} of {len(corners)} corners")
print(f"clock periods: {periods_differ} clocks of the read-back sessions differ from sign-off's "
      "(timing/MODE/CORNER/effective.sdc)")
for problem in problems:
    print(problem)
if problems:
    fail(f"{len(problems)} listed above")
largest = max(abs(row[5]) for row in rows)
print(f"compare_slack: PASS: {len(rows)} figures, largest difference {largest:.3f} ps, limit {arguments.limit:g} ps")
