# ----------------------------------------------------------------------
# Makefile
# Build targets of kenitra_bvh
# ----------------------------------------------------------------------

include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

# A stamp holds the hashes of its inputs and is rewritten only when their
# content changes, so a target behind it is redone only then.
define content_stamp
@mkdir -p $(dir $@)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ======================================================================
# Synthesis
# ======================================================================

SYNTH_DIR   := build/synth
RTL_FILES   := $(shell cat rtl/files.f)
CONSTRAINTS := $(wildcard constraints/*.sdc)

.PHONY: synth
synth: $(SYNTH_DIR)/kenitra_bvh.v

$(SYNTH_DIR)/stamp.sha: rtl/files.f $(RTL_FILES) $(SYNTH_SCRIPTS) $(CONSTRAINTS) FORCE
	$(content_stamp)

$(SYNTH_DIR)/kenitra_bvh.v: $(SYNTH_DIR)/stamp.sha
	$(SYNTH_CMD) $(SYNTH_DIR) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Cells by unit, from a run in which every module keeps its borders
.PHONY: synth-units
synth-units: $(SYNTH_DIR)/units/reports/cells_by_unit.txt

$(SYNTH_DIR)/units/reports/cells_by_unit.txt: $(SYNTH_DIR)/stamp.sha
	$(SYNTH_CMD) $(SYNTH_DIR)/units units 2>&1 | tee $(SYNTH_DIR)/units.log
	cat $@

# ======================================================================
# Layout: floorplan, power grid, scan and placement
# ======================================================================

FLOW_DIR     := build/flow
ORFS_RESULTS := $(FLOW_DIR)/orfs/results/asap7/kenitra_bvh/base
ORFS_LOGS    := $(FLOW_DIR)/orfs/logs/asap7/kenitra_bvh/base
ORFS_REPORTS := $(FLOW_DIR)/orfs/reports/asap7/kenitra_bvh/base
FLOW_CONFIG  := flow/config.mk flow/plan.tcl
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR)/orfs FLOW_VARIANT=base \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_THREADS)

# Stage: its database and DEF under build/flow, redone when the content
# of the stage before it, its scripts or the settings change.
#   $(1) stage  $(2) inputs  $(3) further flow targets  $(4) files to keep
define layout_stage
$(FLOW_DIR)/stamps/$(1).sha: $(2) $(FLOW_CONFIG) FORCE
	$$(content_stamp)

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/stamps/$(1).sha
	$$(ORFS) do-$(1) $(3)
	cp $(ORFS_RESULTS)/$(1).odb $(4) $(FLOW_DIR)/
	$$(ORFS) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=$(1)_def \
	  ODB_FILE=$(CURDIR)/$(FLOW_DIR)/$(1).odb DEF_FILE=$(CURDIR)/$(FLOW_DIR)/$(1).def

.PHONY: $(1)
$(1): $(FLOW_DIR)/$(1).odb
endef

# The synthesized netlist and the flow's constraints enter the flow as its
# first results.
$(FLOW_DIR)/stamps/1_synth.sha: $(SYNTH_DIR)/kenitra_bvh.v $(CONSTRAINTS) $(FLOW_CONFIG) FORCE
	$(content_stamp)

$(FLOW_DIR)/1_synth.odb: $(FLOW_DIR)/stamps/1_synth.sha
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_DIR)/kenitra_bvh.v $(ORFS_RESULTS)/1_2_yosys.v
	cp constraints/flow.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	cp $(ORFS_RESULTS)/1_synth.odb $@

$(eval $(call layout_stage,2_1_floorplan,$(FLOW_DIR)/1_synth.odb flow/outline.tcl flow/pins.tcl flow/scan_swap.tcl,,$(ORFS_REPORTS)/2_outline.txt))
$(eval $(call layout_stage,2_2_floorplan_macro,$(FLOW_DIR)/2_1_floorplan.odb flow/macros.tcl))
$(eval $(call layout_stage,2_3_floorplan_tapcell,$(FLOW_DIR)/2_2_floorplan_macro.odb))
$(eval $(call layout_stage,2_4_floorplan_pdn,$(FLOW_DIR)/2_3_floorplan_tapcell.odb flow/pdn.tcl flow/grid_check.tcl,do-2_floorplan do-2_floorplan.sdc))
$(eval $(call layout_stage,3_1_place_gp_skip_io,$(FLOW_DIR)/2_4_floorplan_pdn.odb flow/scan_stitch.tcl,,$(ORFS_RESULTS)/scan_chains.txt))
$(eval $(call layout_stage,3_2_place_iop,$(FLOW_DIR)/3_1_place_gp_skip_io.odb))
$(eval $(call layout_stage,3_3_place_gp,$(FLOW_DIR)/3_2_place_iop.odb))
$(eval $(call layout_stage,3_4_place_resized,$(FLOW_DIR)/3_3_place_gp.odb))
$(eval $(call layout_stage,3_5_place_dp,$(FLOW_DIR)/3_4_place_resized.odb,do-3_place do-3_place.sdc))
$(eval $(call layout_stage,3_6_place_repair_timing,$(FLOW_DIR)/3_5_place_dp.odb flow/place_repair.tcl))

.PHONY: floorplan place
floorplan: 2_4_floorplan_pdn
place: 3_6_place_repair_timing

# Placed timing at the slow corner: after global placement, after repair
# of slew and load with detailed placement, and after setup repair
define placed_timing
$(FLOW_DIR)/stamps/$(1)_timing.sha: $(FLOW_DIR)/$(1).odb flow/placed_timing.tcl $(CONSTRAINTS) FORCE
	$$(content_stamp)

$(FLOW_DIR)/reports/$(1)_timing.txt: $(FLOW_DIR)/stamps/$(1)_timing.sha
	mkdir -p $(FLOW_DIR)/reports
	$$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/placed_timing.tcl RUN_LOG_NAME_STEM=$(1)_timing \
	  TIMING_STAGE=$(1) TIMING_REPORT=$(CURDIR)/$$@.new
	@if grep -E "(WARNING|ERROR) STA-[0-9]+\].*not found" $(ORFS_LOGS)/$(1)_timing.log; then \
	  echo "constraints name objects that the layout lacks"; exit 1; fi
	mv $$@.new $$@
endef

PLACED_STAGES := 3_3_place_gp 3_5_place_dp 3_6_place_repair_timing
$(foreach stage,$(PLACED_STAGES),$(eval $(call placed_timing,$(stage))))

.PHONY: placed-timing
placed-timing: $(foreach stage,$(PLACED_STAGES),$(FLOW_DIR)/reports/$(stage)_timing.txt)
	@for stage in $(PLACED_STAGES); do sed -n '1,7p' $(FLOW_DIR)/reports/$${stage}_timing.txt; done

# Floorplan and scan targets held against the placed design
.PHONY: check-layout
check-layout: $(FLOW_DIR)/3_6_place_repair_timing.odb
	python3 scripts/check_layout.py --def $(FLOW_DIR)/3_6_place_repair_timing.def \
	  --floorplan $(FLOW_DIR)/2_4_floorplan_pdn.def --config flow/config.mk \
	  --chains $(FLOW_DIR)/scan_chains.txt

# Constraints and taps before routing
.PHONY: signoff-early
signoff-early: $(FLOW_DIR)/3_6_place_repair_timing.odb
	signoff run signoff/kenitra_bvh.toml --early $(FLOW_DIR)/3_6_place_repair_timing.def --out build/signoff-early

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_DIR)/orfs $(FLOW_DIR)/stamps $(FLOW_DIR)/reports
	rm -f $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.txt

.PHONY: FORCE
FORCE:
