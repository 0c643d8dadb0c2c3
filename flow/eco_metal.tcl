# ----------------------------------------------------------------------
# eco_metal.tcl
# Metal-only ECO on the base's routed database
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_base.odb eco_base.sdc
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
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

# Planned layers
# The patch is planned onto ECO_ROUTING_LAYERS, from M1 up. Global
# routing takes the part of them that the block routes on.
set tech [ord::get_db_tech]
lassign [split $::env(ECO_ROUTING_LAYERS) -] plan_bottom plan_top
foreach name [list $plan_bottom $plan_top] {
  if {[$tech findLayer $name] eq "NULL"} { fail "ECO_ROUTING_LAYERS names no layer $name" }
}
set plan_level [[$tech findLayer $plan_top] getRoutingLevel]
set min_level  [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set grt_bottom [expr {max([[$tech findLayer $plan_bottom] getRoutingLevel], $min_level)}]
set grt_bottom [[$tech findRoutingLayer $grt_bottom] getName]

source [file join [file dirname [info script]] route_prepare.tcl]
set_routing_layers -signal $grt_bottom-$plan_top
global_route -start_incremental

set cells_before [llength [$block getInsts]]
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

  # The open cell's output may carry a net of its own with no load. It
  # moves to the cell that the bit leaves, as in the revision's netlist,
  # so that both cells of the pair stay connected.
  set open_net [$new_iterm getNet]
  if {$open_net ne "NULL"} {
    if {[llength [$open_net getITerms]] != 1 || [llength [$open_net getBTerms]]} {
      fail "$new_cell/$new_pin drives [$open_net getName]"
    }
    lift $open_net net
    $new_iterm disconnect
  }
  $old_iterm disconnect
  $new_iterm connect $net
  if {$open_net ne "NULL"} { $old_iterm connect $open_net }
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

# Every wire stays in place, and the router trims and extends the wires
# of the touched nets. The patch region holds the pins and wires of the
# touched nets. Their shapes above the plan are read before the
# incremental global route, which takes their wires off until detailed
# routing.
set rerouted [lsort [dict keys $touched]]
set region_margin [expr {2 * $dbu}]
set x_min 1e18; set y_min 1e18; set x_max -1e18; set y_max -1e18
set own_shapes [dict create]
proc widen {box} {
  global x_min y_min x_max y_max
  lassign $box a b c d
  set x_min [expr {min($x_min, $a)}]; set y_min [expr {min($y_min, $b)}]
  set x_max [expr {max($x_max, $c)}]; set y_max [expr {max($y_max, $d)}]
}
foreach net_name $rerouted {
  set net [$block findNet $net_name]
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    widen [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[$net getWire] eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      widen [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        foreach box [[$shape getTechVia] getBoxes] {
          dict lappend own_shapes [[$box getTechLayer] getName] \
            [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        dict lappend own_shapes [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  # Patches at wire ends and vias, which the path iterator leaves out
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_JUNCTION]} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lassign [$decoder getRect] a b c d
      dict lappend own_shapes [[$decoder getLayer] getName] \
        [list [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}]]
    }
  }
}
set core [$block getCoreArea]
set region [list [expr {max(int($x_min) - $region_margin, [$core xMin])}] [expr {max(int($y_min) - $region_margin, [$core yMin])}] \
                 [expr {min(int($x_max) + $region_margin, [$core xMax])}] [expr {min(int($y_max) + $region_margin, [$core yMax])}]]
global_route -end_incremental

# Every other net's wires are held
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} continue
  lappend held [list $net [$net getWireType]]
  $net setWireType FIXED
}

# The router routes anew the whole of every net with wire above its top
# layer, so the top stays the block's, and the layers above the plan are
# blocked over the patch region instead. The blockages stand 0.1 um off
# the touched nets' own shapes there, since with blockages abutting them
# the router took the nets' M4 and M5 wires off.
set keep_out [expr {round(0.1 * $dbu)}]
set blockages {}
foreach layer [$tech getLayers] {
  set type [$layer getType]
  if {$type eq "ROUTING"} {
    if {[$layer getRoutingLevel] <= $plan_level} continue
  } elseif {$type eq "CUT"} {
    set below [$layer getLowerLayer]
    if {$below eq "NULL" || [$below getRoutingLevel] < $plan_level} continue
  } else {
    continue
  }
  set area [odb::newSetFromRect {*}$region]
  if {[dict exists $own_shapes [$layer getName]]} {
    foreach box [dict get $own_shapes [$layer getName]] {
      lassign $box a b c d
      set area [odb::subtractSet $area [odb::newSetFromRect [expr {$a - $keep_out}] [expr {$b - $keep_out}] \
                                                         [expr {$c + $keep_out}] [expr {$d + $keep_out}]]]
    }
  }
  foreach rect [odb::getRectangles $area] {
    lappend blockages [odb::dbObstruction_create $block $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
}
puts "eco: [llength $held] nets held, [llength $blockages] blockages above $plan_top over\
  [lmap value $region {expr {double($value) / $dbu}}] um"

# The router counts the held wires inside the blockages as violations,
# so the layout is checked once they are gone
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
foreach item $held { lassign $item net type; $net setWireType $type }

drt::check_drc -output_file $report_dir/eco_route_drc.rpt
if {[file size $report_dir/eco_route_drc.rpt]} { fail "design rule violations after routing, see $report_dir/eco_route_drc.rpt" }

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
puts $file "layers planned  $::env(ECO_ROUTING_LAYERS)"
puts $file "nets held       [llength $held]"
puts $file "blockages       [llength $blockages] above $plan_top"
puts $file "wall time       [expr {[clock seconds] - $start_time}] s"
puts $file "\nrepair cells"
puts $file "\nnets rerouted"
foreach name $rerouted { puts $file "  $name" }
close $file

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_base.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/eco_base.sdc $::env(RESULTS_DIR)/5_route.sdc
puts "eco: done in [expr {[clock seconds] - $start_time}] s"
