# ----------------------------------------------------------------------
# Makefile
# Build targets of kenitra_bvh
# ----------------------------------------------------------------------

# ======================================================================
# Speed grade
# ======================================================================

# GRADE empty builds release 1.0 at 943 ps into build/. GRADE=1g2 builds
# the 833 ps speed grade into build/1g2/, with its own flow settings and
# sign-off configuration. The constraints read SPEED_GRADE.
GRADE ?=

ifeq ($(GRADE),)
BUILD_DIR      := build
SIGNOFF_CONFIG := signoff/kenitra_bvh.toml
LAYOUT_CONFIG  := flow/config.mk
LAYOUT_IMAGE   := doc/layout.png
export SPEED_GRADE := 1g0
else
BUILD_DIR      := build/$(GRADE)
SIGNOFF_CONFIG := signoff/kenitra_bvh_$(GRADE).toml
LAYOUT_CONFIG  := flow/config_$(GRADE).mk
LAYOUT_IMAGE   := doc/layout_$(GRADE).png
export SPEED_GRADE := $(GRADE)
endif

# ======================================================================
# Layout derivative
# ======================================================================

# VARIANT=NAME builds a derivative of release 1.0 into build/NAME/, with
# its own flow settings, floorplan script and sign-off configuration.
# VARIANT=compact lays release 1.0's synthesized netlist out in an outline
# of its own. A derivative with settings in variant/NAME.mk may change the
# sources too: its patches apply to a copy, which it synthesizes into its
# own folder, as for an ECO.
VARIANT ?=
SOURCE_DIR           := .
VARIANT_PATCHES      :=
VARIANT_SOURCES      :=
VARIANT_LAYOUT_FILES :=
VARIANT_VIEWS_BASE   := build/handoff
LAYOUT_HIGHLIGHT     :=

# Memory macros that synthesis, the layout and the equivalence jobs read
MACRO_NAMES          := fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64

ifneq ($(VARIANT),)
ifneq ($(GRADE),)
$(error VARIANT '$(VARIANT)' is a derivative of release 1.0; leave GRADE empty)
endif
BUILD_DIR      := build/$(VARIANT)
SIGNOFF_CONFIG := signoff/kenitra_bvh_$(VARIANT).toml
LAYOUT_CONFIG  := flow/config_$(VARIANT).mk
LAYOUT_IMAGE   := doc/layout_$(VARIANT).png
-include variant/$(VARIANT).mk
ifneq ($(VARIANT_PATCHES),)
SOURCE_DIR     := $(BUILD_DIR)/src
endif
endif

# ======================================================================
# Functional ECO
# ======================================================================

# ECO=NAME builds the revision that eco/NAME.mk describes as an ECO on the
# routed database of a grade, or of the derivative that ECO_VARIANT in it
# names. The base layout is made first in its folder; synthesis of the new
# sources, the patch, the ECO stage, sign-off and hand-off go to
# $(BUILD_DIR)/eco_NAME. The new sources are a copy of rtl, tb, tests and
# model in $(BUILD_DIR)/eco_NAME/src with the derivative's patches and then
# eco/NAME/*.patch applied, in name order. ECO_KIND is 'metal' for a change
# that only reconnects spare cells, and empty for one that adds cells.
ECO ?=
ECO_VARIANT :=
ECO_KIND    :=
ECO_CONFIG  :=

ifneq ($(ECO),)
ifeq ($(wildcard eco/$(ECO).mk),)
$(error ECO '$(ECO)' has no settings eco/$(ECO).mk)
endif
include eco/$(ECO).mk
ifneq ($(ECO_VARIANT),$(VARIANT))
$(error ECO '$(ECO)' is made on VARIANT='$(ECO_VARIANT)')
endif
BASE_DIR       := $(BUILD_DIR)
BUILD_DIR      := $(BASE_DIR)/eco_$(ECO)
SOURCE_DIR     := $(BUILD_DIR)/src
ECO_CONFIG     := $(or $(ECO_CONFIG),kenitra_bvh$(if $(GRADE),_$(GRADE))_$(ECO))
SIGNOFF_CONFIG := signoff/$(ECO_CONFIG).toml
LAYOUT_IMAGE   := doc/layout$(patsubst kenitra_bvh%,%,$(ECO_CONFIG)).png
ifeq ($(wildcard $(SIGNOFF_CONFIG)),)
$(error ECO '$(ECO)' has no sign-off configuration $(SIGNOFF_CONFIG))
endif
endif
export BUILD_DIR SOURCE_DIR MACRO_NAMES

ifeq ($(wildcard $(SIGNOFF_CONFIG)),)
$(error speed grade '$(GRADE)' has no sign-off configuration $(SIGNOFF_CONFIG))
endif
ifeq ($(wildcard $(LAYOUT_CONFIG)),)
$(error speed grade '$(GRADE)' has no flow settings $(LAYOUT_CONFIG))
endif

include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

# A stamp holds the hashes of its inputs and is rewritten only when their
# content changes, so a target behind it is redone only then. Two make
# calls can reach one stamp at once (a derivative reads release 1.0's
# netlist), so each writes a file of its own and the compare and rename
# run under a lock on the stamp.
define content_stamp
@mkdir -p $(dir $@)
@sha256sum $(filter-out FORCE,$^) > $@.new.$$$$ && \
  flock $@.lock sh -c 'if cmp -s "$$1" "$$2"; then rm "$$1"; else mv "$$1" "$$2"; fi' stamp $@.new.$$$$ $@
endef

# ======================================================================
# Synthesis
# ======================================================================

