# ----------------------------------------------------------------------
# func.sdc
# Functional mode at the core clock
# ----------------------------------------------------------------------

source constraints/grade.sdc
create_clock -name clk -period $core_period [get_ports clk]
source constraints/clock.sdc

# Scan shift is off in function.
set_case_analysis 0 [get_ports scan_en]

# Every collar holds its mode bit (bus_q[11]) at 0 in function, so the
# macros see their unit's pins. The flop drives the bit inverted on QN.
set_case_analysis 1 [get_pins {*collar*.bus_q[11]*/QN}]

source constraints/ports.sdc
