# ----------------------------------------------------------------------
# synth.tcl
# Synthesis of kenitra_bvh with gatesyn
# ----------------------------------------------------------------------

# Output folder, and 'units' for a run that keeps every module's borders
# to count cells by unit; that run's netlist is not used further
set out_dir [lindex $argv 0]
set units   [expr {[lindex $argv 1] eq "units"}]
set top     kenitra_bvh
file mkdir $out_dir/reports

set_thread_count 4

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# Slow corner. The cell libraries come first because the first one sets
# the units (ps, fF). SLVT stays out while RVT and LVT close the clock
# after placement repair.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
# Memory macros: the build's list, or release 1.0's
set macros {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
if {[info exists ::env(MACRO_NAMES)]} {
  set macros $::env(MACRO_NAMES)
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# DFFHQx4 has no scan twin, and the scan swap needs one for every flop.
# The small xp cells are barred as in the platform, to ease routing.
set_dont_use {DFFHQx4_* DFFLQ* DFFASR* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# ----------------------------------------------------------------------
# Registers and hierarchy
# ----------------------------------------------------------------------

# Registers stay as written and in the source's polarity, so that the
# sign-off register checks and the equivalence proof pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units are optimised across their borders and grouped again, so that
# most cells carry their unit's path in the flat netlist.
if {$units} {
  set_keep_hierarchy -all
} else {
  set_keep_hierarchy -all -across
}

# ----------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------

# An ECO reads its patched copy of the sources
set source_dir .
if {[info exists ::env(SOURCE_DIR)] && $::env(SOURCE_DIR) ne ""} {
  set source_dir $::env(SOURCE_DIR)
}

set sources {}
set list_file [open $source_dir/rtl/files.f r]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} {
    if {$source_dir eq "."} {
      lappend sources $line
    } else {
      lappend sources $source_dir/$line
    }
  }
}
close $list_file

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff constraints/flow.sdc

# Placement and repair lose part of the estimate's slack, so synthesis
# aims at twice the constraints' late derate
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

# Clock gates stay even where the enable is constant.
set_dont_touch [get_cells -quiet *u_icg]

# ----------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------

if {$units} {
  synthesize
} else {
  file delete -force $out_dir/stages
  synthesize -stages $out_dir/stages
}

report_results                   > $out_dir/reports/results.txt
report_estimate -path_count 20   > $out_dir/reports/estimate.txt
report_checks -path_count 20     > $out_dir/reports/checks.txt
report_cell_usage -flat          > $out_dir/reports/cell_usage.txt
report_self_check                > $out_dir/reports/self_check.txt
write_netlist -flat -paths $out_dir/$top.v

# ----------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------

# Area of each cell from the flat usage report (count, total area, cell)
set usage_file [open $out_dir/reports/cell_usage.txt r]
foreach line [split [read $usage_file] \n] {
  if {[regexp {^\s*(\d+)\s+([0-9.]+)\s+(\S+)\s*$} $line -> count area cell] && $count > 0} {
    set cell_area($cell) [expr {$area / $count}]
  }
}
close $usage_file

# Instances of the flat netlist, grouped by their first path element
set netlist_file [open $out_dir/$top.v r]
foreach line [split [read $netlist_file] \n] {
  if {![regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> cell name]} continue
  if {![info exists cell_area($cell)]} continue
  set unit [lindex [split $name .] 0]
  if {![string match u_* $unit] || $unit eq $name} { set unit (top) }
  foreach key {cells flops area} { if {![info exists total($unit,$key)]} { set total($unit,$key) 0 } }
  incr total($unit,cells)
  if {[string match DFF* $cell]} { incr total($unit,flops) }
  set total($unit,area) [expr {$total($unit,area) + $cell_area($cell)}]
  dict set unit_names $unit 1
}
close $netlist_file

set report [open $out_dir/reports/cells_by_unit.txt w]
puts $report [format "%-16s %8s %8s %12s" unit cells flops area_um2]
set sum_cells 0
set sum_flops 0
set sum_area  0.0
foreach unit [lsort [dict keys $unit_names]] {
  puts $report [format "%-16s %8d %8d %12.1f" $unit $total($unit,cells) $total($unit,flops) $total($unit,area)]
  incr sum_cells $total($unit,cells)
  incr sum_flops $total($unit,flops)
  set sum_area [expr {$sum_area + $total($unit,area)}]
}
puts $report [format "%-16s %8d %8d %12.1f" total $sum_cells $sum_flops $sum_area]
close $report