# A derivative without sources of its own takes the netlist of release
# 1.0 from its folder
SYNTH_DIR   := $(if $(and $(VARIANT),$(if $(VARIANT_PATCHES),,1)),build,$(BUILD_DIR))/synth
export EQUIV_STAGES := $(SYNTH_DIR)/stages
CONSTRAINTS := $(wildcard constraints/*.sdc)

ifeq ($(SOURCE_DIR),.)
RTL_FILES := rtl/files.f $(shell cat rtl/files.f)
else
RTL_FILES := $(SOURCE_DIR).sha
endif

.PHONY: synth
synth: $(SYNTH_DIR)/kenitra_bvh.v

# The build's parameters from the environment are an input like the files
$(SYNTH_DIR)/parameters.txt: FORCE
	@mkdir -p $(dir $@)
	@echo "SPEED_GRADE=$(SPEED_GRADE)" > $@.new.$$$$ && \
	  flock $@.lock sh -c 'if cmp -s "$$1" "$$2"; then rm "$$1"; else mv "$$1" "$$2"; fi' stamp $@.new.$$$$ $@

$(SYNTH_DIR)/stamp.sha: $(RTL_FILES) $(SYNTH_SCRIPTS) $(CONSTRAINTS) $(SYNTH_DIR)/parameters.txt FORCE
	$(content_stamp)

# A second call that waits on the lock finds the netlist newer than the
# stamp once the first has written it, and leaves it as it is.
$(SYNTH_DIR)/kenitra_bvh.v: $(SYNTH_DIR)/stamp.sha
	flock $(SYNTH_DIR)/synth.lock bash -o pipefail -c 'if test $@ -nt $<; then echo "synth: $@ is up to date"; \
	  else $(SYNTH_CMD) $(SYNTH_DIR) 2>&1 | tee $(SYNTH_DIR)/synth.log; fi'

# Cells by unit, from a run in which every module keeps its borders
.PHONY: synth-units
synth-units: $(SYNTH_DIR)/units/reports/cells_by_unit.txt

$(SYNTH_DIR)/units/reports/cells_by_unit.txt: $(SYNTH_DIR)/stamp.sha
	$(SYNTH_CMD) $(SYNTH_DIR)/units units 2>&1 | tee $(SYNTH_DIR)/units.log
	cat $@

ifneq ($(SOURCE_DIR),.)

# Patched sources of an ECO or a derivative. The copy is made afresh in a
# folder of its own and takes the place of the last one only where its
# content differs, so a run that reads the last one is not disturbed. A
# patch that does not apply without fuzz stops the build.
# Each make call copies into a folder of its own, named by the call's
# process, so that calls side by side never share one.
SOURCE_COPY := $(SOURCE_DIR).new.$(shell echo $$PPID)

ifneq ($(ECO),)
SOURCE_PATCHES := $(VARIANT_PATCHES) $(sort $(wildcard eco/$(ECO)/*.patch))
SOURCE_FOLDERS := rtl tb tests model
SOURCE_NAME    := eco/$(ECO)
else
SOURCE_PATCHES := $(VARIANT_PATCHES)
SOURCE_FOLDERS := $(VARIANT_SOURCES)
SOURCE_NAME    := variant/$(VARIANT)
endif

.PHONY: eco-sources variant-sources
eco-sources variant-sources: $(SOURCE_DIR).sha

$(SOURCE_DIR).sha: $(SOURCE_PATCHES) FORCE
	@test -n "$(SOURCE_PATCHES)" || { echo "eco-sources: $(SOURCE_NAME) holds no patch" >&2; exit 1; }
	rm -rf $(SOURCE_COPY)
	mkdir -p $(SOURCE_COPY)
	cp -r $(SOURCE_FOLDERS) $(SOURCE_COPY)/
	for patch in $(SOURCE_PATCHES); do \
	  echo "eco-sources: $$patch"; \
	  patch -d $(SOURCE_COPY) -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -s -i $(CURDIR)/$$patch \
	    || { echo "eco-sources: $$patch does not apply to release 1.0's sources" >&2; rm -rf $(SOURCE_COPY); exit 1; }; \
	done
	@if find $(SOURCE_COPY) -name '*.rej' -o -name '*.orig' | grep -q .; then \
	  echo "eco-sources: rejected or partial hunks in $(SOURCE_COPY)" >&2; exit 1; fi
	cd $(SOURCE_COPY) && find . -type f | LC_ALL=C sort | xargs sha256sum > $(CURDIR)/$(SOURCE_COPY).sha
	@flock $(SOURCE_DIR).lock sh -c 'if [ -d "$$1" ] && cmp -s "$$3.sha" "$$2"; then rm -rf "$$3" "$$3.sha"; \
	  else rm -rf "$$1" && mv "$$3" "$$1" && mv "$$3.sha" "$$2"; fi' copy $(SOURCE_DIR) $@ $(SOURCE_COPY)

endif

# ======================================================================
# Layout: floorplan, power grid, scan and placement
# ======================================================================

FLOW_DIR     := $(BUILD_DIR)/flow
ORFS_RESULTS := $(FLOW_DIR)/orfs/results/asap7/kenitra_bvh/base
ORFS_LOGS    := $(FLOW_DIR)/orfs/logs/asap7/kenitra_bvh/base
ORFS_REPORTS := $(FLOW_DIR)/orfs/reports/asap7/kenitra_bvh/base
FLOW_CONFIG  := $(sort flow/config.mk $(LAYOUT_CONFIG)) flow/plan.tcl $(if $(VARIANT),$(wildcard flow/*_$(VARIANT).tcl)) \
                $(VARIANT_LAYOUT_FILES)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(LAYOUT_CONFIG) WORK_HOME=$(CURDIR)/$(FLOW_DIR)/orfs FLOW_VARIANT=base \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_THREADS)

# Stage: its database and DEF under $(FLOW_DIR), redone when the content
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

ifeq ($(ECO),)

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

$(eval $(call layout_stage,2_1_floorplan,$(FLOW_DIR)/1_synth.odb flow/outline.tcl flow/pins.tcl flow/pin_order.txt flow/scan_swap.tcl,,$(ORFS_REPORTS)/2_outline.txt))
$(eval $(call layout_stage,2_2_floorplan_macro,$(FLOW_DIR)/2_1_floorplan.odb flow/macros.tcl))
$(eval $(call layout_stage,2_3_floorplan_tapcell,$(FLOW_DIR)/2_2_floorplan_macro.odb))
$(eval $(call layout_stage,2_4_floorplan_pdn,$(FLOW_DIR)/2_3_floorplan_tapcell.odb flow/pdn.tcl flow/grid_check.tcl,do-2_floorplan do-2_floorplan.sdc))
$(eval $(call layout_stage,3_1_place_gp_skip_io,$(FLOW_DIR)/2_4_floorplan_pdn.odb flow/scan_stitch.tcl,,$(ORFS_RESULTS)/scan_chains.txt))
$(eval $(call layout_stage,3_2_place_iop,$(FLOW_DIR)/3_1_place_gp_skip_io.odb))
$(eval $(call layout_stage,3_3_place_gp,$(FLOW_DIR)/3_2_place_iop.odb))
$(eval $(call layout_stage,3_4_place_resized,$(FLOW_DIR)/3_3_place_gp.odb))
$(eval $(call layout_stage,3_5_place_dp,$(FLOW_DIR)/3_4_place_resized.odb,do-3_place do-3_place.sdc))
$(eval $(call layout_stage,3_6_place_repair_timing,$(FLOW_DIR)/3_5_place_dp.odb flow/place_repair.tcl))

endif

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

# Floorplan and scan targets held against the placed design. An ECO
# revision's placed design is its grade's.
PLACED_DIR := $(if $(ECO),$(BASE_DIR)/flow,$(FLOW_DIR))

.PHONY: check-layout
check-layout: $(PLACED_DIR)/3_6_place_repair_timing.odb
	python3 scripts/check_layout.py --def $(PLACED_DIR)/3_6_place_repair_timing.def \
	  --floorplan $(PLACED_DIR)/2_1_floorplan.def --config $(LAYOUT_CONFIG) \
	  --chains $(PLACED_DIR)/scan_chains.txt

# The same checks on the routed layout, wires included
.PHONY: check-layout-final
check-layout-final: $(FLOW_DIR)/6_final.odb
	python3 scripts/check_layout.py --def $(FINAL_DIR)/kenitra_bvh.def \
	  --floorplan $(PLACED_DIR)/2_1_floorplan.def --config $(LAYOUT_CONFIG) \
	  --chains $(FLOW_DIR)/scan_chains.txt $(if $(filter metal,$(ECO_KIND)),--used-spares $(ECO_USED_SPARES))

# Placed pins against the pin order file. The routed layout's pins are
# also held against the abstract, so the hand-off views come first.
.PHONY: check-pins check-pins-final
check-pins: $(FLOW_DIR)/3_6_place_repair_timing.odb
	python3 scripts/check_pins.py --def $(FLOW_DIR)/3_6_place_repair_timing.def --order flow/pin_order.txt

check-pins-final: $(FLOW_DIR)/6_final.odb
	python3 scripts/check_pins.py --def $(FINAL_DIR)/kenitra_bvh.def --order flow/pin_order.txt \
	  --lef $(HANDOFF_DIR)/kenitra_bvh.lef

# Constraints and taps before routing
.PHONY: signoff-early
signoff-early: $(FLOW_DIR)/3_6_place_repair_timing.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_6_place_repair_timing.def --out $(BUILD_DIR)/signoff-early

# ======================================================================
# Layout: clock tree, routing and final views
# ======================================================================

FINAL_DIR   := $(FLOW_DIR)/final
CTS_SCRIPTS := flow/cts_prepare.tcl flow/cts_finish.tcl flow/port_clock.tcl flow/repair.sdc

ifeq ($(ECO),)

# The stock clock tree step reads the placement from before setup repair,
# so the repaired database is put in its place first.
$(FLOW_DIR)/stamps/4_1_cts.sha: $(FLOW_DIR)/3_6_place_repair_timing.odb $(CTS_SCRIPTS) $(CONSTRAINTS) $(FLOW_CONFIG) FORCE
	$(content_stamp)

$(FLOW_DIR)/4_1_cts.odb: $(FLOW_DIR)/stamps/4_1_cts.sha
	cp $(FLOW_DIR)/3_6_place_repair_timing.odb $(ORFS_RESULTS)/3_place.odb
	$(ORFS) do-4_1_cts do-4_cts
	cp $(ORFS_RESULTS)/4_1_cts.odb $(ORFS_RESULTS)/4_cts.sdc $(FLOW_DIR)/
	$(ORFS) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=4_1_cts_def \
	  ODB_FILE=$(CURDIR)/$(FLOW_DIR)/4_1_cts.odb DEF_FILE=$(CURDIR)/$(FLOW_DIR)/4_1_cts.def

.PHONY: 4_1_cts cts
4_1_cts: $(FLOW_DIR)/4_1_cts.odb
cts: 4_1_cts

$(eval $(call layout_stage,5_1_grt,$(FLOW_DIR)/4_1_cts.odb flow/route_prepare.tcl))
$(eval $(call layout_stage,5_2_route,$(FLOW_DIR)/5_1_grt.odb flow/route_hold.tcl))
$(eval $(call layout_stage,5_3_fillcell,$(FLOW_DIR)/5_2_route.odb,do-5_route do-5_route.sdc))

# Fill, the final report with extracted timing, and the GDS merge. The
# DEF for sign-off is the one that the final report writes.
$(FLOW_DIR)/stamps/6_final.sha: $(FLOW_DIR)/5_3_fillcell.odb flow/final_prepare.tcl flow/final_timing.tcl \
                                scripts/gds_dates.py $(FLOW_CONFIG) FORCE
	$(content_stamp)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/stamps/6_final.sha
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds
	python3 scripts/gds_dates.py $(ORFS_RESULTS)/6_final.gds $(ORFS_RESULTS)/6_final.gds
	mkdir -p $(FINAL_DIR)
	cp $(ORFS_RESULTS)/6_final.def $(ORFS_RESULTS)/6_final.v $(ORFS_RESULTS)/6_final.gds \
	  $(ORFS_RESULTS)/6_final.sdc $(ORFS_REPORTS)/final_timing.txt $(FLOW_DIR)/
	cp $(ORFS_RESULTS)/6_final.def $(FINAL_DIR)/kenitra_bvh.def
	cp $(ORFS_RESULTS)/6_final.gds $(FINAL_DIR)/kenitra_bvh.gds
	cp $(ORFS_RESULTS)/6_final.v $(FINAL_DIR)/kenitra_bvh.v
	cp $(ORFS_RESULTS)/6_final.odb $@

.PHONY: grt route
grt: 5_1_grt
route: 5_3_fillcell

else

# ======================================================================
# ECO stage on the grade's routed database
# ======================================================================

BASE_FLOW    := $(BASE_DIR)/flow
ECO_RESULTS  := $(FLOW_DIR)/orfs/results/asap7/kenitra_bvh/eco
ECO_LOGS     := $(FLOW_DIR)/orfs/logs/asap7/kenitra_bvh/eco
ECO_REPORTS  := $(FLOW_DIR)/orfs/reports/asap7/kenitra_bvh/eco
ECO_PATCH    := $(FLOW_DIR)/patch/patch.tcl
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(LAYOUT_CONFIG) WORK_HOME=$(CURDIR)/$(FLOW_DIR)/orfs FLOW_VARIANT=eco \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_THREADS)

# The grade's own layout, built or found up to date in its folder
.PHONY: eco-base
eco-base:
	$(MAKE) --no-print-directory GRADE=$(GRADE) VARIANT=$(VARIANT) ECO= final

$(BASE_FLOW)/6_final.odb $(BASE_DIR)/synth/kenitra_bvh.v: eco-base

ECO_LEF_DIR  := $(FLOW_HOME)/platforms/asap7/lef
ECO_LIB_DIR  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LEFS     := $(wildcard $(ECO_LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef) \
                $(wildcard $(ECO_LEF_DIR)/asap7sc7p5t_DF*.lef) \
                $(foreach macro,$(MACRO_NAMES),$(ECO_LEF_DIR)/$(macro).lef)
ECO_LIBS     := $(foreach vt,RVT LVT SLVT,$(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))

ifneq ($(ECO_KIND),metal)

# Patch from the released and the new netlist onto the routed database

$(FLOW_DIR)/stamps/eco_patch.sha: $(BASE_DIR)/synth/kenitra_bvh.v $(SYNTH_DIR)/kenitra_bvh.v \
                                  $(BASE_FLOW)/6_final.odb scripts/eco_patch.py FORCE
	$(content_stamp)

$(ECO_PATCH): $(FLOW_DIR)/stamps/eco_patch.sha
	mkdir -p $(dir $@)
	ODB_FILE=$(abspath $(BASE_FLOW)/6_final.odb) VERILOG_FILE=$(abspath $(dir $@))/layout.v \
	  $(LAYOUT_EXE) -no_init -no_splash -exit $(FLOW_HOME)/scripts/write_verilog.tcl > $(dir $@)/layout.log 2>&1
	python3 scripts/eco_patch.py --before $(BASE_DIR)/synth/kenitra_bvh.v --after $(SYNTH_DIR)/kenitra_bvh.v \
	  --layout $(dir $@)/layout.v $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(ECO_LIBS)) \
	  --tcl $@.new --report $(dir $@)/patch.txt
	mv $@.new $@

.PHONY: eco-patch
eco-patch: $(ECO_PATCH)

# The ECO stage starts from the grade's final database and ends where the
# flow's final steps take over: fill, final report and GDS
$(FLOW_DIR)/stamps/eco.sha: $(ECO_PATCH) $(BASE_FLOW)/6_final.odb flow/eco.tcl flow/route_prepare.tcl \
                            flow/final_prepare.tcl flow/final_timing.tcl scripts/gds_dates.py $(FLOW_CONFIG) \
                            eco/$(ECO).mk FORCE
	$(content_stamp)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/stamps/eco.sha
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(FLOW_DIR)/reports
	cp $(BASE_FLOW)/6_final.odb $(ECO_RESULTS)/eco_base.odb
	cp $(BASE_FLOW)/6_final.sdc $(ECO_RESULTS)/eco_base.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco \
	  ECO_PATCH=$(abspath $(ECO_PATCH)) ECO_REPORT_DIR=$(abspath $(FLOW_DIR))/reports \
	  ECO_SCAN_CHAINS=$(abspath $(BASE_FLOW))/scan_chains.txt \
	  ECO_SCAN_CHAINS_OUT=$(abspath $(FLOW_DIR))/scan_chains.txt
	$(ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ECO_ORFS) do-gds
	python3 scripts/gds_dates.py $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds
	mkdir -p $(FINAL_DIR)
	cp $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.gds \
	  $(ECO_RESULTS)/6_final.sdc $(ECO_REPORTS)/final_timing.txt $(FLOW_DIR)/
	cp $(ECO_RESULTS)/6_final.def $(FINAL_DIR)/kenitra_bvh.def
	cp $(ECO_RESULTS)/6_final.gds $(FINAL_DIR)/kenitra_bvh.gds
	cp $(ECO_RESULTS)/6_final.v $(FINAL_DIR)/kenitra_bvh.v
	cp $(ECO_RESULTS)/6_final.odb $@

else

# ======================================================================
# Metal-only ECO on the base's routed database
# ======================================================================

# Patch from the base's and the revision's netlist onto the base's spare
# cells and revision ties. The spare mix is read from the flow settings.
ECO_USED_SPARES := $(FLOW_DIR)/patch/used_spares.txt

$(FLOW_DIR)/stamps/eco_patch.sha: $(BASE_DIR)/synth/kenitra_bvh.v $(SYNTH_DIR)/kenitra_bvh.v \
                                  $(BASE_FLOW)/6_final.odb scripts/spare_patch.py scripts/eco_patch.py $(FLOW_CONFIG) FORCE
	$(content_stamp)

$(ECO_PATCH): $(FLOW_DIR)/stamps/eco_patch.sha
	mkdir -p $(dir $@)
	ODB_FILE=$(abspath $(BASE_FLOW)/6_final.odb) VERILOG_FILE=$(abspath $(dir $@))/layout.v \
	  $(LAYOUT_EXE) -no_init -no_splash -exit $(FLOW_HOME)/scripts/write_verilog.tcl > $(dir $@)/layout.log 2>&1
	mix=$$($(ORFS) print-SPARE_MIX | sed -n 's/^SPARE_MIX: *//p'); \
	test -n "$$mix" || { echo "eco-patch: the flow settings give no SPARE_MIX" >&2; exit 1; }; \
	python3 scripts/spare_patch.py --before $(BASE_DIR)/synth/kenitra_bvh.v --after $(SYNTH_DIR)/kenitra_bvh.v \
	  --layout $(dir $@)/layout.v --def $(BASE_FLOW)/final/kenitra_bvh.def \
	  $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(ECO_LIBS)) --mix "$$mix" \
	  --map '$(SPARE_MAP_CMD)' --map-lib-flag='$(SPARE_MAP_LIB_FLAG)' --work $(dir $@)/map \
	  --tcl $@.new --used $(ECO_USED_SPARES) --report $(dir $@)/patch.txt
	mv $@.new $@

.PHONY: eco-patch
eco-patch: $(ECO_PATCH)

# The stage writes the fill stage's database of its own flow variant, and
# the flow's final report and GDS merge follow
$(FLOW_DIR)/stamps/eco.sha: $(ECO_PATCH) $(BASE_FLOW)/6_final.odb flow/eco_metal.tcl flow/route_prepare.tcl \
                            flow/final_prepare.tcl flow/final_timing.tcl scripts/gds_dates.py $(FLOW_CONFIG) \
                            eco/$(ECO).mk FORCE
	$(content_stamp)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/stamps/eco.sha
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(FLOW_DIR)/reports
	cp $(BASE_FLOW)/6_final.odb $(ECO_RESULTS)/eco_base.odb
	cp $(BASE_FLOW)/6_final.sdc $(ECO_RESULTS)/eco_base.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_metal.tcl RUN_LOG_NAME_STEM=6_eco_metal \
	  ECO_PATCH=$(abspath $(ECO_PATCH)) ECO_REPORT_DIR=$(abspath $(FLOW_DIR))/reports \
	  ECO_ROUTING_LAYERS=$(ECO_ROUTING_LAYERS)
	$(ECO_ORFS) do-6_final.sdc do-6_report
	$(ECO_ORFS) do-gds
	python3 scripts/gds_dates.py $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds
	cp $(BASE_FLOW)/scan_chains.txt $(FLOW_DIR)/scan_chains.txt
	mkdir -p $(FINAL_DIR)
	cp $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.gds \
	  $(ECO_RESULTS)/6_final.sdc $(ECO_REPORTS)/final_timing.txt $(FLOW_DIR)/
	cp $(ECO_RESULTS)/6_final.def $(FINAL_DIR)/kenitra_bvh.def
	cp $(ECO_RESULTS)/6_final.gds $(FINAL_DIR)/kenitra_bvh.gds
	cp $(ECO_RESULTS)/6_final.v $(FINAL_DIR)/kenitra_bvh.v
	cp $(ECO_RESULTS)/6_final.odb $@

# Wires, vias and cells of the revision against the base, by layer
.PHONY: metal-diff
metal-diff: $(FLOW_DIR)/6_final.odb scripts/metal_diff.py
	mkdir -p $(CHECKS_DIR)
	python3 scripts/metal_diff.py --base $(BASE_FLOW)/final/kenitra_bvh.def --revision $(FINAL_DIR)/kenitra_bvh.def \
	  --patch $(ECO_PATCH) --report $(CHECKS_DIR)/metal_diff.txt

endif

# Timing models and mode constraints against those of the released layout
.PHONY: compare-views
compare-views:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/compare_views.py $(BASE_DIR)/handoff $(BUILD_DIR)/handoff --report $(CHECKS_DIR)/compare_views.txt

# Picture of the patch's cells over the part of the block that holds them.
# A metal revision's shows the spares used and left, the moved tie pair,
# the endpoint and the wires of the nets that it routed again.
PATCH_IMAGE := doc/layout$(patsubst kenitra_bvh%,%,$(ECO_CONFIG))_patch.png
ifeq ($(ECO_KIND),metal)
PATCH_AREA   ?= 106 0 136 34
PATCH_SCALE  ?= 30
PATCH_EXTRAS := --spares 'spare_*' --used $(ECO_USED_SPARES) --nets $(CHECKS_DIR)/metal_diff.txt \
                --mark 'u_regs.g_revision?0?.u_revision.u_*' --mark 'u_regs.job_done_flag$$_DFFE_PP_'
else
PATCH_AREA   ?= 120 0 272.16 181.44
PATCH_SCALE  ?= 4
PATCH_EXTRAS :=
endif

.PHONY: patch-image
patch-image: $(FLOW_DIR)/6_final.odb scripts/patch_picture.py $(if $(filter metal,$(ECO_KIND)),metal-diff)
	python3 scripts/patch_picture.py --start $(BASE_FLOW)/6_final.def --final $(FINAL_DIR)/kenitra_bvh.def \
	  $(addprefix --lef ,$(ECO_LEFS)) --area $(PATCH_AREA) --scale $(PATCH_SCALE) $(PATCH_EXTRAS) --out $(PATCH_IMAGE)

# Worst paths of the block and through the patch's cells, with the
# sign-off's extraction: setup at SS in func and mbist, hold at FF in
# every mode
# ECO_PATHS_SIDE=base times the base's layout, with an extraction of the
# base by its own sign-off configuration, to the endpoints that a metal
# revision's patch names
ECO_PATHS_SIDE    ?= revision
ECO_PATHS_DIR     := $(CHECKS_DIR)/eco_paths$(if $(filter base,$(ECO_PATHS_SIDE)),_base)
ECO_PATHS_RUNS    := func_slow mbist_slow func_fast shift_fast mbist_fast
ECO_PATHS_FLOW     = $(if $(filter base,$(ECO_PATHS_SIDE)),$(BASE_FLOW),$(FLOW_DIR))
ECO_PATHS_SIGNOFF  = $(if $(filter base,$(ECO_PATHS_SIDE)),$(ECO_BASE_SPEF_DIR),$(SIGNOFF_DIR))

# The base's extraction has a folder of its own, because the base's whole
# sign-off is no part of a revision's build and sign-off empties the
# folder that it writes. The paths always read it from there, so they never
# rest on a whole sign-off of the base that is older than its database.
ECO_BASE_CONFIG   := signoff/kenitra_bvh$(if $(GRADE),_$(GRADE))$(if $(VARIANT),_$(VARIANT)).toml
ECO_BASE_SPEF_DIR := $(BASE_DIR)/signoff-parasitics
ECO_BASE_SPEF     := $(ECO_BASE_SPEF_DIR)/parasitics/SS.spef $(ECO_BASE_SPEF_DIR)/parasitics/FF.spef

$(ECO_BASE_SPEF) &: $(BASE_FLOW)/6_final.odb
	signoff run $(ECO_BASE_CONFIG) --only parasitics --out $(ECO_BASE_SPEF_DIR) \
	  || { rm -rf $(ECO_BASE_SPEF_DIR)/parasitics; exit 1; }
	@for spef in $(ECO_BASE_SPEF); do \
	  test -s $$spef || { echo "eco-paths: the base's extraction wrote no $$spef"; exit 1; }; \
	done

.PHONY: eco-paths
eco-paths: $(FLOW_DIR)/6_final.odb flow/eco_paths.tcl $(CONSTRAINTS) $(if $(filter base,$(ECO_PATHS_SIDE)),$(ECO_BASE_SPEF))
	mkdir -p $(ECO_PATHS_DIR)
	rm -f $(ECO_PATHS_DIR)/*.log $(ECO_PATHS_DIR)/*.txt
	status=0; \
	for run in $(ECO_PATHS_RUNS); do \
	  mode=$${run%_*}; corner=$${run#*_}; \
	  spef=$(abspath $(ECO_PATHS_SIGNOFF))/parasitics/$$(test $$corner = slow && echo SS || echo FF).spef; \
	  $(ECO_ORFS) run WORK_HOME=$(abspath $(ECO_PATHS_DIR))/orfs RUN_SCRIPT=$(CURDIR)/flow/eco_paths.tcl \
	    RUN_LOG_NAME_STEM=$$run LOG_DIR=$(abspath $(ECO_PATHS_DIR)) ECO_PATHS_SIDE=$(ECO_PATHS_SIDE) \
	    ECO_PATHS_DB=$(abspath $(ECO_PATHS_FLOW)/6_final.odb) ECO_PATHS_SPEF=$$spef \
	    ECO_PATHS_MODE=$$mode ECO_PATHS_CORNER=$$corner ECO_PATHS_PATCH=$(abspath $(ECO_PATCH)) \
	    ECO_PATHS_ECO_REPORT=$(abspath $(FLOW_DIR))/reports/eco_report.txt \
	    ECO_PATHS_DIR=$(abspath $(ECO_PATHS_DIR)) || status=1; \
	done; \
	echo; grep -h -E '^eco paths: ' $(ECO_PATHS_RUNS:%=$(ECO_PATHS_DIR)/%.log); \
	exit $$status

endif

.PHONY: final
final: $(FLOW_DIR)/6_final.odb

# The spare-cell base's netlist against the power-recovery derivative's
# RTL, which differs in the revision field alone
.PHONY: equiv-lp
equiv-lp: $(SYNTH_DIR)/kenitra_bvh.v
	$(MAKE) --no-print-directory VARIANT=lp variant-sources
	$(MAKE) --no-print-directory -f tools/tools.mk equiv EQUIV_NETLIST=$(SYNTH_DIR)/kenitra_bvh.v \
	  SOURCE_DIR=build/lp/src EQUIV_STAGES=$(SYNTH_DIR)/stages EQUIV_DIR=$(CHECKS_DIR)/equiv-lp

# A derivative's timing models and mode constraints against those it derives from
ifeq ($(ECO),)
ifneq ($(VARIANT),)
.PHONY: compare-views
compare-views:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/compare_views.py $(VARIANT_VIEWS_BASE) $(BUILD_DIR)/handoff --report $(CHECKS_DIR)/compare_views.txt
endif
endif

# Picture of the routed block for the documents
.PHONY: layout-image
layout-image: $(FLOW_DIR)/6_final.odb
	QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_EXE=openroad RUN_SCRIPT=$(CURDIR)/flow/layout_image.tcl \
	  RUN_LOG_NAME_STEM=layout_image IMAGE_DEF=$(CURDIR)/$(FINAL_DIR)/kenitra_bvh.def \
	  IMAGE_FILE=$(CURDIR)/$(LAYOUT_IMAGE) IMAGE_WIDTH=800 IMAGE_HIGHLIGHT='$(LAYOUT_HIGHLIGHT)'

# Congestion map of global routing on the clock tree database, from the
# placement that the flow's global routing starts from
CONGESTION_IMAGE := doc/congestion$(if $(VARIANT),_$(VARIANT)).png

.PHONY: congestion-image
congestion-image: $(FLOW_DIR)/4_1_cts.odb flow/congestion_image.tcl flow/route_prepare.tcl
	QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_EXE=openroad RUN_SCRIPT=$(CURDIR)/flow/congestion_image.tcl \
	  RUN_LOG_NAME_STEM=congestion_image IMAGE_DEF=$(CURDIR)/$(FLOW_DIR)/4_1_cts.def \
	  IMAGE_FILE=$(CURDIR)/$(CONGESTION_IMAGE) IMAGE_WIDTH=800
	mkdir -p $(CHECKS_DIR)
	mv $(basename $(CONGESTION_IMAGE)).csv $(CHECKS_DIR)/congestion.csv

# Hold slack at FF of each endpoint under 30 ps on the flow's final
# extraction and on the sign-off's, in func and shift. The sign-off may
# read no endpoint lower than the flow by more than the room between the
# routed repair's margin and the hold target.
HOLD_SPREAD_DIR    := $(CHECKS_DIR)/hold_spread
HOLD_SPREAD_MODES  := func shift
HOLD_SPREAD_TARGET ?= 10

.PHONY: hold-spread
hold-spread: $(FLOW_DIR)/6_final.odb flow/hold_spread.tcl scripts/hold_spread.py $(CONSTRAINTS)
	mkdir -p $(HOLD_SPREAD_DIR)
	rm -f $(HOLD_SPREAD_DIR)/*.tsv $(HOLD_SPREAD_DIR)/*.log
	for mode in $(HOLD_SPREAD_MODES); do \
	  for side in flow signoff; do \
	    spef=$$(test $$side = flow && echo $(abspath $(ORFS_RESULTS))/6_final.spef || echo $(abspath $(SIGNOFF_DIR))/parasitics/FF.spef); \
	    $(ORFS) run WORK_HOME=$(abspath $(HOLD_SPREAD_DIR))/orfs RUN_SCRIPT=$(CURDIR)/flow/hold_spread.tcl \
	      RUN_LOG_NAME_STEM=$${mode}_$$side LOG_DIR=$(abspath $(HOLD_SPREAD_DIR)) \
	      SPREAD_DB=$(abspath $(FLOW_DIR)/6_final.odb) SPREAD_SPEF=$$spef SPREAD_MODE=$$mode SPREAD_LIMIT=30 \
	      SPREAD_OUT=$(abspath $(HOLD_SPREAD_DIR))/$${mode}_$$side.tsv || exit 1; \
	  done; \
	done
	margin=$$($(ORFS) print-ROUTE_HOLD_MARGIN | sed -n 's/^ROUTE_HOLD_MARGIN: *//p'); \
	test -n "$$margin" || { echo "hold-spread: the flow settings give no ROUTE_HOLD_MARGIN" >&2; exit 1; }; \
	python3 scripts/hold_spread.py $(foreach mode,$(HOLD_SPREAD_MODES),--pair $(mode) \
	  $(HOLD_SPREAD_DIR)/$(mode)_flow.tsv $(HOLD_SPREAD_DIR)/$(mode)_signoff.tsv) \
	  --margin $$margin --target $(HOLD_SPREAD_TARGET) --report $(HOLD_SPREAD_DIR)/hold_spread.txt

# Workload power by unit, clock network and cell class, from the whole
# sign-off's power figures and the routed netlist. POWER_SOURCE names the
# run in the report's header.
POWER_SOURCE ?= $(SIGNOFF_DIR)

.PHONY: power-breakdown
power-breakdown: $(FLOW_DIR)/6_final.odb scripts/power_breakdown.py
	mkdir -p $(CHECKS_DIR)
	python3 scripts/power_breakdown.py --signoff $(SIGNOFF_DIR) --netlist $(FINAL_DIR)/kenitra_bvh.v \
	  --out $(CHECKS_DIR)/power_breakdown.rst --json $(CHECKS_DIR)/power_breakdown.json --source "$(POWER_SOURCE)"

# Hand-off views of the routed block for integration: GDS, abstract LEF,
# a timing model at each corner for every mode, netlists with and without
# physical cells, sign-off's extracted parasitics at each corner,
# each mode's constraints with every figure resolved, the pin list, the
# memory test map and the scan order. HANDOFF_FLOW and HANDOFF_SPEF_DIR
# name the layout and the extraction that the models, abstract, netlists
# and constraints are written from.
HANDOFF_DIR      := $(BUILD_DIR)/handoff
HANDOFF_FLOW     ?= $(FLOW_DIR)
HANDOFF_SPEF_DIR ?= $(BUILD_DIR)/signoff-full/parasitics
HANDOFF_VIEWS    := slow fast layout func shift mbist
HANDOFF_SCAN     := $(HANDOFF_DIR)/kenitra_bvh_scan_chains.txt
HANDOFF_FILES    := kenitra_bvh.gds kenitra_bvh.lef kenitra_bvh.v kenitra_bvh_logic.v \
                    kenitra_bvh_slow.lib kenitra_bvh_fast.lib kenitra_bvh_SS.spef kenitra_bvh_FF.spef \
                    kenitra_bvh_func.sdc kenitra_bvh_shift.sdc kenitra_bvh_mbist.sdc

# Sign-off's corner of each flow corner
handoff_spef = $(HANDOFF_SPEF_DIR)/$(if $(filter fast%,$(1)),FF,SS).spef

.PHONY: handoff
handoff: $(addprefix $(HANDOFF_DIR)/views/,$(HANDOFF_VIEWS)) $(HANDOFF_DIR)/abstract.pass $(HANDOFF_DIR)/kenitra_bvh.gds \
         $(HANDOFF_DIR)/kenitra_bvh_SS.spef $(HANDOFF_DIR)/kenitra_bvh_FF.spef handoff-scan handoff-pins handoff-bist
	@for file in $(HANDOFF_FILES); do \
	  test -s $(HANDOFF_DIR)/$$file || { echo "handoff: $$file is missing or empty" >&2; exit 1; }; done
	@ls -l $(HANDOFF_DIR)/kenitra_bvh*

# Committed copies of the hand-off views, which the sign-off compares
# with fresh ones ([[rebuilt]]); generated here and committed with a note
COMMITTED_VIEWS     := kenitra_bvh.lef kenitra_bvh_slow.lib kenitra_bvh_fast.lib kenitra_bvh_func.sdc \
                       kenitra_bvh_shift.sdc kenitra_bvh_mbist.sdc kenitra_bvh_pins.txt kenitra_bvh_bist_map.txt \
                       kenitra_bvh_scan_chains.txt
COMMITTED_VIEWS_DIR ?=

.PHONY: views-update
views-update: handoff
	@test -n "$(COMMITTED_VIEWS_DIR)" || { echo "views-update: this build keeps no committed views" >&2; exit 1; }
	mkdir -p $(COMMITTED_VIEWS_DIR)
	cp $(addprefix $(HANDOFF_DIR)/,$(COMMITTED_VIEWS)) $(COMMITTED_VIEWS_DIR)/

# Abstract pins where the routed DEF has them, signal layers obstructed
$(HANDOFF_DIR)/abstract.pass: $(HANDOFF_DIR)/views/layout scripts/check_abstract.py
	rm -f $@
	python3 scripts/check_abstract.py --def $(HANDOFF_FLOW)/final/kenitra_bvh.def --lef $(HANDOFF_DIR)/kenitra_bvh.lef
	touch $@

$(HANDOFF_DIR)/kenitra_bvh.gds: $(HANDOFF_FLOW)/6_final.odb
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_FLOW)/final/kenitra_bvh.gds $@

