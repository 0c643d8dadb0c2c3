# ----------------------------------------------------------------------
# handoff.tcl
# Hand-off views of the routed block, one a session
# ----------------------------------------------------------------------

# HANDOFF_VIEW names the session's work:
#   slow, fast          timing model at that corner, for every mode
#   layout              abstract and both netlists
#   func, shift, mbist  that mode's constraints, every figure resolved
# A session loads one corner only: with several corners loaded, the fast
# model takes the slow corner's clock-to-output delays.

set view $::env(HANDOFF_VIEW)
set out  $::env(HANDOFF_DIR)
set name $::env(DESIGN_NAME)

# Every net that carries a wire must have extracted parasitics. Drivers
# without a wire (unread inputs, open outputs such as an adder's unused
# carry) have none by nature.
proc check_parasitics {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated} $text -> count]} {
    error "handoff: no annotation count in the parasitics report"
  }
  set block [ord::get_db_block]
  set wired {}
  foreach line [lrange [split $text \n] 1 end] {
    set pin [string trim $line]
    if {$pin eq "" || [string match Found* $pin]} continue
    set pin_object [get_pins -quiet $pin]
    if {$pin_object ne ""} {
      set db_net [[sta::sta_to_db_pin $pin_object] getNet]
      if {$db_net eq "NULL"} continue
    } else {
      set bterm [$block findBTerm $pin]
      if {$bterm eq "NULL"} { error "handoff: unannotated driver $pin is neither a pin nor a port" }
      set db_net [$bterm getNet]
      if {$db_net eq "NULL"} continue
    }
    if {[$db_net getWire] ne "NULL"} { lappend wired $pin }
  }
  if {[llength $wired]} {
    error "handoff: [llength $wired] wired drivers lack parasitics, the SPEF is not of this layout: [lrange $wired 0 4]"
  }
  puts "handoff: $count unannotated drivers, none with a wire"
}

# ----------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------

if {$view eq "layout"} {
  set kind layout
} elseif {$view in {slow fast}} {
  set kind model
  set corner $view
} else {
  set kind constraints
  set corner slow
}
if {$kind ne "layout"} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
}
read_db $::env(HANDOFF_DB)

# ----------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------

if {$kind eq "layout"} {
  # Obstructions cover every layer in use over the whole outline, so the
  # top routes nothing across the block and reaches the supplies on the
  # pins of the M8 and M9 straps.
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
  puts "handoff: wrote $out/$name.lef"

  # Cells with no signal pin (fill, decap, taps) have no logic function
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals [lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set mterm
      }]
      if {![llength $signals] || [$master getType] eq "CORE_ANTENNACELL"} {
        lappend physical [$master getName]
      }
    }
  }

  write_verilog -include_pwr_gnd $out/$name.v
  puts "handoff: wrote $out/$name.v with every cell and supply pin"
  write_verilog -remove_cells $physical $out/${name}_logic.v
  puts "handoff: wrote $out/${name}_logic.v without [llength $physical] physical cell types"
}

# ----------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------

if {$kind eq "model"} {
  read_sdc flow/handoff.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(HANDOFF_SPEF)
  check_parasitics
  set library ${name}_$view
  write_timing_model -library_name $library $out/$library.lib
  puts "handoff: wrote $out/$library.lib from $::env(HANDOFF_SPEF)"
}

# ----------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------

# The mode files count port budgets from the tree's mean arrival, which
# needs the parasitics read before them.
if {$kind eq "constraints"} {
  read_spef $::env(HANDOFF_SPEF)
  check_parasitics
  set ::clock_tree_built 1
  read_sdc constraints/$view.sdc
  set_propagated_clock [all_clocks]
  write_sdc -digits 3 $out/${name}_$view.sdc
  puts "handoff: wrote $out/${name}_$view.sdc"
}
