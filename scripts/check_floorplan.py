import argparse
import math
import os
import re
import sys

# odb comes with OpenROAD's Python; under any other Python the script starts again in OpenROAD.
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

# LIMITS
UTILIZATION = (49.0, 55.0)  # percent at the floorplan, for a 52% start
ASPECT = (3.8, 4.2)
WEST_END = 30.0
EAST_END = 45.0
REGION_DENSITY = (35.0, 55.0)  # percent of the free area, placed cells, for a fence density of 50%
LANE_FENCE_MAX = 53.0  # the lane-end fences keep room for the cells of a later ECO
CHANNEL = 10.0
CHANNEL_MIN = 8.0
CORE_CHAINS = 13
SCAN_EN_FANOUT_MAX = 64
CHAIN_CLOCKS = ["core_clk"] * CORE_CHAINS + ["rx_clk0", "rx_clk1", "hclk"]
SPARE_MIX = {"nand2": ("NAND2x1", 2), "nor2": ("NOR2x1", 2), "nand3": ("NAND3x1", 1), "nor3": ("NOR3x1", 1),
             "inv": ("INVx2", 2), "aoi21": ("AOI21x1", 1), "oai21": ("OAI21x1", 1), "aoi22": ("AOI22x1", 1),
             "oai22": ("OAI22x1", 1), "xor2": ("XOR2x1", 1), "ao22": ("AO22x1", 1), "buf": ("BUFx2", 2),
             "flop": ("SDFHx1", 3), "tiehi": ("TIEHIx1", 1), "tielo": ("TIELOx1", 1), "tie": ("TIELOx1", 1)}
# Each region holds a group at the centre of each tile of a grid of at most 33 x 36 um, which puts every free
# point within 34.5 um (x plus y) of a group. Before legalization a register can stand over a macro, where no
# spare can be, so such registers are left out there.
SPARE_TILE = (33.0, 36.0)
SPARE_REACH = 34.5
REVISION_BITS = 16
REVISION_GAP = 1.0  # um between a revision tie and its spare of the other value

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_settings(path, settings=None):
    """The flow configuration's settings, through the files that it includes, the last assignment winning."""
    settings = {} if settings is None else settings
    for line in open(path):
        include = re.match(r"\s*-?include\s+(.+?)\s*$", line)
        if include:
            here = os.path.dirname(os.path.abspath(path)) + "/"
            read_settings(include.group(1).replace("$(dir $(lastword $(MAKEFILE_LIST)))", here), settings)
            continue
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def plan_of(settings):
    """The SRAM count and the core chains' window that the configuration plans."""
    try:
        macros = int(settings["SRAM_MACROS"])
        low, high = (int(value) for value in settings["CORE_CHAIN_FLOPS"].split())
    except (KeyError, ValueError) as error:
        print(f"FAIL  the flow configuration plans no SRAM count or chain window: {error!r}")
        sys.exit(1)
    return macros, (low, high)


