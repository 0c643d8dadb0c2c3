# ----------------------------------------------------------------------
# tools.mk
# Tool commands behind the project's make targets
# ----------------------------------------------------------------------

SIM        ?= poppy sim
SIM_SEED   ?= 1
KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_SEQ     = $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v
KIT_SIMPLE  = $(KIT_VERILOG)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

# Unit testbench: tb/unit/NAME.f lists its files, its top is NAME_tb
unit-%:
	$(SIM) -f rtl/files.f -f tb/models/models.f -v $(KIT_SEQ) -f tb/unit/$*.f --top $*_tb --seed $(SIM_SEED)

# The same on a patched copy of the sources, run from the copy's root
UNIT_SOURCE_DIR ?=
copy-unit-%:
	@test -n "$(UNIT_SOURCE_DIR)" || { echo "copy-unit-$*: UNIT_SOURCE_DIR names no copy" >&2; exit 1; }
	cd $(UNIT_SOURCE_DIR) && $(SIM) -f rtl/files.f -f tb/models/models.f -v $(KIT_SEQ) -v $(KIT_SIMPLE) \
	  -f tb/unit/$*.f --top $*_tb --seed $(SIM_SEED)

# Synthesis: netlist, stages for the equivalence checker and reports in
# the folder given as the script's first word
SYNTH_CMD     = gatesyn tools/synth.tcl
SYNTH_SCRIPTS = tools/synth.tcl

# Mapping of a metal patch's logic onto the spare cells' types, from a
# Liberty copy that holds only those cells
SPARE_MAP_CMD      = gatesyn --top {top} {libs} -o {output} {input}
SPARE_MAP_LIB_FLAG = --lib

# Place and route: the flow runs this OpenROAD-compatible program
LAYOUT_EXE     = /usr/local/bin/laypnr
LAYOUT_THREADS = 8

# ----------------------------------------------------------------------
# Project checks: netlist models, scan shift, reset and clock tree
# ----------------------------------------------------------------------

BUILD_DIR ?= build
CHECKS_DIR = $(BUILD_DIR)/checks

# The kit models only its RVT cells. The LVT and SLVT cells share their
# function, so copies under their names are made at run time.
KIT_MODELS     = $(sort $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*_RVT_*.v)) $(KIT_VERILOG)/empty.v
VT_MODELS      = $(CHECKS_DIR)/models/asap7_L.v $(CHECKS_DIR)/models/asap7_SL.v
NETLIST_MODELS = -nospecify -f $(MODELS_LIST) $(addprefix -v ,$(KIT_MODELS) $(VT_MODELS))

# Memory models of the netlist simulations: the bench's, or those of a
# patched copy of the sources that holds its own (MODELS_ROOT), listed
# with paths from the project's root
MODELS_ROOT ?= .
MODELS_LIST  = $(CHECKS_DIR)/models/models.f

$(MODELS_LIST): $(MODELS_ROOT)/tb/models/models.f FORCE
	mkdir -p $(dir $@)
	sed -e 's|^|$(MODELS_ROOT)/|' $< > $@

$(CHECKS_DIR)/models/asap7_%.v: $(KIT_MODELS)
	mkdir -p $(dir $@)
	cat $^ | sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# A run passes on exit code 0 and its pass line
#   $(1) log  $(2) pass line
sim_verdict = status=$$?; tail -n 30 $(1); test $$status -eq 0 && grep -q "^$(2)" $(1)

# Scan shift through every chain of the final database, in the hand-off
# order that make handoff-scan traces through it. Another database needs
# its own order in SCAN_ORDER, such as the stitched flow/scan_chains.txt under $(BUILD_DIR).
# The database is read by the program that wrote it.
SCAN_DB       ?= $(BUILD_DIR)/flow/6_final.odb
SCAN_ORDER    ?= $(BUILD_DIR)/handoff/kenitra_bvh_scan_chains.txt
SCAN_DIR      ?= $(CHECKS_DIR)/scan
SCAN_PLUSARGS ?=

