import re
import sys

import klayout.db as db

design, gds_file, lef_file = sys.argv[1:4]
blocks = sys.argv[4].split() if len(sys.argv) > 4 else []

# the die size that the LEF gives
with open(lef_file) as lef:
    found = re.search(r"MACRO " + re.escape(design) + r"\b.*?SIZE ([0-9.]+) BY ([0-9.]+)", lef.read(), re.S)
if not found:
    sys.exit(f"error: {lef_file} gives no size of {design}")
width, height = float(found.group(1)), float(found.group(2))

layout = db.Layout()
layout.read(gds_file)
errors = []
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    errors.append(f"top cells {tops}, not {design} alone")
else:
    top = layout.top_cell()
    box = top.dbbox()
    # the die edge itself carries no shape everywhere, so the layout may stop short of it
    if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
        errors.append(f"layout {box} reaches outside the die of {width} x {height} um")
    for block in blocks:
        if not layout.has_cell(block):
            errors.append(f"no cell {block}")
            continue
        if layout.cell(block).is_empty():
            errors.append(f"{block} has no layout")
        placed = sum(instance.size() for instance in top.each_inst() if instance.cell.name == block)
        print(f"{design}: {placed} instances of {block}")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    print(f"{design}: {layout.cells()} cells, cells without layout: {' '.join(empty) or 'none'}")
for error in errors:
    print(f"error: {error}")
print(f"handoff GDS of {design}: {'FAIL' if errors else 'PASS'}")
sys.exit(1 if errors else 0)
