# Inlet-RA congestion picture

import os
import re
import sys
import klayout.db as db
import klayout.lay as lay

flow_dir = os.path.abspath(os.environ.get("FLOW_DIR", "build/flow"))
report = sys.argv[1] if len(sys.argv) > 1 else os.path.join(flow_dir, "reports", "5_1_groute_congestion.rpt")
picture = sys.argv[2] if len(sys.argv) > 2 else os.path.join(flow_dir, "reports", "5_1_congestion.png")

# Read the overflowed routing cells
box_pattern = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
boxes = []
if os.path.exists(report):
    with open(report) as text:
        for line in text:
            match = box_pattern.search(line)
            if match:
                boxes.append([float(value) for value in match.groups()])

# Draw them over the die and the macros of the placed layout
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
layers = {name: layout.layer(index, 0) for index, name in enumerate(["die", "macros", "overflow"], 1)}
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
macro_dir = os.path.join(flow_dir, "macros")
lefdef.lef_files = [
    os.path.join(platform_dir, "lef", "sky130_fd_sc_hd.tlef"),
    os.path.join(platform_dir, "lef", "sky130_fd_sc_hd_merged.lef"),
] + sorted(os.path.join(macro_dir, name) for name in os.listdir(macro_dir) if name.endswith(".lef"))
placed = db.Layout()
placed.read(os.path.join(flow_dir, "3_place.def"), options)
placed_top = placed.top_cell()
scale = placed.dbu / layout.dbu
top.shapes(layers["die"]).insert(placed_top.bbox().transformed(db.ICplxTrans(scale)))
for instance in placed_top.each_inst():
    box = instance.bbox()
    if box.width() > 100000 and box.height() > 100000:
        top.shapes(layers["macros"]).insert(box.transformed(db.ICplxTrans(scale)))
for x0, y0, x1, y1 in boxes:
    top.shapes(layers["overflow"]).insert(db.DBox(x0, y0, x1, y1).to_itype(layout.dbu))

view = lay.LayoutView()
view.show_layout(layout, False)
colours = {"die": 0x000000, "macros": 0xd0a040, "overflow": 0xd02020}
for name, index in layers.items():
    node = lay.LayerPropertiesNode()
    node.source_layer_index = index
    node.source_cellview = 0
    node.frame_color = colours[name]
    node.fill_color = colours[name]
    node.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1200, 800)
print(f"picture: wrote {picture}, {len(boxes)} overflowed routing cells drawn")
