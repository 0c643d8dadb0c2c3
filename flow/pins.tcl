# ----------------------------------------------------------------------
# pins.tcl
# Signal pins on their edges, in the pin order file's order
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_bottom [plan_um [$die yMin]]
set die_top    [plan_um [$die yMax]]
set core_left  [plan_um [$core xMin]]
set core_right [plan_um [$core xMax]]

# Port order of each edge, west to east
set north {}
set south {}
set order_file [file join [file dirname [info script]] pin_order.txt]
set handle [open $order_file]
set number 0
foreach line [split [read $handle] "\n"] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {![regexp {^(north|south)\s+(\S+)$} $line -> edge port]} {
    error "pins: $order_file:$number: unparsed line: $line"
  }
  if {$port in $north || $port in $south} {
    error "pins: $order_file:$number: $port listed twice"
  }
  if {[$block findBTerm $port] eq "NULL"} {
    error "pins: $order_file:$number: no port $port"
  }
  lappend $edge $port
}
close $handle

# Every port goes on exactly one edge
set placed [concat $north $south]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "pins: port [$bterm getName] has no edge"
  }
}

# The south pins use the centre gap between the inner bank units
lassign [plan_bank_unit] high unit
set gap_left  [expr {$core_left + 2 * $unit + 2.0}]
set gap_right [expr {$core_right - 2 * $unit - 2.0}]

# Core M5 straps, as pdn.tcl draws them; M5 pins keep off their tracks
lassign $::env(PDN_M5_STRAPS) strap_width strap_spacing strap_pitch strap_offset
set straps [list [expr {$core_left + $strap_offset}] $strap_pitch \
  [expr {2 * $strap_width + $strap_spacing}]]

proc track_positions {layer} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set xs [$grid getGridX]
  return [list [plan_um [lindex $xs 0]] [plan_um [expr {[lindex $xs 1] - [lindex $xs 0]}]]]
}

proc on_strap {x straps} {
  lassign $straps first pitch span
  set clearance 0.06
  set phase [expr {fmod($x - $first + $clearance, $pitch)}]
  if {$phase < 0} { set phase [expr {$phase + $pitch}] }
  return [expr {$phase < $span + 2 * $clearance}]
}

# Pins alternate between M5 and M7, evenly spread between the bounds.
# An M5 pin moves off the straps to the nearest free track that keeps it
# east of the pin before it, which matters where the pins stand closer
# than a strap is wide (the compact derivative's south gap).
proc place_edge {ports left right y straps} {
  set step [expr {($right - $left) / [llength $ports]}]
  set index 0
  set last -1e9
  foreach port $ports {
    set layer [expr {$index % 2 ? "M7" : "M5"}]
    lassign [track_positions $layer] origin pitch
    set x [expr {$left + ($index + 0.5) * $step}]
    set x [expr {$origin + round(($x - $origin) / $pitch) * $pitch}]
    if {$layer eq "M5"} {
      for {set shift 1} {[on_strap $x $straps] || $x <= $last + 1e-6} {incr shift} {
        set x [expr {$x + ($shift % 2 ? $shift : -$shift) * $pitch}]
      }
    } else {
      while {$x <= $last + 1e-6} {
        set x [expr {$x + $pitch}]
      }
    }
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    set last $x
    incr index
  }
}

place_edge $north $core_left $core_right $die_top $straps
place_edge $south $gap_left $gap_right $die_bottom $straps