.PHONY: scan-sim
scan-sim: $(VT_MODELS) $(MODELS_LIST) $(SCAN_DB) $(SCAN_ORDER)
	mkdir -p $(SCAN_DIR)
	ODB_FILE=$(abspath $(SCAN_DB)) VERILOG_FILE=$(abspath $(SCAN_DIR))/kenitra_bvh.v \
	  $(LAYOUT_EXE) -no_init -no_splash -exit $(FLOW_HOME)/scripts/write_verilog.tcl > $(SCAN_DIR)/netlist.log 2>&1
	python3 scripts/scan_shift.py --chains $(SCAN_ORDER) --netlist $(SCAN_DIR)/kenitra_bvh.v --out $(SCAN_DIR)/scan_shift_tb.sv
	$(SIM) $(NETLIST_MODELS) $(SCAN_DIR)/kenitra_bvh.v $(SCAN_DIR)/scan_shift_tb.sv --top scan_shift_tb --threads 4 \
	  $(SCAN_PLUSARGS) > $(SCAN_DIR)/scan_sim.log 2>&1; $(call sim_verdict,$(SCAN_DIR)/scan_sim.log,SCAN PASS)

# Four-state reset from an unknown start, on the RTL and on the
# synthesized netlist
RESET_RTL     ?= rtl/files.f
RESET_NETLIST ?= $(BUILD_DIR)/synth/kenitra_bvh.v
RESET_DIR     ?= $(CHECKS_DIR)/reset

.PHONY: reset-sim reset-sim-netlist
reset-sim:
	mkdir -p $(RESET_DIR)
	$(SIM) -f $(RESET_RTL) -f tb/models/models.f -v $(KIT_SEQ) tb/reset_xcheck_tb.sv --top reset_xcheck_tb \
	  > $(RESET_DIR)/rtl.log 2>&1; $(call sim_verdict,$(RESET_DIR)/rtl.log,RESET XCHECK PASS)

reset-sim-netlist: $(VT_MODELS) $(MODELS_LIST)
	mkdir -p $(RESET_DIR)
	$(SIM) $(NETLIST_MODELS) $(RESET_NETLIST) tb/reset_xcheck_tb.sv --top reset_xcheck_tb --threads 4 \
	  > $(RESET_DIR)/netlist.log 2>&1; $(call sim_verdict,$(RESET_DIR)/netlist.log,RESET XCHECK PASS)

# Clock tree figures of a database after clock tree synthesis. It runs
# through the layout flow's make, so it is called from the top Makefile.
CLOCK_DB  ?= $(BUILD_DIR)/flow/4_1_cts.odb
CLOCK_DIR ?= $(CHECKS_DIR)/clock
CLOCK_SPEF_DIR ?=

.PHONY: clock-report
clock-report:
	mkdir -p $(CLOCK_DIR)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_report LOG_DIR=$(abspath $(CLOCK_DIR)) \
	  CLOCK_DB=$(abspath $(CLOCK_DB)) CLOCK_REPORT=$(abspath $(CLOCK_DIR))/clock_report.txt \
	  CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR)

# ----------------------------------------------------------------------
# Equivalence of the placed and the routed netlist with the RTL
# ----------------------------------------------------------------------

# The netlist is written from EQUIV_DB, or taken from EQUIV_NETLIST, and
# proved against a reference of EQUIV_RTL with the synthesis stages as
# hints. scan_out, which the RTL ties to 0, comes off both sides. An ECO's
# reference is its patched copy of the sources.
EQUIV_DB      ?= $(BUILD_DIR)/flow/3_6_place_repair_timing.odb
EQUIV_NETLIST ?=
SOURCE_DIR    ?= .
EQUIV_RTL     ?= $(SOURCE_DIR)/rtl/files.f
EQUIV_STAGES  ?= $(BUILD_DIR)/synth/stages
EQUIV_DIR     ?= $(BUILD_DIR)/ci/equiv
EQUIV_WALL_S  ?= 1800
EQUIV_THREADS ?= 4

EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
# Memory macros, release 1.0's unless the build names its own
MACRO_NAMES   ?= fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
EQUIV_LIBS    = $(foreach vt,RVT LVT SLVT, \
                  $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                $(foreach macro,$(MACRO_NAMES),$(EQUIV_LIB_DIR)/$(macro).lib)

# Tap, fill and decap cells have no pins and no model in these libraries.
# Their instances come off the copy, and any that is left stops the job.
EQUIV_PHYSICAL = (TAPCELL|FILLER|DECAP)[A-Za-z0-9]*_ASAP7_75t_[RLS]+

# The proof runs under golden_x: free, so the netlist must agree whatever
# an x of the reference holds. The reference may keep x only as constants
# (x Const), such as the default inputs of the one-hot selects that enable
# extraction builds, which the register's own enable or the reset masks.
# Any other x (a read past an array's end, an undefined operator result)
# leaves the value to synthesis. It is refused before the proof, as are
# an undriven net, a case pragma, z, a latch and a stop.
EQUIV_REFUSED = ^(x|undriven|full_case|parallel_case|z|latch|stop)( |$$)
EQUIV_ALLOWED = x Const in kenitra_bvh

# eqcheck refuses a path through a link and inputs in its working folder,
# so it runs in the real folder with its inputs in in/. Only exit 0 passes.
.PHONY: equiv
equiv: $(or $(EQUIV_NETLIST),$(EQUIV_DB))
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(if $(EQUIV_NETLIST),cp $(EQUIV_NETLIST) $(EQUIV_DIR)/netlist.v, \
	  ODB_FILE=$(abspath $(EQUIV_DB)) VERILOG_FILE=$(abspath $(EQUIV_DIR))/netlist.v \
	  $(LAYOUT_EXE) -no_init -no_splash -exit $(FLOW_HOME)/scripts/write_verilog.tcl > $(EQUIV_DIR)/netlist.log 2>&1)

	sed -E '/^ *$(EQUIV_PHYSICAL) [^ ]+ \(\);$$/d' $(EQUIV_DIR)/netlist.v > $(EQUIV_DIR)/logic.v
	@if grep -nE '^ *$(EQUIV_PHYSICAL) ' $(EQUIV_DIR)/logic.v; then \
	  echo "equiv: physical-only cells are left in the netlist copy"; exit 1; fi
	python3 scripts/strip_ports.py --top kenitra_bvh --port scan_out $(EQUIV_DIR)/logic.v $(EQUIV_DIR)/in/netlist.v

	gatesyn ref --top kenitra_bvh $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/in/ref.v $$(sed 's|^|$(SOURCE_DIR)/|' $(EQUIV_RTL)) \
	  > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }
	@test -s $(EQUIV_DIR)/findings.txt || { echo "equiv: no findings from the reference"; exit 1; }
	@grep -E '$(EQUIV_REFUSED)' $(EQUIV_DIR)/findings.txt | grep -vxF '$(EQUIV_ALLOWED)' > $(EQUIV_DIR)/refused.txt; \
	if [ -s $(EQUIV_DIR)/refused.txt ]; then \
	  echo "equiv: the reference holds what golden_x: free cannot settle ($(EQUIV_DIR)/findings.txt):"; \
	  cat $(EQUIV_DIR)/refused.txt; grep '^warning .*:[0-9]*:' $(EQUIV_DIR)/findings.txt; exit 1; fi
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages

	libs=$$(printf "'%s', " $(EQUIV_LIBS)); \
	sed -e "s|@LIBERTY@|$${libs%, }|" -e "s|@WALL_S@|$(EQUIV_WALL_S)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	  tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; grep -h Verdict eqcheck.out; exit $$status

