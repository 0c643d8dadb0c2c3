# ----------------------------------------------------------------------
# handoff.tcl
# Hand-off views of the routed block: one corner or one mode a session
# ----------------------------------------------------------------------
# HANDOFF_VIEW is a corner (slow, fast), which writes its timing model,
# the slow one the abstract LEF as well, or a mode (func, shift, mbist),
# which writes that mode's constraints with every figure resolved.
# A session loads one corner only: with several corners loaded, the fast
# model takes the slow corner's clock-to-output delays.

set view $::env(HANDOFF_VIEW)
set out  $::env(HANDOFF_DIR)
set name $::env(DESIGN_NAME)

if {$view in {slow fast}} {
  set corner $view
  set mode_sdc $::env(HANDOFF_SDC)
} else {
  set corner slow
  set mode_sdc constraints/$view.sdc
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

if {$view in {slow fast}} {
  read_sdc $mode_sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(HANDOFF_SPEF)
  write_timing_model -library_name ${name}_$corner $out/${name}_$corner.lib
  puts "handoff: wrote $out/${name}_$corner.lib"
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$name.lef
    puts "handoff: wrote $out/$name.lef"
  }
} else {
  # The mode files count port budgets from the tree's mean arrival
  set ::clock_tree_built 1
  read_sdc $mode_sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(HANDOFF_SPEF)
  write_sdc -digits 3 $out/${name}_$view.sdc
  puts "handoff: wrote $out/${name}_$view.sdc"
}
