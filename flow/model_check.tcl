# ----------------------------------------------------------------------
# model_check.tcl
# Port slacks of a timing model against the flat block
# ----------------------------------------------------------------------

# CHECK_SIDE block times the routed block flat, model times the model in
# a top of one instance and compares. Both sides read the mode's own
# constraints, so budgets, drivers and loads are those of sign-off.

set side   $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set mode   $::env(CHECK_MODE)
set name   $::env(DESIGN_NAME)
set views  $::env(HANDOFF_DIR)
set stem   $::env(CHECK_DIR)/${corner}_$mode

# Clocked as the flat block's reference register, the model may read at
# most this many ps better than the block. It may read worse by as much
# as that register's spread of early and late clock, which the flat
# analysis partly credits back on the tree that the two registers share.
set tolerance 5.0

# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------

# Worst slack in ps of the paths from an input or to an output, or
# "none" where no path is constrained, and whether that path passes a
# memory macro, whose views are typical only
proc port_slack {port direction delay} {
  set end [expr {$direction eq "input" ? "-from" : "-to"}]
  with_output_to_variable text [list report_checks $end [get_ports $port] -path_delay $delay -format full -digits 3]
  if {[regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    set memory [expr {[llength $::memories] && [regexp "\\m([join $::memories |])\\M" $text]}]
    return [list $slack $memory]
  }
  if {[string match "*No paths found*" $text]} { return {none 0} }
  error "model_check: cannot read the slack of $port from: $text"
}

proc port_slacks {ports file} {
  set table {}
  set channel [open $file w]
  puts $channel "# port\tdirection\tsetup\thold\tmemory setup\tmemory hold"
  foreach {port direction} $ports {
    lassign [port_slack $port $direction max] setup memory_setup
    lassign [port_slack $port $direction min] hold memory_hold
    dict set table $port [list $direction $setup $hold $memory_setup $memory_hold]
    puts $channel "$port\t$direction\t$setup\t$hold\t$memory_setup\t$memory_hold"
  }
  close $channel
  return $table
}

# Every bit of the block's ports with its direction, from the declarations
# of the hand-off netlist
proc netlist_ports {file} {
  set channel [open $file]
  set declarations {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} break
    if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $line -> direction high low port]} {
      lappend declarations $direction $high $low $port
    }
  }
  close $channel
  if {![llength $declarations]} { error "model_check: no port declarations in $file" }
  return $declarations
}

proc port_bits {declarations} {
  set bits {}
  foreach {direction high low port} $declarations {
    if {$high eq ""} {
      lappend bits $port $direction
    } else {
      for {set bit $low} {$bit <= $high} {incr bit} { lappend bits "$port\[$bit\]" $direction }
    }
  }
  return $bits
}

# ----------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set declarations [netlist_ports $views/${name}_logic.v]
set ports [port_bits $declarations]

set memories {}
if {$side eq "block"} {
  read_db $::env(HANDOFF_DB)
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} { lappend memories [$master getName] }
    }
  }
  read_spef $::env(HANDOFF_SPEF)
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]

  # A load set after the first arrival was asked for is timed only once
  # the parasitics are read again.
  read_spef $::env(HANDOFF_SPEF)

  # The budgets count from the register nearest the mean arrival, whose
  # clock is early or late as the check needs.
  set mean [mean_clock_arrival clk]
  set reference [lindex [at_mean_arrival clk] end]
  with_output_to_variable text [list report_arrival -digits 3 $reference]
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "model_check: no rising clock arrival at [get_full_name $reference]"
  }

  port_slacks $ports ${stem}_block.tsv
  set channel [open ${stem}_block.tsv a]
  puts $channel "# clock arrival\t$mean\t$early\t$late\t[get_full_name $reference]"
  close $channel
  puts "model_check: $corner $mode block timed flat, mean clock arrival [format %.1f $mean] ps"
  exit
}

# One instance of the model; the top's ports carry the block's names, so
# the mode's constraints apply to them unchanged.
read_liberty $views/${name}_$corner.lib
set top [open ${stem}_top.v w]
puts $top "module ${name}_top ([join [lmap {direction high low port} $declarations { set port }] {, }]);"
foreach {direction high low port} $declarations {
  puts $top [expr {$high eq "" ? " $direction $port;" : " $direction \[$high:$low\] $port;"}]
}
puts $top " $name block ([join [lmap {direction high low port} $declarations { format .%s(%s) $port $port }] {, }]);"
puts $top "endmodule"
close $top
read_verilog ${stem}_top.v
link_design ${name}_top

# Without a tree the budgets count from the clock edge at the top's clk
# port, which reaches the model's clk pin through the port's driving cell
# as it reaches the block's own tree.
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set model [port_slacks $ports ${stem}_model.tsv]

# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

