# ----------------------------------------------------------------------
# kenitra_bvh_lp_metal.toml
# Sign-off of metal revision 1 of the spare-cell base
# ----------------------------------------------------------------------

include = "signoff/kenitra_bvh_lp.limits.toml"
name    = "kenitra_bvh_lp_metal"
design  = "design_lp_metal.json"
patience = 3

[files]
synth = "build/lp_spare/eco_metal/synth/kenitra_bvh.v"
def   = "build/lp_spare/eco_metal/flow/final/kenitra_bvh.def"
gds   = "build/lp_spare/eco_metal/flow/final/kenitra_bvh.gds"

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

# Memory models with a plain overwrite and stuck-at, transition, coupling and
# address decoder faults
[[macro]]
name  = "fakeram_256x64"
model = ["build/lp_spare/eco_metal/src/tb/models/sram_fault_pkg.sv", "build/lp_spare/eco_metal/src/tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["build/lp_spare/eco_metal/src/tb/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["build/lp_spare/eco_metal/src/tb/models/fakeregfile_64x64.v"]

# Scan is stitched in the layout
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

# Outputs and inputs that the formats leave unused
[[allow]]
what   = "constant_output"
names  = [
  "out_data[198]", "out_data[199]", "out_data[200]", "out_data[201]", "out_data[202]", "out_data[203]",
  "out_data[204]", "out_data[205]", "out_data[206]", "out_data[207]", "out_data[208]", "out_data[209]",
  "out_data[210]", "out_data[211]", "out_data[212]", "out_data[213]", "out_data[214]", "out_data[215]",
  "out_data[216]", "out_data[217]", "out_data[218]", "out_data[219]", "out_data[220]", "out_data[221]",
  "out_data[222]", "out_data[223]", "out_data[224]", "out_data[225]", "out_data[226]", "out_data[227]",
  "out_data[228]", "out_data[229]", "out_data[230]", "out_data[231]", "out_data[232]", "out_data[233]",
  "out_data[234]", "out_data[235]", "out_data[236]", "out_data[237]", "out_data[238]", "out_data[239]",
  "out_data[240]", "out_data[241]", "out_data[242]", "out_data[243]", "out_data[244]", "out_data[245]",
  "out_data[246]", "out_data[247]", "out_data[248]", "out_data[249]", "out_data[250]", "out_data[251]",
  "out_data[252]", "out_data[253]", "out_data[254]", "out_data[255]",
]
reason = "node bits 255:198 are 0 by the node format (interface, node)"

[[allow]]
what   = "constant_output"
names  = [
  "reg_rdata[18]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[23]", "reg_rdata[26]",
  "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[31]",
]
reason = "no register defines read bits 18 to 21, 23, 26, 28, 29 or 31 and ID (0x4B42_0104) is 0 there, so they read 0 (interface, register map)"

[[allow]]
what   = "unread_input"
names  = [
  "in_data[122]", "in_data[123]", "in_data[124]", "in_data[125]", "in_data[126]", "in_data[127]",
  "in_data[250]", "in_data[251]", "in_data[252]", "in_data[253]", "in_data[254]", "in_data[255]",
]
reason = "record bits 127:122 are reserved and ignored, in both records of a beat (interface, record)"

[[allow]]
what   = "unread_input"
names  = [
  "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]",
  "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
  "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]",
  "reg_wdata[30]", "reg_wdata[31]",
]
reason = "the writable bits are CTRL bit 0, the STATUS error bits 6:4 and JOB_COUNT 11:0; other written bits are ignored (interface, register map)"

[power]
workload = "test=workload,cases=cases"

# Metal revision 1 on the base's routed layout
[frozen]
start  = "build/lp_spare/flow/final/kenitra_bvh.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M4", "M5", "M6", "M7", "M8", "M9", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "metal revision 1 reconnects spare cells and a revision tie pair of the base's routed layout, so every cell, fill and tap stays as placed and only the patch's nets are routed again; the patch is planned onto M1 to M3 (ECO_ROUTING_LAYERS), and every layer above the plan is frozen"

# A metal revision adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
