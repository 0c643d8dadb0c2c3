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

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The staging macros stand under the bank row, where no tree point within
# 80 um leads their channel registers by the 50 to 85 ps aimed at:
# slices 0 to 2 kept 35.8 to 37.7 ps on the flow's values and led by 41.9
# to 44.5 ps at sign-off, under the 45 ps asked (run 41). The nearest
# earlier point is the root net, 91.5 um from slice 1 and 119 ps ahead
# of its registers. Taps may reach 120 um, and a lead of up to 125 ps is
# taken, which costs setup only on the paths into the macro, whose
# channel registers stand beside it.
export MACRO_CLOCK_REACH      = 120
export MACRO_CLOCK_LEAD       = 50 125
