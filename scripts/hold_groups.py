#!/usr/bin/env python3
import collections
import re
import sys

# Hold buffers of a routed DEF by endpoint group. A buffer whose chain starts at an input port goes to that
# port's group; any other goes to the kind of pin that its chain ends on (an SRAM input, a scan input,
# an output port, anything else).

if len(sys.argv) != 2:
    sys.exit("usage: scripts/hold_groups.py FINAL.def")
try:
    text = open(sys.argv[1]).read()
    nets_text = text[text.index("\nNETS "):text.index("END NETS")]
except (OSError, ValueError) as error:
    sys.exit(f"hold_groups: FAIL: {sys.argv[1]}: {error}")

pins_of = {}
net_of = collections.defaultdict(dict)
for block in nets_text.split(";"):
    match = re.search(r"-\s+(\S+)", block)
    if not match:
        continue
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+")[0])
    pins_of[match.group(1)] = connections
    for inst, pin in connections:
        net_of[inst][pin] = match.group(1)


def chain_sinks(net, seen):
    sinks = []
    for inst, pin in pins_of.get(net, []):
        if inst.startswith("hold") and pin == "A" and inst not in seen:
            seen.add(inst)
            sinks += chain_sinks(net_of[inst].get("Y"), seen)
        elif pin != "Y":
            sinks.append((inst, pin))
    return sinks


def chain_source(net):
    for _ in range(50):
        driver = None
        for inst, pin in pins_of.get(net, []):
            if inst == "PIN":
                return ("port", pin)
            if pin in ("Y", "QN", "Q", "GCLK") or pin.startswith("rd_out"):
                driver = inst
        if driver is None:
            return ("none", net)
        if (driver.startswith("hold") or re.match(r"input\d+$", driver)) and "A" in net_of[driver]:
            net = net_of[driver]["A"]
            continue
        return ("cell", driver)
    return ("none", net)


holds = [inst for inst in net_of if re.match(r"hold\d+$", inst)]
groups = collections.Counter()
for hold in holds:
    sinks = chain_sinks(net_of[hold].get("Y"), set())
    kind, name = chain_source(net_of[hold].get("A"))
    if kind == "port" and re.match(r"rx[01]_", name):
        groups["lane inputs"] += 1
    elif kind == "port" and name.startswith("scan_"):
        groups["scan inputs"] += 1
    elif kind == "port":
        groups["north stream and bus inputs"] += 1
    elif any("u_macro" in inst for inst, _ in sinks):
        groups["SRAM inputs"] += 1
    elif any(pin == "SI" for _, pin in sinks):
        groups["scan SI pins"] += 1
    elif any(inst == "PIN" for inst, _ in sinks):
        groups["outputs"] += 1
    else:
        groups["others"] += 1
print(f"{len(holds)} hold buffers in {sys.argv[1]}")
for group, count in groups.most_common():
    print(f"{group:30s} {count:6d}")
