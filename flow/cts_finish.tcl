# ----------------------------------------------------------------------
# cts_finish.tcl
# Macro clocks on the register tree, port budgets, repair
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clock [lindex [all_clocks] 0]
set scene $::env(MACRO_CLOCK_SCENE)
lassign $::env(MACRO_CLOCK_LEAD) lead_low lead_high

estimate_parasitics -placement

# Rising clock arrival at a pin in ps, midway between early and late
set ::rise_head "([get_name $clock] ^) r "
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set at [string first $::rise_head $text]
  if {$at < 0} { return "" }
  if {[scan [string range $text [expr {$at + [string length $::rise_head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------
# Taps on the register tree
# ----------------------------------------------------------------------

# Points of the tree below a net: the driver and the loads, registers
# aside, of every net that its buffers fan out to, each with its place
# and arrival.
# Gates end the search, so a point carries the same clock as the net.
proc tree_points {net scene} {
  set points {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set pins {}
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend pins [lindex [get_pins -of_objects [sta::db_inst_to_sta [$driver getInst]] -filter "direction == output"] 0]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [[sta::db_inst_to_sta [$iterm getInst]] liberty_cell]
      if {$cell eq "NULL"} continue
      if {[$cell is_buffer]} {
        foreach load [[$iterm getInst] getITerms] {
          if {[$load isOutputSignal] && [$load getNet] ne "NULL"} { lappend nets [$load getNet] }
        }
      }
      set name [[$iterm getMTerm] getName]
      set pin [lindex [get_pins -of_objects [sta::db_inst_to_sta [$iterm getInst]] -filter "lib_pin_name == $name"] 0]
      if {![get_property $pin is_register_clock]} { lappend pins $pin }
    }
    foreach pin $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set time [clock_arrival $pin $scene]
      if {$time ne ""} {
        lappend points [list $net {*}[centre [$inst getBBox]] $time]
      }
    }
  }
  return $points
}

# ----------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------

# Mean clock arrival of the registers that drive the pins checked at a
# macro clock pin
proc channel_mean {inst pin_name scene} {
  set cell [sta::db_inst_to_sta $inst]
  set clock_pin [lindex [get_pins -of_objects $cell -filter "lib_pin_name == $pin_name"] 0]
  set inputs {}
  set edges [[lindex [$clock_pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {setup hold}} { lappend inputs [$edge to_pin] }
  }
  $edges finish
  if {![llength $inputs]} { error "cts: no pins checked at [$inst getName]/$pin_name" }
  set times {}
  foreach start [get_fanin -to [lsort -unique $inputs] -startpoints_only] {
    if {[get_property $start is_port]} continue
    if {![get_property $start is_register_clock]} continue
    if {[[[sta::sta_to_db_inst [$start instance]] getMaster] isBlock]} continue
    set time [clock_arrival $start $scene]
    if {$time ne ""} { lappend times $time }
  }
  if {![llength $times]} { error "cts: no channel registers at [$inst getName]/$pin_name" }
  list [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}] [llength $times]
}

# Lead of a macro over its channel registers with the platform's clock
# wire values, which the clock report uses, and back to M5's after
proc platform_lead {inst names scene} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set sum 0.0
  set count 0
  foreach name $names {
    lassign [channel_mean $inst $name $scene] pin_mean pin_count
    set sum [expr {$sum + $pin_mean * $pin_count}]
    incr count $pin_count
  }
  set clock_pin [lindex [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "lib_pin_name == [lindex $names 0]"] 0]
  set lead [expr {$sum / $count - [clock_arrival $clock_pin $scene]}]
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  estimate_parasitics -placement
  return $lead
}

# Delay from a point of the tree to the macro pin, in ps at the fast
# corner: the tap buffer, the wire from it to the macro's buffer, and that
# buffer with its short wire, plus what was measured beyond that
proc point_delay {distance correction} {
  expr {27.0 + 0.05 * $distance + $correction}
}

# Point within reach of the macro pin, on a net with room for another
# buffer, that leads the channel registers by lead_low to lead_high,
# nearest the middle of that range
proc pick_point {points taken mean correction pin_x pin_y lead_low lead_high reach} {
  set best ""
  set best_cost 1e30
  set aim [expr {($lead_low + $lead_high) / 2.0}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach point $points {
    lassign $point net x y time
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set lead [expr {$mean - $time - [point_delay $distance $correction]}]
    set cost [expr {abs($lead - $aim) + 0.05 * $distance}]
    if {$lead < $lead_low || $lead > $lead_high} { set cost [expr {$cost + 1e3}] }
    if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= $::env(MACRO_CLOCK_TAPS)} {
      set cost [expr {$cost + 1e4}]
    }
    if {$distance > $reach} { set cost [expr {$cost + 1e6 + $distance}] }
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $point
    }
  }
  return $best
}

# Each macro gets a clock buffer of its own beside its clock pins, so
# that their load (25 fF each) stays off the register tree. The buffer is
# fed from a tap buffer, which hangs on the tree below the same net at a
# point that leads the pin's channel registers by lead_low to lead_high ps
# at the fast corner, which protects the macros' hold times. The tap buffer
# sits at that point, so that the tree net carries only its input: with
# the wire of up to the reach on the tree net, three such branches on the
# root net delayed its sinks unevenly and skewed the whole tree. At most
# MACRO_CLOCK_TAPS taps share a net. Later passes correct the delay from
# the point to the pin by the measured one, for pins still outside that
# range.
set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set reach $::env(MACRO_CLOCK_REACH)
set pins_of [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst pin_name net_name gate
  dict lappend pins_of $inst [list $pin_name $net_name $gate]
}

set points_of [dict create]
set hookups {}
dict for {inst pins} $pins_of {
  set net_name [lsort -unique [lmap pin $pins { lindex $pin 1 }]]
  if {[llength $net_name] != 1} { error "cts: clock pins of [$inst getName] on several nets" }
  if {![dict exists $points_of $net_name]} {
    dict set points_of $net_name [tree_points [$block findNet $net_name] $scene]
    puts "cts: [llength [dict get $points_of $net_name]] tree points below $net_name"
  }

  # One buffer drives every clock pin of the macro, fed by the tap buffer.
  # A gated macro keeps its clock gates, which the tap buffer feeds.
  set gates [lsort -unique [lmap pin $pins { lindex $pin 2 }]]
  if {[lindex $gates 0] eq ""} {
    set buffer [odb::dbInst_create $block $buffer_master "[$inst getName]_clock_buffer"]
    set net [odb::dbNet_create $block "[$inst getName]_clock"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set drivers [list $buffer]
  } else {
    set net ""
    set drivers $gates
    if {[info exists ::env(MACRO_CLOCK_GATE)] && $::env(MACRO_CLOCK_GATE) ne ""} {
      foreach gate $gates {
        $gate swapMaster [[ord::get_db] findMaster $::env(MACRO_CLOCK_GATE)]
      }
    }
  }
  set tap [odb::dbInst_create $block $buffer_master "[$inst getName]_clock_tap"]
  set feed [odb::dbNet_create $block "[$inst getName]_clock_feed"]
  $feed setSigType CLOCK
  [$tap findITerm Y] connect $feed
  foreach driver $drivers {
    if {$net eq ""} {
      [$driver findITerm CLK] connect $feed
      [[$driver findITerm GCLK] getNet] setSigType CLOCK
    } else {
      [$driver findITerm A] connect $feed
    }
  }
  set sum 0.0
  set count 0
  set names {}
  foreach pin $pins {
    set pin_name [lindex $pin 0]
    lassign [channel_mean $inst $pin_name $scene] pin_mean pin_count
    set sum [expr {$sum + $pin_mean * $pin_count}]
    incr count $pin_count
    lappend names $pin_name
    set iterm [$inst findITerm $pin_name]
    if {$net ne ""} { $iterm connect $net }
  }
  set mean [expr {$sum / $count}]
  lassign [centre [$iterm getBBox]] pin_x pin_y

  set box [$inst getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - 3 * $dbu}]
  } else {
    set x [expr {[$box xMax] + 3 * $dbu}]
  }
  foreach driver $drivers {
    $driver setLocation [expr {int($x)}] [expr {int($pin_y)}]
    $driver setPlacementStatus PLACED
  }
  $tap setLocation [expr {int($x)}] [expr {int($pin_y)}]
  $tap setPlacementStatus PLACED
  lappend hookups [dict create inst $inst pin [lindex $names 0] names $names net $net_name drivers $drivers \
    tap $tap mean $mean count $count x $pin_x y $pin_y correction 0.0 point "" lead ""]
}
detailed_placement

# Macros one at a time, those with the fewest points in range first: a
# few tries each, the delay from the point to the pin corrected by the
# measured one after each, and the reach 20 um longer at each try
set ranked {}
foreach hookup $hookups {
  set choices 0
  foreach point [dict get $points_of [dict get $hookup net]] {
    lassign $point net x y time
    set distance [expr {(abs($x - [dict get $hookup x]) + abs($y - [dict get $hookup y])) / double($dbu)}]
    set lead [expr {[dict get $hookup mean] - $time - [point_delay $distance 0.0]}]
    if {$distance <= $reach && $lead >= $lead_low && $lead <= $lead_high} { incr choices }
  }
  lappend ranked [list $choices $hookup]
}
set hookups [lmap entry [lsort -integer -index 0 $ranked] { lindex $entry 1 }]

set taken [dict create]
foreach hookup $hookups {
  dict with hookup {
    set clock_pin [lindex [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "lib_pin_name == $pin"] 0]
    set input [$tap findITerm A]
    for {set try 0} {$try < 5} {incr try} {
      set point [pick_point [dict get $points_of $net] $taken $mean $correction $x $y $lead_low $lead_high \
        [expr {$reach + 20 * $try}]]
      set tap_net [lindex $point 0]
      $tap setLocation [expr {int([lindex $point 1])}] [expr {int([lindex $point 2])}]
      if {[$input getNet] ne "NULL"} {
        dict incr taken [[$input getNet] getName] -1
        $input disconnect
      }
      $input connect $tap_net
      dict incr taken [$tap_net getName]
      estimate_parasitics -placement

      set time [clock_arrival $clock_pin $scene]
      set distance [expr {(abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)) / double($dbu)}]
      set correction [expr {$time - [lindex $point 3] - [point_delay $distance 0.0]}]
      set lead [expr {$mean - $time}]
      set other [platform_lead $inst $names $scene]
      puts [format "cts: try %d %-40s from %-24s %5.1f um, %4d registers at %6.1f ps, macro at %6.1f ps, lead %5.1f ps, %5.1f ps by the platform's values" \
        $try [$inst getName] [$tap_net getName] $distance $count $mean $time $lead $other]
      if {$other < $lead} {
        set correction [expr {$correction + $lead - $other}]
        set lead $other
      }
      set miss [expr {$lead < $lead_low ? $lead_low - $lead : ($lead > $lead_high ? $lead - $lead_high : 0.0)}]
      if {$try == 0 || $miss < $best_miss} {
        set best_miss $miss
        set best_net $tap_net
        set best_point $point
      }
      if {$miss == 0.0} break
    }

    # The best try stands where none met the range, and is reported
    # even where it is the last one
    if {$best_net ne [$input getNet]} {
      $tap setLocation [expr {int([lindex $best_point 1])}] [expr {int([lindex $best_point 2])}]
      dict incr taken [[$input getNet] getName] -1
      $input disconnect
      $input connect $best_net
      dict incr taken [$best_net getName]
      estimate_parasitics -placement
    }
    if {$best_miss > 0.0} {
      puts [format "cts: kept %-40s on %-24s %5.1f ps outside the range" [$inst getName] [$best_net getName] $best_miss]
    }
  }
  foreach driver [dict get $hookup drivers] {
    set_dont_touch [sta::db_inst_to_sta $driver]
  }
  set_dont_touch [sta::db_inst_to_sta [dict get $hookup tap]]
}
detailed_placement

