import sys

import pya

# tech, lefs and gds_file come from klayout -rd
technology = pya.Technology()
technology.load(tech)
layout = pya.Layout()
for path in lefs.split():
    layout.read(path, technology.load_layout_options)

empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
if empty:
    print(f"memory_boxes: no shapes in {', '.join(empty)}")
    sys.exit(1)

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"memory_boxes: {gds_file}, {layout.cells()} cells")
