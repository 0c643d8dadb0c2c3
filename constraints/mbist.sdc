# ----------------------------------------------------------------------
# mbist.sdc
# Memory test at the core clock
# ----------------------------------------------------------------------

source constraints/grade.sdc
create_clock -name clk -period $core_period [get_ports clk]
source constraints/clock.sdc

# Scan shift is off during the memory test. The collar selects stay
# free, so both the test and the functional paths to the macros are timed.
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.sdc