$(HANDOFF_DIR)/kenitra_bvh_%.spef: $(HANDOFF_SPEF_DIR)/%.spef $(HANDOFF_DIR)/stamp.sha
	cp $< $@

# The flow extracts nothing for hand-off: without sign-off's files the
# views stop here.
$(HANDOFF_SPEF_DIR)/%.spef:
	@echo "handoff: $@ is missing; sign-off's extraction writes it" >&2; exit 1

# Scan chain order traced through the final database from each scan_in
# port to its scan_out port, and held to the order written at stitching.
# The scan shift simulation reads this same file.
.PHONY: handoff-scan
handoff-scan: $(HANDOFF_SCAN)

$(HANDOFF_SCAN): $(FLOW_DIR)/6_final.odb scripts/scan_trace.tcl scripts/scan_compare.py scripts/scan_shift.py
	mkdir -p $(HANDOFF_DIR)/logs
	SCAN_DB=$(abspath $(FLOW_DIR)/6_final.odb) SCAN_ORDER=$(abspath $@).new \
	  $(LAYOUT_EXE) -no_init -no_splash -exit scripts/scan_trace.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/scan_trace.log
	python3 scripts/scan_compare.py $@.new $(FLOW_DIR)/scan_chains.txt
	mv $@.new $@

# An extraction older than the final database belongs to an earlier layout
HANDOFF_SPEFS := $(HANDOFF_SPEF_DIR)/SS.spef $(HANDOFF_SPEF_DIR)/FF.spef

