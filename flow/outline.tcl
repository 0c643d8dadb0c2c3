# ----------------------------------------------------------------------
# outline.tcl
# Die and core from the synthesized area
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]

# Areas of the netlist, with every flop as its scan twin
set cell_count  0
set cell_area   0.0
set flop_count  0
set scan_area   0.0
set macro_count 0
set macro_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[plan_um [$master getWidth]] * [plan_um [$master getHeight]]}]
  if {[$master isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    lassign [plan_master_size SDFHx${size}_ASAP7_75t_$vt] width height
    incr flop_count
    set scan_area [expr {$scan_area + $width * $height - $area}]
  }
}

# Core for 52% utilization at a die of exactly 3:2. The die margin and the
# core height are whole macro grid steps, which keeps the die 3:2 with the
# core on the site grid.
set utilization 0.52
set total  [expr {$cell_area + $scan_area + $macro_area}]
set needed [expr {$total / $utilization}]
set grid   [plan_macro_grid]
set margin $grid
lassign [plan_bank_unit] high unit
set south_width [expr {4 * $unit + $::env(SOUTH_GAP)}]

for {set steps 1} {1} {incr steps} {
  set core_height [expr {$steps * $grid}]
  set core_width  [expr {1.5 * ($core_height + 2 * $margin) - 2 * $margin}]
  if {$core_width * $core_height >= $needed && $core_width >= $south_width} break
}

# A derivative with a die area limit takes the largest 3:2 die in whole
# grid steps within it, and the utilization follows
if {[env_var_exists_and_non_empty DIE_AREA_LIMIT]} {
  set limit $::env(DIE_AREA_LIMIT)
  for {set steps 1} {1} {incr steps} {
    set height [expr {($steps + 1) * $grid + 2 * $margin}]
    if {1.5 * $height * $height > $limit} break
  }
  set core_height [expr {$steps * $grid}]
  set core_width  [expr {1.5 * ($core_height + 2 * $margin) - 2 * $margin}]
  set needed [expr {$core_width * $core_height}]
}
set area_width [expr {sqrt(1.5 * $needed)}]
set bound [expr {$area_width >= $south_width ? "utilization" : "south row of banks"}]
if {[env_var_exists_and_non_empty DIE_AREA_LIMIT]} { set bound "die area limit" }
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set core_util  [expr {$total / ($core_width * $core_height)}]

set lines {}
lappend lines "Outline derivation"
lappend lines [format "  %-34s %8d %12.1f um2" "standard cells" $cell_count $cell_area]
lappend lines [format "  %-34s %8d %12.1f um2" "scan twins of the flops (added)" $flop_count $scan_area]
lappend lines [format "  %-34s %8d %12.1f um2" "macros" $macro_count $macro_area]
lappend lines [format "  %-34s %8s %12.1f um2" "total" "" $total]
if {[env_var_exists_and_non_empty DIE_AREA_LIMIT]} {
  lappend lines [format "  %-34s %8s %12.1f um2" "die area limit" "" $::env(DIE_AREA_LIMIT)]
  lappend lines [format "  %-34s %8s %12.1f um2" "core of the largest die within it" "" $needed]
} else {
  lappend lines [format "  %-34s %8s %12.1f um2" "core at [expr {round($utilization * 100)}]% utilization" "" $needed]
}
lappend lines [format "  %-34s %8s %12.2f um" "3:2 core width from the area" "" $area_width]
lappend lines [format "  %-34s %8s %12.2f um" "south row: 4 banks and the gap" "" $south_width]
lappend lines [format "  %-34s %8s %12s" "bound" "" $bound]
lappend lines [format "  %-34s %8s %6.2f x %.2f um" "core, in steps of $grid um" "" $core_width $core_height]
lappend lines [format "  %-34s %8s %6.2f x %.2f um" "die, margin $margin um" "" $die_width $die_height]
lappend lines [format "  %-34s %8s %11.1f %%" "utilization of the core" "" [expr {100 * $core_util}]]
lappend lines [format "  %-34s %8s %12.1f um2" "die area" "" [expr {$die_width * $die_height}]]
if {$core_width < $south_width} {
  error "outline: the south row of banks ([format %.2f $south_width] um) is wider than the core ([format %.2f $core_width] um)"
}

set die_area  [format "0 0 %.3f %.3f" $die_width $die_height]
set core_area [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
if {[env_var_exists_and_non_empty DIE_AREA]} {
  lappend lines "  frozen outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
} else {
  set ::env(DIE_AREA)  $die_area
  set ::env(CORE_AREA) $core_area
}

set report [open $::env(REPORTS_DIR)/2_outline.txt w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