set block {}
set arrival {}
set channel [open ${stem}_block.tsv]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "# clock arrival"} { set arrival [lrange $fields 1 end] }
  if {[string match #* $line]} continue
  dict set block [lindex $fields 0] [lrange $fields 1 end]
}
close $channel
if {![llength $arrival]} { error "model_check: ${stem}_block.tsv has no clock arrival" }
lassign $arrival mean early late reference

# The block's budgets count from its mean clock arrival, the model's arcs
# from its clk pin. A top whose registers are clocked that much after the
# block's pin sees inputs captured earlier and outputs launched earlier:
# setup at an input and hold at an output lose the arrival, the other two
# gain it. The flat block takes the reference register's late clock for
# what an input's setup and an output's hold count from, and its early
# clock for the other two.
proc lead {direction check arrival} {
  lassign $arrival mean early late
  if {$direction eq "input"} {
    return [expr {$check eq "setup" ? [list -$mean -$late] : [list $mean $early]}]
  }
  expr {$check eq "setup" ? [list $mean $early] : [list -$mean -$late]}
}

proc group_of {port direction} {
  set base [regsub {\[\d+\]$} $port {}]
  set way [dict get {input in output out} $direction]
  if {$base in {in_data in_valid out_ready in_ready out_data out_valid}} { return "north $way" }
  if {$base in {scan_in scan_out scan_en}} { return "scan $way" }
  if {[string match mbist_* $base]} { return "mbist $way" }
  return "south $way"
}

set report [open $stem.txt w]
puts $report "$name model at $corner in $mode against the flat block, slacks in ps"
puts $report [format "mean clock arrival %.1f, reference %s early %.1f late %.1f, residual bounds %+.1f to %+.1f" \
  $mean $reference $early $late [expr {$early - $late - $tolerance}] $tolerance]
puts $report ""
puts $report [format "%-16s %-9s %-6s %9s %9s %9s %9s %9s" port group check block model "at mean" "at ref" residual]
set failures {}
set worst {}
set spread {}
set estimates 0
foreach {port direction} $ports {
  lassign [dict get $block $port] block_direction block_setup block_hold memory_setup memory_hold
  lassign [dict get $model $port] model_direction model_setup model_hold
  set group [group_of $port $direction]
  foreach check {setup hold} flat [list $block_setup $block_hold] bare [list $model_setup $model_hold] \
      memory [list $memory_setup $memory_hold] {
    if {$flat eq "none" && $bare eq "none"} continue
    if {$flat eq "none" || $bare eq "none"} {
      lappend failures "$port $check: block $flat, model $bare"
      puts $report [format "%-16s %-9s %-6s %9s %9s" $port $group $check $flat $bare]
      continue
    }
    lassign [lead $direction $check $arrival] to_mean to_reference
    set at_mean [expr {$bare + $to_mean}]
    set at_reference [expr {$bare + $to_reference}]
    set residual [expr {$at_reference - $flat}]
    puts $report [format "%-16s %-9s %-6s %9.1f %9.1f %9.1f %9.1f %+9.1f%s" \
      $port $group $check $flat $bare $at_mean $at_reference $residual [expr {$memory ? "  estimate" : ""}]]
    if {$memory} { incr estimates }
    if {$residual > $tolerance || $residual < $early - $late - $tolerance} {
      lappend failures "$port $check: [format %+.1f $residual] ps"
    }
    set key [list $group $check]
    if {![dict exists $worst $key] || $flat < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $flat $bare $at_mean $port]
    }
    dict lappend spread $key $residual
  }
}

# Summary by group: the worst port at the block, and the range of the
# residuals over the group
puts $report ""
puts $report "$estimates port checks on paths through a memory macro, marked as estimates"
puts $report [format "%-9s %-6s %-16s %9s %9s %9s %18s" group check "worst port" block model "at mean" "residual range"]
foreach key [lsort [dict keys $worst]] {
  lassign [dict get $worst $key] flat bare at_mean port
  set residuals [dict get $spread $key]
  puts $report [format "%-9s %-6s %-16s %9.1f %9.1f %9.1f %8.1f to %+6.1f" [lindex $key 0] [lindex $key 1] $port \
    $flat $bare $at_mean [tcl::mathfunc::min {*}$residuals] [tcl::mathfunc::max {*}$residuals]]
}
close $report

puts "model_check: $corner $mode compared, report in $stem.txt"
if {[llength $failures]} {
  puts "model_check: [llength $failures] port checks lack a path on one side or differ beyond the bounds:"
  foreach failure [lrange $failures 0 19] { puts "  $failure" }
  exit 1
}
puts [format "model_check: %s %s every port from %+.1f to %+.1f ps of the block" $corner $mode \
  [expr {$early - $late - $tolerance}] $tolerance]