$(HANDOFF_DIR)/stamp.sha: $(HANDOFF_FLOW)/6_final.odb $(HANDOFF_SPEFS) \
                          flow/handoff.tcl flow/handoff.sdc $(CONSTRAINTS) FORCE
	@for spef in $(HANDOFF_SPEFS); do test $$spef -nt $(HANDOFF_FLOW)/6_final.odb || \
	  { echo "handoff: $$spef is older than $(HANDOFF_FLOW)/6_final.odb" >&2; exit 1; }; done
	$(content_stamp)

# One session for each corner or mode, with its working folders kept
# under the hand-off folder. The views leave out the writer's version
# line, so that they compare with committed copies across tool builds.
$(HANDOFF_DIR)/views/%: $(HANDOFF_DIR)/stamp.sha
	mkdir -p $(HANDOFF_DIR)/views $(HANDOFF_DIR)/logs
	$(ORFS) run WORK_HOME=$(abspath $(HANDOFF_DIR))/orfs RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl \
	  RUN_LOG_NAME_STEM=handoff_$* LOG_DIR=$(abspath $(HANDOFF_DIR))/logs \
	  HANDOFF_VIEW=$* HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_DB=$(abspath $(HANDOFF_FLOW)/6_final.odb) \
	  HANDOFF_SPEF=$(abspath $(call handoff_spef,$*))
	for file in $(HANDOFF_DIR)/kenitra_bvh_$*.lib $(HANDOFF_DIR)/kenitra_bvh_$*.sdc $(if $(filter layout,$*),$(HANDOFF_DIR)/kenitra_bvh.lef); do \
	  if test -f $$file; then sed -i -e '1{/^\(#\|\/\*\) generated-by: /d}' $$file; fi; done
	touch $@

