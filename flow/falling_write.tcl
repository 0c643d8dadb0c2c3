# ----------------------------------------------------------------------
# falling_write.tcl
# Staging macro write pins timed at the falling edge
# ----------------------------------------------------------------------

set database $::env(WRITE_DB)
set spef     $::env(WRITE_SPEF)
set mode     $::env(WRITE_MODE)
set edge     $::env(WRITE_EDGE)
set out_dir  $::env(WRITE_DIR)

set macro_name  {u_node_asm.g_slice[0].u_ram.u_macro}
set macro_cell  fakeregfile_64x64
set label       [dict get {fall "falling write" rise "rising write (reference)"} $edge]
set report_file $out_dir/${mode}_$edge.txt

proc fail {message} {
  puts "$::label: $::mode FAIL $message"
  exit 1
}

# The constraints source their neighbours from the project root
cd [file dirname [file dirname $::env(DESIGN_CONFIG)]]
set sdc constraints/$mode.sdc
foreach file [list $database $spef $sdc] {
  if {![file isfile $file]} { fail "$file is missing" }
}

# ----------------------------------------------------------------------
# Slow corner libraries
# ----------------------------------------------------------------------

# Mutant 17 inverts wclk of slice 0, so that macro loads its write pins
# at the falling edge of clk. The timer's clock sense only filters (it
# stops the clock at a pin reached through buffers), and an inverted
# generated clock on wclk is timed along the tree's rising edges, so the
# write checks are moved to the falling edge in a copy of the macro's
# library. The other staging macros read that copy too, and only slice
# 0's pins are reported.
set edited ""
foreach lib $::env(SLOW_LIB_FILES) {
  if {$edge eq "fall" && [file tail $lib] eq "$macro_cell.lib"} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set arcs [regexp -all {related_pin\s*:\s*"?wclk"?\s*;} $text]
    set moved [regsub -all {(related_pin\s*:\s*"?wclk"?\s*;\s*timing_type\s*:\s*)(setup|hold)_rising} \
      $text {\1\2_falling} text]
    if {!$moved || $moved != $arcs} { fail "$moved of $arcs write checks moved in $lib" }
    set edited $out_dir/${macro_cell}_falling_write.lib
    set channel [open $edited w]
    puts -nonewline $channel $text
    close $channel
    set lib $edited
  }
  if {![file isfile $lib]} { fail "$lib is missing" }
  read_liberty $lib
}
if {$edge eq "fall" && $edited eq ""} { fail "no $macro_cell.lib among the slow libraries" }

# ----------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------

read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Loads set by the constraints are timed only once the parasitics are
# read again
read_spef $spef

# Every net with a wire must be annotated, or the extraction is of
# another layout
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
  fail "no annotation counts in the parasitics report"
}
set block [ord::get_db_block]
set wired 0
set listing ""
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated} $name -> listing]} continue
  if {$name eq "" || $listing ne ""} continue
  set pin [get_pins -quiet $name]
  set net [expr {$pin ne "" ? [[sta::sta_to_db_pin $pin] getNet] : [[$block findBTerm $name] getNet]}]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { incr wired }
}
if {$wired || $partial} {
  fail "[file tail $spef] is not of this layout: $wired of $unannotated unannotated drivers have a wire, $partial partly annotated"
}

# ----------------------------------------------------------------------
# Write pins of the slice 0 staging macro
# ----------------------------------------------------------------------

set db_macro [$block findInst $macro_name]
if {$db_macro eq "NULL" || [[$db_macro getMaster] getName] ne $macro_cell} {
  fail "no $macro_cell instance $macro_name"
}
set macro [sta::db_inst_to_sta $db_macro]

# The wrapper ties wmask_in high, so only the mask pins may go untimed
set write_pins {}
set required {}
foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
  set port [get_property $pin lib_pin_name]
  if {![regexp {^(wen_in|waddr_in|wdata_in|wmask_in)} $port -> bus]} continue
  lappend write_pins $pin
  if {$bus ne "wmask_in"} { lappend required [get_full_name $pin] }
}

set slacks [dict create]
set worst ""
foreach path_end [find_timing_paths -to $write_pins -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
  set slack [$path_end slack]
  dict set slacks [get_full_name [$path_end pin]] $slack
  if {$worst eq "" || $slack < [$worst slack]} { set worst $path_end }
}
set untimed [lmap name $required { if {[dict exists $slacks $name]} continue; set name }]
if {![llength $required] || $worst eq ""} { fail "no timed path reaches the write pins of $macro_name" }
if {[llength $untimed]} { fail "[llength $untimed] write pins without a timed path: [lrange $untimed 0 3]" }

# ----------------------------------------------------------------------
# Worst path and its clock edges
# ----------------------------------------------------------------------

set endpoint [$worst pin]
with_output_to_variable path_text [list report_checks -to $endpoint -path_delay max \
  -format full_clock_expanded -fields {slew cap input_pin} -digits 3]
set clock_edges [regexp -all -inline {clock (\S+) \((rise|fall) edge\)} $path_text]
if {[llength $clock_edges] != 6} { fail "no launch and capture clock in the worst path report" }
lassign $clock_edges -> launch_clock launch_edge -> capture_clock capture_edge
if {$launch_clock ne "clk" || $launch_edge ne "rise" || $capture_clock ne "clk" || $capture_edge ne $edge} {
  fail "worst path launched by $launch_clock $launch_edge, captured by $capture_clock $capture_edge, not clk rise to clk $edge"
}

if {![regexp {Startpoint: (\S+)} $path_text -> startpoint]} { fail "no startpoint in the worst path report" }
set slack_ns [expr {[$worst slack] * 1e9}]
set summary [format "%s: %s setup slack %+.4f ns at %s" $label $mode $slack_ns [get_full_name $endpoint]]

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set masks [expr {[llength $write_pins] - [llength $required]}]
set timed_masks [expr {[dict size $slacks] - [llength $required]}]
set out [open $report_file w]
puts $out $summary
puts $out "Layout $database, parasitics $spef, constraints $sdc, slow corner"
puts $out "Capture at the clk $edge edge on $macro_name/wclk"
puts $out [format "%d write pins timed, %d of %d mask pins timed" [llength $required] $timed_masks $masks]
puts $out "Worst path from $startpoint"
puts $out ""
puts $out "Write pins by slack, ns"
foreach {name slack} [lsort -stride 2 -index 1 -real [dict get $slacks]] {
  puts $out [format "  %-60s %+.4f" $name [expr {$slack * 1e9}]]
}
puts $out ""
puts $out $path_text
close $out

puts $summary
puts "$label: $mode path from $startpoint, report in $report_file"

# The rising edge is a reference figure, which sign-off's setup check
# already holds. At the falling edge a slack that is not negative lets
# mutant 17 pass timing.
if {$edge eq "rise"} {
  puts "$label: $mode timed"
  exit
}
if {$slack_ns >= 0} { fail "setup slack at the falling edge is not negative, so mutant 17 escapes timing" }
puts "$label: $mode PASS"
