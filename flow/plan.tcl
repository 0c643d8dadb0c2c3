# ----------------------------------------------------------------------
# plan.tcl
# Floorplan grid and bank sizes shared by the hooks
# ----------------------------------------------------------------------

proc plan_dbu {} {
  return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc plan_um {value} {
  return [expr {double($value) / [plan_dbu]}]
}

proc plan_snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc plan_snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc plan_master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "plan: no master $name" }
  return [list [plan_um [$master getWidth]] [plan_um [$master getHeight]]]
}

# Site width and row height
proc plan_site {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} { return [list [plan_um [$site getWidth]] [plan_um [$site getHeight]]] }
  }
  error "plan: no site $::env(PLACE_SITE)"
}

# Macro corners go where rows meet the M4 tracks of the macro pins.
proc plan_macro_grid {} {
  lassign [plan_site] site_width row_height
  set pitch [plan_um [[[ord::get_db_tech] findLayer M4] getPitch]]
  for {set rows 1} {$rows < 100} {incr rows} {
    set step [expr {$rows * $row_height}]
    if {abs($step / $pitch - round($step / $pitch)) < 1e-6} { return $step }
  }
  error "plan: rows and M4 tracks never meet"
}

# Least gap between macros side by side that are not abutted: one M4
# pitch. Their M4 obstructions stand at the macro edges, and with a gap
# of 20 nm the router's checker flagged the two as too close.
proc plan_macro_gap {} {
  return [plan_um [[[ord::get_db_tech] findLayer M4] getPitch]]
}

# A bank unit is two bank macros (the first of MACRO_NAMES) facing each
# other across the channel. Returns the offset of the east macro and the
# unit's width, which leaves at least the macro gap to the next unit with
# both on the site grid.
proc plan_bank_unit {} {
  lassign [plan_site] site_width
  lassign [plan_master_size [lindex $::env(MACRO_NAMES) 0]] width
  set high [plan_snap_up [expr {$width + $::env(BANK_CHANNEL)}] $site_width]
  set unit [plan_snap_up [expr {$high + $width + [plan_macro_gap]}] $site_width]
  return [list $high $unit]
}

# Distance in um from the outer edge of a macro's signal stubs (the edge
# that lies on the macro's edge) to the first M5 track inside them
proc first_track_inside {inst} {
  set block  [ord::get_db_block]
  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
  set origin [lindex $tracks 0]
  set pitch  [expr {[lindex $tracks 1] - $origin}]
  set low  ""
  set high ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {$low eq "" || [$box xMin] < $low} { set low [$box xMin] }
    if {$high eq "" || [$box xMax] > $high} { set high [$box xMax] }
  }
  if {$low == [[$inst getBBox] xMin]} {
    set track [expr {$origin + int(ceil(double($low - $origin) / $pitch)) * $pitch}]
    return [plan_um [expr {$track - $low}]]
  }
  set track [expr {$origin + int(floor(double($high - $origin) / $pitch)) * $pitch}]
  return [plan_um [expr {$high - $track}]]
}
