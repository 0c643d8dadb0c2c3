# ----------------------------------------------------------------------
# port_clock.tcl
# Port registers brought near the mean clock arrival after the tree
# ----------------------------------------------------------------------
# Sourced by cts_finish.tcl once the tree is built, with clock_arrival,
# centre, block, dbu and clock defined there.

# The plan keeps port registers within 30 ps of the mean clock arrival
# of the flip-flops. The tree builder balances a gated branch against
# the free ones only coarsely: on the first routed tree (on the
# floorplan before the macros went onto the site grid) the port
# registers behind the ingest beat gate came 26 to 34 ps early at the
# slow corner, those behind the output gate of node assembly 15 to 21 ps
# late, and one behind an emitter slot gate 23 ps late (34 ps once
# routed), in the placement estimate. The registers of a gate are moved
# together, since the tree builder balanced them among themselves:
#  - early: a buffer goes between the gate and its branch;
#  - late: the gate's clock pin moves up to the net that feeds the
#    buffer driving it, one buffer level earlier.
# A gate is moved where the mean offset of its registers at the slow
# corner lies outside the window and some port register is behind it.
# A free port register that comes late gets a leaf buffer of its own.
set port_scene  $::env(PORT_CLOCK_SCENE)
set port_window $::env(PORT_CLOCK_WINDOW)
set port_buffer [[ord::get_db] findMaster $::env(PORT_CLOCK_BUFFER)]

# The first driver up the tree that is not a buffer: a clock gate, or
# the clock port's net
proc clock_source {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "net:[$net getName]" }
    set inst [$driver getInst]
    set cell [[sta::db_inst_to_sta $inst] liberty_cell]
    if {$cell eq "NULL" || ![$cell is_buffer]} { return "inst:[$inst getName]" }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
    }
    if {$input eq ""} { return "inst:[$inst getName]" }
    set net [$input getNet]
  }
}

# Flip-flop clock pins: registers, without macros and clock gates
proc flop_clock_pins {clock} {
  set pins [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
    set gate 0
    foreach out [get_pins -of_objects $inst -filter "direction == output"] {
      if {[sta::is_clock $out]} { set gate 1 }
    }
    if {$gate} continue
    dict set pins [get_full_name $pin] $pin
  }
  return $pins
}

# Registers that an input port other than scan_en reaches, or that reach
# an output port, as the clock report counts them
proc port_register_names {flops} {
  set names [dict create]
  set inputs [lmap port [all_inputs -no_clocks] {
    if {[get_name $port] eq "scan_en"} continue
    set port
  }]
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    if {[get_property $pin is_port]} continue
    foreach clock_pin [get_pins -of_objects [$pin instance] -filter "is_register_clock == 1"] {
      set name [get_full_name $clock_pin]
      if {[dict exists $flops $name]} { dict set names $name 1 }
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    set name [get_full_name $pin]
    if {[dict exists $flops $name]} { dict set names $name 1 }
  }
  dict keys $names
}

proc db_clock_iterm {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  $inst findITerm [get_property $pin lib_pin_name]
}

# Arrivals of every flip-flop
proc flop_times {flops scene} {
  set times [dict create]
  foreach {name pin} $flops {
    set time [clock_arrival $pin $scene]
    if {$time ne ""} { dict set times $name $time }
  }
  return $times
}
# A gate's clock input and output terminals
proc gate_iterms {inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    set name [[$iterm getMTerm] getName]
    set pin [lindex [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "lib_pin_name == $name"] 0]
    if {[$iterm isOutputSignal] && [sta::is_clock $pin]} { set output $iterm }
    if {[$iterm isInputSignal] && [sta::is_clock $pin]} { set input $iterm }
  }
  list $input $output
}

