import argparse
import re
import sys

# One gate of a netlist turned into another of the same pins (an AOI22 into an OAI22, a NAND into a NOR and
# so on), written to a new file.
OTHER = {"AOI22": "OAI22", "OAI22": "AOI22", "AOI21": "OAI21", "OAI21": "AOI21", "NAND2": "NOR2", "NOR2": "NAND2",
         "NAND3": "NOR3", "NOR3": "NAND3", "AND2": "OR2", "OR2": "AND2"}

parser = argparse.ArgumentParser(usage="tests/faults/swap_gate.py NETLIST INSTANCE -o OUT")
parser.add_argument("netlist")
parser.add_argument("instance")
parser.add_argument("-o", "--out", required=True)
arguments = parser.parse_args()

with open(arguments.netlist) as handle:
    text = handle.read()
pattern = re.compile(r"^(\s*)(\w+?)(x\w+_ASAP7_75t_\w+)(\s+\\?" + re.escape(arguments.instance) + r"\s)", re.M)
matches = pattern.findall(text)
if len(matches) != 1:
    sys.exit(f"swap_gate: {len(matches)} instances named {arguments.instance} in {arguments.netlist}")
kind = matches[0][1]
if kind not in OTHER:
    sys.exit(f"swap_gate: no other gate for {kind}")
text = pattern.sub(lambda match: match.group(1) + OTHER[kind] + match.group(3) + match.group(4), text)
with open(arguments.out, "w") as handle:
    handle.write(text)
print(f"swap_gate: {arguments.instance} changed from {kind} to {OTHER[kind]}")
