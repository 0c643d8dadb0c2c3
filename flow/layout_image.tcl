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
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  -display_option {Layers/V8 false} \
  $::env(IMAGE_FILE)
