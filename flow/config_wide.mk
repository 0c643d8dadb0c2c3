# ----------------------------------------------------------------------
# config_wide.mk
# Layout flow settings of the wide-bank derivative
# ----------------------------------------------------------------------

PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
NETLIST_DIR ?= $(PROJECT_DIR)/build/wide/synth

# The spare-cell base's outline, pins, grid, tree, repair and spare plan
include $(PROJECT_DIR)/flow/config_lp_spare.mk

# One 256x128 macro for each record bank
export MACRO_NAMES          = fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64
export MACRO_COUNT          = 14

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Bank row on the north edge (floorplan B). Against the south row (A) it
# left no global route overflow (A: 4), +13.7 ps of setup after placement
# (A: +1.2 ps) and 5% less wire (runs 38 and 39).
export WIDE_FLOORPLAN      ?= north
export MACRO_PLACEMENT_TCL  = $(PROJECT_DIR)/flow/macros_wide.tcl
