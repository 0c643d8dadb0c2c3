# ----------------------------------------------------------------------
# config_lp_spare.mk
# Layout flow settings of the spare-cell base
# ----------------------------------------------------------------------

PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
NETLIST_DIR ?= $(PROJECT_DIR)/build/lp_spare/synth

# The power-recovery derivative's outline, floorplan, grid, tree and repair
include $(PROJECT_DIR)/flow/config_lp.mk

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# The revision field's tie cells are kept through the floorplan's dead
# logic removal and tie fanout repair, and fixed in pairs in the south gap
export PRE_FLOORPLAN_TCL    = $(PROJECT_DIR)/flow/revision_keep.tcl
export REVISION_CELLS       = *u_revision.u_low *u_revision.u_high
export REVISION_ORIGIN      = 118.0 8.0

# Spare clusters, one in each tile of the grid over the core, inserted
# after the power grid and fixed before global placement. A cluster is
# one run of cells in a row: master, type name and count.
export POST_PDN_TCL         = $(PROJECT_DIR)/flow/spare_cells.tcl
export SPARE_GRID           = 15 10
export SPARE_REACH          = 15
export SPARE_SHARE          = 1.0
export SPARE_MIX            = INVx2_ASAP7_75t_R inv 2 NAND2x2_ASAP7_75t_R nand2 2 NOR2x2_ASAP7_75t_R nor2 2 \
                              AOI21x1_ASAP7_75t_R aoi21 1 OAI21x1_ASAP7_75t_R oai21 1 XOR2x2_ASAP7_75t_R xor2 1 \
                              BUFx4f_ASAP7_75t_R buf 1 AO22x2_ASAP7_75t_R mux 1 SDFHx2_ASAP7_75t_R flop 1 \
                              TIELOx1_ASAP7_75t_R tielo 1 TIEHIx1_ASAP7_75t_R tiehi 1
