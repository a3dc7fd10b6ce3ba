# Inlet-RA GDS

import os
import re
import klayout.db as db

# The LEF reader resolves relative paths from the DEF's folder.
flow_dir = os.path.abspath(os.environ.get("FLOW_DIR", "build/flow"))
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
cell_gds = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds")
macro_dir = os.path.join(flow_dir, "macros")
sram_release = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros", "gds")

# Read the final DEF with the platform's layer map
technology = db.Technology()
technology.load(os.path.join(platform_dir, "sky130hd.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [
    os.path.join(platform_dir, "lef", "sky130_fd_sc_hd.tlef"),
    os.path.join(platform_dir, "lef", "sky130_fd_sc_hd_merged.lef"),
] + sorted(os.path.join(macro_dir, name) for name in os.listdir(macro_dir) if name.endswith(".lef"))
lefdef.read_lef_with_def = False
# The platform's map sends DEF fill to layers of its own numbering, and soft
# placement blockages to a layer of their own. Fill is drawn below on the
# kit's fill layers, and blockages are not drawn.
lefdef.produce_fills = False
lefdef.produce_placement_blockages = False
layout = db.Layout()
def_path = os.path.join(flow_dir, "6_final.def")
layout.read(def_path, options)
top = layout.top_cell()

# Metal fill on the kit's fill layers (datatype 28 of each metal's mask layer)
fill_layers = {"met1": (36, 28), "met2": (41, 28), "met3": (34, 28), "met4": (51, 28), "met5": (59, 28)}
fill_pattern = re.compile(r"^\s*- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
dbu_scale = None
fill_count = 0
with open(def_path) as handle:
    in_fills = False
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu_scale = 1.0 / (int(line.split()[3]) * layout.dbu)
        elif line.startswith("FILLS "):
            in_fills = True
        elif line.startswith("END FILLS"):
            break
        elif in_fills:
            match = fill_pattern.match(line)
            if not match:
                raise SystemExit(f"finish: unread fill line: {line.strip()}")
            name = match.group(1)
            if name not in fill_layers:
                raise SystemExit(f"finish: fill on unexpected layer {name}")
            x0, y0, x1, y1 = (round(int(value) * dbu_scale) for value in match.groups()[1:])
            top.shapes(layout.layer(*fill_layers[name])).insert(db.Box(x0, y0, x1, y1))
            fill_count += 1
print(f"finish: {fill_count} fill shapes on the kit's fill layers")

# Merge the cell and SRAM layouts in place of their abstracts
macro_names = [name[:-4] for name in os.listdir(macro_dir) if name.endswith(".lef")]
sources = [cell_gds] + [os.path.join(sram_release, name + ".gds") for name in macro_names]
missing = []
for source in sources:
    library = db.Layout()
    library.read(source)
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is None or target.cell_index() == top.cell_index():
            continue
        target.clear()
        target.copy_tree(cell)
for instance in top.each_inst():
    cell = instance.cell
    if cell.is_empty() and not cell.name.startswith("VIA"):
        missing.append(cell.name)
if missing:
    raise SystemExit(f"finish: no layout for {len(set(missing))} cells, first {sorted(set(missing))[:5]}")

# Merge npc notches at cell edges
# The kit's npc.2 rule asks for npc shapes closer than 0.27 um to be merged
# by hand. An o21ai_0 to the left of an and2_0 leaves a notch 0.16 um wide
# at their common edge (run route_sixteenth). Each such gap between
# parallel edges is filled with an npc rectangle on the top cell, except
# where the rectangle would come within 0.09 um of a contact on diffusion
# (licon.4).
npc = layout.layer(95, 20)
npc_region = db.Region(top.begin_shapes_rec(npc))
npc_region.merge()
gaps = npc_region.space_check(round(0.27 / layout.dbu), False, db.Metrics.Projection)
contacts = db.Region(top.begin_shapes_rec(layout.layer(66, 44))) & db.Region(top.begin_shapes_rec(layout.layer(65, 20)))
merged = 0
skipped = 0
for pair in gaps.each():
    box = pair.bbox()
    if box.width() == 0 or box.height() == 0:
        continue
    keepout = db.Region(box).sized(round(0.09 / layout.dbu))
    if not (contacts & keepout).is_empty():
        skipped += 1
        continue
    top.shapes(npc).insert(box)
    merged += 1
print(f"finish: {merged} npc gaps under 0.27 um merged, {skipped} left beside a diffusion contact")

gds_path = os.path.join(flow_dir, "6_final.gds")
layout.write(gds_path)
print(f"finish: wrote {gds_path}")
