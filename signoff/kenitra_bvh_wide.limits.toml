# ----------------------------------------------------------------------
# kenitra_bvh_wide.limits.toml
# Sign-off limits of the wide-bank derivative (record banks on 256x128 macros)
# ----------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Ceiling, twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power for the drop analysis: a 256x128 bank macro holds two
# 256x64 macros' bits and is charged twice their 1.2 mW
[power]
macro_mw.fakeram_256x128    = 2.4
macro_mw.fakeregfile_128x64 = 0.8
macro_mw.fakeregfile_64x64  = 0.8

# Core clock
[[timing.clock]]
name           = "clk"
modes          = ["func", "mbist"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.028]

# Scan shift clock
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.028]

# North stream ports
[[timing.port]]
name      = "in_*"
modes     = ["func", "mbist", "shift"]
input_ns  = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3

[[timing.port]]
name      = "out_*"
modes     = ["func", "mbist", "shift"]
input_ns  = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3

# South ports
[[timing.port]]
name      = "*"
modes     = ["func", "mbist", "shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 8

# Job time, split decision and MBIST run
[[goal]]
figure = "bench_job_cycles"
max    = 4600

[[goal]]
figure = "bench_max_split_cycles"
max    = 40

[[goal]]
figure = "bench_max_mbist_cycles"
max    = 6000

# Outline of the derivative
[[goal]]
figure = "die_area_um2"
max    = 40000

# Hold margin of the derivative, at every corner and mode
[[goal]]
figure = "hold_slack_ns"
min    = 0.010

# Workload power of the derivative, the spare-cell base's 77.9 mW less 10%
[[goal]]
figure = "power_mw"
max    = 70.1
