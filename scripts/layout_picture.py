# ---------------------------------------------------------------------------
# layout_picture.py : placement picture from a DEF, for run records; a routed
# DEF also shows its signal wires on M5 to M7
# ---------------------------------------------------------------------------
# klayout -b -r scripts/layout_picture.py -rd def=IN.def -rd png=OUT.png

import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    platform + "asap7_tech_1x_201209.lef",
    platform + "asap7sc7p5t_28_L_1x_220121a.lef",
    platform + "asap7sc7p5t_28_SL_1x_220121a.lef",
    platform + "fakeram7_128x64.lef",
    platform + "fakeram7_64x256.lef",
]
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_special_routing = False
source = pya.Layout()
source.read(globals()["def"], options)
top = source.top_cell()

# Picture layers
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("placement")
layers = {name: picture.layer(index, 0) for index, name in enumerate(["die", "cells", "macros", "keepouts", "pins", "wires"], 1)}

# Instances: macros apart; taps, filler, decap and power vias left out, so
# that a filled database shows its logic
cells = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("TAPCELL", "FILLER", "DECAP")) or name.upper().startswith("VIA"):
        continue
    if name.startswith("fakeram"):
        canvas.shapes(layers["macros"]).insert(instance.bbox())
    else:
        cells.insert(instance.bbox())
canvas.shapes(layers["cells"]).insert(cells.merged())

# Blockages and pins drawn at the top level of the DEF
for info_index in source.layer_indexes():
    # A layer that two DEF purposes share is named 'M5;M5'
    name = source.get_info(info_index).name.split(";")[0]
    target = {"PLACEMENT_BLK": "keepouts", "M4.PIN": "pins", "M5.PIN": "pins",
              "M5": "wires", "M6": "wires", "M7": "wires"}.get(name)
    if target:
        shapes = pya.Region(top.shapes(info_index))
        if target == "pins":
            shapes = shapes.sized(int(0.6 / source.dbu))
        canvas.shapes(layers[target]).insert(shapes)
box = top.bbox()
canvas.shapes(layers["die"]).insert(pya.Box(box.left, box.bottom, box.right, box.top))

# Rendering
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().cell("placement").cell_index(), index)
style = {"die": (0x404040, 1), "cells": (0x8c9bb0, 0), "macros": (0x2a5caa, 0),
         "keepouts": (0xe09a00, 5), "pins": (0xd02020, 0), "wires": (0x1a8f3a, 0)}
for name, (color, dither) in style.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name) + 1}/0@{index + 1}"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(globals()["png"], 900, 580)
