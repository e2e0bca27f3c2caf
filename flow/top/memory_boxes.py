import sys

import pya

# tech, lefs and gds_file come from klayout -rd
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.produce_pin_props = True
config.pin_property_name = "pin"
options.lefdef_config = config

layout = pya.Layout()
for path in lefs.split():
    layout.read(path, options)

empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
if empty:
    print(f"memory_boxes: no shapes in {', '.join(empty)}")
    sys.exit(1)

# supply straps clear of the signal pins
# The fakeram LEFs end the M4 supply straps 24 nm from the signal pins on the same
# track, which breaks M4.S.2 (40 nm) inside the memory. Each strap end that faces
# another pin is pulled back to 40 nm from it. The grid's V4 cuts sit 0.3 um or more
# from the pin edge, so every connection of the top stays as it is.
supplies = {"VDD", "VSS"}
end_space = round(0.040 / layout.dbu)
pin_layers = [index for index in layout.layer_indexes() if layout.get_info(index).name.endswith(".PIN")]
for cell in layout.each_cell():
    for index in pin_layers:
        shapes = cell.shapes(index)
        pins = [(shape, shape.property("pin"), shape.bbox()) for shape in shapes.each()]
        moved = 0
        for shape, name, strap in pins:
            if name not in supplies:
                continue
            box = pya.Box(strap)
            for _, other, pin in pins:
                if other == name or pin.top <= box.bottom or pin.bottom >= box.top:
                    continue
                if pin.right <= box.left and box.left - pin.right < end_space:
                    box.left = pin.right + end_space
                if pin.left >= box.right and pin.left - box.right < end_space:
                    box.right = pin.left - end_space
            if box != strap:
                shape.box = box
                moved += 1
        for shape, _, _ in pins:
            shape.prop_id = 0
        if moved:
            print(f"memory_boxes: {cell.name} {layout.get_info(index).name}, {moved} supply straps pulled back")

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"memory_boxes: {gds_file}, {layout.cells()} cells")
