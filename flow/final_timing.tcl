# ----------------------------------------------------------------------
# final_timing.tcl
# Extracted timing of the routed block by corner
# ----------------------------------------------------------------------

# The stock report reads the extracted parasitics for one corner only.
# Each corner gets them here, and the figures go to final_timing.txt.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report [open $::env(REPORTS_DIR)/final_timing.txt w]
puts $report [format "%-8s %12s %12s %12s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach corner $::env(CORNERS) {
  puts $report [format "%-8s %12.1f %12.1f %12.1f %12.1f" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
close $report

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout
