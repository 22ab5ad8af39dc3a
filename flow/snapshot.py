# Layout snapshot
import glob
import os

import klayout.db as db
import klayout.lay as lay

# Read the DEF with the kit's LEFs and any block abstracts
lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = ([lef_dir + "asap7_tech_1x_201209.lef"]
                    + sorted(glob.glob(lef_dir + "asap7sc7p5t_28_*_1x_220121a.lef"))
                    + [lef_dir + "fakeregfile_128x64.lef", lef_dir + "fakeregfile_64x64.lef"]
                    + [os.path.abspath(path) for path in blocks.split() if path])
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
print(f"reading {design}")
source = db.Layout()
source.read(design, options)
top = source.top_cell()

# Draw the die, the cells, the macros and blocks, the supply straps and the pins as plain boxes
picture = db.Layout()
picture.dbu = source.dbu
cell = picture.create_cell("snapshot")
layers = {name: picture.layer(number, 0) for number, name in enumerate(["die", "cells", "macros", "straps", "pins"], 1)}
cell.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    kind = "macros" if name.startswith(("fakeregfile", "rop_slice")) else "cells"
    cell.shapes(layers[kind]).insert(instance.bbox())
long = 10 / source.dbu
for index in source.layer_indexes():
    name = source.get_info(index).name
    for shape in top.shapes(index).each():
        box = shape.bbox()
        if max(box.width(), box.height()) > long:
            if name.split(".")[0] in straps.split():
                cell.shapes(layers["straps"]).insert(box)
        elif name.endswith(".PIN"):
            cell.shapes(layers["pins"]).insert(box)

# Render with one colour a kind
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
colours = {"die": (0x000000, 1), "cells": (0x9ab0d8, 0), "macros": (0x2a3f8f, 0),
           "straps": (0x40a040, 0), "pins": (0xd02020, 0)}
for name, (colour, pattern) in colours.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name) + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(image, int(width), int(height))
print(f"wrote {image}")
