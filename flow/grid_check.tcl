# ----------------------------------------------------------------------
# grid_check.tcl
# Supply nets in one piece after the grid
# ----------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net
}
