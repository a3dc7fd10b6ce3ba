# Inlet-RA layout picture

import os
import sys
import klayout.db as db
import klayout.lay as lay

# The LEF reader resolves relative paths from the DEF's folder.
flow_dir = os.path.abspath(os.environ.get("FLOW_DIR", "build/flow"))
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
macro_dir = os.path.join(flow_dir, "macros")

# Read the placed DEF with the cell and macro abstracts
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [
    os.path.join(platform_dir, "lef", "sky130_fd_sc_hd.tlef"),
    os.path.join(platform_dir, "lef", "sky130_fd_sc_hd_merged.lef"),
] + sorted(os.path.join(macro_dir, name) for name in os.listdir(macro_dir) if name.endswith(".lef"))
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
placed = db.Layout()
stage = sys.argv[1] if len(sys.argv) > 1 else "3_place"
picture_name = sys.argv[2] if len(sys.argv) > 2 else "placed.png"
placed.read(os.path.join(flow_dir, stage + ".def"), options)
top = placed.top_cell()

# Redraw as plain boxes: macros, standard cells and the met5 straps
# Taps, fill and decap cells are left out, so that the picture shows where
# the logic sits.
picture_layout = db.Layout()
picture_layout.dbu = placed.dbu
picture_top = picture_layout.create_cell("inlet_ra")
layers = {
    "die": picture_layout.layer(1, 0),
    "macros": picture_layout.layer(2, 0),
    "cells": picture_layout.layer(3, 0),
    "straps": picture_layout.layer(4, 0),
}
picture_top.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA") or any(
        kind in instance.cell.name for kind in ("tapvpwrvgnd", "__fill", "__decap")
    ):
        continue
    box = instance.bbox()
    is_macro = box.width() > 100000 and box.height() > 100000
    picture_top.shapes(layers["macros" if is_macro else "cells"]).insert(box)
met5 = placed.find_layer("met5")
if met5 is not None:
    for shape in top.shapes(met5).each():
        picture_top.shapes(layers["straps"]).insert(shape.bbox())

# Signal wires of a routed layout, one colour a layer
# A placed layout has only the grid on these layers, whose met1 rails would
# cover every row.
wire_colours = {"met1": 0x4060c0, "met2": 0xc04040, "met3": 0x40a040, "met4": 0x9050b0}
for name in wire_colours if stage != "3_place" else ():
    source = placed.find_layer(name)
    if source is None or top.shapes(source).is_empty():
        continue
    layers[name] = picture_layout.layer(10 + len(layers), 0)
    for shape in top.shapes(source).each():
        picture_top.shapes(layers[name]).insert(shape.bbox())

view = lay.LayoutView()
view.show_layout(picture_layout, False)
colours = {"straps": 0xd8dcf0, "cells": 0x1f5f3f, "macros": 0xd0a040, "die": 0x000000, **wire_colours}
for name, index in layers.items():
    node = lay.LayerPropertiesNode()
    node.source_layer_index = index
    node.source_cellview = 0
    node.frame_color = colours[name]
    node.fill_color = colours[name]
    node.dither_pattern = 1 if name in ("die", "straps") else 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)

# Save a small picture
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
picture = os.path.join(flow_dir, "reports", picture_name)
view.save_image(picture, 1200, 800)
print(f"picture: wrote {picture}, {picture_top.shapes(layers['cells']).size()} cells drawn")
