# ----------------------------------------------------------------------
# placed_timing.tcl
# Slow-corner timing of a placed stage, by unit
# ----------------------------------------------------------------------

set stage  $::env(TIMING_STAGE)
set report $::env(TIMING_REPORT)

# Slow corner with the flow's constraints and placement parasitics
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[^./]+)[./]} $name -> unit]} { return $unit }
  if {[get_property $pin is_port]} { return port }
  return (top)
}

set out [open $report w]
puts $out "Placed timing of $stage, slow corner, flow constraints"
puts $out ""

# Summary
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
puts $out [format "%-24s %10.1f ps" "setup WNS" $setup_wns]
puts $out [format "%-24s %10.1f ps" "setup TNS" $setup_tns]
puts $out [format "%-24s %10.1f ps" "hold WNS (ideal clock)" $hold_wns]

# Every endpoint constrained
check_setup -verbose -unconstrained_endpoints > $report.setup
set check [open $report.setup r]
set unconstrained [regexp -all -line {^\s+\S} [read $check]]
close $check
file delete $report.setup
puts $out [format "%-24s %10d" "unconstrained endpoints" $unconstrained]

# Cells and threshold voltages
set cells 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
puts $out [format "%-24s %10d" "standard cells" $cells]
puts $out [format "%-24s %10.1f %%" "SLVT share" [expr {100.0 * $slvt / max($cells, 1)}]]
puts $out ""

# Failing endpoints by the units at both ends, worst first
set paths [find_timing_paths -path_delay max -group_path_count 5000 -slack_max 0 -sort_by_slack]
set worst [dict create]
set count [dict create]
foreach path $paths {
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  dict incr count $key
  if {![dict exists $worst $key]} { dict set worst $key $path }
}
puts $out "Failing endpoints by unit (first 5000)"
puts $out [format "%-40s %10s %10s" "from -> to" endpoints "worst ps"]
dict for {key path} $worst {
  puts $out [format "%-40s %10d %10.1f" $key [dict get $count $key] [get_property $path slack]]
}
puts $out ""
close $out

# Worst path of each pair of units
dict for {key path} $worst {
  set from [get_full_name [get_property $path startpoint]]
  set to   [get_full_name [get_property $path endpoint]]
  report_checks -path_delay max -from $from -to $to -fields {fanout cap slew} -digits 1 >> $report
}
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout >> $report

if {$unconstrained} {
  error "$unconstrained unconstrained endpoints in $stage"
}
