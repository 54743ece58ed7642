import argparse
import os
import re
import sys

# Timing repair run with no bound on the fastest cells: SHARE of the RVT and LVT logic cells of a DEF
# become their SLVT twins, spread evenly over the COMPONENTS section. The file is written anew and
# moved into place.

parser = argparse.ArgumentParser(usage="tests/faults/slvt_swap.py DEF [--share FRACTION]")
parser.add_argument("def_path")
parser.add_argument("--share", type=float, default=0.3)
arguments = parser.parse_args()

FLAVOUR = re.compile(r"^(?!TAPCELL|FILLER|DECAP)(\w+_ASAP7_75t_)(R|L)$")

seen = 0
swapped = 0
inside = False
temporary = arguments.def_path + ".fault"
with open(arguments.def_path) as layout, open(temporary, "w") as out:
    for line in layout:
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            inside = False
        elif inside and words[:1] == ["-"] and len(words) > 2:
            match = FLAVOUR.match(words[2])
            if match:
                seen += 1
                if int(seen * arguments.share) > int((seen - 1) * arguments.share):
                    line = line.replace(f" {words[2]} ", f" {match.group(1)}SL ", 1)
                    swapped += 1
        out.write(line)
if swapped == 0:
    os.remove(temporary)
    sys.exit(f"slvt_swap: no RVT or LVT cell found in {arguments.def_path}")
os.replace(temporary, arguments.def_path)
print(f"slvt_swap: {swapped} of {seen} RVT and LVT cells made SLVT")
