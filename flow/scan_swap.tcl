# ----------------------------------------------------------------------
# scan_swap.tcl
# Every flip-flop becomes its scan twin
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# DFFHQNxN and SDFHxN have the same QN polarity, so the function is kept
# and only SE and SI are new. SI stays open until the chains are stitched.
# The scan flop has more pins, which swapMaster refuses, so each flop is
# made anew under its own name.
set flops {}
set kept  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} {
    lappend flops [list $inst SDFHx${size}_ASAP7_75t_$vt]
  } elseif {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
    lappend kept "[$inst getName] ([$master getName])"
  }
}
if {[llength $kept]} {
  error "scan: sequential cells without a scan twin: [join [lrange $kept 0 9] {, }]"
}

set swapped 0
foreach flop $flops {
  lassign $flop inst scan_name
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan: $swapped flip-flops swapped to scan flip-flops"
