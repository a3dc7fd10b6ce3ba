# Inlet-RA sign-off configuration
include = "signoff/inlet_ra.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/inlet_ra.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/inlet_ra.shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# scan stitched in placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the RTL ties scan_out low"

[power]
mode = "func"
workload = "test=workload"