# ----------------------------------------------------------------------
# Port registers near the mean arrival
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] port_clock.tcl]

# ----------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------

# The constraints count port budgets from the mean arrival of the built
# tree, so they are read again now.
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

# ----------------------------------------------------------------------
# Scan inputs with more hold margin
# ----------------------------------------------------------------------

# Only the flip-flop ahead in the chain drives a scan input, so a buffer
# at that pin delays no functional path. Where SCAN_HOLD_MARGIN is set,
# scan inputs are held to it, above the margin of the flow's own repair,
# which would pad shared paths that bind setup at the ports.
if {$::env(SCAN_HOLD_MARGIN) ne ""} {
  set scan_inputs [get_pins -quiet */SI]
  set scan_buffer [get_lib_cells */$::env(SCAN_HOLD_BUFFER)]
  set added 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -to $scan_inputs -slack_max $::env(SCAN_HOLD_MARGIN) \
                    -group_path_count 100000 -endpoint_path_count 1] {
      lappend ends [get_property $path endpoint]
    }
    if {![llength $ends]} break
    foreach end $ends {
      incr added
      insert_buffer -buffer_cell $scan_buffer -load_pins $end \
        -buffer_name scan_hold_$added -net_name scan_hold_net_$added
    }
    estimate_parasitics -placement
  }
  puts "cts: $added scan hold buffers for a margin of $::env(SCAN_HOLD_MARGIN) ps"
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