def load(def_path):
    db = odb.dbDatabase.create()
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    odb.read_lef(db, os.path.join(lef_dir, "asap7_tech_1x_201209.lef"))
    for flavour in ("R", "L", "SL"):
        odb.read_lef(db, os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
    odb.read_lef(db, os.path.join(lef_dir, "fakeram_256x64.lef"))
    chip = odb.read_def(db.getTech(), def_path)
    if chip is None or chip.getBlock() is None:
        print(f"FAIL  cannot read {def_path}")
        sys.exit(1)
    return chip.getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def core_box(block):
    rows = block.getRows()
    return (min(um(block, r.getBBox().xMin()) for r in rows), min(um(block, r.getBBox().yMin()) for r in rows),
            max(um(block, r.getBBox().xMax()) for r in rows), max(um(block, r.getBBox().yMax()) for r in rows))


def area(inst):
    box = inst.getBBox()
    return box.getDX() * box.getDY() / inst.getBlock().getDbUnitsPerMicron() ** 2


def macros(block):
    return sorted((i for i in block.getInsts() if i.getMaster().getName() == "fakeram_256x64"),
                  key=lambda i: i.getBBox().xMin())


# SETTINGS
def check_settings(settings):
    check(settings.get("PLATFORM") == "asap7", "platform is asap7")
    check(settings.get("MAX_ROUTING_LAYER") == "M7", "signal routing stops at M7")
    check(settings.get("CORNERS") == "slow fast", "the flow repairs at the slow and fast corners")
    for hook in ("POST_FLOORPLAN_TCL", "IO_CONSTRAINTS", "PRE_TAPCELL_TCL", "PDN_TCL", "POST_GLOBAL_PLACE_TCL"):
        check(settings.get(hook, "").startswith("$(DESIGN_DIR)/"), f"{hook} is one of the flow's own scripts")


# OUTLINE AND UTILIZATION
def check_outline(block):
    xl, yl, xh, yh = core_box(block)
    aspect = (xh - xl) / (yh - yl)
    check(ASPECT[0] <= aspect <= ASPECT[1], f"core {xh - xl:.2f} x {yh - yl:.2f} um, aspect {aspect:.2f}:1")
    used = sum(area(i) for i in block.getInsts())
    utilization = 100.0 * used / ((xh - xl) * (yh - yl))
    check(UTILIZATION[0] <= utilization <= UTILIZATION[1], f"utilization at the floorplan {utilization:.1f}%")


# MACROS AND KEEP-OUTS
def check_macros(block, planned):
    xl, yl, xh, yh = core_box(block)
    centre = (xl + xh) / 2
    row = macros(block)
    check(len(row) == planned, f"{len(row)} SRAM macros, {planned} planned")
    if len(row) != planned:
        return
    for inst in row:
        box = inst.getBBox()
        name = inst.getName()
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} is fixed")
        check(abs(um(block, box.yMin()) - yl) < 0.001, f"{name} is flush with the south edge")
        check(inst.getHalo() is not None, f"{name} has a halo")
    # Either the receive pairs west of the centre and the replay pairs east of it, or, where the replay pairs
    # do not fit there, the whole row from lane 0's end, receive pairs first. Both keep the receive buffer west
    # of the replay buffer and the row clear of both lane ends.
    receive = [i for i in row if i.getName().startswith("u_rx_buffer")]
    replay = [i for i in row if i.getName().startswith("u_tx_dll")]
    check(len(receive) + len(replay) == len(row) and len(receive) % 2 == 0 and len(replay) % 2 == 0,
          f"{len(receive)} receive-buffer and {len(replay)} replay-buffer macros, in pairs")
    split = max((um(block, i.getBBox().xMax()) for i in receive), default=centre)
    check(all(um(block, i.getBBox().xMin()) >= split for i in replay),
          f"the receive-buffer pairs are west of the replay pairs (split at {split - centre:+.1f} um from the centre)")
    if all(um(block, i.getBBox().xMin()) >= centre for i in replay):
        check(split <= centre, "the receive-buffer pairs are west of the centre and the replay pairs east of it")
    else:
        start = um(block, row[0].getBBox().xMin()) - xl - WEST_END
        check(abs(start - CHANNEL) <= 0.5, f"the row starts a channel from lane 0's end ({start:.1f} um)")
    end = xh - EAST_END - um(block, row[-1].getBBox().xMax())
    check(um(block, row[0].getBBox().xMin()) - xl - WEST_END >= CHANNEL_MIN and end >= CHANNEL_MIN,
          f"the row is clear of both lane ends, {end:.1f} um short of lane 1's end")
    for west, east in zip(row[0::2], row[1::2]):
        pair = f"{west.getName()} and {east.getName()}"
        check(west.getOrient() == "R0" and east.getOrient() == "MY", f"{pair} stand back to back (R0, MY)")
        check(west.getBBox().xMax() == east.getBBox().xMin(), f"{pair} abut")
    # Each pin edge faces a channel: no macro within CHANNEL_MIN of it, and the lane ends beyond.
    for index, inst in enumerate(row):
        box = inst.getBBox()
        pin = inst.findITerm("clk").getBBox()
        if pin.xMin() + pin.xMax() < box.xMin() + box.xMax():
            neighbour = um(block, row[index - 1].getBBox().xMax()) if index > 0 else xl + WEST_END
            gap = um(block, box.xMin()) - neighbour
        else:
            neighbour = um(block, row[index + 1].getBBox().xMin()) if index < len(row) - 1 else xh - EAST_END
            gap = neighbour - um(block, box.xMax())
        check(gap >= CHANNEL_MIN, f"{inst.getName()} pins face a channel of {gap:.1f} um")
    # Soft blockages over the channel mouths
    top = um(block, row[0].getBBox().yMax())
    soft = [b.getBBox() for b in block.getBlockages() if b.isSoft()]
    for inst in row:
        box = inst.getBBox()
        pin = inst.findITerm("clk").getBBox()
        edge = box.xMin() - 1 if pin.xMin() + pin.xMax() < box.xMin() + box.xMax() else box.xMax() + 1
        covered = any(b.xMin() <= edge <= b.xMax() and um(block, b.yMin()) < top <= um(block, b.yMax()) for b in soft)
        check(covered, f"a soft blockage covers the mouth of {inst.getName()}'s channel")


