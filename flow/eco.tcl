# ----------------------------------------------------------------------
# eco.tcl
# Functional ECO on the routed database
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_base.odb eco_base.sdc
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set report_dir $::env(ECO_REPORT_DIR)
file mkdir $report_dir
set start_time [clock seconds]

source $::env(ECO_PATCH)

proc fail {message} {
  puts "eco: FAIL $message"
  exit 1
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { fail "no net $name in the database" }
  return $net
}

# Fill goes first, so that the new cells find free sites
remove_fillers

# Incremental global routing starts from the routes of the whole block
source [file join [file dirname [info script]] route_prepare.tcl]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# ----------------------------------------------------------------------
# Netlist changes
# ----------------------------------------------------------------------

set old_insts [$block getInsts]
set old_nets  [$block getNets]
set touched   {}

foreach name $eco_new_nets {
  if {[$block findNet $name] ne "NULL"} { fail "net $name exists already" }
  odb::dbNet_create $block $name
}

set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { fail "no cell $master_name" }
  if {[$block findInst $name] ne "NULL"} { fail "instance $name exists already" }
  lappend new_insts [odb::dbInst_create $block $master $name]
}

foreach connection $eco_connections {
  lassign $connection name pin net_name
  set iterm [[$block findInst $name] findITerm $pin]
  if {$iterm eq "NULL"} { fail "$name has no pin $pin" }
  set net [find_net $net_name]
  $iterm connect $net
  dict set touched $net_name 1
}

# Sinks of the layout moved to the new logic. Each new port driver gets
# an output buffer, as the flow gives every output port.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set moved_sinks 0
set released {}
foreach move $eco_moves {
  lassign $move kind name pin net_name
  set net [find_net $net_name]
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { fail "no port $name" }
    set old [$bterm getNet]
    if {$old ne "NULL"} {
      $bterm disconnect
      if {[$old getName] eq $name} { $old rename "eco_released_[regsub -all {[^A-Za-z0-9]} $name _]" }
      dict set touched [$old getName] 1
      lappend released $old
    }
    set port_net [odb::dbNet_create $block $name]
    $bterm connect $port_net
    set buffer [odb::dbInst_create $block $buffer_master "eco_output_[regsub -all {[^A-Za-z0-9]} $name _]"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    lappend new_insts $buffer
    dict set touched [$port_net getName] 1
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "no instance $name" }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set touched [$old getName] 1
      $iterm disconnect
      lappend released $old
    }
    $iterm connect $net
  }
  dict set touched $net_name 1
  incr moved_sinks
}

# Cells of the layout left without a load by the moves go, back from the
# nets that lost a sink, ties and buffers included
set removed {}
set check $released
while {[llength $check]} {
  set net [lindex $check 0]
  set check [lrange $check 1 end]
  if {[catch {$net getName}]} continue
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[llength $loads] || [llength [$net getBTerms]]} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|ICG)} [$master getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {![$iterm isOutputSignal] || $other eq "NULL" || $other eq $net} continue
      if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]]} { set used 1 }
    }
    if {$used} continue
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other ne "NULL" && [$iterm isInputSignal]} {
        dict set touched [$other getName] 1
        lappend check $other
      }
    }
    lappend removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
  }
  dict unset touched [$net getName]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  odb::dbNet_destroy $net
}

puts "eco: [llength $new_insts] cells added, [llength $removed] removed, $moved_sinks sinks moved"

# ----------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------

