import argparse
import os
import struct
import sys
import zlib

# odb comes with OpenROAD's Python; under any other Python the script starts again in OpenROAD.
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

import numpy as np

PIXELS_PER_UM = 4
UNIT_COLOURS = {
    "u_lane_rx0": (230, 25, 75), "u_lane_rx1": (230, 25, 75),
    "u_deskew0": (245, 130, 48), "u_deskew1": (245, 130, 48),
    "u_bond": (255, 225, 25),
    "u_rx_frame": (60, 180, 75),
    "u_rx_dll": (70, 240, 240),
    "u_rx_buffer": (0, 130, 200),
    "u_ack_sched": (145, 30, 180), "u_fc_credit": (240, 50, 230),
    "u_tx_dll": (128, 0, 0),
    "u_dllp_gen": (170, 110, 40), "u_tx_frame": (128, 128, 0), "u_tx_stripe": (0, 0, 128),
    "u_ahb_slave": (250, 190, 212), "u_csr": (220, 190, 255),
}
OTHER_COLOUR = (150, 150, 150)
MACRO_COLOUR = (60, 60, 60)
REGION_COLOUR = (0, 0, 0)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def load(def_path):
    db = odb.dbDatabase.create()
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    odb.read_lef(db, os.path.join(lef_dir, "asap7_tech_1x_201209.lef"))
    for flavour in ("R", "L", "SL"):
        odb.read_lef(db, os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
    odb.read_lef(db, os.path.join(lef_dir, "fakeram_256x64.lef"))
    chip = odb.read_def(db.getTech(), def_path)
    if chip is None or chip.getBlock() is None:
        sys.exit(f"layout_maps: cannot read {def_path}")
    return chip.getBlock()


def canvas(block):
    die = block.getDieArea()
    scale = PIXELS_PER_UM / block.getDbUnitsPerMicron()
    width = int(die.xMax() * scale) + 1
    height = int(die.yMax() * scale) + 1
    return np.full((height, width, 3), 255, dtype=np.uint8), scale


def fill(image, scale, box, colour):
    x1, y1 = int(box.xMin() * scale), int(box.yMin() * scale)
    x2, y2 = max(x1 + 1, int(box.xMax() * scale)), max(y1 + 1, int(box.yMax() * scale))
    image[y1:y2, x1:x2] = colour


def outline(image, scale, box, colour, width=2):
    x1, y1 = int(box.xMin() * scale), int(box.yMin() * scale)
    x2, y2 = int(box.xMax() * scale) - 1, int(box.yMax() * scale) - 1
    image[y1:y1 + width, x1:x2 + 1] = colour
    image[y2 - width + 1:y2 + 1, x1:x2 + 1] = colour
    image[y1:y2 + 1, x1:x1 + width] = colour
    image[y1:y2 + 1, x2 - width + 1:x2 + 1] = colour


def unit_of(inst):
    name = inst.getName().replace("\\", "")
    return name.split(".")[0].split("/")[0] if "." in name or "/" in name else ""


# PLACEMENT
# Cells in the colour of their unit, where the name tells it, lane-end members brighter, logic that the
# flat netlist names after no unit in grey, and each lane end's fence outlined.
def placement(block, out):
    image, scale = canvas(block)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            fill(image, scale, inst.getBBox(), MACRO_COLOUR)
            continue
        if master.getType() != "CORE" or inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            continue
        colour = UNIT_COLOURS.get(unit_of(inst), OTHER_COLOUR)
        if inst.getGroup() is not None and colour == OTHER_COLOUR:
            colour = (90, 90, 90)
        fill(image, scale, inst.getBBox(), colour)
    for region in block.getRegions():
        for box in region.getBoundaries():
            outline(image, scale, box, REGION_COLOUR)
    write_png(out, image)


# CONGESTION
# Demand per gcell from the global router's guides: each net's guide that runs over two gcells or more
# on a layer counts one track in every gcell it covers. Guides of one gcell, which mostly stand for
# vias and pin access, are left out, so the map is an estimate of the router's own figures. Capacity is the layer's tracks across the gcell less the reserve that the
# router kept. The picture shows the worse of the horizontal and vertical ratios.
def congestion(block, guide_path, reserve, out):
    tech = block.getTech()
    layers = {layer.getName(): layer for layer in tech.getLayers() if layer.getType() == "ROUTING"}
    die = block.getDieArea()
    boxes = []
    with open(guide_path) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) == 5 and fields[4] in layers:
                boxes.append(tuple(int(v) for v in fields[:4]) + (fields[4],))
    if not boxes:
        sys.exit(f"layout_maps: no guides in {guide_path}")
    gcell = min(min(b[2] - b[0], b[3] - b[1]) for b in boxes)
    columns = (die.xMax() + gcell - 1) // gcell
    rows = (die.yMax() + gcell - 1) // gcell
    demand = {"HORIZONTAL": np.zeros((rows, columns)), "VERTICAL": np.zeros((rows, columns))}
    for x1, y1, x2, y2, name in boxes:
        layer = layers[name]
        if layer.getRoutingLevel() < 2 or (x2 - x1 <= gcell and y2 - y1 <= gcell):
            continue
        demand[layer.getDirection()][y1 // gcell:max(y1 // gcell + 1, y2 // gcell),
                                     x1 // gcell:max(x1 // gcell + 1, x2 // gcell)] += 1
    capacity = {"HORIZONTAL": 0.0, "VERTICAL": 0.0}
    for name, layer in layers.items():
        if layer.getRoutingLevel() < 2 or name not in reserve:
            continue
        capacity[layer.getDirection()] += gcell / layer.getPitch() * (1.0 - reserve[name])
    ratio = np.maximum(demand["HORIZONTAL"] / capacity["HORIZONTAL"], demand["VERTICAL"] / capacity["VERTICAL"])
    image, scale = canvas(block)
    colours = np.zeros(ratio.shape + (3,), dtype=np.uint8)
    level = np.clip(ratio, 0.0, 1.2) / 1.2
    colours[..., 0] = (255 * np.clip(2 * level, 0, 1)).astype(np.uint8)
    colours[..., 1] = (255 * np.clip(2 - 2 * level, 0, 1)).astype(np.uint8)
    colours[..., 2] = 40
    colours[ratio > 1.0] = (255, 0, 255)
    step = gcell * scale
    for row in range(rows):
        for column in range(columns):
            image[int(row * step):int((row + 1) * step), int(column * step):int((column + 1) * step)] = colours[row, column]
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            outline(image, scale, inst.getBBox(), (255, 255, 255), 1)
    for region in block.getRegions():
        for box in region.getBoundaries():
            outline(image, scale, box, (255, 255, 255))
    write_png(out, image)
    over = int((ratio > 1.0).sum())
    print(f"congestion map: {rows} x {columns} gcells of {gcell / block.getDbUnitsPerMicron():.2f} um, "
          f"worst {ratio.max():.2f}, {over} gcells over capacity")


def main():
    parser = argparse.ArgumentParser(description="Placement and congestion pictures of a layout.")
    parser.add_argument("kind", choices=["placement", "congestion"])
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--guide", help="route guides of global routing, for the congestion map")
    parser.add_argument("--reserve", default="M2=0,M3=0,M4=0,M5=0,M6=0,M7=0",
                        help="routing reserve per layer, such as M3=0.15")
    args = parser.parse_args()
    block = load(args.def_file)
    if args.kind == "placement":
        placement(block, args.out)
    else:
        if not args.guide:
            sys.exit("layout_maps: congestion needs --guide")
        reserve = {name: float(value) for name, value in (item.split("=") for item in args.reserve.split(","))}
        congestion(block, args.guide, reserve, args.out)


main()
