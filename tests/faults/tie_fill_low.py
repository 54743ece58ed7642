import argparse
import sys

# A lane whose read side never sees its fill as low, so it never repeats a skip word: the fill-low register
# of lane_rx.sv is tied to 0. Release 1.0's bench passed every ppm run with this fault, since no port or
# register showed the block's own corrections.

parser = argparse.ArgumentParser(usage="tests/faults/tie_fill_low.py LANE_RX.sv")
parser.add_argument("path")
arguments = parser.parse_args()

LINE = "fill_low_q <= fill_seen < 5'(REPEAT_BELOW);"
with open(arguments.path) as handle:
    text = handle.read()
if text.count(LINE) != 1:
    sys.exit(f"tie_fill_low: {arguments.path} holds the fill-low assignment {text.count(LINE)} times, once expected")
with open(arguments.path, "w") as handle:
    handle.write(text.replace(LINE, "fill_low_q <= 1'b0;"))
print(f"tie_fill_low: fill_low_q tied to 0 in {arguments.path}")
