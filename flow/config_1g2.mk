# ----------------------------------------------------------------------
# config_1g2.mk
# Layout flow settings of the 833 ps speed grade
# ----------------------------------------------------------------------

PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
NETLIST_DIR  = $(PROJECT_DIR)/build/1g2/synth

# The constraints take the grade's period and port budgets from this
export SPEED_GRADE = 1g2

# Release 1.0's settings, with the grade's changes below
include $(PROJECT_DIR)/flow/config.mk