# Each new cell starts at the mean place of the layout's cells that it
# connects to; cells reached only through other new cells take the mean
# of those in later rounds.
set new_names [lmap inst $new_insts { $inst getName }]
set is_new [dict create]
foreach name $new_names { dict set is_new $name 1 }
set placed [dict create]
for {set round 0} {$round < 12} {incr round} {
  set progress 0
  foreach inst $new_insts {
    set name [$inst getName]
    if {[dict exists $placed $name]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        set peer_name [$peer getName]
        if {$peer_name eq $name} continue
        if {[dict exists $is_new $peer_name] && ![dict exists $placed $peer_name]} continue
        if {[dict exists $placed $peer_name]} {
          lassign [dict get $placed $peer_name] x y
        } else {
          lassign [centre $peer] x y
        }
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {![llength $xs]} continue
    set x [expr {int([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    dict set placed $name [list $x $y]
    incr progress
  }
  if {!$progress} break
}
set core [$block getCoreArea]
foreach inst $new_insts {
  set name [$inst getName]
  if {![dict exists $placed $name]} { fail "no place found for $name" }
  lassign [dict get $placed $name] x y
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $y))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Only the new cells move in legalization. Removed instances are no
# longer valid handles.
set old_insts [lmap inst $old_insts {
  if {[catch {$inst getName}]} continue
  set inst
}]
set old_status [dict create]
foreach inst $old_insts { dict set old_status [$inst getName] [$inst getPlacementStatus] }

# The layout's cells stay fixed through legalization and repair, whose
# own legalizer otherwise shifts neighbours by a site
foreach inst $old_insts { $inst setPlacementStatus FIRM }
detailed_placement

set displacement {}
foreach inst $new_insts {
  lassign [dict get $placed [$inst getName]] x y
  lassign [$inst getLocation] lx ly
  lappend displacement [expr {(abs($lx - $x) + abs($ly - $y)) / double($dbu)}]
}
puts [format "eco: new cells legalized, mean move %.1f um, largest %.1f um" \
  [expr {[tcl::mathop::+ {*}$displacement] / [llength $displacement]}] [tcl::mathfunc::max {*}$displacement]]

# ----------------------------------------------------------------------
# Clock and scan of the new registers
# ----------------------------------------------------------------------

# Clock nets below a root, through the tree's buffers: each net with the
# registers it clocks
proc leaf_nets {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUFx} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp {^SDF} $master]} {
        lappend sinks $inst
      }
    }
    if {[llength $sinks]} { lappend leaves [list $net $sinks] }
  }
  return $leaves
}

# Each new register joins the leaf net of the nearest register on its
# branch, so that it shares that register's clock arrival
set clock_report {}
set leaf_cache [dict create]
foreach clock $eco_clocks {
  lassign $clock name pin root_name
  set inst [$block findInst $name]
  if {![dict exists $leaf_cache $root_name]} {
    dict set leaf_cache $root_name [leaf_nets [find_net $root_name]]
  }
  lassign [centre $inst] x y
  set best ""
  set best_distance 1e30
  foreach leaf [dict get $leaf_cache $root_name] {
    lassign $leaf net sinks
    foreach sink $sinks {
      if {[dict exists $is_new [$sink getName]]} continue
      lassign [centre $sink] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
        set best_sink [$sink getName]
      }
    }
  }
  if {$best eq ""} { fail "no clock leaf below $root_name for $name" }
  [$inst findITerm $pin] connect $best
  dict set touched [$best getName] 1
  lappend clock_report [format "%-60s %-28s %6.1f um from %s" $name [$best getName] [expr {$best_distance / double($dbu)}] $best_sink]
}

# Chains from the stitching table: chain, position, inverted, instance
set chain_of [dict create]
set chains [dict create]
set table [open $::env(ECO_SCAN_CHAINS) r]
foreach line [split [read $table] \n] {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  # Words, not a Tcl list: the names keep their escapes (\[ \]) as the
  # database gives them
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] != 4} { fail "unparsed scan chain line: $line" }
  lassign $words chain position inverted name
  dict lappend chains $chain $name
  if {$position ne "in" && $position ne "out"} { dict set chain_of $name $chain }
}
close $table
set chain_count [dict size $chains]
set flop_count [dict size $chain_of]
set cap [expr {int(ceil([llength $eco_registers] / double($chain_count))) + 1}]
set added [dict create]
foreach chain [dict keys $chains] { dict set added $chain 0 }

# The next register's scan input, or the chain's output buffer, behind
# the hold buffers of the scan path
proc scan_successor {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" || [string match "scan_out_buffer_*" [$inst getName]]} {
        lappend found $iterm
      } elseif {[regexp {^(BUFx|HB[1-4]x|INVx)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend nets $next }
      }
    }
  }
  if {[llength $found] != 1} { return "" }
  return [lindex $found 0]
}

