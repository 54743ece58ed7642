import argparse
import os
import re
import sys

# One pin of one cell in a flat Verilog netlist left open or tied to another net, as a scan insertion
# or an ECO that missed the pin would leave it. The file is written anew and moved into place.

parser = argparse.ArgumentParser(usage="tests/faults/rewire_pin.py NETLIST INSTANCE PIN [--net NET]")
parser.add_argument("netlist")
parser.add_argument("instance", help="such as u_rx_buffer.fifo_count_q[0]; a $ suffix of synthesis may follow")
parser.add_argument("pin")
parser.add_argument("--net", default="", help="new connection, such as 1'b0 (default: left open)")
arguments = parser.parse_args()

with open(arguments.netlist) as handle:
    text = handle.read()

# The instance's statement, from its escaped name to the closing semicolon
name = re.escape("\\" + arguments.instance)
statements = list(re.finditer(rf"^\s*\w+\s+{name}(\$\S*)?\s+\(.*?\);", text, re.M | re.S))
if len(statements) != 1:
    sys.exit(f"rewire_pin: {len(statements)} instances named {arguments.instance} in {arguments.netlist}")
statement = statements[0]
connection = re.compile(rf"\.{re.escape(arguments.pin)}\s*\(([^()]*)\)")
pins = list(connection.finditer(statement.group()))
if len(pins) != 1:
    sys.exit(f"rewire_pin: {arguments.instance} has no pin {arguments.pin}")
old = pins[0].group(1).strip() or "nothing"
rewired = connection.sub(f".{arguments.pin}({arguments.net})", statement.group())

temporary = arguments.netlist + ".fault"
with open(temporary, "w") as handle:
    handle.write(text[:statement.start()] + rewired + text[statement.end():])
os.replace(temporary, arguments.netlist)
print(f"rewire_pin: {arguments.instance}/{arguments.pin} moved from {old} to {arguments.net or 'nothing'}")
