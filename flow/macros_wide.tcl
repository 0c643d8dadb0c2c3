# ----------------------------------------------------------------------
# macros_wide.tcl
# Macro floorplan of the wide-bank derivative
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set core  [$block getCoreArea]
set left   [plan_um [$core xMin]]
set bottom [plan_um [$core yMin]]
set right  [plan_um [$core xMax]]
set top    [plan_um [$core yMax]]
set width  [expr {$right - $left}]
set height [expr {$top - $bottom}]

lassign [plan_site] site_width row_height
set grid [plan_macro_grid]

# Macros by kind
set banks   {}
set queue   {}
set staging {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128    { lappend banks   $inst }
    fakeregfile_128x64 { lappend queue   $inst }
    fakeregfile_64x64  { lappend staging $inst }
  }
}
if {[llength $banks] != 8 || [llength $queue] != 2 || [llength $staging] != 4} {
  error "macros: expected 8 bank, 2 queue and 4 staging macros, found\
    [llength $banks], [llength $queue] and [llength $staging]"
}

# Macro pins sit on the left edge in R0. A pair faces its channel with
# the west macro mirrored (MY) and the east one in R0.
proc place_pair {west east x y offset} {
  foreach inst [list $west $east] {
    if {[$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
  }
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY -exact
  place_macro -macro_name [$east getName] -location [list [expr {$x + $offset}] $y] -orientation R0 -exact
  $west setPlacementStatus FIRM
  $east setPlacementStatus FIRM
}

# ----------------------------------------------------------------------
# Bank row
# ----------------------------------------------------------------------

# A bank macro stands once in the core's height, so the eight banks form
# one row of four units, each two banks facing one channel, in lane
# order from the west, with the gap for the south pins between units 1
# and 2. WIDE_FLOORPLAN places the row on the south edge (south) or on
# the north edge under the stream pins (north).
set row_side $::env(WIDE_FLOORPLAN)
if {$row_side ni {south north}} {
  error "macros: WIDE_FLOORPLAN is '$row_side', not south or north"
}
lassign [plan_bank_unit] high unit
lassign [plan_master_size fakeram_256x128] bank_width bank_height
if {$row_side eq "south"} {
  set row_y $bottom
} else {
  set row_y [expr {$bottom + [plan_snap_down [expr {$height - $bank_height}] $grid]}]
}
set unit_x [list 0 $unit [expr {$width - 2 * $unit}] [expr {$width - $unit}]]

foreach inst $banks {
  if {![regexp {u_bank(\d)\.(?:.*\.)?u_ram\.} [$inst getName] -> bank]} {
    error "macros: [$inst getName] names no bank"
  }
  dict set bank_macro $bank $inst
}
for {set index 0} {$index < 4} {incr index} {
  place_pair [dict get $bank_macro [expr {2 * $index}]] [dict get $bank_macro [expr {2 * $index + 1}]] \
    [expr {$left + [lindex $unit_x $index]}] $row_y $high
}
set row_low  $row_y
set row_high [expr {$row_y + $bank_height}]

# ----------------------------------------------------------------------
# Node staging
# ----------------------------------------------------------------------

# Staging macros under the out_data pins as two pairs back to back, the
# east pair flush with the core's east edge, so that no seam holds rows
# too short for their end caps and taps. With the south row they stand
# in the north-east corner; with the north row they stand under the east
# units, one grid step below them.
lassign [plan_master_size fakeregfile_64x64] stage_width stage_height
set stage_offset [plan_snap_up [expr {$stage_width + $::env(BANK_CHANNEL)}] $site_width]
set pair_width   [plan_snap_up [expr {$stage_offset + $stage_width + [plan_macro_gap]}] $site_width]
set staging [lsort -dictionary [lmap inst $staging { $inst getName }]]
set staging [lmap name $staging { $block findInst $name }]
set x [expr {$left + [plan_snap_down [expr {$width - $stage_offset - $stage_width}] $site_width]}]
if {$row_side eq "south"} {
  set y [expr {$bottom + [plan_snap_down [expr {$height - $stage_height}] $grid]}]
  if {$y < $row_high} {
    error "macros: the staging macros reach into the bank row"
  }
} else {
  set y [expr {$row_low - [plan_snap_up [expr {$stage_height + $grid}] $grid]}]
}
place_pair [lindex $staging 2] [lindex $staging 3] $x $y $stage_offset
place_pair [lindex $staging 0] [lindex $staging 1] [expr {$x - $pair_width}] $y $stage_offset

# ----------------------------------------------------------------------
# Task queue
# ----------------------------------------------------------------------

# Queue pair in the middle of the logic band, beside the read scheduler
# that takes the stack's top and the split unit that writes both; stack
# west, FIFO east
lassign [plan_master_size fakeregfile_128x64] queue_width queue_height
set queue_offset [plan_snap_up [expr {$queue_width + $::env(BANK_CHANNEL)}] $site_width]
set queue [lsort -command {apply {{a b} {
  expr {[string match *stack* [$a getName]] ? -1 : [string match *stack* [$b getName]] ? 1 : 0}
}}} $queue]
set x [plan_snap_down [expr {$left + ($width - $queue_offset - $queue_width) / 2}] $site_width]
if {$row_side eq "south"} {
  set band_low  $row_high
  set band_high $top
} else {
  set band_low  $bottom
  set band_high $row_low
}
set y [expr {$bottom + [plan_snap_down [expr {($band_low + $band_high - $queue_height) / 2 - $bottom}] $grid]}]

# A fakeregfile_128x64's M4 supply rails start 24 nm behind its signal
# stubs, so a stub is reached only by a via from M5 whose M4 end must
# stay clear of the rail. The pair moves along the site grid, and the
# FIFO away from the stack, until the first M5 track lies 12 to 18 nm
# inside both macros' stubs, as in release 1.0's floorplan.
set placed 0
foreach extra {0 1 2 3 4 5 6 7} {
  foreach step {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7 -8 8} {
    set offset [expr {$queue_offset + $extra * $site_width}]
    place_pair [lindex $queue 0] [lindex $queue 1] [expr {$x + $step * $site_width}] $y $offset
    set ok 1
    foreach inst $queue {
      set inside [first_track_inside $inst]
      if {$inside < 0.012 - 1e-6 || $inside > 0.018 + 1e-6} { set ok 0 }
    }
    if {$ok} {
      set placed 1
      break
    }
  }
  if {$placed} break
}
if {!$placed} {
  error "macros: no position of the queue pair puts an M5 track 12 to 18 nm inside both macros' stubs"
}
foreach inst $queue {
  puts [format "macros: %s first M5 track %.3f um inside its stubs" [$inst getName] [first_track_inside $inst]]
}

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

# Seams narrower than a tap channel, between two macros or between a
# macro and the core edge, get a placement blockage, so that no short row
# without a tap is left there.
set tap_channel 14.0
set boxes [dict create core [list $left $bottom $right $top]]
foreach inst [concat $banks $queue $staging] {
  set box [$inst getBBox]
  dict set boxes [$inst getName] [list [plan_um [$box xMin]] [plan_um [$box yMin]] \
    [plan_um [$box xMax]] [plan_um [$box yMax]]]
}

set seams 0
set names [dict keys $boxes]
foreach a $names {
  lassign [dict get $boxes $a] ax0 ay0 ax1 ay1
  foreach b $names {
    if {$a eq $b || $a eq "core"} continue
    lassign [dict get $boxes $b] bx0 by0 bx1 by1
    if {$b eq "core"} {
      # Macro a against the four core edges
      set gaps [list \
        [list $left $ay0 $ax0 $ay1 [expr {$ax0 - $left}]] \
        [list $ax1 $ay0 $right $ay1 [expr {$right - $ax1}]] \
        [list $ax0 $bottom $ax1 $ay0 [expr {$ay0 - $bottom}]] \
        [list $ax0 $ay1 $ax1 $top [expr {$top - $ay1}]]]
    } else {
      # Macro b east of or above macro a, facing it across the gap
      set gaps {}
      if {$bx0 >= $ax1 && min($ay1, $by1) > max($ay0, $by0)} {
        lappend gaps [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}] [expr {$bx0 - $ax1}]]
      }
      if {$by0 >= $ay1 && min($ax1, $bx1) > max($ax0, $bx0)} {
        lappend gaps [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0 [expr {$by0 - $ay1}]]
      }
    }
    foreach gap $gaps {
      lassign $gap x0 y0 x1 y1 distance
      if {$distance > 1e-6 && $distance < $tap_channel} {
        set dbu [plan_dbu]
        odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
          [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        incr seams
      }
    }
  }
}
puts "macros: 14 placed, bank row $row_side, $seams seams under $tap_channel um blocked"
