# ----------------------------------------------------------------------
# layout_image.tcl
# Picture of the routed block from its final DEF
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The top supply straps hide the cells and signal wires at this size
set image_options [list -width $::env(IMAGE_WIDTH) \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  -display_option {Layers/V8 false}]

if {![info exists ::env(IMAGE_HIGHLIGHT)] || $::env(IMAGE_HIGHLIGHT) eq ""} {
  save_image {*}$image_options $::env(IMAGE_FILE)
} else {
  # Highlighted cells
  set highlighted {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::env(IMAGE_HIGHLIGHT) [$inst getName]]} {
      set box [$inst getBBox]
      lappend highlighted [list [$box yMin] [$box xMin] [$box xMax] [$box yMax] [$inst getName]]
    }
  }
  if {[llength $highlighted] == 0} {
    error "layout_image: no instance matches IMAGE_HIGHLIGHT '$::env(IMAGE_HIGHLIGHT)'"
  }

  # Runs of abutting cells in a row, one ring each
  set gap [ord::microns_to_dbu 0.5]
  set runs {}
  foreach cell [lsort -integer -index 0 [lsort -integer -index 1 $highlighted]] {
    lassign $cell y_min x_min x_max y_max
    lassign [lindex $runs end] run_y run_left run_right run_top
    if {[llength $runs] > 0 && $y_min == $run_y && $x_min <= $run_right + $gap} {
      lset runs end [list $run_y $run_left [expr {max($run_right, $x_max)}] $run_top]
    } else {
      lappend runs [list $y_min $x_min $x_max $y_max]
    }
  }
  puts "layout_image: [llength $highlighted] cells match $::env(IMAGE_HIGHLIGHT), in [llength $runs] runs"

  # Highlights and labels are drawn only in a GUI session, so the picture
  # is taken in one that closes after it
  gui::show {
    foreach cell $::highlighted {
      gui::highlight_inst [lindex $cell 4] 0
    }
    foreach run $::runs {
      lassign $run y_min x_min x_max y_max
      gui::add_label [ord::dbu_to_microns [expr {($x_min + $x_max) / 2}]] \
        [ord::dbu_to_microns [expr {($y_min + $y_max) / 2}]] "\u25cb" center white 22
    }
    save_image {*}$::image_options $::env(IMAGE_FILE)
  } false
}