# REGIONS
def region_boxes(block):
    xl, yl, xh, yh = core_box(block)
    boxes = {r.getName(): r.getBoundaries()[0] for r in block.getRegions()}
    check(set(boxes) == {"lane0_end", "lane1_end", "deskew_bond"}, f"regions {sorted(boxes)}")
    for name, edge, width in (("lane0_end", xl, WEST_END), ("lane1_end", xh, EAST_END)):
        if name in boxes:
            box = boxes[name]
            check(abs(um(block, box.getDX()) - width) <= 0.01 and edge in (um(block, box.xMin()), um(block, box.xMax()))
                  and abs(um(block, box.yMin()) - yl) <= 0.01,
                  f"{name} fence {um(block, box.getDX()):.1f} x {um(block, box.getDY()):.1f} um in its corner on the south edge")
    if "deskew_bond" in boxes:
        box = boxes["deskew_bond"]
        middle = um(block, box.xMin() + box.xMax()) / 2
        check(abs(middle - (xl + xh) / 2) <= 0.5 and abs(um(block, box.yMax()) - yh) <= 0.01,
              f"deskew_bond fence {um(block, box.getDX()):.1f} x {um(block, box.getDY()):.1f} um at the centre of the logic band")
    return boxes


def placed_boxes(block):
    """Boxes in um of the placed cells, fill left out, and of the macros with their halos."""
    cells, blocked = [], []
    for inst in block.getInsts():
        b = inst.getBBox()
        box = tuple(um(block, v) for v in (b.xMin(), b.yMin(), b.xMax(), b.yMax()))
        if inst.getMaster().isBlock():
            halo = 2.0
            blocked.append((box[0] - halo, box[1], box[2] + halo, box[3] + halo))
        elif inst.getPlacementStatus() not in ("NONE", "UNPLACED") and not is_fill(inst):
            cells.append(box)
    return cells, blocked


