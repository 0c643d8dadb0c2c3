# ----------------------------------------------------------------------
# congestion_image.tcl
# Global routing congestion map of the clock tree database
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Layers and the capacity held back, as in the flow's global routing
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] route_prepare.tcl]
global_route -allow_congestion -verbose

# Congestion of each gcell as the share of its capacity in use, over
# all layers, with cells and wires of the top layers left out
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
save_image -width $::env(IMAGE_WIDTH) \
  -display_option [list "Heat Maps/Routing Congestion" true] \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  -display_option {Layers/V8 false} \
  $::env(IMAGE_FILE)

# The map's values for each gcell beside the picture
gui::dump_heatmap Routing [file rootname $::env(IMAGE_FILE)].csv