# The routed netlist as the flow writes it for hand-off, which already
# leaves out the physical-only cells
EQUIV_FINAL_NETLIST ?= $(BUILD_DIR)/flow/final/kenitra_bvh.v

.PHONY: equiv-final
equiv-final:
	$(MAKE) --no-print-directory -f tools/tools.mk equiv \
	  EQUIV_NETLIST=$(EQUIV_FINAL_NETLIST) EQUIV_DIR=$(CHECKS_DIR)/equiv-final

# ----------------------------------------------------------------------
# Power-recovery derivative: clock gate checks
# ----------------------------------------------------------------------

# The unit test runs on the derivative's patched copy of the sources,
# which make VARIANT=lp variant-sources brings up to date first. Its file
# list gives paths from the copy's root.
LP_SOURCE_DIR = build/lp/src
LP_UNIT_DIR   = build/lp/unit
LP_FAULTS     = $(sort $(basename $(notdir $(wildcard variant/lp/faults/*.patch))))
lp_sim        = $(SIM) -f $(1) -f tb/models/models.f -v $(KIT_SEQ) -f variant/lp/tb/lp_gates.f --top lp_gates_tb \
                --seed $(SIM_SEED) --threads 2 --build-threads 2

.PHONY: lp-sources lp-gates lp-gate-faults
lp-sources:
	$(MAKE) --no-print-directory -f Makefile VARIANT=lp variant-sources

lp-gates: lp-sources
	mkdir -p $(LP_UNIT_DIR)
	sed 's|^|$(LP_SOURCE_DIR)/|' $(LP_SOURCE_DIR)/rtl/files.f > $(LP_UNIT_DIR)/files.f
	$(call lp_sim,$(LP_UNIT_DIR)/files.f) > $(LP_UNIT_DIR)/lp_gates.log 2>&1; \
	  $(call sim_verdict,$(LP_UNIT_DIR)/lp_gates.log,LP GATES PASS)

# Each wrong-enable patch applies to a scratch copy of the sources. Its
# run must fail with every message on the patch's Expected lines.
lp_fault_dir = $(LP_UNIT_DIR)/faults/$(1)

$(addprefix lp-gate-fault-,$(LP_FAULTS)): lp-gate-fault-%: lp-sources
	rm -rf $(call lp_fault_dir,$*)
	mkdir -p $(call lp_fault_dir,$*)/src
	cp -r $(LP_SOURCE_DIR)/. $(call lp_fault_dir,$*)/src/
	patch -d $(call lp_fault_dir,$*)/src -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -s \
	  -i $(CURDIR)/variant/lp/faults/$*.patch
	sed 's|^|$(call lp_fault_dir,$*)/src/|' $(call lp_fault_dir,$*)/src/rtl/files.f > $(call lp_fault_dir,$*)/files.f
	sed -n 's/^Expected: //p' variant/lp/faults/$*.patch > $(call lp_fault_dir,$*)/expected.txt
	@test -s $(call lp_fault_dir,$*)/expected.txt || { echo "$*: the patch names no expected message"; exit 1; }
	$(call lp_sim,$(call lp_fault_dir,$*)/files.f) > $(call lp_fault_dir,$*)/sim.log 2>&1; \
	  status=$$?; missing=0; \
	  while IFS= read -r message; do \
	    line=$$(grep -m 1 -F -- "$$message" $(call lp_fault_dir,$*)/sim.log); \
	    if [ -n "$$line" ]; then echo "$*: fired: $$line"; else echo "$*: did not fire: $$message"; missing=1; fi; \
	  done < $(call lp_fault_dir,$*)/expected.txt; \
	  if grep -q '^LP GATES PASS' $(call lp_fault_dir,$*)/sim.log; then echo "$*: the faulty run passed"; missing=1; fi; \
	  test $$status -ne 0 && test $$missing -eq 0

lp-gate-faults: $(addprefix lp-gate-fault-,$(LP_FAULTS))
	@test -n "$(LP_FAULTS)" || { echo "lp-gate-faults: no patch in variant/lp/faults"; exit 1; }
	@echo "LP GATE FAULTS PASS: $(words $(LP_FAULTS)) wrong enables caught"

# ----------------------------------------------------------------------
# Power-recovery derivative against release 1.0
# ----------------------------------------------------------------------

# The derivative's netlist is proved against a reference of release 1.0's
# RTL as in equiv. Its macro clocks and its stack and FIFO write registers
# differ from release 1.0 by design, and eqcheck has no key that leaves a
# compare point out. So a first job on the whole design must differ at
# those points alone, and a second job, with the macro pins that they
# reach left open in both designs, must pass. tools/lp_left_out.py
# holds the points and their reasons and writes the report.
RELEASE_NETLIST ?= build/lp/synth/kenitra_bvh.v
RELEASE_STAGES  ?= build/lp/synth/stages
RELEASE_SOURCE  ?= .
RELEASE_DIR     ?= build/lp/checks/equiv-release
RELEASE_JOBS     = whole proof

# Every differing point is listed, not the first few
RELEASE_JOB_KEYS = max_reported_differences: 100000

# The whole design's search is bounded in eqcheck's steps as well as in
# wall time. Bounded in time alone, it ran for up to 290 s beside other
# jobs on the same cores, and its report then came without the diagnosis,
# which lists the differing points. It takes 667 to 673 million steps,
# alone or loaded, and 1e9 is the most that budget_steps takes. The proof
# needs more than 1e9 steps, so it keeps the wall-time budget alone.
RELEASE_WHOLE_STEPS ?= 1000000000

.PHONY: equiv-release
equiv-release: $(RELEASE_NETLIST)
	@test -z "$(filter-out lp,$(VARIANT))" || { echo "equiv-release: the points left out are the lp's, not $(VARIANT)'s"; exit 1; }
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_JOBS:%=$(RELEASE_DIR)/%/in)

	sed -E '/^ *$(EQUIV_PHYSICAL) [^ ]+ \(\);$$/d' $(RELEASE_NETLIST) > $(RELEASE_DIR)/logic.v
	@if grep -nE '^ *$(EQUIV_PHYSICAL) ' $(RELEASE_DIR)/logic.v; then \
	  echo "equiv-release: physical-only cells are left in the netlist copy"; exit 1; fi
	python3 scripts/strip_ports.py --top kenitra_bvh --port scan_out $(RELEASE_DIR)/logic.v $(RELEASE_DIR)/whole/in/netlist.v

	gatesyn ref --top kenitra_bvh $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(RELEASE_DIR)/findings.txt -o $(RELEASE_DIR)/whole/in/ref.v \
	  $$(sed 's|^|$(RELEASE_SOURCE)/|' $(RELEASE_SOURCE)/rtl/files.f) > $(RELEASE_DIR)/ref.log 2>&1 \
	  || { tail -n 20 $(RELEASE_DIR)/ref.log; exit 1; }
	@test -s $(RELEASE_DIR)/findings.txt || { echo "equiv-release: no findings from the reference"; exit 1; }
	@grep -E '$(EQUIV_REFUSED)' $(RELEASE_DIR)/findings.txt | grep -vxF '$(EQUIV_ALLOWED)' > $(RELEASE_DIR)/refused.txt; \
	if [ -s $(RELEASE_DIR)/refused.txt ]; then \
	  echo "equiv-release: the reference holds what golden_x: free cannot settle ($(RELEASE_DIR)/findings.txt):"; \
	  cat $(RELEASE_DIR)/refused.txt; exit 1; fi

	python3 tools/lp_left_out.py open --pins $(RELEASE_DIR)/pins.txt \
	  $(RELEASE_DIR)/whole/in/ref.v $(RELEASE_DIR)/proof/in/ref.v \
	  $(RELEASE_DIR)/whole/in/netlist.v $(RELEASE_DIR)/proof/in/netlist.v
	cp $(RELEASE_DIR)/whole/in/ref.v.boxes $(RELEASE_DIR)/proof/in/

	libs=$$(printf "'%s', " $(EQUIV_LIBS)); \
	for job in $(RELEASE_JOBS); do \
	  cp -r $(RELEASE_STAGES) $(RELEASE_DIR)/$$job/in/stages; \
	  sed -e "s|@LIBERTY@|$${libs%, }|" -e "s|@WALL_S@|$(EQUIV_WALL_S)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    tools/equiv.yaml > $(RELEASE_DIR)/$$job/job.yaml; \
	  echo "$(RELEASE_JOB_KEYS)" >> $(RELEASE_DIR)/$$job/job.yaml; \
	  if [ $$job = whole ]; then echo "budget_steps: $(RELEASE_WHOLE_STEPS)" >> $(RELEASE_DIR)/$$job/job.yaml; fi; \
	done

	for job in $(RELEASE_JOBS); do \
	  (cd $$(realpath $(RELEASE_DIR)/$$job) && eqcheck --config job.yaml > eqcheck.out 2>&1); \
	  echo $$? > $(RELEASE_DIR)/$$job/status; \
	  echo "$$job: $$(grep -h Verdict $(RELEASE_DIR)/$$job/eqcheck.out | sed 's/^.*Verdict/Verdict/' | cut -c 1-160)"; \
	done

	python3 tools/lp_left_out.py report --pins $(RELEASE_DIR)/pins.txt --reference $(RELEASE_DIR)/whole/in/ref.v \
	  --whole $(RELEASE_DIR)/whole/report.json --whole-status $$(cat $(RELEASE_DIR)/whole/status) \
	  --proof $(RELEASE_DIR)/proof/report.json --proof-status $$(cat $(RELEASE_DIR)/proof/status) \
	  --netlist $(RELEASE_NETLIST) --rtl $(RELEASE_SOURCE)/rtl/files.f --out $(RELEASE_DIR)/left_out.txt \
	  --names $(RELEASE_DIR)/left_out_names.txt

# ----------------------------------------------------------------------
# Scan test: patterns in the netlist simulation
# ----------------------------------------------------------------------

# The stuck-at patterns of the scan test run on the routed netlist: a
# sample of them, every fault of forced.txt on its own pattern, and the
# sample again on a copy with one cell's function changed, which must fail
SCAN_TEST_DIR      ?= $(BUILD_DIR)/scan_test
SCAN_TEST_NETLIST  ?= $(BUILD_DIR)/flow/final/kenitra_bvh.v
SCAN_TEST_CHAINS   ?= $(BUILD_DIR)/handoff/kenitra_bvh_scan_chains.txt
SCAN_TEST_SPREAD   ?= 64
SCAN_TEST_THREADS  ?= 4
SCAN_TEST_SIM_DIR   = $(SCAN_TEST_DIR)/sim
SCAN_TEST_PATTERNS  = $(SCAN_TEST_DIR)/patterns.txt

# sample.txt, where the generator writes one, or an even spread over the set
scan_test_sample = $$(if [ -f $(SCAN_TEST_DIR)/sample.txt ]; then echo --sample $(SCAN_TEST_DIR)/sample.txt; \
                   else echo --spread $(SCAN_TEST_SPREAD); fi) --minimum $(SCAN_TEST_SPREAD)

#   $(1) folder  $(2) netlist read  $(3) netlist simulated  $(4) options
scan_test_sim = python3 scripts/scan_capture_tb.py --patterns $(SCAN_TEST_PATTERNS) --chains $(SCAN_TEST_CHAINS) \
                  --netlist $(2) --out $(1)/scan_capture_tb.sv --data $(1)/bits.mem $(4) && \
                $(SIM) $(NETLIST_MODELS) $(3) $(1)/scan_capture_tb.sv --top scan_capture_tb \
                  --threads $(SCAN_TEST_THREADS) > $(1)/sim.log 2>&1

.PHONY: scan-patterns-sim scan-faults-sim scan-planted
scan-patterns-sim: $(VT_MODELS) $(MODELS_LIST) $(SCAN_TEST_NETLIST) $(SCAN_TEST_CHAINS) $(SCAN_TEST_PATTERNS)
	rm -rf $(SCAN_TEST_SIM_DIR)/patterns
	mkdir -p $(SCAN_TEST_SIM_DIR)/patterns
	$(call scan_test_sim,$(SCAN_TEST_SIM_DIR)/patterns,$(SCAN_TEST_NETLIST),$(SCAN_TEST_NETLIST),$(scan_test_sample)); \
	  $(call sim_verdict,$(SCAN_TEST_SIM_DIR)/patterns/sim.log,SCAN PATTERNS PASS)

# Each faulted input pin gets a wire of its own in a copy of the netlist,
# because forcing a cell's input port forces its whole net
scan-faults-sim: $(VT_MODELS) $(MODELS_LIST) $(SCAN_TEST_NETLIST) $(SCAN_TEST_CHAINS) $(SCAN_TEST_PATTERNS) \
                 $(SCAN_TEST_DIR)/forced.txt
	rm -rf $(SCAN_TEST_SIM_DIR)/faults
	mkdir -p $(SCAN_TEST_SIM_DIR)/faults
	$(call scan_test_sim,$(SCAN_TEST_SIM_DIR)/faults,$(SCAN_TEST_NETLIST),$(SCAN_TEST_SIM_DIR)/faults/kenitra_bvh.v, \
	  --faults $(SCAN_TEST_DIR)/forced.txt $(addprefix --cells ,$(KIT_MODELS)) \
	  --fault-netlist $(SCAN_TEST_SIM_DIR)/faults/kenitra_bvh.v); \
	  $(call sim_verdict,$(SCAN_TEST_SIM_DIR)/faults/sim.log,SCAN FAULTS PASS)

# The planted change is chosen by scripts/scan_plant.py from the sample
# and written to planted.txt. The run passes only where the harness fails.
scan-planted: $(VT_MODELS) $(MODELS_LIST) $(SCAN_TEST_NETLIST) $(SCAN_TEST_CHAINS) $(SCAN_TEST_PATTERNS)
	rm -rf $(SCAN_TEST_SIM_DIR)/planted
	mkdir -p $(SCAN_TEST_SIM_DIR)/planted
	python3 scripts/scan_plant.py --patterns $(SCAN_TEST_PATTERNS) --chains $(SCAN_TEST_CHAINS) \
	  --netlist $(SCAN_TEST_NETLIST) $(addprefix --cells ,$(KIT_MODELS)) $(scan_test_sample) \
	  --out $(SCAN_TEST_SIM_DIR)/planted/kenitra_bvh.v --report $(SCAN_TEST_SIM_DIR)/planted/planted.txt
	$(call scan_test_sim,$(SCAN_TEST_SIM_DIR)/planted,$(SCAN_TEST_SIM_DIR)/planted/kenitra_bvh.v, \
	  $(SCAN_TEST_SIM_DIR)/planted/kenitra_bvh.v,$(scan_test_sample)); \
	  status=$$?; log=$(SCAN_TEST_SIM_DIR)/planted/sim.log; tail -n 30 $$log; cat $(SCAN_TEST_SIM_DIR)/planted/planted.txt; \
	  if [ $$status -ne 0 ] && grep -qE '^SCAN PATTERNS FAIL: .* [1-9][0-9]* mismatches$$' $$log \
	     && ! grep -q '^SCAN PATTERNS PASS' $$log; then \
	    echo "SCAN PLANTED PASS: the harness fails on the changed netlist"; \
	  else echo "SCAN PLANTED FAIL: the harness did not fail on the changed netlist"; exit 1; fi

# The including Makefile keeps its own default target
.DEFAULT_GOAL :=

.PHONY: FORCE
FORCE:
