# ----------------------------------------------------------------------
# scan_trace.tcl
# Scan chain order traced through a database
# ----------------------------------------------------------------------

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Cells that the repair may place on a chain net
set buffer_cells   {^(BUF|HB)}
set inverter_cells {^(INV|CKINV)}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Scan inputs and scan_out ports reached from a net through buffers and
# inverters, each with the inverters on its way. Other loads are the
# function's and end the search.
proc stages_after {start chain} {
  global buffer_cells inverter_cells
  set found {}
  set queue [list [list $start 0 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverters buffers
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
        lappend found [list port $bterm $inverters $buffers]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst $inverters $buffers]
        }
        continue
      }
      set inverting [regexp $inverter_cells $master]
      if {!$inverting && ![regexp $buffer_cells $master]} continue
      set next [output_net $inst]
      if {$next eq "NULL"} continue
      lappend queue [list $next [expr {$inverters + $inverting}] [expr {$buffers + !$inverting}]]
    }
  }
  if {![llength $found]} {
    error "scan: chain $chain: net [$start getName] reaches no scan input and no scan_out port"
  }
  if {[llength $found] > 1} {
    set names [lmap stage $found {[[lindex $stage 1] getName]}]
    error "scan: chain $chain: net [$start getName] reaches [llength $found] chain stages: [join $names {, }]"
  }
  return [lindex $found 0]
}

# ----------------------------------------------------------------------
# Chains from scan_in to scan_out
# ----------------------------------------------------------------------

set chains {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL"} { error "scan: scan_in\[$chain\] has no net" }
  set polarity  0
  set inverting 0
  set buffers   0
  set flops     {}
  while 1 {
    lassign [stages_after $net $chain] kind object inverters hop_buffers
    set polarity [expr {($polarity + $inverters) % 2}]
    incr inverting $inverters
    incr buffers $hop_buffers
    if {$kind eq "port"} break
    if {[dict exists $flops [$object getName]]} {
      error "scan: chain $chain meets [$object getName] twice"
    }
    dict set flops [$object getName] $polarity
    set qn [$object findITerm QN]
    if {$qn eq "NULL" || [$qn getNet] eq "NULL"} {
      error "scan: chain $chain ends at [$object getName], whose QN drives nothing"
    }
    set net [$qn getNet]
    set polarity [expr {1 - $polarity}]
    incr inverting
  }
  if {[$object getName] ne "scan_out\[$chain\]"} {
    error "scan: chain $chain from scan_in\[$chain\] ends at [$object getName]"
  }
  lappend chains [list $flops $polarity $inverting]
  puts "scan: chain $chain has [dict size $flops] flops, $inverting inverting stages, $buffers buffers"
}
if {![llength $chains]} { error "scan: no scan_in ports" }

# Every scan flop on a chain, but for spare flops whose scan input is
# still on their cluster's tie cell
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    set net [[$inst findITerm SI] getNet]
    set driver [expr {$net ne "NULL" ? [$net getFirstOutput] : "NULL"}]
    if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      incr spare_flops
      continue
    }
  }
  incr scan_flops
}
if {$spare_flops} { puts "scan: $spare_flops spare flops off the chains" }
set listed 0
foreach chain $chains { incr listed [dict size [lindex $chain 0]] }
if {$listed != $scan_flops} {
  error "scan: the chains hold $listed of the $scan_flops scan flops"
}

# ----------------------------------------------------------------------
# Order file
# ----------------------------------------------------------------------

set table [open $::env(SCAN_ORDER) w]
puts $table "# Scan chains of [$block getName], traced through [file tail $::env(SCAN_DB)]"
puts $table "# by scripts/scan_trace.tcl from each scan_in port to its scan_out port."
puts $table "# Every scan flop drives the chain from QN, and inverters that the repair"
puts $table "# placed on the chain invert as well. The table counts both as inverting"
puts $table "# stages. 'inverted' is 1 where a flop holds, and scan_out carries, the"
puts $table "# complement of the bit that entered at scan_in."
puts $table "#        chain  scan_in       scan_out       length  inverting"
set chain 0
foreach entry $chains {
  lassign $entry flops polarity inverting
  puts $table [format "chain    %5d  %-12s  %-13s  %6d  %9d" \
    $chain "scan_in\[$chain\]" "scan_out\[$chain\]" [dict size $flops] $inverting]
  incr chain
}
puts $table "# chain position inverted instance"
set chain 0
foreach entry $chains {
  lassign $entry flops polarity inverting
  puts $table "$chain in 0 scan_in\[$chain\]"
  set position 0
  dict for {name inverted} $flops {
    puts $table "$chain $position $inverted $name"
    incr position
  }
  puts $table "$chain out $polarity scan_out\[$chain\]"
  incr chain
}
close $table
puts "scan: $listed flops in $chain chains written to $::env(SCAN_ORDER)"
