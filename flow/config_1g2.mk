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

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# The macros' stated power grows with the clock, and with the core's M5
# pitch the 64x64 staging macros dropped 3.1% at their M4 pins
export PDN_MACRO_M5_STRAPS = 0.12 0.072 1.35 0.6

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# LVT tree buffers, for a shorter insertion delay and less of it under
# the derates
export CTS_ARGS            = -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L} -max_skew 20 -apply_ndr half
export MACRO_CLOCK_BUFFER  = BUFx12f_ASAP7_75t_L
export PORT_CLOCK_BUFFER   = BUFx4f_ASAP7_75t_L

# With three taps a net, the queue and some bank macros found no free
# point of the tree early enough and led their registers by 37 to 43 ps
# at FF. A tap adds one buffer input to a net of the upper levels.
export MACRO_CLOCK_REACH   = 120
export MACRO_CLOCK_TAPS    = 8

# Scan connections between gated branches held only 7.9 ps at FF after
# extraction with a 10 ps aim. A 15 ps aim for every end put hold buffers
# on the port paths that bind setup, so only scan inputs get it.
export SCAN_HOLD_MARGIN    = 15
