# ----------------------------------------------------------------------
# eco_paths.tcl
# Worst paths of the block and through the ECO's cells
# ----------------------------------------------------------------------

set database $::env(ECO_PATHS_DB)
set spef     $::env(ECO_PATHS_SPEF)
set mode     $::env(ECO_PATHS_MODE)
set corner   $::env(ECO_PATHS_CORNER)
set patch    $::env(ECO_PATHS_PATCH)
set eco_log  $::env(ECO_PATHS_ECO_REPORT)
set out_dir  $::env(ECO_PATHS_DIR)

set check       [dict get {slow setup fast hold} $corner]
set delay       [dict get {setup max hold min} $check]
set report_file $out_dir/${mode}_${corner}_$check.txt

proc fail {message} {
  puts "eco paths: $::mode $::corner FAIL $message"
  exit 1
}

# The constraints source their neighbours from the project root
cd [file dirname [file dirname $::env(DESIGN_CONFIG)]]
set sdc constraints/$mode.sdc
foreach file [list $database $spef $sdc $patch $eco_log] {
  if {![file isfile $file]} { fail "$file is missing" }
}

# ----------------------------------------------------------------------
# One corner, its parasitics and the mode
# ----------------------------------------------------------------------

# One corner a session, as the sign-off times them
foreach lib $::env([string toupper $corner]_LIB_FILES) {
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

# A net with a wire and no parasitics means an extraction of another
# layout
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
  fail "no annotation counts in the parasitics report"
}
set block [ord::get_db_block]
set wired 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {$pin ne "" ? [[sta::sta_to_db_pin $pin] getNet] : [[$block findBTerm $name] getNet]}]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { incr wired }
}
if {$wired || $partial} {
  fail "[file tail $spef] is not of this layout: $wired unannotated drivers have a wire, $partial partly annotated"
}

# ----------------------------------------------------------------------
# Cells of the patch and of its repair
# ----------------------------------------------------------------------

source $patch
set names [lmap cell $eco_cells { lindex $cell 0 }]
set channel [open $eco_log]
set section ""
foreach line [split [read $channel] \n] {
  if {[regexp {^[a-z]} $line]} { set section $line; continue }
  if {$section eq "repair cells" && [regexp {^\s+(\S+)\s+\S+$} $line -> name]} { lappend names $name }
}
close $channel

# A metal revision's patch names its endpoints, which the base's layout
# times too; its cells are timed only in the revision
set endpoint_pins {}
if {[info exists eco_endpoints]} {
  foreach endpoint $eco_endpoints {
    lassign $endpoint name pin
    set found [get_pins -quiet [string map {\\ {}} $name]/$pin]
    if {$found eq ""} { fail "endpoint $name/$pin is not in the layout" }
    lappend endpoint_pins $found
  }
}
set base_side [expr {[info exists ::env(ECO_PATHS_SIDE)] && $::env(ECO_PATHS_SIDE) eq "base"}]

set outputs {}
set missing 0
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { incr missing; continue }
  foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == output"] {
    lappend outputs $pin
  }
}
if {$base_side} {
  set outputs {}
} elseif {![llength $outputs]} {
  fail "no output pin of the patch's [llength $names] cells is in the layout"
}

# ----------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------

proc worst {args} {
  set ends [find_timing_paths -path_delay $::delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $ends]} { return "" }
  lindex $ends 0
}
set block_end [worst]
if {$base_side} {
  set patch_end [worst -to $endpoint_pins]
} else {
  set patch_end [worst -through $outputs]
}
if {$block_end eq "" || $patch_end eq ""} { fail "no timed path in the block or through the patch" }
set endpoint_end ""
if {[llength $endpoint_pins]} {
  set endpoint_end [worst -to $endpoint_pins]
  if {$endpoint_end eq ""} { fail "no timed path to the patch's endpoints" }
}

set channel [open $report_file w]
puts $channel "# Worst $check path of the block and through the ECO's cells, $mode at $corner"
puts $channel "# [llength $names] cells of the patch and repair, $missing of them not in the layout"
foreach {label path_end} [list block $block_end patch $patch_end] {
  puts $channel "\n# $label"
  set through [expr {$label eq "patch" && !$base_side ? $outputs : [list [$path_end pin]]}]
  with_output_to_variable text [list report_checks -to [$path_end pin] -through $through -path_delay $delay \
    -format full_clock_expanded -fields {slew cap} -digits 4]
  puts $channel $text
}
close $channel

set line [format "eco paths: %s %s %s block %+.1f ps at %s, patch %+.1f ps at %s" $mode $corner $check \
  [expr {[$block_end slack] * 1e12}] [get_full_name [$block_end pin]] \
  [expr {[$patch_end slack] * 1e12}] [get_full_name [$patch_end pin]]]
if {$endpoint_end ne ""} {
  append line [format ", endpoints %+.1f ps at %s" [expr {[$endpoint_end slack] * 1e12}] [get_full_name [$endpoint_end pin]]]
}
puts $line
