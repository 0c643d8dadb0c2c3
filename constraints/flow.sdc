# ----------------------------------------------------------------------
# flow.sdc
# Layout repair at the core clock, test inputs free
# ----------------------------------------------------------------------

source constraints/grade.sdc
create_clock -name clk -period $core_period [get_ports clk]
source constraints/clock.sdc

# No case analysis: scan_en and the collar selects stay free, so repair
# sees the shift, clock-gate and memory-test paths at the core period.

source constraints/ports.sdc
