# Layout picture of a GDS

import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=4000)
parser.add_argument("--layers", default="Metal2 Metal3 Metal4 Metal5")
arguments = parser.parse_args()

# Layer numbers and colours of the kit's metals
LAYERS = {
    "Metal1": ((8, 0), 0x3070ff),
    "Metal2": ((10, 0), 0xd0a030),
    "Metal3": ((30, 0), 0x40c040),
    "Metal4": ((50, 0), 0xc04040),
    "Metal5": ((67, 0), 0xb060d0),
    "TopMetal1": ((126, 0), 0x60c0c0),
    "TopMetal2": ((134, 0), 0xe0e0e0),
}

# Load the layout
view = lay.LayoutView()
view.set_config("background-color", "#121218")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(arguments.gds, 0)
layout = view.cellview(index).layout()
top = layout.top_cell()
view.select_cell(top.cell_index(), 0)
view.max_hier()

# Show the chosen metals, lower ones first
view.clear_layers()
for name in arguments.layers.split():
    (layer, datatype), colour = LAYERS[name]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1
    properties.name = name
    view.insert_layer(view.end_layers(), properties)

# Outline of the cells
outline = lay.LayerPropertiesNode()
outline.source = "189/0@1"
outline.frame_color = 0x808080
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)

# Write the picture at the die's aspect
box = top.dbbox()
height = max(1, round(arguments.width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(arguments.png, arguments.width, height)
print(f"picture: {arguments.png}, {arguments.width} x {height} pixels of {box.width():.1f} x {box.height():.1f} um")
os.sync()
