"""Picture of a placed or routed DEF, drawn with the LEF views of the cells.

Usage: python3 layout_image.py DEF PNG LEF... [--size WIDTHxHEIGHT]
"""
import sys

import klayout.db as db
import klayout.lay as lay

arguments = sys.argv[1:]
width, height = 1400, 1000
if "--size" in arguments:
    where = arguments.index("--size")
    width, height = (int(value) for value in arguments[where + 1].split("x"))
    del arguments[where:where + 2]
def_path, png_path, *lef_paths = arguments

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(def_path, options)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()

# Cells and macros, not the grid and straps above M4
upper = ("M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "Pad")
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    if node.source_name.startswith(upper) or node.name.startswith(upper):
        node.visible = False
        view.set_layer_properties(layers, node)
    layers.next()
view.zoom_fit()
view.save_image(png_path, width, height)
print(f"layout picture: {png_path}")