def is_fill(inst):
    """Filler and decap cells of a routed layout, which the densities leave out."""
    return inst.getName().startswith("FILLER_") or inst.getMaster().getType() == "CORE_SPACER"


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def union_area(boxes, region):
    """Area of the union of boxes inside a region. The halos of the two macros of a pair overlap, and counted
    twice they would shrink the SRAM row's free area by 176 um2 a pair."""
    clipped = [(max(b[0], region[0]), max(b[1], region[1]), min(b[2], region[2]), min(b[3], region[3])) for b in boxes]
    clipped = [b for b in clipped if b[0] < b[2] and b[1] < b[3]]
    xs = sorted({x for b in clipped for x in (b[0], b[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in clipped if b[0] <= left and b[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += (right - left) * covered
    return total


def density(boxes, region):
    """Placed cell area over the free area of a region (x1, y1, x2, y2 in um), in percent."""
    cells, blocked = boxes
    free = (region[2] - region[0]) * (region[3] - region[1]) - union_area(blocked, region)
    used = sum(overlap(c, region) for c in cells)
    return 100.0 * used / free if free > 0 else 0.0


def check_density(block, boxes):
    xl, yl, xh, yh = core_box(block)
    west, east = xl + WEST_END, xh - EAST_END
    row = macros(block)
    top = um(block, row[0].getBBox().yMax()) + 2.0 if row else yl
    parts = {
        "west lane end": (xl, yl, west, yh),
        "east lane end": (east, yl, xh, yh),
        "logic band above the SRAM row": (west, top, east, yh),
        "SRAM row and its channels": (west, yl, east, top),
        "whole core": (xl, yl, xh, yh),
    }
    for name, box in boxes.items():
        parts[f"{name} fence"] = tuple(um(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    placed = placed_boxes(block)
    for name, box in parts.items():
        value = density(placed, box)
        high = LANE_FENCE_MAX if re.match(r"lane\d_end fence", name) else REGION_DENSITY[1]
        check(REGION_DENSITY[0] <= value <= high,
              f"placed density {value:.1f}% in the {name} ({REGION_DENSITY[0]:.0f} to {high:.0f}%)")


# PINS
def lane_pins(lane):
    names = [f"tx{lane}_data[{i}]" for i in range(32)] + [f"tx{lane}_ctrl[{i}]" for i in range(4)]
    names += [f"rx_rst{lane}_n"] + [f"rx{lane}_data[{i}]" for i in range(16)] + [f"rx_clk{lane}"]
    names += [f"rx{lane}_data[{i}]" for i in range(16, 32)] + [f"rx{lane}_ctrl[{i}]" for i in range(4)]
    return names


def pin_edges(block):
    die = block.getDieArea()
    places = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins:
            places[bterm.getName()] = None
            continue
        box = pins[0].getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        distances = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
        edge = min(distances, key=distances.get)
        places[bterm.getName()] = (edge, um(block, x), um(block, y), pins[0].getBoxes()[0].getTechLayer().getName())
    return places


def expected_edge(name):
    if re.match(r"(rx|tx)[01]_|rx_clk[01]$|rx_rst[01]_n$", name):
        return "south"
    if re.match(r"tl_|rtr_|core_clk$|core_rst_n$", name):
        return "north"
    if name.startswith("h"):
        return "east"
    if re.match(r"scan_|test_mode$", name):
        return "west"
    return None


def check_pins(block):
    places = pin_edges(block)
    xl, yl, xh, yh = core_box(block)
    unplaced = [n for n, p in places.items() if p is None]
    check(not unplaced, f"every port is placed ({len(unplaced)} not)")
    wrong = [n for n, p in places.items() if p and p[0] != expected_edge(n)]
    check(not wrong, f"every port on its edge ({', '.join(wrong[:5]) or 'none'} wrong)")
    layers = {p[3] for p in places.values() if p}
    check(layers <= {"M4", "M5"}, f"pin layers {sorted(layers)}")
    for lane, (low, high) in ((0, (xl, xl + WEST_END)), (1, (xh - EAST_END, xh))):
        names = lane_pins(lane)
        xs = [places[n][1] for n in names if places.get(n)]
        check(len(xs) == len(names) and xs == sorted(xs) and len(set(xs)) == len(xs),
              f"lane {lane} pins in the PHY's order, west to east")
        check(all(low <= x <= high for x in xs), f"lane {lane} pins within the lane end")
    row = macros(block)
    if row:
        left, right = um(block, row[0].getBBox().xMin()), um(block, row[-1].getBBox().xMax())
        south = [n for n, p in places.items() if p and p[0] == "south" and left - CHANNEL <= p[1] <= right + CHANNEL]
        check(not south, f"no pin on the south edge along the SRAM row ({len(south)} there)")
    clock = places.get("core_clk")
    check(clock is not None and abs(clock[1] - (xl + xh) / 2) <= 2.0, "core_clk at the centre of the north edge")


# SCAN CHAINS
def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def single_input(master):
    inputs = [m for m in master.getMTerms() if m.getSigType() == "SIGNAL" and m.getIoType() == "INPUT"]
    outputs = [m for m in master.getMTerms() if m.getSigType() == "SIGNAL" and m.getIoType() == "OUTPUT"]
    return inputs[0].getName() if len(inputs) == 1 and len(outputs) == 1 else None


clock_cache = {}


def clock_of(inst):
    """The clock port behind a flop, through buffers, inverters and clock gates."""
    net = inst.findITerm("CLK").getNet()
    passed = []
    port = None
    while net is not None and net.getName() not in clock_cache:
        passed.append(net.getName())
        source = driver(net)
        if source is None:
            break
        if isinstance(source, odb.dbBTerm):
            port = source.getName()
            break
        cell = source.getInst()
        pin = "CLK" if cell.getMaster().getName().startswith("ICG") else single_input(cell.getMaster())
        if pin is None:
            break
        net = cell.findITerm(pin).getNet()
    if net is not None and net.getName() in clock_cache:
        port = clock_cache[net.getName()]
    for name in passed:
        clock_cache[name] = port
    return port


def next_links(net, seen):
    """Scan inputs reached from a net, through buffers and inverters."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal() or (net.getName(), iterm.getInst().getName()) in seen:
            continue
        seen.add((net.getName(), iterm.getInst().getName()))
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SI":
            found.append(inst)
        elif single_input(inst.getMaster()) and not inst.getMaster().getName().startswith("SDF"):
            output = [i for i in inst.getITerms() if i.isOutputSignal()][0]
            if output.getNet() is not None:
                found += next_links(output.getNet(), seen)
    return found


def reaches_port(net, port, seen=None):
    seen = seen or set()
    if net.getName() in seen:
        return False
    seen.add(net.getName())
    if any(b.getName() == port for b in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and single_input(inst.getMaster()) and not inst.getMaster().getName().startswith("SDF"):
            output = [i for i in inst.getITerms() if i.isOutputSignal()][0]
            if output.getNet() is not None and reaches_port(output.getNet(), port, seen):
                return True
    return False


def is_spare(inst):
    return inst.getName().startswith("spare_")


def check_chains(block, chain_length):
    scan_flops = {i.getName() for i in block.getInsts() if i.getMaster().getName().startswith("SDFH") and not is_spare(i)}
    on_chains = set()
    lengths = []
    for chain in range(16):
        port = block.findBTerm(f"scan_in[{chain}]")
        links = next_links(port.getNet(), set()) if port and port.getNet() else []
        order = []
        clocks = set()
        while len(links) == 1 and links[0].getName() not in on_chains:
            inst = links[0]
            order.append(inst)
            on_chains.add(inst.getName())
            clocks.add(clock_of(inst))
            links = next_links(inst.findITerm("QN").getNet(), set())
        ends = bool(order) and reaches_port(order[-1].findITerm("QN").getNet(), f"scan_out[{chain}]")
        lengths.append(len(order))
        check(bool(order) and ends and not links, f"chain {chain}: scan_in[{chain}] to scan_out[{chain}], {len(order)} flops")
        check(clocks == {CHAIN_CLOCKS[chain]}, f"chain {chain} shifts on {sorted(str(c) for c in clocks)} alone")
    missing = scan_flops - on_chains
    check(not missing, f"every scan flop is on a chain ({len(missing)} not)")
    core = lengths[:CORE_CHAINS]
    check(max(core) - min(core) <= 1, f"core chains balanced, {min(core)} to {max(core)} flops")
    check(all(chain_length[0] <= n <= chain_length[1] for n in core),
          f"core chains of {chain_length[0]} to {chain_length[1]} flops")
    # Every SE pin behind scan_en, through a tree of buffers with a bounded fanout
    fanouts = []
    reached = 0
    nets = [block.findBTerm("scan_en").getNet()]
    while nets:
        net = nets.pop()
        loads = [i for i in net.getITerms() if i.isInputSignal()]
        fanouts.append(len(loads))
        for iterm in loads:
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SE":
                reached += 1
            elif single_input(inst.getMaster()):
                nets += [i.getNet() for i in inst.getITerms() if i.isOutputSignal() and i.getNet()]
    scan_pins = sum(1 for i in block.getInsts() if i.findITerm("SE") is not None and not is_spare(i))
    check(reached == scan_pins, f"scan_en reaches all {scan_pins} SE pins ({reached})")
    check(max(fanouts) <= SCAN_EN_FANOUT_MAX and len(fanouts) > 1,
          f"scan_en has a buffer tree, largest fanout {max(fanouts)}")


# SPARES
def spare_regions(block, boxes):
    """Boxes in um of the regions that hold spare groups, as the layout script derives them."""
    xl, yl, xh, yh = core_box(block)
    fence = {name: tuple(um(block, v) for v in (b.xMin(), b.yMin(), b.xMax(), b.yMax())) for name, b in boxes.items()}
    lane0, lane1, deskew = fence["lane0_end"], fence["lane1_end"], fence["deskew_bond"]
    spans, top = [], yl
    for inst in macros(block):
        b = inst.getBBox()
        spans.append((um(block, b.xMin()) - 2.0, um(block, b.xMax()) + 2.0))
        top = max(top, um(block, b.yMax()) + 2.0)
    sram, free = [], lane0[2]
    for low, high in sorted(spans):
        if low > free:
            sram.append((free, yl, low, top))
        free = max(free, high)
    if free < lane1[0]:
        sram.append((free, yl, lane1[0], top))
    return {
        "lane0": [lane0], "lane1": [lane1],
        "westend": [(lane0[0], lane0[3], lane0[2], yh)], "eastend": [(lane1[0], lane1[3], lane1[2], yh)],
        "deskew": [deskew],
        "bandwest": [(lane0[2], top, deskew[0], yh)], "bandeast": [(deskew[2], top, lane1[0], yh)],
        "sramrow": sram,
    }


def tiles(box):
    """Spare groups that a region box holds: one for each tile of its grid."""
    columns = max(1, math.ceil((box[2] - box[0]) / SPARE_TILE[0] - 1e-6))
    rows = max(1, math.ceil((box[3] - box[1]) / SPARE_TILE[1] - 1e-6))
    return columns * rows


def planned_groups(regions):
    return {region: sum(tiles(box) for box in boxes) for region, boxes in regions.items()}


def centre(block, inst):
    b = inst.getBBox()
    return um(block, b.xMin() + b.xMax()) / 2, um(block, b.yMin() + b.yMax()) / 2


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def spare_groups(block):
    groups = {}
    for inst in block.getInsts():
        match = re.match(r"spare_([a-z0-9]+)_(\d+)_([a-z0-9]+?)(?:_\d+)?$", inst.getName())
        if match:
            groups.setdefault((match.group(1), int(match.group(2))), []).append((match.group(3), inst))
    return groups


def check_spares(block, boxes, listed):
    regions = spare_regions(block, boxes)
    planned_counts = planned_groups(regions)
    groups = spare_groups(block)
    counts = {}
    bad_mix, bad_ties, misplaced = [], [], []
    centres = []
    for (region, index), members in sorted(groups.items()):
        name = f"spare_{region}_{index}"
        counts[region] = counts.get(region, 0) + 1
        mix = {}
        for kind, inst in members:
            mix.setdefault(kind, []).append(inst.getMaster().getName())
        wanted = {kind: [f"{cell}_ASAP7_75t_R"] * count for kind, (cell, count) in SPARE_MIX.items()}
        if {k: sorted(v) for k, v in mix.items()} != wanted:
            bad_mix.append(name)
        tie = [inst for kind, inst in members if kind == "tie"]
        tie_net = tie[0].findITerm("L").getNet() if tie else None
        for kind, inst in members:
            if inst.getName() in listed:
                continue
            for iterm in inst.getITerms():
                if iterm.getSigType() != "SIGNAL":
                    continue
                net = iterm.getNet()
                if kind == "tie":
                    ok = iterm.isOutputSignal() and net is not None and net.getName() == f"{name}_low"
                elif iterm.isInputSignal():
                    ok = net is not None and tie_net is not None and net.getName() == tie_net.getName()
                else:
                    ok = net is None or (len(net.getITerms()) == 1 and not net.getBTerms())
                if not ok:
                    bad_ties.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
        points = [centre(block, inst) for kind, inst in members]
        middle = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        centres.append(middle)
        fenced = region in ("lane0", "lane1", "deskew")
        if region not in regions or not any(inside(middle, box) for box in regions[region]) \
                or (fenced and not all(inside(p, regions[region][0]) for p in points)):
            misplaced.append(name)
    for region, planned in planned_counts.items():
        check(counts.get(region, 0) == planned, f"spares: {counts.get(region, 0)} groups in region {region}, {planned} planned")
    extra = sorted(set(counts) - set(planned_counts))
    check(not extra, f"spares: no group outside the planned regions ({', '.join(extra) or 'none'})")
    check(not bad_mix, f"spares: every group holds the planned mix ({', '.join(bad_mix[:4]) or 'all do'})")
    aside = f", the {len(listed)} listed as used aside" if listed else ""
    check(not bad_ties, f"spares: every input on its group's tie, no output connected{aside} ({len(bad_ties)} pins not, {', '.join(bad_ties[:3])})")
    check(not misplaced, f"spares: every group inside its region, fenced groups wholly ({', '.join(misplaced[:4]) or 'all are'})")
    far = []
    worst = 0.0
    over_macros = 0
    blocked = placed_boxes(block)[1]
    for inst in block.getInsts():
        if is_spare(inst) or inst.findITerm("CLK") is None or inst.getMaster().getName().startswith("ICG"):
            continue
        x, y = centre(block, inst)
        if any(inside((x, y), box) for box in blocked):
            over_macros += 1
            continue
        reach = min((abs(x - cx) + abs(y - cy) for cx, cy in centres), default=float("inf"))
        worst = max(worst, reach)
        if reach > SPARE_REACH:
            far.append((reach, inst.getName()))
    check(not far, f"spares: every register within {SPARE_REACH} um of a group ({len(far)} not"
          + (f", worst {max(far)[1]} at {max(far)[0]:.1f} um)" if far else f", worst {worst:.1f} um)")
          + (f"; {over_macros} registers over a macro before legalization are left out" if over_macros else ""))
    total = sum(len(m) for m in groups.values())
    area_spares = sum(area(inst) for m in groups.values() for _, inst in m)
    print(f"spares: {len(groups)} groups, {total} cells, {area_spares:.1f} um2")


# SPARES USED AND FREE
def spare_use(inst, tie, group):
    """'used' where a pin of the spare connects to anything but its group's tie net, 'free' where every input
    is on that net and the output drives nothing, 'stray' otherwise (an open input, a gate output on the tie)."""
    tie_net = tie.findITerm("L").getNet() if tie else None
    used = stray = False
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        net = iterm.getNet()
        on_tie = net is not None and tie_net is not None and net.getName() == tie_net.getName()
        if net is None:
            stray = stray or iterm.isInputSignal()
        elif iterm.isInputSignal():
            used = used or not on_tie
        elif on_tie and inst.getName() != tie.getName():
            stray = True
        elif on_tie:
            used = used or bool(net.getBTerms()) or any(i.getInst().getName() not in group for i in net.getITerms())
        else:
            used = used or len(net.getITerms()) > 1 or bool(net.getBTerms())
    return "used" if used else "stray" if stray else "free"


def check_spare_use(block, boxes, listed):
    """Spares used and free per region, against the plan's mix and the list of used spares (None: no list)."""
    planned_counts = planned_groups(spare_regions(block, boxes))
    states, planned, group_counts = {}, {}, {}
    for (region, index), members in sorted(spare_groups(block).items()):
        group_counts[region] = group_counts.get(region, 0) + 1
        tie = [inst for kind, inst in members if kind == "tie"]
        group = {inst.getName() for kind, inst in members}
        for kind, inst in members:
            states[inst.getName()] = (region, kind, spare_use(inst, tie[0] if tie else None, group))
    for inst in block.getInsts():
        if re.match(r"spare_revision_\d+$", inst.getName()):
            states[inst.getName()] = ("revision", "tie", spare_use(inst, None, set()))
    for region, count in planned_counts.items():
        planned[region] = {kind: count * number for kind, (cell, number) in SPARE_MIX.items()}
    planned["revision"] = {"tie": REVISION_BITS}

    # Table
    regions = list(planned_counts) + sorted({r for r, k, s in states.values()} - set(planned_counts) - {"revision"})
    regions.append("revision")
    print("spares used and free per region:")
    print(f"      {'region':10} {'groups':>6} {'spares':>6} {'used':>5} {'free':>5}  used spares")
    totals = [0, 0, 0, 0]
    for region in regions:
        names = sorted(n for n, (r, k, s) in states.items() if r == region)
        used = [n for n in names if states[n][2] == "used"]
        free = [n for n in names if states[n][2] == "free"]
        groups = group_counts.get(region, 0)
        row = [groups, len(names), len(used), len(free)]
        totals = [a + b for a, b in zip(totals, row)]
        shown = "-" if region == "revision" else groups
        print(f"      {region:10} {shown:>6} {len(names):>6} {len(used):>5} {len(free):>5}  {', '.join(used)}".rstrip())
    print(f"      {'total':10} {totals[0]:>6} {totals[1]:>6} {totals[2]:>5} {totals[3]:>5}")

    # Free spares against the plan
    short = []
    for region in regions:
        for kind in sorted(set(planned.get(region, {})) | {k for r, k, s in states.values() if r == region}):
            kinds = [s for r, k, s in states.values() if r == region and k == kind]
            used, free = kinds.count("used"), kinds.count("free")
            plan = planned.get(region, {}).get(kind, 0)
            if free != plan - used:
                short.append(f"{region} {kind} {free} free, {plan} planned less {used} used")
    check(not short, f"spares: every region keeps the plan's mix free less its used spares ({'; '.join(short[:3]) or 'all do'})")
    stray = sorted(n for n, (r, k, s) in states.items() if s == "stray")
    check(not stray, f"spares: every spare either used or free with its inputs tied and output open ({len(stray)} not{': ' if stray else ''}{', '.join(stray[:3])})")

    # List of used spares
    used = sorted(n for n, (r, k, s) in states.items() if s == "used")
    if listed is None:
        check(not used, f"spares: none used, as no list of used spares is given ({len(used)} used{': ' if used else ''}{', '.join(used[:3])})")
        return
    unlisted = [n for n in used if n not in listed]
    check(not unlisted, f"spares: every used spare is in the list of used spares ({len(unlisted)} not{': ' if unlisted else ''}{', '.join(unlisted[:3])})")
    idle = [f"{n} is no spare" if n not in states else f"{n} is {states[n][2]}" for n in sorted(listed)
            if states.get(n, (0, 0, ""))[2] != "used"]
    check(not idle, f"spares: every spare in the list is used ({'; '.join(idle[:3]) or f'all {len(listed)} are'})")


def check_revision(block):
    ties = {}
    for inst in block.getInsts():
        match = re.match(r"u_csr\.g_revision\[(\d+)\]\.u_bit\.g_(high|low)\.u_tie$", inst.getName().replace("\\", ""))
        if match:
            ties[int(match.group(1))] = (match.group(2), inst)
    check(sorted(ties) == list(range(REVISION_BITS)), f"revision field: {len(ties)} tie cells, {REVISION_BITS} planned")
    apart = []
    for bit, (value, inst) in sorted(ties.items()):
        spare = block.findInst(f"spare_revision_{bit}")
        other = "TIELOx1" if value == "high" else "TIEHIx1"
        if spare is None or not spare.getMaster().getName().startswith(other):
            apart.append(f"bit {bit} has no spare {other}")
            continue
        a, b = inst.getBBox(), spare.getBBox()
        gap = um(block, max(0, max(a.xMin(), b.xMin()) - min(a.xMax(), b.xMax()))) \
            + um(block, max(0, max(a.yMin(), b.yMin()) - min(a.yMax(), b.yMax())))
        if gap > REVISION_GAP:
            apart.append(f"bit {bit} {gap:.2f} um from its spare")
    check(not apart, f"revision field: every tie has a tie of the other value within {REVISION_GAP} um ({'; '.join(apart[:3]) or 'all do'})")


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description="Checks a placed design against the floorplan and scan plan.")
    parser.add_argument("placed", help="DEF after global or detailed placement")
    parser.add_argument("--floorplan", help="DEF of the floorplan; default 2_floorplan.odb.def beside the placed one")
    parser.add_argument("--config", default=os.path.join(here, "..", "flow", "config.mk"))
    parser.add_argument("--spares-used", help="list of the spares that a metal-only change used, one name a line")
    args = parser.parse_args()
    args.floorplan = args.floorplan or os.path.join(os.path.dirname(args.placed), "2_floorplan.odb.def")
    listed = None
    if args.spares_used:
        listed = {line.strip() for line in open(args.spares_used) if line.strip()}

    settings = read_settings(args.config)
    macro_count, chain_length = plan_of(settings)
    check_settings(settings)
    floorplan = load(args.floorplan)
    check_outline(floorplan)
    placed = load(args.placed)
    check_macros(placed, macro_count)
    boxes = region_boxes(placed)
    check_density(placed, boxes)
    check_spares(placed, boxes, listed or set())
    check_revision(placed)
    check_spare_use(placed, boxes, listed)
    check_pins(placed)
    check_chains(placed, chain_length)

    print(f"{len(failures)} check(s) failed" if failures else "all checks passed")
    sys.exit(1 if failures else 0)


main()
