import argparse
import os
import re
import sys

# Clock trees built from the RVT buffers instead of the LVT ones: every clock buffer of the trunk,
# the taps, their delay buffers, the SRAM clocks and the trees below them becomes the RVT cell of the
# same drive. Cells of one drive share their pin shapes across threshold voltages, so the routed
# wires still meet the pins. The file is written anew and moved into place.

parser = argparse.ArgumentParser(usage="tests/faults/rvt_clock_tree.py DEF [--names REGEX]")
parser.add_argument("def_path")
parser.add_argument("--names", default=r"^(clkbuf_|core_clk_|sram_clock_)", help="clock buffers to swap")
arguments = parser.parse_args()

CLOCK_BUFFER = re.compile(arguments.names)
MASTER = re.compile(r"^(BUF\w*_ASAP7_75t_)(L|SL)$")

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
        elif inside and words[:1] == ["-"] and len(words) > 2 and CLOCK_BUFFER.search(words[1]):
            match = MASTER.match(words[2])
            if match:
                line = line.replace(f" {words[2]} ", f" {match.group(1)}R ", 1)
                swapped += 1
        out.write(line)
if swapped == 0:
    os.remove(temporary)
    sys.exit(f"rvt_clock_tree: no LVT or SLVT clock buffer named {arguments.names} in {arguments.def_path}")
os.replace(temporary, arguments.def_path)
print(f"rvt_clock_tree: {swapped} clock buffers made RVT")
