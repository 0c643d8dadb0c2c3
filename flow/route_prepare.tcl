# ----------------------------------------------------------------------
# route_prepare.tcl
# Macro placement check and routing resources before global routing
# ----------------------------------------------------------------------

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] plan.tcl]

# The floorplan (macros.tcl) puts every macro on the site grid, with an
# M5 track 12 to 18 nm inside the stubs of each fakeregfile_128x64 and
# at least one M4 pitch between macros side by side that do not abut.
# Both are checked here, before the router relies on them.
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
set faults {}
foreach inst $macros {
  set x [lindex [$inst getLocation] 0]
  if {($x - [$core xMin]) % $site_width} {
    lappend faults "[$inst getName] is off the site grid at x [expr {double($x) / $dbu}] um"
  }
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set inside [first_track_inside $inst]
    if {$inside < 0.012 - 1e-6 || $inside > 0.018 + 1e-6} {
      lappend faults [format "%s has its first M5 track %.3f um inside its stubs" [$inst getName] $inside]
    }
  }
  foreach east $macros {
    if {$east eq $inst} continue
    set a [$inst getBBox]
    set b [$east getBBox]
    if {[$a yMax] <= [$b yMin] || [$a yMin] >= [$b yMax]} continue
    set gap [expr {[$b xMin] - [$a xMax]}]
    if {$gap > 0 && $gap < $m4_pitch} {
      lappend faults "[$inst getName] and [$east getName] stand [expr {double($gap) / $dbu}] um apart"
    }
  }
}
if {[llength $faults]} {
  error "route: macro placement: [join $faults {; }]"
}
puts "route: [llength $macros] macros on the site grid, M5 tracks and gaps as planned"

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
