# ----------------------------------------------------------------------
# shift.sdc
# Scan shift at 200 MHz
# ----------------------------------------------------------------------

source constraints/grade.sdc
create_clock -name clk -period 5000 [get_ports clk]
source constraints/clock.sdc

# No case analysis: scan_en keeps its input delay, so its own tree, the
# shift paths and every clock gate's test enable are timed.

source constraints/ports.sdc
