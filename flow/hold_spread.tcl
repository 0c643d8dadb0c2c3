# ----------------------------------------------------------------------
# hold_spread.tcl
# Hold slack at FF of every near endpoint on one extraction
# ----------------------------------------------------------------------

set database $::env(SPREAD_DB)
set spef     $::env(SPREAD_SPEF)
set mode     $::env(SPREAD_MODE)
set out_file $::env(SPREAD_OUT)
set limit    $::env(SPREAD_LIMIT)

proc fail {message} {
  puts "hold spread: $::mode FAIL $message"
  exit 1
}

# The constraints source their neighbours from the project root
cd [file dirname [file dirname $::env(DESIGN_CONFIG)]]
set sdc constraints/$mode.sdc
foreach file [list $database $spef $sdc] {
  if {![file isfile $file]} { fail "$file is missing" }
}

# One corner a session, as the sign-off times them
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Loads set by the constraints are timed only once the parasitics are
# read again
read_spef $spef

with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated]} {
  fail "no annotation count in the parasitics report"
}

set ends [find_timing_paths -path_delay min -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1]
if {![llength $ends]} { fail "no endpoint under $limit ps" }

set channel [open $out_file w]
foreach path_end $ends {
  puts $channel [format "%s\t%.3f" [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]]
}
close $channel
puts [format "hold spread: %s %d endpoints under %s ps on %s, %d nets without parasitics" \
  $mode [llength $ends] $limit [file tail $spef] $unannotated]
