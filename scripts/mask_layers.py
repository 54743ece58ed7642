#!/usr/bin/env python3
"""Lists the GDS layers whose shapes differ between two releases of a block, for the mask order.

usage: scripts/mask_layers.py OLD.gds NEW.gds --top CELL [--lyp LAYERS.lyp] [-o REPORT]

Each cell that both files hold is compared layer by layer as merged regions of its own shapes, and its
placements of other cells as a list. In the top cell, where the routing lies, each difference (a shape, or a
placement of a via or cell that only one side has) is judged again on the flattened layout in its area, so
that a via whose enclosure lies on metal that was there already does not count against that metal. A
difference in any other cell, or a cell that only one side has, counts against all its layers. The report
ends with the changed layers, or with "no layer changed".
"""
import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(usage=__doc__.split("\n\n")[1].strip().removeprefix("usage: "))
parser.add_argument("old")
parser.add_argument("new")
parser.add_argument("--top", required=True)
parser.add_argument("--lyp", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                  "platforms/asap7/KLayout/asap7.lyp"))
parser.add_argument("-o", "--output")
arguments = parser.parse_args()


def give_up(message):
    print(f"mask_layers: FAIL: {message}")
    sys.exit(1)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        give_up(f"{path} can't be read: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        give_up(f"{path}: top cells {tops}, {arguments.top} alone expected")
    return layout


def layer_names(path):
    names = {}
    try:
        text = open(path).read()
    except OSError as error:
        give_up(f"layer names: {error}")
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", text):
        names[(int(match.group(1)), int(match.group(2)))] = match.group(3)
    if not names:
        give_up(f"{path} names no layer")
    return names


old, new = read(arguments.old), read(arguments.new)
names = layer_names(arguments.lyp)


def layers_of(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


old_layers, new_layers = layers_of(old), layers_of(new)
all_layers = sorted(set(old_layers) | set(new_layers))


def cell_layers(layout, cell, layers, memo):
    """Layers with shapes in a cell or below it."""
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    found = {key for key, index in layers.items() if not cell.shapes(index).is_empty()}
    for child in cell.each_child_cell():
        found |= cell_layers(layout, layout.cell(child), layers, memo)
    memo[cell.cell_index()] = found
    return found


def placements(layout, cell):
    listed = {}
    for instance in cell.each_inst():
        key = (instance.cell.name, str(instance.trans), str(instance.cplx_trans), instance.size())
        listed[key] = listed.get(key, 0) + 1
    return listed


changed = {}   # layer -> list of reasons
old_memo, new_memo = {}, {}


def mark(layer, reason):
    changed.setdefault(layer, [])
    if reason not in changed[layer] and len(changed[layer]) < 5:
        changed[layer].append(reason)


areas = {}   # layer -> boxes of the top cell's differences, judged flat at the end


def suspect(layer, box, reason):
    areas.setdefault(layer, []).append((box, reason))


old_cells = {cell.name: cell for cell in old.each_cell()}
new_cells = {cell.name: cell for cell in new.each_cell()}
compared = 0
for name in sorted(set(old_cells) | set(new_cells)):
    if name not in old_cells or name not in new_cells:
        layout = new if name in new_cells else old
        layers = new_layers if name in new_cells else old_layers
        memo = new_memo if name in new_cells else old_memo
        cell = (new_cells if name in new_cells else old_cells)[name]
        for layer in cell_layers(layout, cell, layers, memo):
            mark(layer, f"cell {name} in one file only")
        continue
    compared += 1
    old_cell, new_cell = old_cells[name], new_cells[name]
    for layer in all_layers:
        old_region = db.Region(old_cell.shapes(old_layers[layer])) if layer in old_layers else db.Region()
        new_region = db.Region(new_cell.shapes(new_layers[layer])) if layer in new_layers else db.Region()
        if old_region.is_empty() and new_region.is_empty():
            continue
        difference = old_region ^ new_region
        if not difference.is_empty():
            if name == arguments.top:
                for polygon in difference.each():
                    suspect(layer, polygon.bbox(), f"{name}: shapes differ")
            else:
                mark(layer, f"{name}: {difference.count()} shapes of difference")
        # Text and zero-area shapes (labels) that a region leaves out
        old_texts = sorted(str(shape.text) for shape in old_cell.shapes(old_layers[layer]).each()
                           if shape.is_text()) if layer in old_layers else []
        new_texts = sorted(str(shape.text) for shape in new_cell.shapes(new_layers[layer]).each()
                           if shape.is_text()) if layer in new_layers else []
        if old_texts != new_texts:
            mark(layer, f"{name}: labels differ")
    old_placed, new_placed = placements(old, old_cell), placements(new, new_cell)
    # The top cell's instances by placement, once for each side, so that each differing placement finds its
    # instances without a pass over every instance
    by_key = {}
    if name == arguments.top:
        for side, side_cell in (("old", old_cell), ("new", new_cell)):
            for instance in side_cell.each_inst():
                key = (instance.cell.name, str(instance.trans), str(instance.cplx_trans), instance.size())
                if old_placed.get(key, 0) != new_placed.get(key, 0):
                    by_key.setdefault((side, key), []).append(instance)
    for key in set(old_placed) | set(new_placed):
        if old_placed.get(key, 0) != new_placed.get(key, 0):
            child = key[0]
            layout, layers, memo, cells = ((old, old_layers, old_memo, old_cells) if child in old_cells
                                           else (new, new_layers, new_memo, new_cells))
            for layer in cell_layers(layout, cells[child], layers, memo):
                if name == arguments.top:
                    side = "old" if old_placed.get(key, 0) > new_placed.get(key, 0) else "new"
                    instances = by_key.get((side, key), [])
                    for instance in instances:
                        suspect(layer, instance.bbox(), f"{name}: placements of {child} differ")
                else:
                    mark(layer, f"{name}: placements of {child} differ")

# Each area of a top-cell difference, flat on both sides. Overlapping areas are judged together.
for layer, listed in areas.items():
    old_top, new_top = old.cell(arguments.top), new.cell(arguments.top)
    merged = db.Region([box.enlarged(1, 1) for box, reason in listed]).merged()
    boxes = []
    for polygon in merged.each():
        reasons = sorted({reason for box, reason in listed if polygon.bbox().contains(box.center())})
        boxes.append((polygon.bbox(), "; ".join(reasons)))
    for box, reason in boxes:
        probe = db.Region(box.enlarged(1, 1))
        flat = []
        for layout, cell, layers in ((old, old_top, old_layers), (new, new_top, new_layers)):
            if layer in layers:
                flat.append(db.Region(cell.begin_shapes_rec_touching(layers[layer], box.enlarged(1, 1))) & probe)
            else:
                flat.append(db.Region())
        if not (flat[0] ^ flat[1]).is_empty():
            mark(layer, reason + f" at ({box.center().x * old.dbu:.3f}, {box.center().y * old.dbu:.3f}) um")

lines = [f"Mask layers: {arguments.new} against {arguments.old}, top cell {arguments.top}",
         f"{compared} cells compared in both, {len(all_layers)} layers", ""]
for layer in all_layers:
    label = names.get(layer, "not in the layer table")
    state = "changed" if layer in changed else "same"
    lines.append(f"{layer[0]:>4}/{layer[1]:<4} {label:<24} {state}")
    for reason in changed.get(layer, []):
        lines.append(f"            {reason}")
lines.append("")
if changed:
    lines.append("changed layers: " + ", ".join(f"{layer[0]}/{layer[1]} {names.get(layer, '?')}"
                                                 for layer in sorted(changed)))
else:
    lines.append("no layer changed")
text = "\n".join(lines) + "\n"
if arguments.output:
    with open(arguments.output, "w") as out:
        out.write(text)
print(text, end="")
