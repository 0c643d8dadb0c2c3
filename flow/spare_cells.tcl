# ----------------------------------------------------------------------
# spare_cells.tcl
# Spare clusters and revision ties, fixed before placement
# ----------------------------------------------------------------------

# The flow sources hooks inside a procedure; the procedures below share these
global rows site_width taken

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc fail {message} {
  puts "spare: ERROR $message"
  exit 1
}

# ----------------------------------------------------------------------
# Free runs of each row
# ----------------------------------------------------------------------

# A row's free runs are its sites less the cells already in it (taps),
# as sorted lists of {x_low x_high} in database units
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
set site_width [[[lindex [lindex $rows 0] 0] getSite] getWidth]

set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_runs {x_low x_high y} {
  global taken
  set runs {}
  set start $x_low
  set cells {}
  if {[dict exists $taken $y]} { set cells [lsort -integer -index 0 [dict get $taken $y]] }
  foreach cell $cells {
    lassign $cell cell_low cell_high
    if {$cell_high <= $start || $cell_low >= $x_high} continue
    if {$cell_low > $start} { lappend runs [list $start $cell_low] }
    set start [expr {max($start, $cell_high)}]
  }
  if {$start < $x_high} { lappend runs [list $start $x_high] }
  return $runs
}

# Place of a run of the given width nearest a point, within a box. Returns
# {distance x row} or an empty list.
proc nearest_run {width centre_x centre_y box_x_low box_y_low box_x_high box_y_high} {
  global rows site_width
  set best {}
  foreach entry $rows {
    lassign $entry row row_x_low row_x_high row_y_low row_y_high
    if {$row_y_low < $box_y_low || $row_y_high > $box_y_high} continue
    set low  [expr {max($row_x_low, $box_x_low)}]
    set high [expr {min($row_x_high, $box_x_high)}]
    foreach run [free_runs $low $high $row_y_low] {
      lassign $run run_low run_high
      if {$run_high - $run_low < $width} continue
      set x [expr {$centre_x - $width / 2}]
      set x [expr {max($run_low, min($run_high - $width, $x))}]
      set x [expr {$row_x_low + (($x - $row_x_low + $site_width - 1) / $site_width) * $site_width}]
      if {$x + $width > $run_high} continue
      set distance [expr {hypot($x + $width / 2 - $centre_x, ($row_y_low + $row_y_high) / 2 - $centre_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $row] }
    }
  }
  return $best
}

proc place_fixed {insts x row} {
  global taken
  set y [[$row getBBox] yMin]
  foreach inst $insts {
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    # FIRM is written as FIXED in DEF
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    dict lappend taken $y [list [$box xMin] [$box xMax]]
    set x [$box xMax]
  }
}

# ----------------------------------------------------------------------
# Revision field
# ----------------------------------------------------------------------

# Each bit's tie-low and tie-high cell side by side, the bits in a row
# from the origin eastward
set pairs [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach pattern $::env(REVISION_CELLS) {
    if {[string match $pattern $name]} {
      regsub {\.u_(low|high)$} $name {} bit
      dict lappend pairs $bit $inst
    }
  }
}
if {[dict size $pairs] == 0} { fail "REVISION_CELLS match no cell" }

lassign $::env(REVISION_ORIGIN) origin_x origin_y
set origin_x [expr {round($origin_x * $dbu)}]
set origin_y [expr {round($origin_y * $dbu)}]
set core [$block getCoreArea]
foreach bit [lsort [dict keys $pairs]] {
  set insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $pairs $bit]]
  if {[llength $insts] != 2} { fail "$bit has [llength $insts] tie cells, not a pair" }
  set width 0
  foreach inst $insts { incr width [[$inst getMaster] getWidth] }
  set place [nearest_run $width $origin_x $origin_y [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  if {$place eq ""} { fail "no free run for the revision pair $bit" }
  place_fixed $insts [lindex $place 1] [lindex $place 2]
  set pair_x [expr {[lindex $place 1] / double($dbu)}]
  set pair_y [expr {[[[lindex $place 2] getBBox] yMin] / double($dbu)}]
  puts [format "spare: revision pair %-40s at %.2f %.2f um" $bit $pair_x $pair_y]
}

# ----------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------

set mix {}
set cluster_width 0
foreach {master_name type count} $::env(SPARE_MIX) {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { fail "no cell $master_name" }
  lappend mix [list $master $type $count]
  incr cluster_width [expr {$count * [$master getWidth]}]
}

# The cells of a cluster, and where a split cluster's second half starts
set cluster_cells {}
foreach entry $mix {
  lassign $entry master type count
  for {set index 0} {$index < $count} {incr index} { lappend cluster_cells [list $master $type $index] }
}
set split_at 0
set width 0
foreach cell $cluster_cells {
  if {2 * $width >= $cluster_width} break
  incr width [[lindex $cell 0] getWidth]
  incr split_at
}
set split_clusters 0

lassign $::env(SPARE_GRID) columns grid_rows
set tile_width  [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set tile_height [expr {([$core yMax] - [$core yMin]) / double($grid_rows)}]

set clusters 0
set spares   0
set spare_area 0.0
set empty_tiles {}
for {set row_index 0} {$row_index < $grid_rows} {incr row_index} {
  for {set column 0} {$column < $columns} {incr column} {
    set tile_x_low  [expr {round([$core xMin] + $column * $tile_width)}]
    set tile_x_high [expr {round([$core xMin] + ($column + 1) * $tile_width)}]
    set tile_y_low  [expr {round([$core yMin] + $row_index * $tile_height)}]
    set tile_y_high [expr {round([$core yMin] + ($row_index + 1) * $tile_height)}]
    set centre_x [expr {($tile_x_low + $tile_x_high) / 2}]
    set centre_y [expr {($tile_y_low + $tile_y_high) / 2}]
    set tile [format "%02d_%02d" $column $row_index]
    # One run, or two halves where the tile has no run that long
    set halves [list $cluster_cells]
    set places [list [nearest_run $cluster_width $centre_x $centre_y $tile_x_low $tile_y_low $tile_x_high $tile_y_high]]
    if {[lindex $places 0] eq ""} {
      set halves [list [lrange $cluster_cells 0 [expr {$split_at - 1}]] [lrange $cluster_cells $split_at end]]
      set places {}
      foreach half $halves {
        set width 0
        foreach cell $half { incr width [[lindex $cell 0] getWidth] }
        set place [nearest_run $width $centre_x $centre_y $tile_x_low $tile_y_low $tile_x_high $tile_y_high]
        if {$place eq ""} break
        lappend places $place
        lassign $place distance x row
        dict lappend taken [[$row getBBox] yMin] [list $x [expr {$x + $width}]]
      }
      if {[llength $places] < 2} {
        lappend empty_tiles $tile
        continue
      }
      incr split_clusters
    }

    # Cells of the cluster, in the mix's order
    set insts {}
    foreach half $halves place $places {
      set half_insts {}
      foreach cell $half {
        lassign $cell master type index
        set name spare_${tile}_${type}_$index
        if {[$block findInst $name] ne "NULL"} { fail "instance $name exists already" }
        lappend half_insts [odb::dbInst_create $block $master $name]
      }
      place_fixed $half_insts [lindex $place 1] [lindex $place 2]
      lappend insts {*}$half_insts
    }

    # Every input on the tie-low cell, every output open
    set tie_low [$block findInst spare_${tile}_tielo_0]
    if {$tie_low eq "NULL"} { fail "the mix has no tie-low cell (tielo)" }
    set tie_net [odb::dbNet_create $block spare_${tile}_tie]
    foreach iterm [$tie_low getITerms] {
      if {[$iterm isOutputSignal]} { $iterm connect $tie_net }
    }
    foreach inst $insts {
      set master_name [[$inst getMaster] getName]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $tie_net }
      }
      if {![string match SDF* $master_name]} { $inst setDoNotTouch 1 }
      if {![string match TIE* $master_name]} {
        incr spares
        set box [$inst getBBox]
        set spare_area [expr {$spare_area + ([$box dx] / double($dbu)) * ([$box dy] / double($dbu))}]
      }
    }
    $tie_net setDoNotTouch 1
    incr clusters
  }
}

global_connect

set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} { incr cells }
}
set share [expr {100.0 * $spares / $cells}]
puts [format "spare: %d clusters, %d spare cells (%.1f um2), %.2f%% of %d cells before placement" $clusters $spares $spare_area $share $cells]
puts "spare: $split_clusters clusters split over two runs"
puts "spare: tiles without a cluster: [llength $empty_tiles] ($empty_tiles)"
if {$share < $::env(SPARE_SHARE)} {
  fail "spares are under $::env(SPARE_SHARE)% of the cells"
}

source [file join [file dirname [info script]] grid_check.tcl]
