# ----------------------------------------------------------------------
# repair.sdc
# Repair constraints once the clock tree is built
# ----------------------------------------------------------------------

source constraints/flow.sdc

# scan_en changes only in scan shift, which runs at 200 MHz. Once the
# tree is built, clock gates and macros are clocked well ahead of the
# registers, and scan_en at the core period would hold the repair on
# paths that are only ever timed at the shift period. Setup from scan_en
# gets five core periods (4,715 ps, within the 5,000 ps shift period);
# hold stays on the launching edge.
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold 4 -from [get_ports scan_en]
