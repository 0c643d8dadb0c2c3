# ----------------------------------------------------------------------
# eco_metal.tcl
# Metal-only ECO on the base's routed database
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_base.odb eco_base.sdc
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set report_dir $::env(ECO_REPORT_DIR)
file mkdir $report_dir
set start_time [clock seconds]

source $::env(ECO_PATCH)

proc fail {message} {
  puts "eco: FAIL $message"
  exit 1
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { fail "no instance $name in the database" }
  return $inst
}

proc find_iterm {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} { fail "$name has no pin $pin" }
  return $iterm
}

# The database refuses a connection to a dont-touch cell or net, so the
# mark is lifted from what the patch reconnects and set again after
set lifted_insts {}
set lifted_nets  {}
proc lift {object kind} {
  global lifted_insts lifted_nets
  if {![$object isDoNotTouch]} return
  $object setDoNotTouch 0
  if {$kind eq "inst"} { lappend lifted_insts $object } else { lappend lifted_nets $object }
}

# Incremental global routing follows the edits from here. The patch's
# wires are asked onto the lowest layers that reach the spares, so that
# the fix costs few masks; the router still took M4 to M6 (run 34).
source [file join [file dirname [info script]] route_prepare.tcl]
set_routing_layers -signal $::env(ECO_ROUTING_LAYERS)
global_route -start_incremental

set cells_before [llength [$block getInsts]]
# Every net whose pins changed is routed again. Keeping the wires of the
# nets that only gain a load saved no mask (run 34).
set touched [dict create]

# ----------------------------------------------------------------------
# Revision ties
# ----------------------------------------------------------------------

foreach swap $eco_tie_swaps {
  lassign $swap net_name old_cell old_pin new_cell new_pin
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { fail "no net $net_name" }
  set old_iterm [find_iterm $old_cell $old_pin]
  set new_iterm [find_iterm $new_cell $new_pin]
  if {[$old_iterm getNet] ne $net} { fail "$old_cell/$old_pin does not drive $net_name" }
  lift [$old_iterm getInst] inst
  lift [$new_iterm getInst] inst
  lift $net net

  # The open cell's output may carry a net of its own with no load
  set open_net [$new_iterm getNet]
  if {$open_net ne "NULL"} {
    if {[llength [$open_net getITerms]] != 1 || [llength [$open_net getBTerms]]} {
      fail "$new_cell/$new_pin drives [$open_net getName]"
    }
    $open_net setDoNotTouch 0
    $new_iterm disconnect
    odb::dbNet_destroy $open_net
  }
  $old_iterm disconnect
  $new_iterm connect $net
  dict set touched $net_name 1
  puts "eco: $net_name moved from $old_cell/$old_pin to $new_cell/$new_pin"
}

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# Every pin of a used spare leaves its tie net first
foreach cell $eco_cells {
  lassign $cell name master_name
  set inst [find_inst $name]
  if {[[$inst getMaster] getName] ne $master_name} { fail "$name is no $master_name" }
  if {![string match spare_* $name]} { fail "$name is no spare cell" }
  lift $inst inst
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isOutputSignal]} { fail "spare $name drives [$net getName] already" }
    lift $net net
    dict set touched [$net getName] 1
    $iterm disconnect
  }
}

foreach name $eco_new_nets {
  if {[$block findNet $name] ne "NULL"} { fail "net $name exists already" }
  odb::dbNet_create $block $name
}

foreach connection $eco_connections {
  lassign $connection name pin net_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { fail "no net $net_name" }
  lift $net net
  [find_iterm $name $pin] connect $net
  dict set touched $net_name 1
}

# Sinks of the changed endpoints onto the patch's outputs
foreach move $eco_moves {
  lassign $move name pin net_name
  set iterm [find_iterm $name $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lift $old net
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { fail "no net $net_name" }
  lift $net net
  $iterm connect $net
  dict set touched $net_name 1
}

foreach inst $lifted_insts { $inst setDoNotTouch 1 }
foreach net $lifted_nets { if {[llength [$net getITerms]]} { $net setDoNotTouch 1 } }

if {[llength [$block getInsts]] != $cells_before} { fail "the patch changed the number of cells" }
puts "eco: [llength $eco_cells] spares used, [llength $eco_tie_swaps] tie swaps, [dict size $touched] nets to route again"

# ----------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------

set rerouted {}
foreach net_name [lsort [dict keys $touched]] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend rerouted $net_name
}
global_route -end_incremental
# The detailed router keeps the block's layers, since it finds access to
# every pin, the macros' on M4 too; the guides hold the patch's nets to
# the global router's layers
detailed_route -output_drc $report_dir/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max > $report_dir/eco_after_setup.txt
report_worst_slack -min >> $report_dir/eco_after_setup.txt

set file [open $report_dir/eco_report.txt w]
puts $file "# Metal-only ECO stage, written by flow/eco_metal.tcl"
puts $file "patch           $::env(ECO_PATCH)"
puts $file "spares used     [llength $eco_cells]"
puts $file "tie swaps       [llength $eco_tie_swaps]"
puts $file "cells added     [expr {[llength [$block getInsts]] - $cells_before}]"
puts $file "nets rerouted   [llength $rerouted]"
puts $file "layers asked    $::env(ECO_ROUTING_LAYERS)"
puts $file "wall time       [expr {[clock seconds] - $start_time}] s"
puts $file "\nrepair cells"
puts $file "\nnets rerouted"
foreach name $rerouted { puts $file "  $name" }
close $file

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_base.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/eco_base.sdc $::env(RESULTS_DIR)/5_route.sdc
puts "eco: done in [expr {[clock seconds] - $start_time}] s"
