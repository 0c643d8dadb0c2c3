# ----------------------------------------------------------------------
# config_compact.mk
# Layout flow settings of the compact derivative
# ----------------------------------------------------------------------

PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/..)

# Release 1.0's netlist and settings, with the derivative's changes below
include $(PROJECT_DIR)/flow/config.mk

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Outline: the largest 3:2 die in whole macro grid steps within the
# derivative's die area of 40,000 um2 (flow/outline.tcl prints the
# derivation beside the frozen figures)
export DIE_AREA_LIMIT       = 40000
export DIE_AREA             = 0 0 243.000 162.000
export CORE_AREA            = 2.160 2.160 240.840 159.840

export MACRO_PLACEMENT_TCL  = $(PROJECT_DIR)/flow/macros_compact.tcl

# The staging macros dropped 3.05% (VDD) and 3.08% (VSS) at their M4
# supply pins with the core's M5 pitch, which crosses each 8.4 um wide
# macro once or twice for each net; the standard cells stayed under 1.8%.
# Denser M5 over the macros, as in the speed grade.
export PDN_MACRO_M5_STRAPS  = 0.12 0.072 1.35 0.6

# Four bank units in the south row leave 24.6 um between units 1 and 6
# for the south pins, the register block and the test controllers
export SOUTH_GAP            = 24

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Flops of one clock branch follow each other in a chain
export SCAN_STITCH_BRANCHES = 1

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# A macro's clock must lead its channel registers by 45 ps at FF. Aimed
# at 50 ps on the flow's estimate, one bank macro led by 43.0 ps after
# sign-off's extraction, so the aim starts at 55 ps.
export MACRO_CLOCK_LEAD     = 55 85

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# The derivative keeps 10 ps of hold at every corner. The repair after
# the tree aims at 10 ps on placement estimates, as release 1.0 does.
# Once routed, every endpoint under ROUTE_HOLD_MARGIN on the flow's own
# extraction gets a buffer at its pin where its setup slack leaves 50 ps
# (flow/route_hold.tcl). The margin comes from sign-off's extraction of
# the same layout, which read hold at FF up to 5.0 ps below the flow's
# (3.2 ps at the ends under 16 ps): 10 ps, 5 ps and 1 ps to spare.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_hold.tcl
export ROUTE_HOLD_MARGIN    = 16
export ROUTE_HOLD_SETUP     = 50
export ROUTE_HOLD_BUFFER    = BUFx2_ASAP7_75t_R
