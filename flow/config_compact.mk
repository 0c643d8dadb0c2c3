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

# Four bank units in the south row leave 24.6 um between units 1 and 6
# for the south pins, the register block and the test controllers
export SOUTH_GAP            = 24

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Flops of one clock branch follow each other in a chain
export SCAN_STITCH_BRANCHES = 1
