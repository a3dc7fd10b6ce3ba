# Inlet-RA GDS

import os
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
layout = db.Layout()
layout.read(os.path.join(flow_dir, "6_final.def"), options)
top = layout.top_cell()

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

gds_path = os.path.join(flow_dir, "6_final.gds")
layout.write(gds_path)
print(f"finish: wrote {gds_path}")
