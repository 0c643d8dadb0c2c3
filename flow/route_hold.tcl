# ----------------------------------------------------------------------
# route_hold.tcl
# Hold repair on the extracted, routed wires
# ----------------------------------------------------------------------

# Hold is repaired after the tree on placement estimates, and the routed
# wires move each path's slack by a few picoseconds either way. With
# ROUTE_HOLD_MARGIN set, every endpoint under it on the extracted wires
# gets a buffer at its pin, and the nets that change are routed again.
# The extraction uses the kit's rules, as sign-off's does, but reads up
# to a few picoseconds apart from it, which the margin has to allow for.
if {![env_var_exists_and_non_empty ROUTE_HOLD_MARGIN]} return

set block  [ord::get_db_block]
set margin $::env(ROUTE_HOLD_MARGIN)
set spef   $::env(RESULTS_DIR)/5_2_route_hold.spef
set buffer_cell [lindex [get_lib_cells */$::env(ROUTE_HOLD_BUFFER)] 0]

set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC_FILE)
set_propagated_clock [all_clocks]

proc read_extraction {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc hold_summary {label} {
  foreach corner $::env(CORNERS) {
    puts [format "route hold: %-6s %-5s hold WNS %6.1f ps, setup WNS %6.1f ps" $label $corner \
      [worst_slack -min -scene $corner] [worst_slack -max -scene $corner]]
  }
}

# Worst setup slack at an endpoint, in ps
proc setup_slack {pin} {
  set paths [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { return 1e6 }
  return [get_property [lindex $paths 0] slack]
}

# ----------------------------------------------------------------------
# Rounds of buffers at the endpoints under the margin
# ----------------------------------------------------------------------

read_extraction $spef
hold_summary before

set added 0
set skipped {}
for {set round 1} {$round <= 2} {incr round} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
      lappend skipped "$name (port)"
      continue
    }

    # A buffer at the pin delays every path into it, so an endpoint
    # without setup room is left for the report
    set room [setup_slack $pin]
    if {$room < $::env(ROUTE_HOLD_SETUP)} {
      lappend skipped [format "%s (setup %.1f ps)" $name $room]
      continue
    }
    lappend ends $pin
  }
  puts "route hold: round $round, [llength $ends] endpoints under $margin ps"
  if {![llength $ends]} break

  global_route -start_incremental
  set changed {}
  set new {}
  foreach pin $ends {
    incr added
    set iterm [$block findITerm [get_full_name $pin]]
    lappend changed [[$iterm getNet] getName]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
      -buffer_name route_hold_$added -net_name route_hold_net_$added
    lappend new route_hold_$added
  }
  global_connect

  # Only the new buffers move into legal places
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [$inst getName] in $new} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # The nets that lost a load are routed again with the new ones
  foreach name [lsort -unique $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args

  read_extraction $spef
  hold_summary "round $round"
}

puts "route hold: $added buffers of [get_name $buffer_cell] for a margin of $margin ps"
foreach item $skipped {
  puts "route hold: left $item"
}