# Each corner's model timed in a top of one instance with the budgets of
# every mode, against the flat block with the same corner's parasitics.
# A check fails on a port with paths on one side only, or whose model
# slack leaves the bounds that its report states.
HANDOFF_CHECK_DIR := $(HANDOFF_DIR)/check
HANDOFF_CHECKS    := $(foreach corner,slow fast,$(foreach mode,func shift mbist,$(corner)_$(mode)))

.PHONY: handoff-check
handoff-check: $(HANDOFF_CHECKS:%=$(HANDOFF_CHECK_DIR)/%.pass)
	@for check in $(HANDOFF_CHECKS); do sed -n '1,2p;/port checks on paths/,$$p' $(HANDOFF_CHECK_DIR)/$$check.txt; echo; done

$(HANDOFF_CHECK_DIR)/%.pass: $(addprefix $(HANDOFF_DIR)/views/,slow fast layout) flow/model_check.tcl $(CONSTRAINTS)
	mkdir -p $(HANDOFF_CHECK_DIR)
	rm -f $@
	for side in block model; do \
	  $(ORFS) run WORK_HOME=$(abspath $(HANDOFF_DIR))/orfs RUN_SCRIPT=$(CURDIR)/flow/model_check.tcl \
	    RUN_LOG_NAME_STEM=$*_$$side LOG_DIR=$(abspath $(HANDOFF_CHECK_DIR)) CHECK_SIDE=$$side \
	    CHECK_CORNER=$(word 1,$(subst _, ,$*)) CHECK_MODE=$(word 2,$(subst _, ,$*)) \
	    CHECK_DIR=$(abspath $(HANDOFF_CHECK_DIR)) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
	    HANDOFF_DB=$(abspath $(HANDOFF_FLOW)/6_final.odb) \
	    HANDOFF_SPEF=$(abspath $(call handoff_spef,$*)) || exit 1; \
	done
	touch $@

# Placed pin list of the routed block, written only when the pins pass
# the order check
.PHONY: handoff-pins
handoff-pins: $(FLOW_DIR)/6_final.odb
	python3 scripts/check_pins.py --def $(FINAL_DIR)/kenitra_bvh.def --order flow/pin_order.txt \
	  --list $(HANDOFF_DIR)/kenitra_bvh_pins.txt

# Macro to memory test controller map, traced through the final netlist
# and placed from the final DEF, and its check against the documents'
# table. The cell functions come from the kit's typical Liberty.
BIST_MAP       ?= $(HANDOFF_DIR)/kenitra_bvh_bist_map.txt
BIST_EXPECTED  ?= tests/cases/bist_map.txt
BIST_NETLIST   ?= $(FINAL_DIR)/kenitra_bvh.v
BIST_DEF       ?= $(FINAL_DIR)/kenitra_bvh.def
BIST_KIT_CELLS := $(MACRO_NAMES)
BIST_LIB_DIR   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
BIST_LIBS      := $(wildcard $(BIST_LIB_DIR)/asap7sc7p5t_*_RVT_TT_*.lib*) $(BIST_KIT_CELLS:%=$(BIST_LIB_DIR)/%.lib)
BIST_ARGS       = --netlist $(BIST_NETLIST) --def $(BIST_DEF) \
                  $(addprefix --liberty ,$(BIST_LIBS)) $(addprefix --kit-cell ,$(BIST_KIT_CELLS))

