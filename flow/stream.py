import os
import re
import sys

import klayout.db as db

design, def_file, gds_file = sys.argv[1:4]
lef_files = sys.argv[4].split()
gds_in = sys.argv[5].split()
allow_empty = re.compile(sys.argv[6]) if len(sys.argv) > 6 and sys.argv[6] else None

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options

# LEF paths are given whole, since the technology file's own count from the DEF's folder
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False

# Wires stay as drawn segments, since joining them dropped short M2 pieces that the router left
options.lefdef_config.joined_paths = False

layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# cells keep their names and take the layout of the cell libraries and hardened blocks
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_in:
    layout.read(path)

result = db.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if allow_empty and allow_empty.match(cell.name):
            print(f"empty by design: {cell.name}")
        else:
            print(f"error: {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1

result.write(gds_file)
print(f"{gds_file}: {result.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
