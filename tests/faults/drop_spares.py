import argparse
import os
import re
import sys

# A region left without its spare groups, as a wrong region box in the layout script would leave it: every
# spare cell of the region and its tie nets leave the DEF. The file is written anew and moved into place.

parser = argparse.ArgumentParser(usage="tests/faults/drop_spares.py DEF REGION")
parser.add_argument("def_path")
parser.add_argument("region", help="such as lane1")
arguments = parser.parse_args()

with open(arguments.def_path) as handle:
    text = handle.read()
prefix = re.escape(f"spare_{arguments.region}_")


def drop(section, pattern):
    global text
    match = re.search(rf"^{section}\s+(\d+)\s*;(.*?)^END {section}", text, re.M | re.S)
    if not match:
        sys.exit(f"drop_spares: no {section} section in {arguments.def_path}")
    body, count = re.subn(pattern, "", match.group(2), flags=re.M | re.S)
    text = text[:match.start()] + f"{section} {int(match.group(1)) - count} ;" + body + text[match.end(2):]
    return count


cells = drop("COMPONENTS", rf"^\s*-\s+{prefix}\d+_\S+\s[^;]*;\n")
nets = drop("NETS", rf"^\s*-\s+{prefix}\d+_low\s[^;]*;\n")
if cells == 0:
    sys.exit(f"drop_spares: no spare cells of region {arguments.region} in {arguments.def_path}")
text = re.sub(rf"\(\s*{prefix}\d+_\S+\s+\S+\s*\)\s*", "", text)
groups = re.search(r"^GROUPS\s.*?^END GROUPS", text, re.M | re.S)
if groups:
    members = re.sub(rf"[ \t]+{prefix}\d+_[^\s;]+", "", groups.group(0))
    text = text[:groups.start()] + members + text[groups.end():]

temporary = arguments.def_path + ".fault"
with open(temporary, "w") as handle:
    handle.write(text)
os.replace(temporary, arguments.def_path)
print(f"drop_spares: {cells} cells and {nets} tie nets of region {arguments.region} removed")
