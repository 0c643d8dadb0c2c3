# ----------------------------------------------------------------------
# handoff.sdc
# Functional mode for the block's timing models
# ----------------------------------------------------------------------

# The models give the block's own arcs. The top brings its own driving
# cells, loads, margins and derates, so none of them is set here: a
# driving cell on the clock port would be counted into every arc.
create_clock -name clk -period 943 [get_ports clk]

# Scan shift is off in function.
set_case_analysis 0 [get_ports scan_en]

# Every collar holds its mode bit (bus_q[11]) at 0 in function, so the
# macros see their unit's pins. The flop drives the bit inverted on QN.
set_case_analysis 1 [get_pins {*collar*.bus_q[11]*/QN}]
