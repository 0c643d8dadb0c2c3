# ----------------------------------------------------------------------
# clock_report.tcl
# Clock tree skew, latency and macro offsets by corner
# ----------------------------------------------------------------------

set database $::env(CLOCK_DB)
set report   $::env(CLOCK_REPORT)

set port_limit  30.0
set macro_limit 45.0
set macro_scene fast

# ----------------------------------------------------------------------
# Design at both corners
# ----------------------------------------------------------------------

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $database

# The constraints count port budgets from the tree once it is built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Extracted parasitics where a folder of CORNER.spef is given
if {[info exists ::env(CLOCK_SPEF_DIR)] && $::env(CLOCK_SPEF_DIR) ne ""} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(CLOCK_SPEF_DIR)/$corner.spef
  }
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set clock  [lindex [all_clocks] 0]
set scenes [lmap scene [sta::scenes] { $scene name }]
set problems {}

# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------

# Clock arrival of a rising-edge pin, midway between early and late, in
# ps; empty where the clock does not reach it
set rise_head "([get_name $clock] ^) r "
proc arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  set at [string first $::rise_head $text]
  if {$at < 0} { return "" }
  if {[scan [string range $text [expr {$at + [string length $::rise_head]}] end] %f:%f early late] != 2} { return "" }
  expr {($early + $late) / 2.0}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# A table entry, or a dash where there is no figure
proc column {value width {form %.1f}} {
  if {$value eq ""} { return [format "%${width}s" "-"] }
  format "%${width}s" [format $form $value]
}

# ----------------------------------------------------------------------
# Tree and flip-flops
# ----------------------------------------------------------------------

# A tree exists when buffers or inverters drive some clock net
set tree_cells 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set cell [[sta::db_inst_to_sta [$iterm getInst]] liberty_cell]
    if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
      incr tree_cells
    }
  }
}
if {!$tree_cells} {
  lappend problems "no clock tree: no buffer or inverter drives a clock net"
}

# Flip-flops: register clock pins, without macros and clock gates
set flops [dict create]
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set inst [$pin instance]
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
  set gate 0
  foreach out [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $out]} { set gate 1 }
  }
  if {$gate} continue
  dict set flops [get_full_name $pin] $pin
}

set times [dict create]
set lost  [dict create]
foreach scene $scenes {
  dict set lost $scene 0
  foreach {name pin} $flops {
    set time [arrival $pin $scene]
    if {$time eq ""} {
      dict incr lost $scene
      continue
    }
    dict set times $scene $name $time
  }
  if {[dict get $lost $scene]} {
    lappend problems "$scene: no clock arrival at [dict get $lost $scene] flip-flops"
  }
}

# ----------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------

# Registers that a port reaches or that reach a port. scan_en reaches
# every scan flop and is left out.
set inputs  [lmap port [all_inputs -no_clocks] {
  if {[get_name $port] eq "scan_en"} continue
  set port
}]
set port_flops [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only] {
  if {[get_property $pin is_port]} continue
  foreach clock_pin [get_pins -of_objects [$pin instance] -filter "is_register_clock == 1"] {
    set name [get_full_name $clock_pin]
    if {[dict exists $flops $name]} { dict set port_flops $name 1 }
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  set name [get_full_name $pin]
  if {[dict exists $flops $name]} { dict set port_flops $name 1 }
}
if {![dict size $port_flops]} {
  lappend problems "no port registers found"
}

# ----------------------------------------------------------------------
# Macros and their channel registers
# ----------------------------------------------------------------------

# Each clock pin of a macro against the registers that drive the pins
# checked at that clock pin
set macro_rows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set cell [sta::db_inst_to_sta $inst]
  foreach clock_pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![sta::is_clock $clock_pin]} continue
    set checked {}
    set edges [[lindex [$clock_pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {setup hold}} { lappend checked [$edge to_pin] }
    }
    $edges finish
    set drivers {}
    if {[llength $checked]} {
      foreach pin [get_fanin -to [lsort -unique $checked] -startpoints_only] {
        set name [get_full_name $pin]
        if {[dict exists $flops $name]} { lappend drivers $name }
      }
    }
    set row [list [get_full_name $cell] [get_property $clock_pin lib_pin_name] [llength $drivers]]
    foreach scene $scenes {
      set macro_time [arrival $clock_pin $scene]
      set values [lmap name $drivers {
        if {![dict exists $times $scene $name]} continue
        dict get $times $scene $name
      }]
      if {$macro_time eq "" || ![llength $values]} {
        lappend row ""
        lappend problems "$scene: no offset for [lindex $row 0]/[lindex $row 1]"
        continue
      }
      lappend row [expr {[mean $values] - $macro_time}]
    }
    lappend macro_rows $row
  }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set out [open $report w]
