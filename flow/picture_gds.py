"""Layout picture from the merged GDS"""

import os
import sys

import klayout.db as db
import klayout.lay as lay

gds_path = os.environ["PICTURE_GDS"]
png_path = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "900"))
macro_name = os.environ.get("PICTURE_MACRO", "fakeregfile_64x64")
macro_size = [float(value) for value in os.environ.get("PICTURE_MACRO_SIZE", "8.36 28.0").split()]
block_name = os.environ.get("PICTURE_BLOCK", "wmb_bank")

layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
if top is None:
    sys.exit(f"no top cell in {gds_path}")

# Mark the memories, which have no shapes of their own, and the partitions' outlines
memory_layer = layout.layer(1000, 0)
block_layer = layout.layer(1001, 0)
die_layer = layout.layer(1002, 0)
cell_layer = layout.layer(1003, 0)
memory_box = db.DBox(0, 0, macro_size[0], macro_size[1]).to_itype(layout.dbu)
memories = 0
for cell in layout.each_cell():
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index)
        if child.name == macro_name:
            cell.shapes(memory_layer).insert(memory_box.transformed(instance.trans))
            memories += 1
        elif child.name == block_name:
            cell.shapes(block_layer).insert(child.bbox().transformed(instance.trans))
        elif "_ASAP7_" in child.name and not child.name.startswith(("TAPCELL", "FILLER", "DECAP")):
            cell.shapes(cell_layer).insert(child.bbox().transformed(instance.trans))
top.shapes(die_layer).insert(top.bbox())

# Drop the labels, which would be drawn at the pins
for cell in layout.each_cell():
    for layer_index in layout.layer_indexes():
        shapes = cell.shapes(layer_index)
        for text in list(shapes.each(db.Shapes.STexts)):
            shapes.erase(text)

# Count the memories drawn through the hierarchy
placed = sum(1 for _ in top.begin_shapes_rec(memory_layer))
print(f"picture: {memories} memory instances drawn, {placed} in the top's hierarchy")
if placed == 0:
    sys.exit(f"no instance of {macro_name} in {gds_path}")

# Show standard cells, the memories, the partitions and the grid on M8 and M9
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.set_config("ghost-cells-visible", "false")
view.show_layout(layout, True)
view.max_hier()
view.clear_layers()
styles = [
    ((1003, 0), "#5a8a5a", 0, "standard cells"),
    ((1000, 0), "#f0a030", 0, "SRAMs"),
    ((80, 0), "#2a4a80", -1, "M8 grid"),
    ((90, 0), "#e04040", 2, "M9 grid"),
    ((1001, 0), "#ffffff", -1, "partitions"),
    ((1002, 0), "#ffffff", -1, "die"),
]
for (layer, datatype), color, dither, name in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.name = name
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = dither if dither >= 0 else 1
    properties.transparent = dither < 0
    properties.width = 2 if dither < 0 else 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
box = top.dbbox()
height = max(1, round(width * box.height() / box.width()))
view.save_image(png_path, width, height)
print(f"picture: {png_path}, {width} x {height} px")
