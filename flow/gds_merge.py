# Routed DEF to GDS with the kit's cell layouts (klayout -zz -r, values by -rd)
import re
import sys

import pya

tech = pya.Technology()
tech.load(technology)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"{def_file} has no cell {top_name}")

# The DEF reader draws each cell from its LEF. Those drawings are cleared so that the kit's
# GDS takes their place, and the vias that the reader made for the routes stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(layout.cell(top_name))

# Cells without a layout
# Only the macros may stay empty, because the kit has no GDS for them and they are
# black boxes to the checks that follow.
empty_allowed = re.compile(allow_empty)
errors = 0
for cell in merged.each_cell():
    if not cell.is_empty():
        continue
    if empty_allowed.match(cell.name):
        print(f"black box: {cell.name}")
    else:
        print(f"error: {cell.name} has no layout")
        errors += 1
for cell in merged.each_cell():
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"error: {cell.name} is not placed in {top_name}")
        errors += 1
if errors:
    sys.exit(f"{errors} errors, no GDS written")

merged.write(out_file)
print(f"wrote {out_file}")
