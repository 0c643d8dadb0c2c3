# ----------------------------------------------------------------------
# config_lp.mk
# Layout flow settings of the power-recovery derivative
# ----------------------------------------------------------------------

PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
NETLIST_DIR ?= $(PROJECT_DIR)/build/lp/synth

# The compact derivative's outline, pins, floorplan, grid and repair
include $(PROJECT_DIR)/flow/config_compact.mk

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Each macro clock runs behind its own gate, which takes the place of the
# macro's clock buffer. The netlist's ICGx1 takes about 60 ps at FF into
# the 25 fF clock pin, so no tree point within reach left the 55 ps lead
# (33 to 42 ps from the root net). The gate is sized up to the strongest
# one, which takes about 17 ps, near the buffer's 10 ps.
export MACRO_CLOCK_GATE     = ICGx8DC_ASAP7_75t_R
