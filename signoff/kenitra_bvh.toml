# ----------------------------------------------------------------------
# kenitra_bvh.toml
# Sign-off configuration of the block
# ----------------------------------------------------------------------

include = "signoff/kenitra_bvh.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/kenitra_bvh.v"
def   = "build/flow/final/kenitra_bvh.def"
gds   = "build/flow/final/kenitra_bvh.gds"

# Timing modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

# Memory models with a plain overwrite and a stuck-at fault
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/sram_fault_pkg.sv", "tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# Scan is stitched in the layout
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

[power]
workload = "test=workload"
