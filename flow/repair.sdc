# ----------------------------------------------------------------------
# repair.sdc
# Repair constraints once the clock tree is built
# ----------------------------------------------------------------------

source constraints/flow.sdc

# scan_en changes only while the clock runs at the shift period of 5 ns
# (interface document, section Scan). The scan shift simulation asserts
# this on its own stimulus while it flushes every chain of the final
# netlist: each change of scan_en falls between two rising edges of clk
# 5 ns apart, with one more 5 ns period on each side in which scan_en
# holds. Once the tree is built, clock gates and macros are clocked well
# ahead of the registers, and scan_en at the core period would hold the
# repair on paths that are only ever timed at the shift period. Setup
# from scan_en gets five core periods (4,715 ps); hold stays on the
# launching edge.
# Why this hides nothing: this file serves only the flow's repair. The
# sign-off modes hold scan_en at 0 by case analysis in func and mbist,
# and time every path from it in shift with one 5,000 ps period, the same
# input delay and hold on the launching edge. A path that meets 4,715 ps
# here therefore meets sign-off's setup in shift, and sign-off checks it
# there in any case.
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold 4 -from [get_ports scan_en]
