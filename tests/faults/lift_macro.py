import argparse
import os
import re
import sys

# A macro placed off its row: the named instance of a DEF moves north by DY micrometres, as a wrong
# offset in the macro placement would leave it. The file is written anew and moved into place.

parser = argparse.ArgumentParser(usage="tests/faults/lift_macro.py DEF INSTANCE [--dy UM]")
parser.add_argument("def_path")
parser.add_argument("instance", help="such as u_rx_buffer.u_mem_high.u_macro")
parser.add_argument("--dy", type=float, default=5.0)
arguments = parser.parse_args()

with open(arguments.def_path) as handle:
    text = handle.read()
units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
if not units:
    sys.exit(f"lift_macro: no UNITS in {arguments.def_path}")

name = re.escape(arguments.instance).replace(r"\[", r"\\\[").replace(r"\]", r"\\\]")
placement = re.compile(rf"^(\s*-\s+{name}\s+\S+\s+.*?\+\s+(?:FIXED|PLACED)\s+\(\s*-?\d+\s+)(-?\d+)", re.M)
found = list(placement.finditer(text))
if len(found) != 1:
    sys.exit(f"lift_macro: {len(found)} placed instances named {arguments.instance} in {arguments.def_path}")
y = int(found[0].group(2))
moved = y + round(arguments.dy * int(units.group(1)))

temporary = arguments.def_path + ".fault"
with open(temporary, "w") as handle:
    handle.write(text[:found[0].start(2)] + str(moved) + text[found[0].end(2):])
os.replace(temporary, arguments.def_path)
print(f"lift_macro: {arguments.instance} moved from y = {y} to {moved}")
