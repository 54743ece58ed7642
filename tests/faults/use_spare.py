import argparse
import os
import re
import sys

# A spare wired into the logic and left out of the list of used spares: the spare's output takes one input
# pin off its net onto a net of its own. The file is written anew and moved into place.

parser = argparse.ArgumentParser(usage="tests/faults/use_spare.py DEF SPARE/PIN INSTANCE/PIN [--net NAME]")
parser.add_argument("def_path")
parser.add_argument("spare", help="the spare's output, such as spare_bandwest_3_inv_1/Y")
parser.add_argument("load", help="the input that the spare takes over, such as _57901_/A3")
parser.add_argument("--net", default="unlisted_spare_out")
arguments = parser.parse_args()


def pin_pattern(text):
    instance, pin = text.rsplit("/", 1)
    return rf"\(\s*{re.escape(instance)}\s+{re.escape(pin)}\s*\)\s*"


with open(arguments.def_path) as handle:
    text = handle.read()
section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.M | re.S)
if not section:
    sys.exit(f"use_spare: no NETS section in {arguments.def_path}")
body = section.group(2)

if re.search(pin_pattern(arguments.spare), body):
    sys.exit(f"use_spare: {arguments.spare} is on a net already")
body, count = re.subn(pin_pattern(arguments.load), "", body)
if count != 1:
    sys.exit(f"use_spare: {arguments.load} is on {count} nets, not one")

spare, spare_pin = arguments.spare.rsplit("/", 1)
load, load_pin = arguments.load.rsplit("/", 1)
body += f"    - {arguments.net} ( {spare} {spare_pin} ) ( {load} {load_pin} ) + USE SIGNAL ;\n"
text = text[:section.start()] + f"NETS {int(section.group(1)) + 1} ;" + body + text[section.end(2):]

temporary = arguments.def_path + ".fault"
with open(temporary, "w") as handle:
    handle.write(text)
os.replace(temporary, arguments.def_path)
print(f"use_spare: {arguments.load} taken off its net and driven by {arguments.spare} on {arguments.net}")
