import argparse
import os
import re
import sys

# A Gray pointer bit whose crossing net took a long detour: the net into one synchronizer's first
# stage is stretched until it carries CAP fF, every resistance and capacitance of its wire scaled by
# the same factor. The file is written anew and moved into place, so a linked original is never touched.

parser = argparse.ArgumentParser(usage="tests/faults/detour_gray_net.py SPEF INSTANCE [--cap-ff CAP]")
parser.add_argument("spef")
parser.add_argument("instance", help="synchronizer first stage, such as u_lane_rx1.u_sync_write_gray.stage1_q[2]")
parser.add_argument("--cap-ff", type=float, default=30.0)
arguments = parser.parse_args()

CAP_UNITS_FF = {"FF": 1.0, "PF": 1e3, "NF": 1e6}


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# CAPACITANCE UNIT AND INSTANCE NUMBER
unit_ff = None
instance_ids = []
with open(arguments.spef) as spef:
    for line in spef:
        if line.startswith("*D_NET"):
            break
        words = line.split()
        if words[:1] == ["*C_UNIT"] and len(words) == 3 and words[2].upper() in CAP_UNITS_FF:
            unit_ff = float(words[1]) * CAP_UNITS_FF[words[2].upper()]
        elif len(words) == 2 and words[0][1:].isdigit():
            name = plain(words[1])
            if name == arguments.instance or name.startswith(arguments.instance + "$"):
                instance_ids.append(words[0])
if unit_ff is None:
    sys.exit(f"detour_gray_net: no capacitance unit in {arguments.spef}")
if len(instance_ids) != 1:
    sys.exit(f"detour_gray_net: {len(instance_ids)} instances named {arguments.instance} in {arguments.spef}")
data_pin = f"{instance_ids[0]}:D"


# STRETCHED NET
def stretch(section):
    total_ff = float(section[0].split()[2]) * unit_ff
    factor = max(1.0, arguments.cap_ff / total_ff) if total_ff > 0 else 1.0
    stretched = []
    part = None
    for line in section:
        words = line.split()
        if words and words[0].startswith("*"):
            part = words[0]
            if part == "*D_NET":
                words[2] = f"{float(words[2]) * factor:.6g}"
                line = " ".join(words) + "\n"
        elif part in ("*CAP", "*RES") and len(words) >= 3:
            words[-1] = f"{float(words[-1]) * factor:.6g}"
            line = " ".join(words) + "\n"
        stretched.append(line)
    return stretched, total_ff, factor


found = []
temporary = arguments.spef + ".fault"
with open(arguments.spef) as spef, open(temporary, "w") as out:
    section = None
    for line in spef:
        if line.startswith("*D_NET"):
            section = [line]
            continue
        if section is None:
            out.write(line)
            continue
        section.append(line)
        if line.startswith("*END"):
            if any(entry.startswith("*I ") and entry.split()[1] == data_pin for entry in section):
                net = section[0].split()[1]
                section, total_ff, factor = stretch(section)
                found.append((net, total_ff, factor))
            out.writelines(section)
            section = None
if len(found) != 1:
    os.remove(temporary)
    sys.exit(f"detour_gray_net: {len(found)} nets reach {arguments.instance}/D")
os.replace(temporary, arguments.spef)
net, total_ff, factor = found[0]
print(f"detour_gray_net: net {net} into {arguments.instance}/D stretched from {total_ff:.2f} fF to "
      f"{total_ff * factor:.2f} fF, R and C times {factor:.1f}")
