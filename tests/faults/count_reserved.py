import argparse
import sys

# Release 1.3's rule in the RTL: error counter 9 counts reserved DLLP types again. The
# bench must fail on it.

parser = argparse.ArgumentParser(usage="tests/faults/count_reserved.py RX_DLL.sv")
parser.add_argument("path")
arguments = parser.parse_args()

LINE = "dllp_error <= dllp_valid_q && !dllp_good;"
with open(arguments.path) as handle:
    text = handle.read()
if text.count(LINE) != 1:
    sys.exit(f"count_reserved: {arguments.path} holds the error rule {text.count(LINE)} times, once expected")
with open(arguments.path, "w") as handle:
    handle.write(text.replace(LINE, "dllp_error <= dllp_valid_q && !(dllp_good && (dllp_acknak_q || dllp_fc_q));"))
print(f"count_reserved: reserved DLLP types counted again in {arguments.path}")