.PHONY: handoff-bist check-bist-map
handoff-bist: $(FLOW_DIR)/6_final.odb
	mkdir -p $(dir $(BIST_MAP))
	python3 scripts/bist_map.py write $(BIST_ARGS) --map $(BIST_MAP)

check-bist-map: handoff-bist
	python3 scripts/bist_map.py check $(BIST_ARGS) --map $(BIST_MAP) --expected $(BIST_EXPECTED)

# Slice 0 of the node staging FIFO written at the falling clock edge, as
# mutant 17 does. Only a setup check sees it, so the write pins must fail
# setup at that edge in every mode listed. The rising edge is timed beside
# it for reference. The layout is read with sign-off's SS extraction.
FALLING_WRITE_DIR   := $(CHECKS_DIR)/falling_write
FALLING_WRITE_SPEF  ?= $(SIGNOFF_DIR)/parasitics/SS.spef
FALLING_WRITE_MODES ?= func mbist
FALLING_WRITE_LOGS   = $(foreach mode,$(FALLING_WRITE_MODES),$(FALLING_WRITE_DIR)/$(mode)_fall.log $(FALLING_WRITE_DIR)/$(mode)_rise.log)

.PHONY: falling-write
falling-write: $(FLOW_DIR)/6_final.odb flow/falling_write.tcl $(CONSTRAINTS)
	mkdir -p $(FALLING_WRITE_DIR)
	rm -f $(FALLING_WRITE_DIR)/*.log $(FALLING_WRITE_DIR)/*.txt
	status=0; \
	for mode in $(FALLING_WRITE_MODES); do \
	  for edge in fall rise; do \
	    $(ORFS) run WORK_HOME=$(abspath $(FALLING_WRITE_DIR))/orfs RUN_SCRIPT=$(CURDIR)/flow/falling_write.tcl \
	      RUN_LOG_NAME_STEM=$${mode}_$$edge LOG_DIR=$(abspath $(FALLING_WRITE_DIR)) \
	      WRITE_DB=$(abspath $(FLOW_DIR)/6_final.odb) WRITE_SPEF=$(abspath $(FALLING_WRITE_SPEF)) \
	      WRITE_MODE=$$mode WRITE_EDGE=$$edge WRITE_DIR=$(abspath $(FALLING_WRITE_DIR)) || status=1; \
	  done; \
	done; \
	echo; grep -h -E '^(falling|rising) write.*: [a-z]+ (setup slack|FAIL) ' $(FALLING_WRITE_LOGS); \
	exit $$status

# Whole sign-off of the final views, then the hand-off views, which read
# sign-off's extraction, then the project's own checks on them. Every step
# runs; the target fails if any of them fails.
SIGNOFF_DIR := $(BUILD_DIR)/signoff-full
# --record after a change that moves the figures, to rewrite runs/signoff.csv
SIGNOFF_FLAGS ?=

# A configuration whose sign-off compares committed hand-off views with
# fresh ones ([[rebuilt]]) builds them first from an extraction of its own
# (VIEWS_BEFORE_SIGNOFF), which equals the whole run's.
VIEWS_BEFORE_SIGNOFF ?=
VIEWS_SPEF_DIR       := $(BUILD_DIR)/signoff-views

.PHONY: signoff signoff-checks
signoff: $(FLOW_DIR)/6_final.odb
	status=0; \
	$(if $(VIEWS_BEFORE_SIGNOFF),signoff run $(SIGNOFF_CONFIG) --only parasitics --out $(VIEWS_SPEF_DIR) && \
	  $(MAKE) --no-print-directory handoff HANDOFF_SPEF_DIR=$(VIEWS_SPEF_DIR)/parasitics || status=1;) \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_DIR) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory handoff-check || status=1; \
	$(MAKE) --no-print-directory -k signoff-checks || status=1; \
	exit $$status

# The clock report reads the final database with sign-off's extracted
# parasitics, under the flow's corner names.
CLOCK_FINAL_DIR := $(CHECKS_DIR)/clock_final

signoff-checks: $(FLOW_DIR)/6_final.odb
	status=0; \
	mkdir -p $(CLOCK_FINAL_DIR)/spef; \
	ln -sfn $(abspath $(SIGNOFF_DIR))/parasitics/SS.spef $(CLOCK_FINAL_DIR)/spef/slow.spef; \
	ln -sfn $(abspath $(SIGNOFF_DIR))/parasitics/FF.spef $(CLOCK_FINAL_DIR)/spef/fast.spef; \
	$(MAKE) --no-print-directory -k scan-sim \
	  reset-sim-netlist RESET_NETLIST=$(FINAL_DIR)/kenitra_bvh.v || status=1; \
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(FLOW_DIR)/6_final.odb \
	  CLOCK_SPEF_DIR=$(abspath $(CLOCK_FINAL_DIR))/spef CLOCK_DIR=$(CLOCK_FINAL_DIR) || status=1; \
	python3 scripts/check_vt.py $(FINAL_DIR)/kenitra_bvh.def || status=1; \
	$(MAKE) --no-print-directory check-layout || status=1; \
	$(MAKE) --no-print-directory check-layout-final || status=1; \
	$(MAKE) --no-print-directory check-pins-final || status=1; \
	$(MAKE) --no-print-directory check-bist-map || status=1; \
	$(MAKE) --no-print-directory falling-write || status=1; \
	$(MAKE) --no-print-directory -f tools/tools.mk equiv-final || status=1; \
	$(MAKE) --no-print-directory power-breakdown || status=1; \
	$(if $(ECO),$(MAKE) --no-print-directory eco-paths || status=1;) \
	$(if $(filter metal,$(ECO_KIND)),$(MAKE) --no-print-directory eco-paths ECO_PATHS_SIDE=base || status=1; \
	  $(MAKE) --no-print-directory metal-diff || status=1;) \
	$(if $(filter lp,$(VARIANT)),$(MAKE) --no-print-directory -f tools/tools.mk equiv-release lp-gates lp-gate-faults \
	  || status=1; $(MAKE) --no-print-directory hold-spread || status=1;) \
	$(if $(and $(filter lp_spare,$(VARIANT)),$(if $(ECO),,1)),$(MAKE) --no-print-directory equiv-lp || status=1; \
	  $(MAKE) --no-print-directory hold-spread || status=1;) \
	$(if $(SCAN_TEST_SIGNOFF),$(MAKE) --no-print-directory scan-test || status=1;) \
	exit $$status

# ======================================================================
# Scan test
# ======================================================================

# Stuck-at patterns of the routed netlist from the project's pattern
# generator (tools/atpg), read with the kit's cell functions at run time,
# then a sample of the patterns and a draw of the detected faults in the
# netlist simulation, the harness on a planted change, and the coverage
# against the specification's target. Every step runs; any failure fails.
SCAN_TEST_DIR      := $(BUILD_DIR)/scan_test
SCAN_TEST_NETLIST  := $(FINAL_DIR)/kenitra_bvh.v
SCAN_TEST_CHAINS   := $(HANDOFF_SCAN)
SCAN_TEST_TARGET   := 98.0
SCAN_TEST_THREADS  ?= 8
SCAN_TEST_SEED     ?= 1
SCAN_TEST_LIBS     := $(filter-out %FAKE.lib,$(foreach vt,RVT LVT SLVT,\
                        $(wildcard $(BIST_LIB_DIR)/asap7sc7p5t_*_$(vt)_TT_*.lib*)))
SCAN_TEST_MEMORIES := $(foreach macro,$(sort $(MACRO_NAMES)),--memory-cell $(macro))
SCAN_TEST_VARS      = SCAN_TEST_DIR=$(SCAN_TEST_DIR) SCAN_TEST_NETLIST=$(SCAN_TEST_NETLIST) \
                      SCAN_TEST_CHAINS=$(SCAN_TEST_CHAINS)

# The configurations that meet the target run the scan test among the
# sign-off's own checks: release 1.0 here, the wide-bank derivative in its
# variant file (run 46)
ifeq ($(GRADE)$(VARIANT)$(ECO),)
SCAN_TEST_SIGNOFF  ?= 1
endif
SCAN_TEST_SIGNOFF  ?=

.PHONY: scan-test scan-patterns
scan-test: scan-patterns
	status=0; \
	$(MAKE) --no-print-directory scan-patterns-sim $(SCAN_TEST_VARS) || status=1; \
	$(MAKE) --no-print-directory scan-faults-sim $(SCAN_TEST_VARS) || status=1; \
	$(MAKE) --no-print-directory scan-planted $(SCAN_TEST_VARS) || status=1; \
	python3 scripts/scan_coverage.py --summary $(SCAN_TEST_DIR)/summary.json --target $(SCAN_TEST_TARGET) \
	  --classes $(SCAN_TEST_DIR)/classes.txt || status=1; \
	exit $$status

scan-patterns: $(SCAN_TEST_DIR)/summary.json

$(SCAN_TEST_DIR)/summary.json: $(SCAN_TEST_NETLIST) $(SCAN_TEST_CHAINS) $(wildcard tools/atpg/*.py tools/atpg/*.c)
	rm -rf $(SCAN_TEST_DIR)/run
	mkdir -p $(SCAN_TEST_DIR)
	python3 tools/atpg/atpg.py --netlist $(SCAN_TEST_NETLIST) --chains $(SCAN_TEST_CHAINS) \
	  $(addprefix --liberty ,$(SCAN_TEST_LIBS)) $(SCAN_TEST_MEMORIES) --hold rst_n=1 --hold mbist_start=0 \
	  --threads $(SCAN_TEST_THREADS) --seed $(SCAN_TEST_SEED) --out $(SCAN_TEST_DIR)/run \
	  > $(SCAN_TEST_DIR)/atpg.log 2>&1 || { tail -n 20 $(SCAN_TEST_DIR)/atpg.log; exit 1; }
	cd $(SCAN_TEST_DIR)/run && mv patterns.txt forced.txt sample.txt faults.txt classes.txt log.txt ..
	mv $(SCAN_TEST_DIR)/run/summary.json $@
	grep -E 'coverage|patterns:|chain test:|solver:' $(SCAN_TEST_DIR)/atpg.log

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_DIR)/orfs $(FLOW_DIR)/stamps $(FLOW_DIR)/reports
	rm -f $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.txt

.PHONY: FORCE
FORCE:

# ======================================================================
# Continuous integration
# ======================================================================

CI_DIR   := $(BUILD_DIR)/ci
CI_STEP  := scripts/ci_step.sh $(CI_DIR)/steps
CI_JOBS  ?= 6
CI_UNITS := $(sort $(basename $(notdir $(wildcard tb/unit/*.f))))
CI_GRADE := 1g2
CI_STEPS := function synth place placed-timing supply check-layout check-pins early equiv \
            model atpg $(addprefix unit-,$(CI_UNITS)) \
            $(addprefix grade-,function synth place placed-timing check-layout check-pins early) \
            counts-function \
            $(addprefix compact-,place placed-timing supply check-layout check-pins early equiv) \
            $(addprefix lp-,function gates gate-faults synth place placed-timing supply check-layout check-pins \
              early equiv equiv-release) \
            $(addprefix lp_spare-,function synth place placed-timing supply check-layout check-pins early equiv \
              equiv-lp) \
            $(addprefix lp_metal-,function unit-regs) \
            $(addprefix wide-,function unit-mbist synth place placed-timing supply check-layout check-pins early equiv)

# Steps after placement read the placed databases as they stand, so that
# steps running side by side never redo the layout's stamps.
CI_PLACED := $(foreach stage,$(PLACED_STAGES),-o $(FLOW_DIR)/$(stage).odb)

# Steps run side by side, but the make inside a step runs serially,
# because the layout flow's goals in one call depend on each other.
CI_MAKE := $(MAKE) --no-print-directory -j1

# Every step runs, or fails when a step that it needs has failed. The
# summary counts a step that left no verdict as failed.
.PHONY: ci $(addprefix ci-,$(CI_STEPS))
ci:
	@rm -rf $(CI_DIR)/steps
	@$(MAKE) --no-print-directory -j $(CI_JOBS) $(addprefix ci-,$(CI_STEPS))
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ -e $(CI_DIR)/steps/$$step.pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Function: sign-off of the sources, the model's tests and the unit tests
ci-function:
	@$(CI_STEP) function -- signoff run $(SIGNOFF_CONFIG) \
	  --only lock,design,bench,mutants,coverage --out $(CI_DIR)/signoff

ci-model:
	@$(CI_STEP) model -- /usr/bin/python3 -m pytest -q model/

# The pattern generator's own tests on small circuits
ci-atpg:
	@$(CI_STEP) atpg -- /usr/bin/python3 -m pytest -q tools/atpg/tests

$(addprefix ci-unit-,$(CI_UNITS)): ci-unit-%:
	@$(CI_STEP) unit-$* -- $(CI_MAKE) -f tools/tools.mk unit-$*

# Synthesis and layout through placement. The flow stops on a supply net
# in pieces after the grid and on an illegal placement, macros included.
ci-synth:
	@$(CI_STEP) synth -- $(CI_MAKE) synth

ci-place: ci-synth
	@$(CI_STEP) place synth -- $(CI_MAKE) place

# Placed design: unconstrained endpoints and constraints that match
# nothing, supply pins and grid, floorplan and scan targets, the early
# sign-off in every mode, and equivalence with the RTL
ci-placed-timing: ci-place
	@$(CI_STEP) placed-timing place -- $(CI_MAKE) placed-timing $(CI_PLACED)

ci-supply: ci-place
	@$(CI_STEP) supply place -- env SUPPLY_DB=$(FLOW_DIR)/3_6_place_repair_timing.odb \
	  $(LAYOUT_EXE) -no_init -no_splash -exit scripts/check_supply.tcl

ci-check-layout: ci-place
	@$(CI_STEP) check-layout place -- $(CI_MAKE) check-layout $(CI_PLACED)

ci-check-pins: ci-place
	@$(CI_STEP) check-pins place -- $(CI_MAKE) check-pins $(CI_PLACED)

ci-early: ci-place
	@$(CI_STEP) early place -- signoff run $(SIGNOFF_CONFIG) \
	  --early $(FLOW_DIR)/3_6_place_repair_timing.def --out $(CI_DIR)/signoff-early

ci-equiv: ci-place
	@$(CI_STEP) equiv place -- $(CI_MAKE) equiv $(CI_PLACED)

# The speed grade: its bench at its own period, synthesis and placement
# into its own build folder, with the same placed checks and the early
# sign-off of its configuration
CI_GRADE_MAKE   := $(CI_MAKE) GRADE=$(CI_GRADE)
CI_GRADE_FLOW   := build/$(CI_GRADE)/flow
CI_GRADE_PLACED := $(foreach stage,$(PLACED_STAGES),-o $(CI_GRADE_FLOW)/$(stage).odb)

ci-grade-function:
	@$(CI_STEP) grade-function -- signoff run signoff/kenitra_bvh_$(CI_GRADE).toml \
	  --only lock,design,bench --out $(CI_DIR)/signoff-$(CI_GRADE)

# The child-count revision: its patched copy of the sources, the model's
# tests there, and its bench
ci-counts-function:
	@$(CI_STEP) counts-function -- bash -c '$(CI_MAKE) ECO=counts eco-sources \
	  && /usr/bin/python3 -m pytest -q build/eco_counts/src/model \
	  && signoff run signoff/kenitra_bvh_counts.toml --only lock,design,bench --out $(CI_DIR)/signoff-counts'

ci-grade-synth:
	@$(CI_STEP) grade-synth -- $(CI_GRADE_MAKE) synth

ci-grade-place: ci-grade-synth
	@$(CI_STEP) grade-place grade-synth -- $(CI_GRADE_MAKE) place

ci-grade-placed-timing: ci-grade-place
	@$(CI_STEP) grade-placed-timing grade-place -- $(CI_GRADE_MAKE) placed-timing $(CI_GRADE_PLACED)

ci-grade-check-layout: ci-grade-place
	@$(CI_STEP) grade-check-layout grade-place -- $(CI_GRADE_MAKE) check-layout $(CI_GRADE_PLACED)

ci-grade-check-pins: ci-grade-place
	@$(CI_STEP) grade-check-pins grade-place -- $(CI_GRADE_MAKE) check-pins $(CI_GRADE_PLACED)

ci-grade-early: ci-grade-place
	@$(CI_STEP) grade-early grade-place -- signoff run signoff/kenitra_bvh_$(CI_GRADE).toml \
	  --early $(CI_GRADE_FLOW)/3_6_place_repair_timing.def --out $(CI_DIR)/signoff-early-$(CI_GRADE)

# The compact derivative: release 1.0's netlist, which the synthesis step
# above writes, laid out into its own build folder through placement, with
# the same placed checks and the early sign-off of its configuration. The
# netlist is taken as it stands, so that its stamp is written by one step
# alone.
CI_COMPACT_MAKE   := $(CI_MAKE) VARIANT=compact
CI_COMPACT_FLOW   := build/compact/flow
CI_COMPACT_PLACED := $(foreach stage,$(PLACED_STAGES),-o $(CI_COMPACT_FLOW)/$(stage).odb)

ci-compact-place: ci-synth
	@$(CI_STEP) compact-place synth -- $(CI_COMPACT_MAKE) place -o $(SYNTH_DIR)/kenitra_bvh.v

ci-compact-placed-timing: ci-compact-place
	@$(CI_STEP) compact-placed-timing compact-place -- $(CI_COMPACT_MAKE) placed-timing $(CI_COMPACT_PLACED)

ci-compact-check-layout: ci-compact-place
	@$(CI_STEP) compact-check-layout compact-place -- $(CI_COMPACT_MAKE) check-layout $(CI_COMPACT_PLACED)

ci-compact-check-pins: ci-compact-place
	@$(CI_STEP) compact-check-pins compact-place -- $(CI_COMPACT_MAKE) check-pins $(CI_COMPACT_PLACED)

ci-compact-early: ci-compact-place
	@$(CI_STEP) compact-early compact-place -- signoff run signoff/kenitra_bvh_compact.toml \
	  --early $(CI_COMPACT_FLOW)/3_6_place_repair_timing.def --out $(CI_DIR)/signoff-early-compact

ci-compact-supply: ci-compact-place
	@$(CI_STEP) compact-supply compact-place -- env SUPPLY_DB=$(CI_COMPACT_FLOW)/3_6_place_repair_timing.odb \
	  $(LAYOUT_EXE) -no_init -no_splash -exit scripts/check_supply.tcl

ci-compact-equiv: ci-compact-place
	@$(CI_STEP) compact-equiv compact-place -- $(CI_COMPACT_MAKE) equiv $(CI_COMPACT_PLACED) \
	  EQUIV_DIR=$(CI_DIR)/equiv-compact

# The power-recovery derivative: its patched copy of the sources, their
# bench and clock gate tests, synthesis into its own folder and layout
# through placement, with the same placed checks and the early sign-off
# of its configuration
CI_LP_MAKE   := $(CI_MAKE) VARIANT=lp
CI_LP_FLOW   := build/lp/flow
CI_LP_PLACED := $(foreach stage,$(PLACED_STAGES),-o $(CI_LP_FLOW)/$(stage).odb)

ci-lp-function:
	@$(CI_STEP) lp-function -- bash -c '$(CI_LP_MAKE) variant-sources \
	  && signoff run signoff/kenitra_bvh_lp.toml --only lock,design,bench --out $(CI_DIR)/signoff-lp'

ci-lp-gates: ci-lp-function
	@$(CI_STEP) lp-gates lp-function -- $(CI_MAKE) -f tools/tools.mk lp-gates

ci-lp-gate-faults: ci-lp-gates
	@$(CI_STEP) lp-gate-faults lp-gates -- $(CI_MAKE) -f tools/tools.mk lp-gate-faults

ci-lp-synth: ci-lp-function
	@$(CI_STEP) lp-synth lp-function -- $(CI_LP_MAKE) synth

ci-lp-place: ci-lp-synth
	@$(CI_STEP) lp-place lp-synth -- $(CI_LP_MAKE) place

ci-lp-placed-timing: ci-lp-place
	@$(CI_STEP) lp-placed-timing lp-place -- $(CI_LP_MAKE) placed-timing $(CI_LP_PLACED)

ci-lp-check-layout: ci-lp-place
	@$(CI_STEP) lp-check-layout lp-place -- $(CI_LP_MAKE) check-layout $(CI_LP_PLACED)

ci-lp-check-pins: ci-lp-place
	@$(CI_STEP) lp-check-pins lp-place -- $(CI_LP_MAKE) check-pins $(CI_LP_PLACED)

ci-lp-early: ci-lp-place
	@$(CI_STEP) lp-early lp-place -- signoff run signoff/kenitra_bvh_lp.toml \
	  --early $(CI_LP_FLOW)/3_6_place_repair_timing.def --out $(CI_DIR)/signoff-early-lp

ci-lp-supply: ci-lp-place
	@$(CI_STEP) lp-supply lp-place -- env SUPPLY_DB=$(CI_LP_FLOW)/3_6_place_repair_timing.odb \
	  $(LAYOUT_EXE) -no_init -no_splash -exit scripts/check_supply.tcl

ci-lp-equiv: ci-lp-place
	@$(CI_STEP) lp-equiv lp-place -- $(CI_LP_MAKE) equiv $(CI_LP_PLACED) EQUIV_DIR=$(CI_DIR)/equiv-lp

ci-lp-equiv-release: ci-lp-synth
	@$(CI_STEP) lp-equiv-release lp-synth -- $(CI_LP_MAKE) -f tools/tools.mk equiv-release \
	  RELEASE_DIR=$(CI_DIR)/equiv-release-lp

# The spare-cell base: its patched copy of the sources and their bench,
# synthesis into its own folder and layout through placement, with the
# placed checks (the spare-cell plan among them), the early sign-off and
# the proofs against its RTL and the power-recovery derivative's
CI_SPARE_MAKE   := $(CI_MAKE) VARIANT=lp_spare
CI_SPARE_FLOW   := build/lp_spare/flow
CI_SPARE_PLACED := $(foreach stage,$(PLACED_STAGES),-o $(CI_SPARE_FLOW)/$(stage).odb)

ci-lp_spare-function:
	@$(CI_STEP) lp_spare-function -- bash -c '$(CI_SPARE_MAKE) variant-sources \
	  && signoff run signoff/kenitra_bvh_lp_spare.toml --only lock,design,bench --out $(CI_DIR)/signoff-lp_spare'

ci-lp_spare-synth: ci-lp_spare-function
	@$(CI_STEP) lp_spare-synth lp_spare-function -- $(CI_SPARE_MAKE) synth

ci-lp_spare-place: ci-lp_spare-synth
	@$(CI_STEP) lp_spare-place lp_spare-synth -- $(CI_SPARE_MAKE) place

ci-lp_spare-placed-timing: ci-lp_spare-place
	@$(CI_STEP) lp_spare-placed-timing lp_spare-place -- $(CI_SPARE_MAKE) placed-timing $(CI_SPARE_PLACED)

ci-lp_spare-check-layout: ci-lp_spare-place
	@$(CI_STEP) lp_spare-check-layout lp_spare-place -- $(CI_SPARE_MAKE) check-layout $(CI_SPARE_PLACED)

ci-lp_spare-check-pins: ci-lp_spare-place
	@$(CI_STEP) lp_spare-check-pins lp_spare-place -- $(CI_SPARE_MAKE) check-pins $(CI_SPARE_PLACED)

ci-lp_spare-early: ci-lp_spare-place
	@$(CI_STEP) lp_spare-early lp_spare-place -- signoff run signoff/kenitra_bvh_lp_spare.toml \
	  --early $(CI_SPARE_FLOW)/3_6_place_repair_timing.def --out $(CI_DIR)/signoff-early-lp_spare

ci-lp_spare-supply: ci-lp_spare-place
	@$(CI_STEP) lp_spare-supply lp_spare-place -- env SUPPLY_DB=$(CI_SPARE_FLOW)/3_6_place_repair_timing.odb \
	  $(LAYOUT_EXE) -no_init -no_splash -exit scripts/check_supply.tcl

ci-lp_spare-equiv: ci-lp_spare-place
	@$(CI_STEP) lp_spare-equiv lp_spare-place -- $(CI_SPARE_MAKE) equiv $(CI_SPARE_PLACED) EQUIV_DIR=$(CI_DIR)/equiv-lp_spare

# Waits for the power-recovery derivative's steps, which write its copy
# of the sources
ci-lp_spare-equiv-lp: ci-lp_spare-synth ci-lp-function
	@$(CI_STEP) lp_spare-equiv-lp lp_spare-synth -- $(CI_SPARE_MAKE) equiv-lp CHECKS_DIR=$(CI_DIR)/checks-lp_spare

# Metal revision 1: its patched copy of the sources, the model's tests
# there, its bench and the register block's unit test
CI_METAL_MAKE := $(CI_MAKE) VARIANT=lp_spare ECO=metal
CI_METAL_SRC  := build/lp_spare/eco_metal/src

ci-lp_metal-function:
	@$(CI_STEP) lp_metal-function -- bash -c '$(CI_METAL_MAKE) eco-sources \
	  && /usr/bin/python3 -m pytest -q $(CI_METAL_SRC)/model \
	  && signoff run signoff/kenitra_bvh_lp_metal.toml --only lock,design,bench --out $(CI_DIR)/signoff-lp_metal'

ci-lp_metal-unit-regs: ci-lp_metal-function
	@$(CI_STEP) lp_metal-unit-regs lp_metal-function -- $(CI_MAKE) -f tools/tools.mk copy-unit-bvh_regs \
	  UNIT_SOURCE_DIR=$(CI_METAL_SRC)

# The wide-bank derivative: its patched copy of the sources with the bench,
# models and memory test map, the memory test's unit bench there,
# synthesis and layout through placement, with the placed checks, the
# early sign-off and the proof against its RTL
CI_WIDE_MAKE   := $(CI_MAKE) VARIANT=wide
CI_WIDE_FLOW   := build/wide/flow
CI_WIDE_SRC    := build/wide/src
CI_WIDE_PLACED := $(foreach stage,$(PLACED_STAGES),-o $(CI_WIDE_FLOW)/$(stage).odb)

ci-wide-function:
	@$(CI_STEP) wide-function -- bash -c '$(CI_WIDE_MAKE) variant-sources \
	  && signoff run signoff/kenitra_bvh_wide.toml --only lock,design,bench --out $(CI_DIR)/signoff-wide'

ci-wide-unit-mbist: ci-wide-function
	@$(CI_STEP) wide-unit-mbist wide-function -- $(CI_MAKE) -f tools/tools.mk copy-unit-mbist UNIT_SOURCE_DIR=$(CI_WIDE_SRC)

ci-wide-synth: ci-wide-function
	@$(CI_STEP) wide-synth wide-function -- $(CI_WIDE_MAKE) synth

ci-wide-place: ci-wide-synth
	@$(CI_STEP) wide-place wide-synth -- $(CI_WIDE_MAKE) place

ci-wide-placed-timing: ci-wide-place
	@$(CI_STEP) wide-placed-timing wide-place -- $(CI_WIDE_MAKE) placed-timing $(CI_WIDE_PLACED)

ci-wide-check-layout: ci-wide-place
	@$(CI_STEP) wide-check-layout wide-place -- $(CI_WIDE_MAKE) check-layout $(CI_WIDE_PLACED)

ci-wide-check-pins: ci-wide-place
	@$(CI_STEP) wide-check-pins wide-place -- $(CI_WIDE_MAKE) check-pins $(CI_WIDE_PLACED)

ci-wide-early: ci-wide-place
	@$(CI_STEP) wide-early wide-place -- signoff run signoff/kenitra_bvh_wide.toml \
	  --early $(CI_WIDE_FLOW)/3_6_place_repair_timing.def --out $(CI_DIR)/signoff-early-wide

ci-wide-supply: ci-wide-place
	@$(CI_STEP) wide-supply wide-place -- env SUPPLY_DB=$(CI_WIDE_FLOW)/3_6_place_repair_timing.odb \
	  $(LAYOUT_EXE) -no_init -no_splash -exit scripts/check_supply.tcl

ci-wide-equiv: ci-wide-place
	@$(CI_STEP) wide-equiv wide-place -- $(CI_WIDE_MAKE) equiv $(CI_WIDE_PLACED) EQUIV_DIR=$(CI_DIR)/equiv-wide