proc port_figures {port_names times mean} {
  set offsets [lmap name $port_names {
    if {![dict exists $times $name]} continue
    expr {[dict get $times $name] - $mean}
  }]
  set outside 0
  foreach offset $offsets { if {abs($offset) > 30.0} { incr outside } }
  list [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $outside
}

set flops [flop_clock_pins $clock]
set port_names [port_register_names $flops]
set times [flop_times $flops $port_scene]
set mean  [expr {[tcl::mathop::+ {*}[dict values $times]] / double([dict size $times])}]
lassign [port_figures $port_names $times $mean] early late outside
puts [format "cts: %d port registers from %+.1f to %+.1f ps of the mean %.1f ps at %s, %d beyond 30 ps" \
  [llength $port_names] $early $late $mean $port_scene $outside]

# Registers of each gate, and the gates with port registers
set members [dict create]
set port_set [dict create]
foreach name $port_names { dict set port_set $name 1 }
set free_late {}
foreach {name pin} $flops {
  if {![dict exists $times $name]} continue
  set source [clock_source [[db_clock_iterm $pin] getNet]]
  if {[string match inst:* $source]} {
    dict lappend members [string range $source 5 end] $name
  } elseif {[dict exists $port_set $name] && [dict get $times $name] - $mean > $port_window} {
    lappend free_late $name
  }
}
set port_gates [dict create]
dict for {gate_name names} $members {
  foreach name $names {
    if {[dict exists $port_set $name]} { dict incr port_gates $gate_name }
  }
}

# Mean offset of a gate's registers as the tree now stands
proc gate_offset {flops names scene mean} {
  estimate_parasitics -placement
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [clock_arrival [dict get $flops $name] $scene] - $mean}]
  }
  expr {$sum / [llength $names]}
}

# A clock terminal moved to the net that feeds the buffer driving it;
# 0 where no buffer drives it
proc raise_iterm {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} { return 0 }
  set cell [[sta::db_inst_to_sta [$driver getInst]] liberty_cell]
  if {$cell eq "NULL" || ![$cell is_buffer]} { return 0 }
  foreach input [[$driver getInst] getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set parent [$input getNet]
      $iterm disconnect
      $iterm connect $parent
      return 1
    }
  }
  return 0
}

# A buffer between a gate's output and its branch, beside the gate
proc delay_branch {block gate output master tag} {
  set branch [$output getNet]
  set net [odb::dbNet_create $block "[$gate getName]_port_clock_$tag"]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $master "[$gate getName]_port_clock_buffer_$tag"]
  $output disconnect
  $output connect $net
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $net }
    if {[$iterm isOutputSignal]} { $iterm connect $branch }
  }
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set delayed 0
set raised 0
dict for {gate_name count} $port_gates {
  set names [dict get $members $gate_name]
  set gate [$block findInst $gate_name]
  lassign [gate_iterms $gate] input output
  if {$input eq "" || $output eq ""} { error "cts: no clock terminals found on $gate_name" }
  set offset [gate_offset $flops $names $port_scene $mean]
  set steps {}
  if {$offset > $port_window} {
    if {[raise_iterm $input]} {
      set offset [gate_offset $flops $names $port_scene $mean]
      lappend steps [format "raised to %+.1f" $offset]
      incr raised
    } else {
      lappend steps "late, but no buffer drives the gate"
    }
  }
  # Buffers one at a time, at most four, until the branch is in the window
  for {set tag 0} {$offset < -$port_window && $tag < 4} {incr tag} {
    delay_branch $block $gate $output $port_buffer $tag
    set offset [gate_offset $flops $names $port_scene $mean]
    lappend steps [format "buffer %d: %+.1f" $tag $offset]
    incr delayed
  }
  if {[llength $steps]} {
    puts [format "cts: %-40s %4d registers, %3d on ports: %s" $gate_name [llength $names] $count [join $steps ", "]]
  }
}

# Free port registers that come late leave their leaf net for one of
# their own: a buffer on the net that feeds the leaf's driver, with a
# lighter load than that driver. (Moved up a level without a buffer,
# such registers came 40 ps earlier, past the window on the other side.)
set split_leaves [dict create]
foreach name $free_late {
  set iterm [db_clock_iterm [dict get $flops $name]]
  dict lappend split_leaves [[$iterm getNet] getName] $iterm
}
set split 0
dict for {leaf_name iterms} $split_leaves {
  set driver [[$block findNet $leaf_name] getFirstOutput]
  if {$driver eq "NULL"} continue
  set parent ""
  foreach input [[$driver getInst] getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set parent [$input getNet] }
  }
  if {$parent eq ""} continue
  set net [odb::dbNet_create $block "${leaf_name}_port_clock"]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $port_buffer "${leaf_name}_port_clock_buffer"]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [centre [[$iterm getInst] getBBox]] x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $net
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $parent }
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  incr split
}
puts "cts: [llength $free_late] free port registers late by more than $port_window ps, on $split leaf nets of their own"
detailed_placement
estimate_parasitics -placement

set times [flop_times $flops $port_scene]
set mean  [expr {[tcl::mathop::+ {*}[dict values $times]] / double([dict size $times])}]
lassign [port_figures $port_names $times $mean] early late outside
puts [format "cts: %d buffers after gates, %d gate clock pins raised; port registers now from %+.1f to %+.1f ps of the mean %.1f ps at %s, %d beyond 30 ps" \
  $delayed $raised $early $late $mean $port_scene $outside]
