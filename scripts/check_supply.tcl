# ----------------------------------------------------------------------
# check_supply.tcl
# Supply pins, ports and grid of a placed database
# ----------------------------------------------------------------------

read_db $::env(SUPPLY_DB)
set block  [ord::get_db_block]
set faults 0

# Supply nets with a port each
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![$net isSpecial]} {
    puts "supply: no special net $name"
    incr faults
  } elseif {[llength [$net getBTerms]] == 0} {
    puts "supply: $name has no port"
    incr faults
  }
}

# Every supply pin of every instance on a supply net of its own kind
set pins 0
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    incr pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  puts "supply: [llength $open] of $pins supply pins are on no supply net of their kind,\
    such as [join [lrange $open 0 4] {, }]"
  incr faults
} else {
  puts "supply: all $pins supply pins are on their nets"
}

# The grid in one piece and reaching every placed cell and macro
foreach name {VDD VSS} {
  if {[catch {check_power_grid -net $name} message]} {
    puts "supply: grid check of $name failed: $message"
    incr faults
  }
}

if {$faults} {
  error "supply: $faults checks failed"
}
puts "supply: all checks passed"
