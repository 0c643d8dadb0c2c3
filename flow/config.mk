# ----------------------------------------------------------------------
# config.mk
# Layout flow settings of kenitra_bvh
# ----------------------------------------------------------------------

PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
NETLIST_DIR ?= $(PROJECT_DIR)/build/synth

export DESIGN_NAME     = kenitra_bvh
export DESIGN_NICKNAME = kenitra_bvh
export PLATFORM        = asap7

# ----------------------------------------------------------------------
# Netlist, constraints and libraries
# ----------------------------------------------------------------------

export VERILOG_FILES       = $(NETLIST_DIR)/kenitra_bvh.v
export SYNTH_NETLIST_FILES = $(NETLIST_DIR)/kenitra_bvh.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/flow.sdc

# The first threshold voltage gives taps, ties, fillers and hold buffers
export ASAP7_USE_VT = RVT LVT

export MACRO_NAMES ?= fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
export MACRO_COUNT  = 22
MACRO_LIBS  = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# Repair sees the slow and the fast corner; the macros have one view
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# DFFHQx4 has no scan twin. The platform sets this list with '=', so it
# is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Outline frozen at RTL freeze: 52% utilization of the frozen netlist's
# cells, scan twins and macros, 3:2 (flow/outline.tcl still prints the
# derivation beside it)
export DIE_AREA             = 0 0 272.160 181.440
export CORE_AREA            = 2.160 2.160 270.000 179.280
export PRE_FLOORPLAN_TCL    = $(PROJECT_DIR)/flow/outline.tcl
export FOOTPRINT_TCL        = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/scan_swap.tcl

# The floorplan's own timing repair runs before the dont-use list is read
# and picks barred cells, so synthesis buffers are removed there instead
export REMOVE_ABC_BUFFERS   = 1

# Macros, halos and rows
export MACRO_PLACEMENT_TCL  = $(PROJECT_DIR)/flow/macros.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export BANK_CHANNEL         = 20
export SOUTH_GAP            = 36

# Power grid; straps as width, spacing, pitch and offset in um, the last
# row over the macros alone (empty for none)
export PDN_TCL              = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL         = $(PROJECT_DIR)/flow/grid_check.tcl
export PDN_M5_STRAPS        = 0.12  0.072 5.4  0.3
export PDN_M6_STRAPS        = 0.288 0.096 5.4  0.513
export PDN_M8_STRAPS        = 0.48  0.16  10.8 2.7
export PDN_M9_STRAPS        = 0.48  0.16  10.8 2.7
export PDN_MACRO_M5_STRAPS  =

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export SCAN_CHAINS            = 16
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Setup repair after detailed placement, ahead of the clock tree
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# One tree of RVT buffers for flops, clock gates and macros; the upper
# half of its levels is routed with the tree's non-default rule
export CTS_ARGS               = -buf_list {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R} -max_skew 20 -apply_ndr half
export CTS_WIRE_LAYER         = M5
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/cts_prepare.tcl

# Macro clock lead over the channel registers, in ps at the fast corner,
# the buffer that drives each macro clock pin, how far in um its tap
# buffer may sit from the macro, and how many taps a tree net may carry
export MACRO_CLOCK_SCENE      = fast
export MACRO_CLOCK_LEAD       = 50 85
export MACRO_CLOCK_BUFFER     = BUFx12f_ASAP7_75t_R
export MACRO_CLOCK_REACH      = 80
export MACRO_CLOCK_TAPS       = 3

# A clock gate with port registers behind it is moved where its
# registers' mean clock arrival at the slow corner lies more than this
# many ps from that of all flip-flops; early gates get this buffer
export PORT_CLOCK_SCENE       = slow
export PORT_CLOCK_WINDOW      = 15
export PORT_CLOCK_BUFFER      = BUFx4f_ASAP7_75t_R

# Repair after the tree, once the port budgets follow it. Hold repair
# keeps the setup margin, so 25 ps of it keeps hold buffers off the paths
# that bind setup, and sign-off's extraction reads the paths better still.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/cts_finish.tcl
export REPAIR_SDC_FILE        = $(PROJECT_DIR)/flow/repair.sdc
export SETUP_SLACK_MARGIN     = 25
export HOLD_SLACK_MARGIN      = 10

# Hold margin of scan inputs alone and the buffer that pads them; empty
# for none
export SCAN_HOLD_MARGIN       =
export SCAN_HOLD_BUFFER       = BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------
# Routing, fill and final views
# ----------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(PROJECT_DIR)/flow/route_prepare.tcl
export GDS_ALLOW_EMPTY        = fake.*
export PRE_FINAL_REPORT_TCL   = $(PROJECT_DIR)/flow/final_prepare.tcl
export POST_FINAL_REPORT_TCL  = $(PROJECT_DIR)/flow/final_timing.tcl