puts $out "Clock tree of [file tail $database], clock [get_name $clock], $parasitics"
puts $out "Arrivals in ps, midway between early and late, derates included"
puts $out ""

set line [format "%-44s" "Flip-flops"]
foreach scene $scenes { append line [format "%12s" $scene] }
puts $out $line
set stats [dict create]
foreach scene $scenes {
  if {![dict exists $times $scene]} {
    lappend problems "$scene: no flip-flop arrival"
    dict set stats $scene [list 0 "" "" "" ""]
    continue
  }
  set values [dict values [dict get $times $scene]]
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  dict set stats $scene [list [llength $values] $low [mean $values] $high [expr {$high - $low}]]
}
foreach label {"sinks" "insertion delay, earliest" "insertion delay, mean" "insertion delay, latest" "skew, latest minus earliest"} \
        index {0 1 2 3 4} {
  set line [format "%-44s" "  $label"]
  foreach scene $scenes {
    append line [column [lindex [dict get $stats $scene] $index] 12 [expr {$index ? "%.1f" : "%d"}]]
  }
  puts $out $line
}
set line [format "%-44s" "  worst path skew of the timer, setup"]
foreach scene $scenes {
  with_output_to_variable text [list report_clock_skew -setup -scenes $scene -digits 1]
  set value ""
  regexp {(-?[0-9.]+)\s+setup skew} $text -> value
  append line [column $value 12]
}
puts $out $line
puts $out ""

puts $out [format "Port registers, at most %.0f ps from the mean of the flip-flops" $port_limit]
set line [format "%-44s" "  registers"]
foreach scene $scenes { append line [format "%12d" [dict size $port_flops]] }
puts $out $line
foreach label {"earliest against the mean" "latest against the mean"} index {0 1} {
  set line [format "%-44s" "  $label"]
  foreach scene $scenes {
    set values [lmap name [dict keys $port_flops] {
      if {![dict exists $times $scene $name]} continue
      expr {[dict get $times $scene $name] - [lindex [dict get $stats $scene] 2]}
    }]
    if {![llength $values]} {
      append line [column "" 12]
      continue
    }
    set value [expr {$index ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
    append line [column $value 12]
    if {abs($value) > $port_limit} {
      lappend problems [format "%s: a port register is %.1f ps from the mean" $scene $value]
    }
  }
  puts $out $line
}
foreach scene $scenes {
  set worst ""
  set worst_off -1.0
  foreach name [dict keys $port_flops] {
    if {![dict exists $times $scene $name]} continue
    set off [expr {abs([dict get $times $scene $name] - [lindex [dict get $stats $scene] 2])}]
    if {$off > $worst_off} {
      set worst_off $off
      set worst $name
    }
  }
  puts $out [format "  farthest at %-6s %s, %.1f ps" $scene $worst $worst_off]
}
puts $out ""

puts $out [format "Macro clock before the mean of its channel registers, at least %.0f ps at %s" $macro_limit $macro_scene]
set line [format "%-44s%-8s%10s" "  macro" "pin" "registers"]
foreach scene $scenes { append line [format "%10s" $scene] }
puts $out $line
foreach row $macro_rows {
  lassign $row name pin count
  set line [format "%-44s%-8s%10d" "  $name" $pin $count]
  foreach scene $scenes value [lrange $row 3 end] {
    append line [column $value 10]
    if {$scene eq $macro_scene && $value ne "" && $value < $macro_limit} {
      lappend problems [format "%s/%s: clock %.1f ps before its registers at %s" $name $pin $value $scene]
    }
  }
  puts $out $line
}
set macros [llength [lsort -unique [lmap row $macro_rows { lindex $row 0 }]]]
if {$macros != $::env(MACRO_COUNT)} {
  lappend problems "$macros macros found, $::env(MACRO_COUNT) expected"
}
if {$macro_scene ni $scenes} {
  lappend problems "no $macro_scene corner"
}
puts $out ""

if {[llength $problems]} {
  foreach problem $problems { puts $out "FAIL  $problem" }
} else {
  puts $out "PASS  every limit met"
}
close $out

set text [open $report r]
puts [read $text]
close $text
if {[llength $problems]} {
  exit 1
}
