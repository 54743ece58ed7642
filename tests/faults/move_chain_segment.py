import argparse
import os
import sys

# An unbalanced pair of scan chains, as a stitching script that counts flops wrongly would leave them: a run of
# flops leaves one core_clk chain and is spliced into another, so that every flop stays on a chain of its
# clock. The DEF is written anew and moved into place.
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

parser = argparse.ArgumentParser(usage="tests/faults/move_chain_segment.py DEF [--flops N]")
parser.add_argument("def_path")
parser.add_argument("--flops", type=int, default=40, help="flops moved from chain 0 to chain 1 (default 40)")
arguments = parser.parse_args()

db = odb.dbDatabase.create()
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
odb.read_lef(db, os.path.join(lef_dir, "asap7_tech_1x_201209.lef"))
for flavour in ("R", "L", "SL"):
    odb.read_lef(db, os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
odb.read_lef(db, os.path.join(lef_dir, "fakeram_256x64.lef"))
block = odb.read_def(db.getTech(), arguments.def_path).getBlock()


def scan_inputs(net):
    """The SI pins that a net reaches, through port and hold buffers."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        if iterm.getMTerm().getName() == "SI":
            found.append(iterm)
        elif iterm.getInst().getMaster().getName().startswith(("BUF", "HB")):
            output = [i for i in iterm.getInst().getITerms() if i.isOutputSignal()][0]
            if output.getNet() is not None:
                found.extend(scan_inputs(output.getNet()))
    return found


def chain(number):
    """The flops of a chain in shift order."""
    net = block.findBTerm(f"scan_in[{number}]").getNet()
    order = []
    while net is not None:
        found = scan_inputs(net)
        if len(found) != 1:
            break
        order.append(found[0].getInst())
        net = order[-1].findITerm("QN").getNet()
    return order


source, target = chain(0), chain(1)
if len(source) < arguments.flops + 20 or len(target) < 20:
    sys.exit(f"move_chain_segment: chains of {len(source)} and {len(target)} flops are too short to cut")
start = len(source) // 2
moved = source[start:start + arguments.flops]
after_moved = source[start + arguments.flops]
into = target[len(target) // 2]

# Chain 0 closes over the gap, and the run opens chain 1 between two of its flops.
entry_net = moved[0].findITerm("SI").getNet()
exit_net = after_moved.findITerm("SI").getNet()
target_net = into.findITerm("SI").getNet()
moved[0].findITerm("SI").disconnect()
after_moved.findITerm("SI").disconnect()
into.findITerm("SI").disconnect()
after_moved.findITerm("SI").connect(entry_net)
moved[0].findITerm("SI").connect(target_net)
into.findITerm("SI").connect(exit_net)

temporary = arguments.def_path + ".fault"
odb.write_def(block, temporary)
os.replace(temporary, arguments.def_path)
print(f"move_chain_segment: {arguments.flops} flops from {moved[0].getName()} moved from chain 0 into chain 1 "
      f"ahead of {into.getName()}")
