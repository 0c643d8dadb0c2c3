# ----------------------------------------------------------------------
# cts_prepare.tcl
# Clock wire values and macro clock pins before the tree
# ----------------------------------------------------------------------

set_dont_use $::env(DONT_USE_CELLS)

# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# M5 and above, so it is built and repaired with M5's values.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Macro clock pins
# The tree builder would put the macros on a tree of their own, timed
# apart from their channel registers. Their clock pins are taken off
# their nets here and hung on the register tree below the same net once
# it is built (cts_finish.tcl), at a point that leads the channel
# registers. Where a clock gate drives the macro pin alone, the gate's
# clock pin is taken off in its place and the gate stays with the macro.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == input"] {
    if {![sta::is_clock $pin]} continue
    set name  [get_property $pin lib_pin_name]
    set iterm [$inst findITerm $name]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
      if {[llength [[$iterm getNet] getITerms]] != 2} {
        error "cts: clock gate [$gate getName] drives more than [$inst getName]/$name"
      }
      set gate_clock [$gate findITerm CLK]
      lappend ::macro_clock_pins [list $inst $name [[$gate_clock getNet] getName] $gate]
      $gate_clock disconnect
      continue
    }
    lappend ::macro_clock_pins [list $inst $name [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
set macros [llength [lsort -unique [lmap entry $::macro_clock_pins { lindex $entry 0 }]]]
set gates 0
foreach entry $::macro_clock_pins {
  if {[llength $entry] > 3} { incr gates }
}
puts "cts: [llength $::macro_clock_pins] clock pins of $macros macros taken off their nets"
if {$gates} {
  puts "cts: $gates of them behind clock gates, whose clock pins were taken off in their place"
}
if {$macros != $::env(MACRO_COUNT)} {
  error "cts: expected $::env(MACRO_COUNT) macros with clock pins, found $macros"
}
