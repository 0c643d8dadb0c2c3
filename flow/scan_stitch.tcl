# ----------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location
# ----------------------------------------------------------------------

set block  [ord::get_db_block]
set db     [ord::get_db]
set chains $::env(SCAN_CHAINS)

# A first placement to stitch by. The timing-driven placement that comes
# next starts afresh, with the chains in the netlist.
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  if {[llength [$net getBTerms]] > 1} { error "scan: $name shares its net with other ports" }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------
# Chains by angle around the scan ports
# ----------------------------------------------------------------------

# The scan ports sit together in the south gap. Each chain takes a wedge
# of flops as seen from there, runs out along one half of the wedge and
# back along the other, so both ends stay near the ports.
set anchor_x 0.0
set anchor_y 0.0
for {set chain 0} {$chain < $chains} {incr chain} {
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    lassign [centre [[$block findBTerm $name] getBBox]] x y
    set anchor_x [expr {$anchor_x + $x / (2 * $chains)}]
    set anchor_y [expr {$anchor_y + $y / (2 * $chains)}]
  }
}

set dbu  [$block getDbUnitsPerMicron]
set band [expr {10.0 * $dbu}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  lassign [centre [$inst getBBox]] x y
  set angle  [expr {atan2($y - $anchor_y, $x - $anchor_x)}]
  set radius [expr {hypot($x - $anchor_x, $y - $anchor_y)}]
  lappend flops [list $inst $angle [expr {int($radius / $band)}] $x $y]
}
set flops [lsort -real -decreasing -index 1 $flops]
set count [llength $flops]
set base  [expr {$count / $chains}]
set extra [expr {$count % $chains}]

# With SCAN_STITCH_BRANCHES set, the flops of one clock branch (the net
# at their clock pins: a clock gate's output or the root) follow each
# other in a chain. Branches are balanced only coarsely against each
# other, and a shift path between two of them was the worst hold path of
# release 1.0. Each branch keeps its order along the path, and the
# branches follow in the order of their mean position on it.
set by_branch [expr {[env_var_exists_and_non_empty SCAN_STITCH_BRANCHES] && $::env(SCAN_STITCH_BRANCHES)}]

proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { error "scan: [$inst getName] has no clock net" }
  return [$net getName]
}

proc join_branches {path} {
  set members [dict create]
  set index 0
  foreach flop $path {
    dict lappend members [clock_branch [lindex $flop 0]] [list $index $flop]
    incr index
  }
  set groups {}
  dict for {branch items} $members {
    set sum 0.0
    foreach item $items { set sum [expr {$sum + [lindex $item 0]}] }
    lappend groups [list [expr {$sum / [llength $items]}] [lmap item $items { lindex $item 1 }]]
  }
  set joined {}
  foreach group [lsort -real -index 0 $groups] {
    lappend joined {*}[lindex $group 1]
  }
  return $joined
}

set start 0
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$base + ($chain < $extra)}]
  set wedge  [lrange $flops $start [expr {$start + $length - 1}]]
  set half   [expr {$length / 2}]
  set out    [lrange $wedge 0 [expr {$half - 1}]]
  set back   [lrange $wedge $half end]

  # Serpentine through radial bands: out by rising band, back by falling
  set out [lmap flop $out {
    lreplace $flop 1 1 [expr {[lindex $flop 2] % 2 ? [lindex $flop 1] : -[lindex $flop 1]}]
  }]
  set back [lmap flop $back {
    lreplace $flop 1 1 [expr {[lindex $flop 2] % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
  }]
  set out  [lsort -integer -index 2 [lsort -real -index 1 $out]]
  set back [lsort -integer -decreasing -index 2 [lsort -real -index 1 $back]]
  set path [concat $out $back]
  if {$by_branch} {
    set path [join_branches $path]
  }
  lappend order $path
  incr start $length
}

# ----------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
if {$buffer_master eq "NULL"} { error "scan: no BUFx2_ASAP7_75t_R" }
set table [open $::env(RESULTS_DIR)/scan_chains.txt w]
if {$by_branch} {
  puts $table "# Scan chains of $::env(DESIGN_NAME), stitched by location, each clock branch's flops in a row."
} else {
  puts $table "# Scan chains of $::env(DESIGN_NAME), stitched by location."
}
puts $table "# The scan flops drive QN only, so every stage inverts. 'inverted' is 1"
puts $table "# where a flop holds, and scan_out carries, the complement of the bit"
puts $table "# that entered at scan_in."
puts $table "# chain position inverted instance"

set wire 0.0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [port_net "scan_in\[$chain\]"]
  lassign [centre [[$block findBTerm "scan_in\[$chain\]"] getBBox]] last_x last_y
  puts $table "$chain in 0 scan_in\[$chain\]"
  set position 0
  foreach flop [lindex $order $chain] {
    lassign $flop inst angle band x y
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
    puts $table "$chain $position [expr {$position % 2}] [$inst getName]"
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
    incr position
  }

  # scan_out is tied off in the netlist, and earlier buffer removal may
  # have joined it to other constant ports. The port gets a net of its own
  # with a new buffer from the chain's end.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$bterm getNet]
  if {$out_net ne "NULL" && [llength [$out_net getBTerms]] == 1} {
    foreach iterm [$out_net getITerms] { $iterm disconnect }
  } else {
    if {$out_net ne "NULL"} { $bterm disconnect }
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    $bterm connect $out_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  puts $table "$chain out [expr {$position % 2}] scan_out\[$chain\]"
  puts "scan: chain $chain has $position flops"
}
close $table

# Ties and buffers left without a load go
for {set removed 1} {$removed} {} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set output [lindex [lmap iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set iterm
    }] 0]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
  }
}

puts [format "scan: %d flops in %d chains of %d to %d, %.0f um of chain wire" \
  $count $chains $base [expr {$base + ($extra > 0)}] [expr {$wire / $dbu}]]

# Links between flops on different clock branches
set crossings 0
foreach path $order {
  set last ""
  foreach flop $path {
    set branch [clock_branch [lindex $flop 0]]
    if {$last ne "" && $branch ne $last} { incr crossings }
    set last $branch
  }
}
puts "scan: $crossings links between flops on different clock branches"
