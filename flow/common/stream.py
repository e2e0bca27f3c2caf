import os
import re
import sys

import pya

# design, def_file, gds_file, tech and cells come from klayout -rd

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    print(f"stream: {def_file} has no cell {design}")
    sys.exit(1)

# the DEF leaves each standard cell as an outline from its LEF; those outlines are
# emptied and filled again from the cells' own layouts, while the vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

# a via that the reader could not find in the LEFs is dropped with a warning only
with open(def_file) as text:
    wiring = text.read().split("\nNETS ", 1)[-1]
used = set(re.findall(r"\) (\w+)", wiring)) - {"NEW", "RECT", "MASK"}
read = {cell.name[len("VIA_"):] for cell in merged.each_cell() if cell.name.startswith("VIA_")}
failures = [f"via {name} was not read from the LEFs" for name in sorted(used - read)]
for cell in merged.each_cell():
    if cell.is_empty():
        failures.append(f"cell {cell.name} has no layout")
for failure in failures:
    print(f"stream: {failure}")
if failures:
    sys.exit(1)

# no time stamps, so that the same DEF always gives the same file
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
merged.write(gds_file, save)
print(f"stream: {gds_file}, {merged.cells()} cells from {os.path.basename(def_file)}")
