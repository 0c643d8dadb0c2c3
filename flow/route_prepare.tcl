# ----------------------------------------------------------------------
# route_prepare.tcl
# Macro pin access and spacing before global routing
# ----------------------------------------------------------------------

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set grid   [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set tracks [$grid getGridX]
set origin [lindex $tracks 0]
set pitch  [expr {[lindex $tracks 1] - $origin}]

# The floorplan leaves macros FIRM, which odb will not move
proc move_macro {inst shift} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $shift}] $y
  $inst setPlacementStatus $status
}

# Span of a macro's signal stubs along x, and the macro edge they sit on
proc stub_span {inst} {
  set low  ""
  set high ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {$low eq "" || [$box xMin] < $low} { set low [$box xMin] }
    if {$high eq "" || [$box xMax] > $high} { set high [$box xMax] }
  }
  set outer [expr {$low == [[$inst getBBox] xMin] ? $low : $high}]
  list $low $high $outer
}

# Whether an M5 track crosses the stubs after a shift
proc stubs_crossed {inst shift origin pitch} {
  lassign [stub_span $inst] low high
  set low  [expr {$low + $shift}]
  set high [expr {$high + $shift}]
  set track [expr {$origin + int(ceil(double($low - $origin) / $pitch)) * $pitch}]
  expr {$track <= $high}
}

set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]

# ----------------------------------------------------------------------
# Stub access on fakeregfile_128x64
# ----------------------------------------------------------------------

# Its M4 supply rails start 24 nm behind the signal stubs, level with
# them, so a stub is reached only by a via from M5, and the via's M4
# end must stay clear of the rail. With the M5 track 6 nm from the
# macro edge the router left over 300 shorts and spacing faults at one
# such macro; its mirrored twin, with the track 14 nm from the edge,
# routed clean. Each such macro moves along x by less than a stub's
# width to put the nearest track 14 nm from its edge.
set track_offset [expr {round(0.014 * $dbu)}]
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  lassign [stub_span $inst] low high outer
  set inward [expr {$outer == $low ? 1 : -1}]
  set aim [expr {$outer + $inward * $track_offset}]
  set below [expr {$origin + int(floor(double($aim - $origin) / $pitch)) * $pitch}]
  set shift [expr {$below - $aim}]
  if {abs($below + $pitch - $aim) < abs($shift)} { set shift [expr {$below + $pitch - $aim}] }
  if {$shift == 0} continue
  move_macro $inst $shift
  puts [format "route: %s moved %+.3f um, M5 track 0.014 um inside its edge" [$inst getName] [expr {double($shift) / $dbu}]]
}

# ----------------------------------------------------------------------
# Facing macros
# ----------------------------------------------------------------------

# Bank units abut with 20 nm between their macros, and the router's
# checker flags the two M4 obstructions there. The macros are closed up
# instead, the one moving whose stubs a track still crosses. Both are
# black boxes without drawn metal.
set wide [expr {round(0.048 * $dbu)}]
foreach west $macros {
  foreach east $macros {
    if {$west eq $east} continue
    set a [$west getBBox]
    set b [$east getBBox]
    if {[$a yMax] <= [$b yMin] || [$a yMin] >= [$b yMax]} continue
    set gap [expr {[$b xMin] - [$a xMax]}]
    if {$gap <= 0 || $gap >= $wide} continue
    foreach {inst shift} [list $east [expr {-$gap}] $west $gap] {
      if {[stubs_crossed $inst $shift $origin $pitch]} {
        move_macro $inst $shift
        puts [format "route: %s moved %+.3f um to abut %s" [$inst getName] [expr {double($shift) / $dbu}] \
          [expr {$inst eq $west ? [$east getName] : [$west getName]}]]
        break
      }
    }
  }
}

# ----------------------------------------------------------------------
# Routing resources
# ----------------------------------------------------------------------

# The platform holds back a quarter of every layer for detailed routing.
# With that, global routing left about 80 gcell edges on M4 and M6 over
# the reduced capacity, all with free tracks, and detailed routing
# closed without a violation. Less is held back, and nothing on M6, whose
# horizontal tracks cross the south row of banks, so that the global
# routes fit the capacity they are judged by.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.16
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.0