# A new register goes after the nearest register of a chain that has
# taken fewer than its share, between it and its successor
set scan_report {}
foreach name $eco_registers {
  set inst [$block findInst $name]
  lassign [centre $inst] x y
  set best ""
  set best_distance 1e30
  dict for {flop chain} $chain_of {
    if {[dict get $added $chain] >= $cap} continue
    set other [$block findInst $flop]
    if {$other eq "NULL"} { fail "chain register $flop is not in the database" }
    lassign [centre $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $flop
    }
  }
  set chain [dict get $chain_of $best]
  set previous [$block findInst $best]
  set successor [scan_successor [[$previous findITerm QN] getNet]]
  if {$successor eq ""} { fail "$best has no single scan successor" }
  set chain_net [$successor getNet]
  set own_net [[$inst findITerm QN] getNet]
  if {$own_net eq "NULL"} { fail "$name drives no net" }
  $successor disconnect
  $successor connect $own_net
  [$inst findITerm SI] connect $chain_net
  [$inst findITerm SE] connect [[$previous findITerm SE] getNet]
  dict set touched [$chain_net getName] 1
  dict set touched [$own_net getName] 1
  dict set touched [[[$previous findITerm SE] getNet] getName] 1

  # The table follows: the new register after its predecessor
  set members [dict get $chains $chain]
  set at [lsearch -exact $members $best]
  dict set chains $chain [linsert $members [expr {$at + 1}] $name]
  dict set chain_of $name $chain
  dict incr added $chain
  lappend scan_report [format "%-60s chain %2d after %s, %.1f um" $name $chain $best [expr {$best_distance / double($dbu)}]]
}

set table [open $::env(ECO_SCAN_CHAINS_OUT) w]
puts $table "# Scan chains of $::env(DESIGN_NAME), stitched by location, with the ECO's"
puts $table "# registers inserted after their nearest register."
puts $table "# The scan flops drive QN only, so every stage inverts. 'inverted' is 1"
puts $table "# where a flop holds, and scan_out carries, the complement of the bit"
puts $table "# that entered at scan_in."
puts $table "# chain position inverted instance"
set lengths {}
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach name [dict get $chains $chain] {
    if {[string match "scan_in*" $name]} {
      puts $table "$chain in 0 $name"
    } elseif {[string match "scan_out*" $name]} {
      puts $table "$chain out [expr {$position % 2}] $name"
    } else {
      puts $table "$chain $position [expr {$position % 2}] $name"
      incr position
    }
  }
  lappend lengths $position
}
close $table
puts "eco: chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] registers"

global_connect

# ----------------------------------------------------------------------
# Repair of the changed nets
# ----------------------------------------------------------------------

# Cells and nets that the patch did not touch keep their sizes and wires
set keep_insts [lmap inst $old_insts {
  if {[catch {$inst getName}]} continue
  set inst
}]
set_dont_touch [lmap inst $keep_insts { sta::db_inst_to_sta $inst }]
set keep_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  lappend keep_nets [sta::db_net_to_sta $net]
}
set_dont_touch $keep_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max > $report_dir/eco_before_repair_setup.txt
report_worst_slack -min >> $report_dir/eco_before_repair_setup.txt

repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set repair_insts [lmap inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_status $name] || [dict exists $is_new $name]} continue
  set inst
}]
puts "eco: repair added [llength $repair_insts] cells"
detailed_placement
unset_dont_touch [lmap inst $keep_insts { sta::db_inst_to_sta $inst }]
unset_dont_touch $keep_nets

# ----------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------

# Every net whose pins changed or whose cells moved is routed again
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set changed [dict exists $touched [$net getName]]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {![dict exists $old_status $name]} { set changed 1; break }
    }
  }
  if {$changed} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
  }
}
puts "eco: $rerouted nets to route"
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max > $report_dir/eco_after_setup.txt
report_worst_slack -min >> $report_dir/eco_after_setup.txt

set file [open $report_dir/eco_report.txt w]
puts $file "# ECO stage, written by flow/eco.tcl"
puts $file "patch           $::env(ECO_PATCH)"
puts $file "cells added     [llength $new_insts]"
puts $file "repair cells    [llength $repair_insts]"
puts $file "cells removed   [llength $removed]"
puts $file "sinks moved     $moved_sinks"
puts $file "nets rerouted   $rerouted"
puts $file "chains          [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] registers"
puts $file "wall time       [expr {[clock seconds] - $start_time}] s"
puts $file "\nremoved cells"
foreach line $removed { puts $file "  $line" }
puts $file "\nrepair cells"
foreach inst $repair_insts { puts $file "  [$inst getName] [[$inst getMaster] getName]" }
puts $file "\nnew clock sinks"
foreach line $clock_report { puts $file "  $line" }
puts $file "\nnew scan registers"
foreach line $scan_report { puts $file "  $line" }
close $file

foreach inst $old_insts { $inst setPlacementStatus [dict get $old_status [$inst getName]] }
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/eco_base.sdc $::env(RESULTS_DIR)/5_route.sdc
puts "eco: done in [expr {[clock seconds] - $start_time}] s"
