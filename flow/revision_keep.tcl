# ----------------------------------------------------------------------
# revision_keep.tcl
# Outline, and the revision field's ties kept
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] outline.tcl]

# The floorplan's dead logic removal deletes a tie cell that drives
# nothing, and its tie fanout repair replaces the others, so both cells
# of every pair and their nets are marked dont-touch first.
set revision_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set matched 0
  foreach pattern $::env(REVISION_CELLS) {
    if {[string match $pattern $name]} { set matched 1 }
  }
  if {!$matched} continue
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} { $net setDoNotTouch 1 }
  }
  incr revision_count
}
if {$revision_count == 0 || $revision_count % 2} {
  puts "revision: ERROR REVISION_CELLS match $revision_count cells, not pairs"
  exit 1
}
puts "revision: $revision_count tie cells kept"
