import re
import sys

import klayout.db as db


def give_up(message):
    print(f"read_gds: FAIL: {message}")
    sys.exit(1)


layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    give_up(f"{gds} can't be read: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    give_up(f"top cells {tops}, {top} alone expected")
cell = layout.top_cell()

# A cell without shapes is a layout that the merge left out. The kit has none for the SRAM, and the
# flow's merge lets that one stay empty.
empty = [child.name for child in layout.each_cell() if child.is_empty()]
missing = [name for name in empty if not re.fullmatch(allow_empty, name)]
if missing:
    give_up(f"{len(missing)} cells without shapes, first {missing[:5]}")

# Placements of each cell in the flattened top, then shapes per layer as they are drawn flat
placements = {cell.cell_index(): 1}
for index in layout.each_cell_top_down():
    for instance in layout.cell(index).each_inst():
        child = instance.cell_index
        placements[child] = placements.get(child, 0) + placements.get(index, 0) * instance.size()

lines = []
total = 0
ordered = sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer,
                                                           layout.get_info(index).datatype))
for layer in ordered:
    info = layout.get_info(layer)
    own = cell.shapes(layer).size()
    flat = sum(count * layout.cell(index).shapes(layer).size() for index, count in placements.items())
    if flat:
        lines.append(f"{info.layer:>5}/{info.datatype:<4} {own:>12} {flat:>12}")
        total += flat
if total == 0:
    give_up(f"{gds} has no shapes under {top}")

box = cell.dbbox()
with open(report, "w") as out:
    out.write(f"GDS read-back: top cell {top}, {box.width():.3f} x {box.height():.3f} um, "
              f"{layout.cells()} cells, {len(lines)} layers, {total} shapes flat\n{gds}\n\n")
    if empty:
        out.write(f"Empty cells, as the merge allows: {' '.join(empty)}\n\n")
    out.write(f"{'layer':<10} {'top cell':>12} {'flat':>12}\n")
    out.write("\n".join(lines) + "\n")
