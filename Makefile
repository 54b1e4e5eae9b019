# Buller-IOC block

THREADS ?= 4
include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := buller_ioc
BUILD := build/flow
STAMPS := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
ORFS_DIR := $(BUILD)/orfs
RESULTS := $(ORFS_DIR)/results/asap7/$(DESIGN)/base
REPORTS := $(ORFS_DIR)/reports/asap7/$(DESIGN)/base
LOGS := $(ORFS_DIR)/logs/asap7/$(DESIGN)/base
EQUIV_DIR := $(BUILD)/equivalence
EARLY_DIR := $(BUILD)/early
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

# Sources and constraints
ifeq ($(origin RTL_FILES),undefined)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("tb/")))' 2>/dev/null || ls rtl/*.sv 2>/dev/null)
endif
CONSTRAINTS_DIR ?= constraints

# The function that every level of this release lays out: the locked RTL and
# bench with release 1.2's hub stall counter, release 1.6's register reset fix
# and the stop number kept through a ring reset, each as a patch applied to a
# copy
STOP_ID_PATCHES := eco/stop_id.patch eco/stop_id_bench.patch
FLOW_SDC ?= $(CONSTRAINTS_DIR)/func.sdc
SIGNOFF_SDC_DIR ?= /opt/signoff

# Kit views for synthesis: every threshold at the slow corner, macros last
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SYNTH_VTS := RVT LVT SLVT
kit_lib_files = $(foreach vt,$(1),\
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTH_LIB_FILES := $(call kit_lib_files,$(SYNTH_VTS))

# Every threshold, which a laid-out netlist may hold whatever synthesis took
LAYOUT_LIB_FILES := $(call kit_lib_files,RVT LVT SLVT)
MACRO_LIB_FILES := $(KIT_LIB_DIR)/fakeregfile_64x64.lib
SYNTH_LEF_FILES := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
SYNTH_LEAK_PRICE ?= 0.04
CLOCK_GATE_INSTANCES := *u_icg
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

# Fast-corner copy of the macro view under its own library name, so that the
# timer keeps one library for each corner
MACRO_FAST_LIB := $(BUILD)/views/fakeregfile_64x64_fast.lib

$(MACRO_FAST_LIB): $(MACRO_LIB_FILES)
	mkdir -p $(dir $@)
	sed 's/^library *( *fakeregfile_64x64 *)/library(fakeregfile_64x64_fast)/' $< > $@
	grep -q 'library(fakeregfile_64x64_fast)' $@

# The stock flow, with the project's settings and stages
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(CURDIR)/flow/stages.mk \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ORFS_DIR) NUM_CORES=$(THREADS) \
  OPENROAD_EXE=$(OPENROAD_EXE) SYNTH_DIR=$(CURDIR)/$(SYNTH_DIR) FLOW_SDC=$(CURDIR)/$(FLOW_SDC) \
  MACRO_FAST_LIB=$(CURDIR)/$(MACRO_FAST_LIB) $(FLOW_SETTINGS)
FLOW_FILES := flow/config.mk flow/stages.mk flow/layer_rc.tcl

# Rewrite a stamp only when the content of its input files or its settings
# change, so that a stage is redone for new content and never for new dates
define stamp
@mkdir -p $(dir $@)
@{ for file in $(1); do sha256sum "$$file" || exit 1; done; echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "Inputs of $(notdir $@) changed"; fi
endef

.PHONY: all synth floorplan place early equivalence check-floorplan test-check-floorplan bench ci \
  cts grt route finish gds clock-report test-clock-report views open-views test-open-views image floorplan-image \
  power-sources signoff signoff-release signoff-level clean FORCE
all: place

# Synthesis

$(STAMPS)/synth: FORCE
	@test -n "$(RTL_FILES)" || { echo "No RTL: neither design.json nor rtl/*.sv"; exit 1; }
	$(call stamp,$(RTL_FILES) $(FLOW_SDC) $(SYNTH_SCRIPT_FILE),$(SYNTH_LIB_FILES) $(SYNTH_DONT_USE) $(SYNTH_LEAK_PRICE))

$(SYNTH_NETLIST): $(STAMPS)/synth
	@echo "Synthesis of $(DESIGN) from $(words $(RTL_FILES)) files"
	@rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	@DESIGN_NAME=$(DESIGN) SYNTH_DIR=$(SYNTH_DIR) NUM_CORES=$(THREADS) \
	SYNTH_LIB_FILES="$(SYNTH_LIB_FILES)" MACRO_LIB_FILES="$(MACRO_LIB_FILES)" \
	TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef SYNTH_LEF_FILES="$(SYNTH_LEF_FILES)" \
	DONT_USE_CELLS="$(SYNTH_DONT_USE)" SYNTH_VERILOG_FILES="$(RTL_FILES)" SDC_FILE=$(FLOW_SDC) \
	SDC_INCLUDE_DIR=$(SIGNOFF_SDC_DIR) CLOCK_GATE_INSTANCES="$(CLOCK_GATE_INSTANCES)" \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040' $(SYNTH_DIR)/synth.log

synth: $(SYNTH_NETLIST)

# Floorplan: outline, macros, pins and scan flip-flops, then taps and grid

$(STAMPS)/floorplan: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(FLOW_SDC) $(FLOW_FILES) flow/floorplan.tcl flow/scan_swap.tcl \
	  flow/macro_tracks.tcl flow/tapcell.tcl flow/pdn.tcl $(FLOW_SETTING_FILES),$(THREADS) $(FLOW_SETTINGS))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan $(MACRO_FAST_LIB)
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/[2-6]_*
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-2_1_project_floorplan do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
	  do-2_floorplan do-2_floorplan.sdc do-2_5_project_spares

floorplan: $(RESULTS)/2_floorplan.odb

# Placement: global placement, scan stitching, repair and detailed placement

$(STAMPS)/place: $(STAMPS)/floorplan FORCE
	$(call stamp,$(STAMPS)/floorplan flow/scan_stitch.tcl flow/clock_gates.tcl,$(THREADS))

$(RESULTS)/3_place.odb: $(STAMPS)/place $(RESULTS)/2_floorplan.odb
	rm -f $(RESULTS)/3_*
	$(ORFS) do-3_2_project_pins do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp \
	  do-3_place do-3_place.sdc

# Check the placed design and write its views for the other tools
$(STAMPS)/place_check: $(STAMPS)/place FORCE
	$(call stamp,$(STAMPS)/place flow/place_checks.tcl $(FLOW_SDC),$(THREADS))

$(RESULTS)/3_place.def: $(STAMPS)/place_check $(RESULTS)/3_place.odb
	$(ORFS) do-3_6_project_check

place: $(RESULTS)/3_place.def

# Checks of the placed design

early: $(RESULTS)/3_place.def
	@test -f $(SIGNOFF_CONFIG) || { echo "Missing $(SIGNOFF_CONFIG)"; exit 1; }
	$(SIGNOFF_EXE) run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def --out $(EARLY_DIR) -j $(THREADS)

$(STAMPS)/equivalence: $(RESULTS)/3_place.def FORCE
	$(call stamp,$(RESULTS)/3_place.v $(RTL_FILES) $(EQUIV_JOB_SCRIPT),$(THREADS))

$(EQUIV_DIR)/pass: $(STAMPS)/equivalence
	@rm -f $@
	@DESIGN_NAME=$(DESIGN) NETLIST=$(RESULTS)/3_place.v WORK_DIR=$(EQUIV_DIR) THREADS=$(THREADS) \
	SYNTH_LIB_FILES="$(LAYOUT_LIB_FILES)" MACRO_LIB_FILES="$(MACRO_LIB_FILES)" RTL_FILES="$(RTL_FILES)" \
	CLOCK_PORT=ring_clk SCAN_ENABLE_PORT=scan_en SCAN_OUT_PORT=scan_out STAGES_DIR=$(SYNTH_DIR)/stages \
	SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) bash $(EQUIV_JOB_SCRIPT)
	touch $@

equivalence: $(EQUIV_DIR)/pass

check-floorplan: $(RESULTS)/3_place.def
	$(ORFS) do-3_7_project_check_floorplan

FAULT_LOG := $(ORFS_DIR)/logs/asap7/$(DESIGN)/base/3_7_check_floorplan_faults_place.log

test-check-floorplan: $(RESULTS)/3_place.def
	@echo "Check of the floorplan on a bad input (must fail)"
	@rm -f $(FAULT_LOG)
	@if $(ORFS) do-3_7_project_check_floorplan CHECK_EDIT=$(CURDIR)/tests/cases/floorplan_faults.tcl \
	    CHECK_LOG=3_7_check_floorplan_faults > /dev/null 2>&1; then \
	  echo "FAIL: the check passed a bad floorplan"; exit 1; \
	fi
	@grep -E '^  FAIL' $(FAULT_LOG) || { echo "FAIL: the check stopped without a verdict"; exit 1; }
	@echo "PASS: the check failed on the bad floorplan, as it must"

# Spare cell groups: the same check on a database that lacks a group, and on
# one with a spare input left open
SPARE_FAULTS := spare_group_removed spare_input_untied
.PHONY: test-check-spares check-routed
test-check-spares: $(RESULTS)/3_place.def
	@status=0; \
	for fault in $(SPARE_FAULTS); do \
	  echo "Check of the spare groups with $$fault (must fail)"; \
	  log=$(LOGS)/3_7_check_$${fault}_place.log; rm -f $$log; \
	  if $(ORFS) do-3_7_project_check_floorplan CHECK_EDIT=$(CURDIR)/tests/cases/$$fault.tcl \
	      CHECK_LOG=3_7_check_$$fault > /dev/null 2>&1; then \
	    echo "FAIL: the check passed the spare groups with $$fault"; status=1; \
	  elif grep -E '^  FAIL' $$log; then \
	    echo "PASS: the check failed with $$fault, as it must"; \
	  else \
	    echo "FAIL: the check stopped without a verdict on $$fault"; status=1; \
	  fi; \
	done; \
	exit $$status

# The floorplan, scan and spare checks on the routed block
check-routed:
	@test -f $(RESULTS)/6_final.odb || { echo "Missing $(RESULTS)/6_final.odb: run make gds"; exit 1; }
	$(ORFS) do-6_project_check_routed

# Continuous integration: sources and bench, the flow through placement and its checks

bench: part-sources
	@test -f $(SIGNOFF_CONFIG) || { echo "Missing $(SIGNOFF_CONFIG)"; exit 1; }
	$(SIGNOFF_EXE) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/bench -j $(THREADS)

# The three levels' bench runs and the derivative's flow through placement go
# side by side, each on its own threads, and the other steps one after another.
# The patched sources are made first, since runs side by side read them.
CI_BENCHES := bench fast-bench compact-bench compact-place
CI_STEPS := prove-hub-stalls test-prove-hub-stalls prove-cfg-reset test-prove-cfg-reset test-bench-cfg-reset-sweep \
  test-bench-cfg-reset-sweep-eco2 \
  part-test-bench-cold-reset part-test-bench-retry-deadline part-place part-equivalence part-early part-check-floorplan \
  part-test-check-floorplan part-scan-sim part-xprop part-check-vt part-test-own-checks \
  fast-early fast-check-floorplan fast-test-check-spares \
  prove-cfg-reset-compact compact-early compact-check-floorplan compact-test-check-slot compact-test-check-spares
CI_DIR := build/ci

ci:
	@passed=0; failed=0; jobs=""; \
	mkdir -p $(CI_DIR); \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory part-sources fast-sources compact-sources > $(CI_DIR)/sources.log 2>&1 || \
	  { cat $(CI_DIR)/sources.log; echo "ci: the patched sources failed"; exit 1; }; \
	for step in $(CI_BENCHES); do \
	  echo "ci: $$step, log $(CI_DIR)/$$step.log"; \
	  $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1 & jobs="$$jobs $$step:$$!"; \
	done; \
	for job in $$jobs; do \
	  step=$${job%%:*}; \
	  if wait $${job##*:}; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    failed=$$((failed + 1)); tail -20 $(CI_DIR)/$$step.log; echo "ci: $$step failed"; \
	  fi; \
	  grep -h -E '^(PASS|FAIL|SIGNOFF)' $(CI_DIR)/$$step.log; \
	done; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step failed"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Clock tree: trunk, roots, trees, landing and timing repair

$(STAMPS)/cts: $(STAMPS)/place FORCE
	$(call stamp,$(STAMPS)/place flow/cts.mk flow/clock_util.tcl flow/clock_trunk.tcl flow/clock_tree.tcl flow/scan_order.tcl \
	  $(LAYOUT_HOOKS),$(THREADS) $(CLOCK_TREE_TOOL_ARGS) $(HOLD_REPAIR_TOOL_ARGS))

$(RESULTS)/4_cts.odb: $(STAMPS)/cts $(RESULTS)/3_place.odb
	rm -f $(RESULTS)/4_*
	$(ORFS) do-4_1_cts do-4_cts

cts: $(RESULTS)/4_cts.odb

# Routing: global route and its checks, then detailed route, antennas and fill

$(STAMPS)/grt: $(STAMPS)/cts FORCE
	$(call stamp,$(STAMPS)/cts flow/route.mk flow/route_layers.tcl flow/route_final.tcl,$(THREADS))

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt $(RESULTS)/4_cts.odb
	rm -f $(RESULTS)/5_* $(REPORTS)/5_1_route_gate.txt
	$(ORFS) do-5_1_grt

grt: $(RESULTS)/5_1_grt.odb

# Route in detail only after a global route without overflow and with setup
# nearly met; the database of the global route stays for a look
$(REPORTS)/5_1_route_gate.txt: $(RESULTS)/5_1_grt.odb flow/route_gate.tcl
	$(ORFS) do-5_1_project_gate

$(STAMPS)/route: $(STAMPS)/grt FORCE
	$(call stamp,$(STAMPS)/grt flow/power_recovery.tcl,$(THREADS))

$(RESULTS)/5_route.odb: $(STAMPS)/route $(REPORTS)/5_1_route_gate.txt
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

route: $(RESULTS)/5_route.odb

# Finishing: final database, DEF, netlist, parasitics and the GDS

$(STAMPS)/finish: $(STAMPS)/route FORCE
	$(call stamp,$(STAMPS)/route flow/gds.tcl flow/final_timing.tcl $(LAYOUT_HOOKS),$(THREADS))

$(RESULTS)/6_final.gds: $(STAMPS)/finish $(RESULTS)/5_route.odb
	rm -f $(RESULTS)/6_*
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-6_project_gds do-6_project_timing

finish gds: $(RESULTS)/6_final.gds

# Clock report of the routed block: insertion delay, skew and the arrival
# difference on every register pair between trees, in both modes at the slow
# and the fast corner, each in a session of its own, judged against the targets

# The views and the clock report read what the flow has built, stop on any
# missing input and never start the flow. A corner's libraries and settings
# come from flow/views.mk.
VIEW_ORFS = $(ORFS) -f $(CURDIR)/flow/views.mk
CLOCK_REPORT_MODES := func shift
CLOCK_REPORT_CORNERS := ss ff
CLOCK_REPORT := $(REPORTS)/clock_report.txt

clock-report:
	@rm -f $(CLOCK_REPORT) $(REPORTS)/clock_report_*.txt
	@mkdir -p $(BUILD)
	@status=0; \
	for mode in $(CLOCK_REPORT_MODES); do \
	  for corner in $(CLOCK_REPORT_CORNERS); do \
	    echo "Clock report: $$mode mode at $$corner"; \
	    $(VIEW_ORFS) do-6_project_clock_report CORNERS=$$corner CLOCK_REPORT_MODE=$$mode \
	      CLOCK_REPORT_SDC=$(CURDIR)/$(CONSTRAINTS_DIR)/$$mode.sdc CLOCK_REPORT_LOG=6_3_clock_report_$${mode}_$$corner \
	      CLOCK_REPORT_FILE=clock_report_$${mode}_$$corner.txt > $(BUILD)/clock_report.log 2>&1 || \
	      { status=1; grep -E 'ERROR|Error' $(BUILD)/clock_report.log; }; \
	  done; \
	done; \
	parts="$(foreach mode,$(CLOCK_REPORT_MODES),$(foreach corner,$(CLOCK_REPORT_CORNERS),$(REPORTS)/clock_report_$(mode)_$(corner).txt))"; \
	if ls $$parts > /dev/null 2>&1; then \
	  { echo "Inter-clock arrival report of $(DESIGN), written by flow/clock_report.tcl (make clock-report)"; \
	    echo "from $(RESULTS)/6_final.odb and 6_final.spef"; echo; \
	    grep -h -E '^(PASS|FAIL)' $$parts; echo; cat $$parts; } > $(CLOCK_REPORT); \
	  grep -E '^(PASS|FAIL)' $(CLOCK_REPORT); \
	  echo "Clock report written to $(CLOCK_REPORT)"; \
	else \
	  echo "Clock report: a session wrote no report"; status=1; \
	fi; \
	exit $$status

test-clock-report:
	@echo "Clock report on a database without a clock tree (must fail)"
	@if $(VIEW_ORFS) do-6_project_clock_report CORNERS=ss CLOCK_REPORT_MODE=func CLOCK_REPORT_DB=3_place.odb \
	    CLOCK_REPORT_SDC=3_place.sdc CLOCK_REPORT_LOG=6_3_clock_report_no_tree \
	    CLOCK_REPORT_FILE=clock_report_no_tree.txt > /dev/null 2>&1; then \
	  echo "FAIL: the report passed a database without a tree"; exit 1; \
	fi
	@grep -E 'FLW-0992' $(LOGS)/6_3_clock_report_no_tree.log
	@echo "Clock report with its parasitics missing (must fail)"
	@if $(VIEW_ORFS) do-6_project_clock_report CORNERS=ss CLOCK_REPORT_MODE=func CLOCK_REPORT_SPEF=missing.spef \
	    CLOCK_REPORT_LOG=6_3_clock_report_no_spef CLOCK_REPORT_FILE=clock_report_no_spef.txt > /dev/null 2>&1; then \
	  echo "FAIL: the report passed without parasitics"; exit 1; \
	fi
	@grep -E 'FLW-0991' $(LOGS)/6_3_clock_report_no_spef.log
	@echo "PASS: the clock report failed on both bad inputs, as it must"

# Hand-off views: the GDS, the abstract, a timing model and parasitics at SS,
# TT and FF with each corner in a session of its own, the netlist, the
# constraints of both modes and the clock report. Each is then opened once
# with the integrator's tools.

HANDOFF_DIR := $(BUILD)/handoff
VIEW_STEP = $(VIEW_ORFS) do-6_project_views VIEWS_DIR=$(CURDIR)/$(HANDOFF_DIR)
VIEW_CORNERS := ss tt ff
ROUTED_FILES := $(addprefix $(RESULTS)/6_final.,odb gds v def spef)

views:
	@for file in $(ROUTED_FILES); do \
	  test -f $$file || { echo "Missing $$file: the views need the routed block (make gds)"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	$(VIEW_ORFS) do-6_project_view_parasitics VIEWS_DIR=$(CURDIR)/$(HANDOFF_DIR) VIEW_CORNERS="$(VIEW_CORNERS)"
	for mode in func shift; do \
	  $(VIEW_STEP) VIEW_KIND=constraints VIEW_MODE=$$mode VIEW_SDC=$(CURDIR)/$(CONSTRAINTS_DIR)/$$mode.sdc CORNERS=ss || exit 1; \
	done
	@status=0; jobs=""; \
	for mode in func shift; do \
	  for corner in $(VIEW_CORNERS); do \
	    $(VIEW_ORFS) do-6_project_view_constraints VIEWS_DIR=$(CURDIR)/$(HANDOFF_DIR) VIEW_MODE=$$mode \
	      VIEW_CORNER=$$corner VIEW_SDC=$(CURDIR)/$(CONSTRAINTS_DIR)/$$mode.sdc > /dev/null 2>&1 & \
	    jobs="$$jobs $$!"; \
	  done; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	grep -h '^Views:' $(LOGS)/6_4_views_constraints_*.log; \
	exit $$status
	for corner in $(VIEW_CORNERS); do \
	  $(VIEW_STEP) VIEW_KIND=timing VIEW_MODE=func VIEW_SDC=$(CURDIR)/$(HANDOFF_DIR)/$(DESIGN)_func_$$corner.sdc \
	    CORNERS=$$corner || exit 1; \
	done
	$(VIEW_STEP) VIEW_KIND=abstract CORNERS=ss
	cp $(RESULTS)/6_final.gds $(HANDOFF_DIR)/$(DESIGN).gds
	cp $(RESULTS)/6_final.v $(HANDOFF_DIR)/$(DESIGN).v
	cp $(RESULTS)/6_final.def $(HANDOFF_DIR)/$(DESIGN).def
	cp $(RESULTS)/scan_chains.txt $(HANDOFF_DIR)/$(DESIGN)_scan_chains.txt
	if [ -f $(RESULTS)/spare_groups.txt ]; then \
	  $(ORFS) do-6_project_spare_list && cp $(RESULTS)/spare_cells.txt $(HANDOFF_DIR)/$(DESIGN)_spare_cells.txt; \
	fi
	$(MAKE) --no-print-directory clock-report
	cp $(CLOCK_REPORT) $(HANDOFF_DIR)/$(DESIGN)_clock_report.txt
	$(MAKE) --no-print-directory open-views
	ls -l $(HANDOFF_DIR)

# Open every view once: OpenROAD reads the abstract, the timing models, the
# netlist with each corner's parasitics and both modes' constraints, and
# KLayout the GDS. Any view that is missing or does not load fails it. The
# sessions run on one thread each, four at a time.
OPEN_STEP = $(VIEW_ORFS) VIEWS_DIR=$(CURDIR)/$(HANDOFF_DIR)
OPEN_LOGS := abstract__ netlist_ss_func netlist_tt_func netlist_ff_func netlist_ss_shift netlist_ff_shift gds__

open-views:
	@status=0; jobs=""; \
	$(OPEN_STEP) do-6_project_open_views OPEN_PART=abstract OPEN_CORNERS="$(VIEW_CORNERS)" > /dev/null 2>&1 & \
	jobs="$$jobs $$!"; \
	for corner in $(VIEW_CORNERS); do \
	  $(OPEN_STEP) do-6_project_open_views OPEN_PART=netlist OPEN_CORNER=$$corner OPEN_MODE=func > /dev/null 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; jobs=""; \
	for corner in ss ff; do \
	  $(OPEN_STEP) do-6_project_open_views OPEN_PART=netlist OPEN_CORNER=$$corner OPEN_MODE=shift > /dev/null 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; \
	$(OPEN_STEP) do-6_project_open_gds OPEN_PART=gds > /dev/null 2>&1 & \
	jobs="$$jobs $$!"; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for log in $(OPEN_LOGS); do \
	  grep -h -E '^(PASS|FAIL)|^ {6}|^Open check' $(LOGS)/6_5_open_$$log.log || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "Open check of the views: passed"; else echo "Open check of the views: FAILED"; fi; \
	exit $$status

BAD_HANDOFF_DIR := $(BUILD)/handoff_bad

test-open-views:
	@test -d $(HANDOFF_DIR) || { echo "Missing $(HANDOFF_DIR): run make views first"; exit 1; }
	@rm -rf $(BAD_HANDOFF_DIR) && mkdir -p $(BAD_HANDOFF_DIR)
	@ln -s $(CURDIR)/$(HANDOFF_DIR)/* $(BAD_HANDOFF_DIR)/
	@echo "Open check with the TT timing model cut in half (must fail)"
	@rm $(BAD_HANDOFF_DIR)/$(DESIGN)_tt.lib
	@head -n $$(( $$(wc -l < $(HANDOFF_DIR)/$(DESIGN)_tt.lib) / 2 )) $(HANDOFF_DIR)/$(DESIGN)_tt.lib \
	  > $(BAD_HANDOFF_DIR)/$(DESIGN)_tt.lib
	@if $(VIEW_ORFS) VIEWS_DIR=$(CURDIR)/$(BAD_HANDOFF_DIR) do-6_project_open_views OPEN_PART=abstract \
	    OPEN_CORNERS="$(VIEW_CORNERS)" OPEN_LOG=6_5_open_cut_liberty > /dev/null 2>&1; then \
	  echo "FAIL: the check passed a cut timing model"; exit 1; \
	fi
	@grep -E '^FAIL .*$(DESIGN)_tt.lib' $(LOGS)/6_5_open_cut_liberty.log
	@echo "Open check with the FF timing model missing (must fail)"
	@rm $(BAD_HANDOFF_DIR)/$(DESIGN)_ff.lib
	@if $(VIEW_ORFS) VIEWS_DIR=$(CURDIR)/$(BAD_HANDOFF_DIR) do-6_project_open_views OPEN_PART=abstract \
	    OPEN_CORNERS="$(VIEW_CORNERS)" OPEN_LOG=6_5_open_no_liberty > /dev/null 2>&1; then \
	  echo "FAIL: the check passed a missing timing model"; exit 1; \
	fi
	@grep -E '^FAIL .*$(DESIGN)_ff.lib' $(LOGS)/6_5_open_no_liberty.log
	@echo "Open check with the functional constraints' clock gate section removed (must fail)"
	@rm $(BAD_HANDOFF_DIR)/$(DESIGN)_func_ss.sdc
	@sed '/^# Clock gates held open/,$$d' $(HANDOFF_DIR)/$(DESIGN)_func_ss.sdc > $(BAD_HANDOFF_DIR)/$(DESIGN)_func_ss.sdc
	@! cmp -s $(HANDOFF_DIR)/$(DESIGN)_func_ss.sdc $(BAD_HANDOFF_DIR)/$(DESIGN)_func_ss.sdc
	@if $(VIEW_ORFS) VIEWS_DIR=$(CURDIR)/$(BAD_HANDOFF_DIR) do-6_project_open_views OPEN_PART=netlist \
	    OPEN_CORNER=ss OPEN_MODE=func OPEN_LOG=6_5_open_no_gate_section > /dev/null 2>&1; then \
	  echo "FAIL: the check passed constraints that leave the ring_clk registers untimed"; exit 1; \
	fi
	@grep -E '^FAIL  clock ring_clk captures paths at 0 endpoints' $(LOGS)/6_5_open_no_gate_section.log
	@grep -E '^FAIL  [0-9]+ of [0-9]+ endpoints timed' $(LOGS)/6_5_open_no_gate_section.log
	@echo "PASS: the open check failed on every bad input, as it must"

# Rows of the integration notes' table of whole chains for the level's chain
# list, which a level's chain check then compares
.PHONY: chain-rows
chain-rows:
	@python3 flow/chain_notes.py --rows $(RESULTS)/scan_chains.txt

# Hold buffers that a minimum input delay promised by the I/O hub or the
# register master would spare, from the hand-off views at SS and FF in both
# modes, one session for each and THREADS at a time. Set HOLD_PROMISE_VIEWS to
# read other views.
HOLD_PROMISE_VIEWS ?= $(HANDOFF_DIR)
HOLD_PROMISE_DIR := $(BUILD)/hold_promise
HOLD_PROMISE := $(BUILD)/hold_promise.txt
HOLD_PROMISE_PS := 10 20 30

.PHONY: hold-promise
hold-promise:
	@for file in $(DESIGN).def $(DESIGN)_ss.spef $(DESIGN)_ff.spef \
	    $(foreach mode,func shift,$(foreach corner,ss ff,$(DESIGN)_$(mode)_$(corner).sdc)); do \
	  test -f $(HOLD_PROMISE_VIEWS)/$$file || { echo "Missing $(HOLD_PROMISE_VIEWS)/$$file: run make views first"; exit 1; }; \
	done
	@rm -rf $(HOLD_PROMISE_DIR) $(HOLD_PROMISE) && mkdir -p $(HOLD_PROMISE_DIR)
	@printf '%s %s\n' func ss func ff shift ss shift ff | xargs -P $(THREADS) -n 2 sh -c \
	  'echo "Hold promise: $$0 mode at $$1"; \
	  $(VIEW_ORFS) do-6_project_hold_promise VIEWS_DIR=$(abspath $(HOLD_PROMISE_VIEWS)) HOLD_MODE=$$0 HOLD_CORNER=$$1 \
	    HOLD_PROMISE_PATHS=$(CURDIR)/$(HOLD_PROMISE_DIR)/$${0}_$$1.tsv > $(HOLD_PROMISE_DIR)/$${0}_$$1.log 2>&1 || \
	    { echo "Hold promise: the $$0 mode at $$1 failed, see $(HOLD_PROMISE_DIR)/$${0}_$$1.log"; exit 1; }; \
	  grep -h "^Hold promise:" $(HOLD_PROMISE_DIR)/$${0}_$$1.log'
	python3 flow/hold_promise.py $(foreach mode,func shift,$(foreach corner,ss ff,$(HOLD_PROMISE_DIR)/$(mode)_$(corner).tsv)) \
	  --promise $(HOLD_PROMISE_PS) --output $(HOLD_PROMISE)

# Failing endpoints of the hand-off views by clock and path class, in both
# modes at SS, TT and FF, one session for each and THREADS at a time. Set
# CONSTRAINTS_DIR to time the views with another level's constraints.
CLASS_VIEWS ?= $(HANDOFF_DIR)
CLASS_DIR := $(BUILD)/path_classes
CLASS_REPORT := $(BUILD)/path_classes.txt
CLASS_STEP = $(VIEW_ORFS) do-6_project_path_classes TIMING_DEF=$(CURDIR)/$(CLASS_VIEWS)/$(DESIGN).def

.PHONY: path-classes
path-classes:
	@for file in $(DESIGN).def $(foreach corner,ss tt ff,$(DESIGN)_$(corner).spef) \
	    $(foreach mode,func shift,$(DESIGN)_$(mode)_clock_gates.sdc); do \
	  test -f $(CLASS_VIEWS)/$$file -o -f $(ORFS_DIR)/objects/asap7/$(DESIGN)/base/$$file || \
	    { echo "Missing $$file: run make views first"; exit 1; }; \
	done
	@rm -rf $(CLASS_DIR) $(CLASS_REPORT) && mkdir -p $(CLASS_DIR)
	@printf '%s %s\n' func ss func tt func ff shift ss shift tt shift ff | xargs -P $(THREADS) -n 2 sh -c \
	  'echo "Path classes: $$0 mode at $$1"; \
	  $(CLASS_STEP) TIMING_CORNER=$$1 TIMING_SPEF=$(CURDIR)/$(CLASS_VIEWS)/$(DESIGN)_$$1.spef \
	    TIMING_SDC=$(CURDIR)/$(CONSTRAINTS_DIR)/$$0.sdc \
	    TIMING_GATES=$(CURDIR)/$(ORFS_DIR)/objects/asap7/$(DESIGN)/base/$(DESIGN)_$${0}_clock_gates.sdc \
	    CLASS_PATHS=$(CURDIR)/$(CLASS_DIR)/$${0}_$$1.tsv > $(CLASS_DIR)/$${0}_$$1.log 2>&1 || \
	    { echo "Path classes: the $$0 mode at $$1 failed, see $(CLASS_DIR)/$${0}_$$1.log"; exit 1; }'
	python3 flow/path_classes.py $(foreach mode,func shift,$(foreach corner,ss tt ff,$(CLASS_DIR)/$(mode)_$(corner).tsv)) \
	  --output $(CLASS_REPORT)

# Setup endpoints at SS in functional mode by capture clock, class and launch
# clock, and those with at least SETUP_REACH ps of slack, where a fix by a
# spare gate and up to 25 um of wire can land
SETUP_REACH := 100
SETUP_REACH_REPORT := $(BUILD)/setup_reach.txt
.PHONY: setup-reach
setup-reach:
	@for file in $(DESIGN).def $(DESIGN)_ss.spef; do \
	  test -f $(CLASS_VIEWS)/$$file || { echo "Missing $$file: run make views first"; exit 1; }; \
	done
	@mkdir -p $(CLASS_DIR)
	$(CLASS_STEP) TIMING_CORNER=ss TIMING_SPEF=$(CURDIR)/$(CLASS_VIEWS)/$(DESIGN)_ss.spef \
	  TIMING_SDC=$(CURDIR)/$(CONSTRAINTS_DIR)/func.sdc \
	  TIMING_GATES=$(CURDIR)/$(ORFS_DIR)/objects/asap7/$(DESIGN)/base/$(DESIGN)_func_clock_gates.sdc \
	  CLASS_MARGIN=1000000 CLASS_CHECKS=setup CLASS_PATHS=$(CURDIR)/$(CLASS_DIR)/reach_func_ss.tsv \
	  > $(CLASS_DIR)/reach_func_ss.log 2>&1 || { echo "Setup reach: timing failed, see $(CLASS_DIR)/reach_func_ss.log"; exit 1; }
	python3 flow/path_classes.py $(CLASS_DIR)/reach_func_ss.tsv --reach $(SETUP_REACH) --output $(SETUP_REACH_REPORT)

# Setup and hold slack of the registers that the register reset fix reaches,
# in both modes at SS and FF, from every endpoint's worst path: cfg_reset, the
# acknowledge, the read data and CTRL registers, and the spare flip-flop
FIX_REGISTERS ?= ^(u_clock_reset\.cfg_reset\$$|u_reg_port\.(cfg_ack|cfg_rdata|inject_enable|starve_limit|retry_delay)|spare_65_DFFHQNx1_0$$)
FIX_REGISTER_COUNT ?= 52
FIX_SLACK_DIR := $(BUILD)/fix_slack
FIX_SLACK_REPORT := $(BUILD)/fix_slack.txt

.PHONY: fix-slack
fix-slack:
	@test -f $(RESULTS)/6_final.def || { echo "Missing $(RESULTS)/6_final.def: run make gds"; exit 1; }
	@rm -rf $(FIX_SLACK_DIR) $(FIX_SLACK_REPORT) && mkdir -p $(FIX_SLACK_DIR)
	@$(VIEW_ORFS) do-6_project_view_parasitics VIEWS_DIR=$(CURDIR)/$(FIX_SLACK_DIR) VIEW_CORNERS="ss ff" \
	  > $(FIX_SLACK_DIR)/parasitics.log 2>&1 || { echo "Fix slack: extraction failed"; exit 1; }
	@for mode in func shift; do \
	  $(VIEW_ORFS) do-6_project_views VIEWS_DIR=$(CURDIR)/$(FIX_SLACK_DIR) VIEW_KIND=constraints VIEW_MODE=$$mode \
	    VIEW_SDC=$(CURDIR)/$(CONSTRAINTS_DIR)/$$mode.sdc CORNERS=ss > $(FIX_SLACK_DIR)/gates_$$mode.log 2>&1 || \
	    { echo "Fix slack: the $$mode clock gate section was not written"; exit 1; }; \
	done
	@printf '%s %s\n' func ss func ff shift ss shift ff | xargs -P $(THREADS) -n 2 sh -c \
	  '$(VIEW_ORFS) do-6_project_path_classes TIMING_DEF=$(CURDIR)/$(RESULTS)/6_final.def TIMING_CORNER=$$1 \
	    TIMING_SPEF=$(CURDIR)/$(FIX_SLACK_DIR)/$(DESIGN)_$$1.spef TIMING_SDC=$(CURDIR)/$(CONSTRAINTS_DIR)/$$0.sdc \
	    TIMING_GATES=$(CURDIR)/$(ORFS_DIR)/objects/asap7/$(DESIGN)/base/$(DESIGN)_$${0}_clock_gates.sdc \
	    CLASS_MARGIN=1000000 CLASS_PATHS=$(CURDIR)/$(FIX_SLACK_DIR)/$${0}_$$1.tsv > $(FIX_SLACK_DIR)/$${0}_$$1.log 2>&1 || \
	    { echo "Fix slack: the $$0 mode at $$1 failed, see $(FIX_SLACK_DIR)/$${0}_$$1.log"; exit 1; }'
	python3 flow/fix_slack.py $(foreach mode,func shift,$(foreach corner,ss ff,$(FIX_SLACK_DIR)/$(mode)_$(corner).tsv)) \
	  --registers '$(FIX_REGISTERS)' --count $(FIX_REGISTER_COUNT) --output $(FIX_SLACK_REPORT)

# Ring hold promise of the routed block at SS, TT and FF in the sign-off
# timer's convention, which counts the ring outputs' minimum output delay from
# the reference register's early arrival. The flow's own timer takes the late
# arrival and cannot repair this check, so it is run before sign-off.
RING_PROMISE_DIR := $(BUILD)/ring_promise
RING_PROMISE_CORNERS := ss tt ff
RING_ALLOWANCE_FLOORS ?=
RING_PROMISE_STEP = $(VIEW_ORFS) do-6_project_ring_promise TIMING_SDC=$(CURDIR)/$(CONSTRAINTS_DIR)/func.sdc \
  TIMING_GATES=$(CURDIR)/$(ORFS_DIR)/objects/asap7/$(DESIGN)/base/$(DESIGN)_func_clock_gates.sdc \
  RING_ALLOWANCE_FLOORS="$(RING_ALLOWANCE_FLOORS)"

.PHONY: ring-promise test-ring-promise
ring-promise:
	@test -f $(RESULTS)/6_final.def || { echo "Missing $(RESULTS)/6_final.def: run make gds"; exit 1; }
	@rm -rf $(RING_PROMISE_DIR) && mkdir -p $(RING_PROMISE_DIR)
	@$(VIEW_ORFS) do-6_project_view_parasitics VIEWS_DIR=$(CURDIR)/$(RING_PROMISE_DIR) VIEW_CORNERS=ss \
	  > $(RING_PROMISE_DIR)/parasitics.log 2>&1 || { echo "Ring promise: extraction failed"; exit 1; }
	@$(VIEW_ORFS) do-6_project_views VIEWS_DIR=$(CURDIR)/$(RING_PROMISE_DIR) VIEW_KIND=constraints VIEW_MODE=func \
	  VIEW_SDC=$(CURDIR)/$(CONSTRAINTS_DIR)/func.sdc CORNERS=ss > $(RING_PROMISE_DIR)/clock_gates.log 2>&1 || \
	  { echo "Ring promise: the clock gate section was not written"; exit 1; }
	@status=0; jobs=""; \
	for corner in $(RING_PROMISE_CORNERS); do \
	  $(RING_PROMISE_STEP) TIMING_CORNER=$$corner TIMING_DEF=$(CURDIR)/$(RESULTS)/6_final.def \
	    TIMING_SPEF=$(CURDIR)/$(RING_PROMISE_DIR)/$(DESIGN)_ss.spef > $(RING_PROMISE_DIR)/$$corner.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for corner in $(RING_PROMISE_CORNERS); do \
	  grep -h -E '^(PASS|FAIL)' $(RING_PROMISE_DIR)/$$corner.log || { echo "FAIL  ring hold promise at $$corner: no verdict"; status=1; }; \
	  grep -h -E '^Ring inputs' $(RING_PROMISE_DIR)/$$corner.log; \
	done; \
	exit $$status

# The same check on a copy of the routed block whose R4 flip-flops are SLVT.
# A level whose outputs meet the promise by more than SLVT flip-flops take
# names a fast cell for their port buffers too.
RING_PROMISE_FAULT_BUFFER ?=
RING_PROMISE_FAULT_CELLS = $(if $(RING_PROMISE_FAULT_BUFFER),800,400)

test-ring-promise:
	@test -f $(RING_PROMISE_DIR)/$(DESIGN)_ss.spef || { echo "Missing $(RING_PROMISE_DIR)/$(DESIGN)_ss.spef: run make ring-promise"; exit 1; }
	@echo "Ring hold promise with the R4 flip-flops in SLVT$(if $(RING_PROMISE_FAULT_BUFFER), and the port buffers $(RING_PROMISE_FAULT_BUFFER)) (must fail)"
	@sed -E -e '/^ *- u_ring_stop\.(data|request)_r4\\\[/s/_ASAP7_75t_R /_ASAP7_75t_SL /' \
	  $(if $(RING_PROMISE_FAULT_BUFFER),-e '/^ *- ring_output_buffer[0-9]+ /s/ [A-Za-z0-9]+_ASAP7_75t_[A-Z]+ / $(RING_PROMISE_FAULT_BUFFER) /') \
	  $(RESULTS)/6_final.def > $(RING_PROMISE_DIR)/fast_r4.def
	@test $$(diff $(RESULTS)/6_final.def $(RING_PROMISE_DIR)/fast_r4.def | grep -c '^>') -eq $(RING_PROMISE_FAULT_CELLS) || \
	  { echo "FAIL: the copy does not hold $(RING_PROMISE_FAULT_CELLS) faster cells"; exit 1; }
	@if $(RING_PROMISE_STEP) TIMING_CORNER=tt TIMING_DEF=$(CURDIR)/$(RING_PROMISE_DIR)/fast_r4.def \
	    TIMING_SPEF=$(CURDIR)/$(RING_PROMISE_DIR)/$(DESIGN)_ss.spef RING_PROMISE_TAG=_fast_r4 \
	    > $(RING_PROMISE_DIR)/fast_r4.log 2>&1; then \
	  echo "FAIL: the check passed a block with faster R4 flip-flops"; exit 1; \
	fi
	@grep -E '^FAIL  ring hold promise at TT: 400 outputs, [0-9]+ failing' $(RING_PROMISE_DIR)/fast_r4.log
	@echo "PASS: the check failed on the faster R4, as it must"

# The published lateness between two stops, on a copy of the routed block
# whose hold buffers are the fast corner's quickest buffer, and its ring
# outputs made fast as in test-ring-promise where a level names a fast port
# buffer for that test
.PHONY: test-ring-allowance
test-ring-allowance:
	@test -n "$(RING_ALLOWANCE_FLOORS)" || { echo "FAIL: this level publishes no lateness between two stops"; exit 1; }
	@test -f $(RING_PROMISE_DIR)/$(DESIGN)_ss.spef || { echo "Missing $(RING_PROMISE_DIR)/$(DESIGN)_ss.spef: run make ring-promise"; exit 1; }
	@echo "Lateness allowed between two stops with fast hold buffers$(if $(RING_PROMISE_FAULT_BUFFER), and the ring outputs as in test-ring-promise) (must fail)"
	@sed -E -e '/^ *- hold[0-9]+ HB[0-9]xp67_ASAP7_75t_R /s/ HB[0-9]xp67_ASAP7_75t_R / BUFx2_ASAP7_75t_SL /' \
	  $(if $(RING_PROMISE_FAULT_BUFFER),-e '/^ *- ring_output_buffer[0-9]+ /s/ [A-Za-z0-9]+_ASAP7_75t_[A-Z]+ / $(RING_PROMISE_FAULT_BUFFER) /' \
	    -e '/^ *- u_ring_stop\.(data|request)_r4\\\[/s/_ASAP7_75t_R /_ASAP7_75t_SL /') \
	  $(RESULTS)/6_final.def > $(RING_PROMISE_DIR)/fast_hold.def
	@test $$(diff $(RESULTS)/6_final.def $(RING_PROMISE_DIR)/fast_hold.def | grep -c '^>') -gt 0 || \
	  { echo "FAIL: the copy holds no faster hold buffer"; exit 1; }
	@if $(RING_PROMISE_STEP) TIMING_CORNER=ff TIMING_DEF=$(CURDIR)/$(RING_PROMISE_DIR)/fast_hold.def \
	    TIMING_SPEF=$(CURDIR)/$(RING_PROMISE_DIR)/$(DESIGN)_ss.spef RING_PROMISE_TAG=_fast_hold \
	    > $(RING_PROMISE_DIR)/fast_hold.log 2>&1; then \
	  echo "FAIL: the check passed a block with fast hold buffers"; exit 1; \
	fi
	@grep -E '^FAIL  clock lateness allowed between two stops at FF' $(RING_PROMISE_DIR)/fast_hold.log
	@echo "PASS: the check failed on the fast hold buffers, as it must"

# OpenSTA behind a clock gate held open, outside CI: the gate with its enable
# tied high leaves both registers untimed in OpenROAD. An enable on a port,
# the cell's falling arc without its condition, the views' hand-off section
# and the flow's own timer each time them.
TIMER_CASE_DIR := $(BUILD)/timer_case
TIMER_CASE_SEQ := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
TIMER_CASE_RUN = PLATFORM_DIR=$(PLATFORM_DIR) CASE_NETLIST=$(CURDIR)/tests/cases/clock_gate_timer/$(2).v \
  CASE_SEQ_LIBERTY=$(3) CASE_HANDOFF=$(4) $(1) -exit -no_init -no_splash tests/cases/clock_gate_timer/session.tcl \
  2>&1 | grep -q 'ring_clk captures $(5) of 2' && echo "PASS  $(6): $(5) of 2 captured" || \
  { echo "FAIL  $(6): not $(5) of 2 captured"; status=1; }

.PHONY: timer-case
timer-case:
	@mkdir -p $(TIMER_CASE_DIR)
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  new, count = re.subn(r"(combinational_fall;\s*)when : \"\(ENA\) \+ \(!ENA \* SE\)\";", r"\1", text); \
	  sys.exit(count == 0) if count == 0 else open(sys.argv[2], "w").write(new)' \
	  $(TIMER_CASE_SEQ) $(TIMER_CASE_DIR)/seq_ss_unconditional.lib || { echo "FAIL  no conditional falling arc found"; exit 1; }
	@status=0; \
	$(call TIMER_CASE_RUN,openroad,tied,$(TIMER_CASE_SEQ),0,0,OpenROAD with the enable tied high); \
	$(call TIMER_CASE_RUN,openroad,free,$(TIMER_CASE_SEQ),0,2,OpenROAD with the enable on a port); \
	$(call TIMER_CASE_RUN,openroad,tied,$(TIMER_CASE_DIR)/seq_ss_unconditional.lib,0,2,OpenROAD with the falling arc unconditional); \
	$(call TIMER_CASE_RUN,openroad,tied,$(TIMER_CASE_SEQ),1,2,OpenROAD with the hand-off section); \
	$(call TIMER_CASE_RUN,$(OPENROAD_EXE),tied,$(TIMER_CASE_SEQ),0,2,the flow's timer with the enable tied high); \
	exit $$status

# Layout picture for the documents

IMAGE := doc/layout.png

image: $(RESULTS)/6_final.gds
	$(ORFS) do-6_project_image IMAGE_FILE=$(CURDIR)/$(IMAGE)

# Floorplan picture for the README, drawn from a DEF and the kit's LEFs. It
# reads the routed block by default and never starts the flow.
PYTHON_EXE ?= python3
FLOORPLAN_IMAGE := doc/floorplan.png
FLOORPLAN_DEF ?= $(RESULTS)/6_final.def
FLOORPLAN_LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(SYNTH_LEF_FILES)
MACRO_MASTER := $(shell sed -n 's/^export MACRO_MASTER *= *//p' flow/config.mk)

floorplan-image:
	@for file in $(FLOORPLAN_DEF) $(FLOORPLAN_LEF_FILES); do \
	  test -f $$file || { echo "floorplan-image: missing $$file"; exit 1; }; \
	done
	@rm -f $(FLOORPLAN_IMAGE)
	$(PYTHON_EXE) flow/floorplan_image.py $(FLOORPLAN_DEF) $(addprefix --lef ,$(FLOORPLAN_LEF_FILES)) \
	  --macro $(MACRO_MASTER) --output $(FLOORPLAN_IMAGE)
	@test -s $(FLOORPLAN_IMAGE) || { echo "floorplan-image: $(FLOORPLAN_IMAGE) not written"; exit 1; }

# Supply feed points for the IR drop analysis, on the drawn M9 straps. The
# sign-off configuration holds the lines that this writes, and the sign-off
# target checks that they are current.

POWER_SOURCES := $(REPORTS)/power_sources.toml

$(POWER_SOURCES): $(RESULTS)/2_floorplan.odb flow/power_sources.tcl
	$(ORFS) do-2_project_power_sources

power-sources: $(POWER_SOURCES)

# Own checks of the layout and the RTL: scan shift through every chain,
# unknown values on control outputs after reset, and the SLVT share. They read
# the flow's results and never start the flow. Set OWN_CHECK_STAGE=6_final to
# check the routed block.

OWN_CHECKS_DIR ?= build/own_checks
OWN_CHECK_STAGE ?= 3_place
LAYOUT_NETLIST ?= $(RESULTS)/$(OWN_CHECK_STAGE).v
LAYOUT_DEF ?= $(RESULTS)/$(OWN_CHECK_STAGE).def
SCAN_CHAIN_LIST ?= $(RESULTS)/scan_chains.txt
SCAN_CHAIN_COUNT := $(shell sed -n 's/^export SCAN_CHAINS *= *//p' flow/config.mk)
SLVT_LIMIT ?= $(shell sed -n 's/^export SLVT_MAX_PERCENT *= *//p' flow/config.mk)
XPROP_SEEDS ?= 1 2 3 4
CELL_MODELS := $(OWN_CHECKS_DIR)/cells/asap7_cells.v
MACRO_MODELS := tb/models/fakeregfile_64x64.sv
OWN_SIM_ENV = $(SIM_ENV) CELL_MODELS=$(CELL_MODELS) MACRO_MODELS="$(MACRO_MODELS)" XPROP_ID=$(XPROP_ID)

.PHONY: own-checks test-own-checks scan-sim test-scan-sim xprop xprop-gates test-xprop check-vt test-check-vt \
  ir-drop test-ir-drop ir-map test-bench-cold-reset test-bench-retry-deadline

# Run-time copy of the kit's cell models, one for each threshold
$(CELL_MODELS): tests/cell_models.sh
	PLATFORM_DIR=$(PLATFORM_DIR) bash tests/cell_models.sh $@

scan-sim: $(CELL_MODELS)
	$(OWN_SIM_ENV) bash tests/scan/scan_sim.sh $(LAYOUT_NETLIST) $(SCAN_CHAIN_LIST) "$(SCAN_CHAIN_COUNT)" \
	  $(OWN_CHECKS_DIR)/scan

test-scan-sim: $(CELL_MODELS)
	@echo "Scan shift of a netlist with chain 5 cut (must fail)"
	@mkdir -p $(OWN_CHECKS_DIR)/scan_cut
	@python3 tests/cases/cut_scan_chain.py $(LAYOUT_NETLIST) $(SCAN_CHAIN_LIST) $(OWN_CHECKS_DIR)/scan_cut/cut.v --chain 5
	@if $(OWN_SIM_ENV) bash tests/scan/scan_sim.sh $(OWN_CHECKS_DIR)/scan_cut/cut.v $(SCAN_CHAIN_LIST) \
	    "$(SCAN_CHAIN_COUNT)" $(OWN_CHECKS_DIR)/scan_cut/run > $(OWN_CHECKS_DIR)/scan_cut/run.log 2>&1; then \
	  echo "FAIL: the shift passed a cut chain"; exit 1; \
	fi
	@grep -E 'Netlist fault' $(OWN_CHECKS_DIR)/scan_cut/run.log
	@grep -E '^ +5 +[0-9]+ .*FAIL$$' $(OWN_CHECKS_DIR)/scan_cut/run.log
	@echo "PASS: the shift failed on the cut chain, as it must"

xprop: $(CELL_MODELS)
	$(OWN_SIM_ENV) bash tests/xprop/xprop.sh rtl $(OWN_CHECKS_DIR)/xprop $(RTL_FILES)

# The netlist starts with its flip-flops at random values, as at power-up,
# because its clock and reset sequencer has no reset and stays unknown from X.
# XPROP_SEEDS=x runs it from X.
xprop-gates: $(CELL_MODELS)
	@status=0; \
	for seed in $(XPROP_SEEDS); do \
	  kind=gates:$$seed; \
	  if [ $$seed = x ]; then kind=gates; fi; \
	  $(OWN_SIM_ENV) bash tests/xprop/xprop.sh $$kind $(OWN_CHECKS_DIR)/xprop $(LAYOUT_NETLIST) || status=1; \
	done; \
	exit $$status

test-xprop: $(CELL_MODELS)
	@echo "Unknown values with the cold reset of the request slot removed (must fail)"
	@python3 tests/cases/drop_reset.py $(OWN_CHECKS_DIR)/xprop_cut/rtl $(RTL_FILES) --cut cold-valid
	@if $(OWN_SIM_ENV) bash tests/xprop/xprop.sh rtl $(OWN_CHECKS_DIR)/xprop_cut \
	    $(addprefix $(OWN_CHECKS_DIR)/xprop_cut/rtl/,$(notdir $(RTL_FILES))) > $(OWN_CHECKS_DIR)/xprop_cut/run.log 2>&1; then \
	  echo "FAIL: the check passed RTL without the cold reset of the request slot"; exit 1; \
	fi
	@grep -E 'FAIL +ring_out_req\[95\]$$' $(OWN_CHECKS_DIR)/xprop_cut/run.log
	@echo "PASS: the check failed on the damaged RTL, as it must"

# The bench in the four-state simulator, on an intact and on a damaged copy of
# the RTL, to show that its checks of the cold reset can fail
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
BENCH_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])' 2>/dev/null)
BENCH_ENV = $(OWN_SIM_ENV) BENCH_FILES="$(BENCH_FILES)" BENCH_PERIOD_NS=$(BENCH_PERIOD_NS)
BENCH_COLD_DIR := $(OWN_CHECKS_DIR)/bench_cold
BENCH_COLD_TEST ?= cfg_reset

# Run the bench on a cut copy; pass only if it fails with the expected message
# The fourth argument names the run, cfg_reset by default.
define bench_must_fail
	@python3 tests/cases/drop_reset.py $(BENCH_COLD_DIR)/$(1)/rtl $(RTL_FILES) --cut $(1)
	@if $(BENCH_ENV) bash tests/bench/run_bench.sh $(BENCH_COLD_DIR)/$(1) $(or $(4),$(BENCH_COLD_TEST)) \
	    $(addprefix $(BENCH_COLD_DIR)/$(1)/rtl/,$(notdir $(RTL_FILES))); then \
	  echo "FAIL: the bench passed RTL in which $(2)"; exit 1; \
	fi
	@grep -m 1 -E '$(3)' $(BENCH_COLD_DIR)/$(1)/$(or $(4),$(BENCH_COLD_TEST)).log
endef

test-bench-cold-reset: $(CELL_MODELS)
	@echo "Bench on the intact RTL (must pass)"
	@$(BENCH_ENV) bash tests/bench/run_bench.sh $(BENCH_COLD_DIR)/intact $(BENCH_COLD_TEST) $(RTL_FILES)
	@echo "Bench with the cold reset's emptying of the slots removed (must fail)"
	$(call bench_must_fail,cold-slots,the cold reset leaves the slots full,slot not emptied during a cold reset)
	@echo "Bench with the ring reset's hold on injection removed (must fail)"
	$(call bench_must_fail,ring-inject,requests leave during the reset,ring not empty after the cold reset)
	@echo "PASS: the bench failed on both damaged copies, as it must"

# Retry deadline on a copy that holds retried requests back
BENCH_RETRY_TEST ?= retry

test-bench-retry-deadline: $(CELL_MODELS)
	@echo "Bench +test=$(BENCH_RETRY_TEST) on the intact RTL (must pass)"
	@$(BENCH_ENV) bash tests/bench/run_bench.sh $(BENCH_COLD_DIR)/retry-intact $(BENCH_RETRY_TEST) $(RTL_FILES)
	@echo "Bench with a retried entry's wait counter held between io_clk edges (must fail)"
	$(call bench_must_fail,retry-hold,retried requests are held back past their time,BENCH ERROR .*retry deadline: ,$(BENCH_RETRY_TEST))
	@echo "PASS: the bench failed on the damaged copy with the retry deadline, as it must"

# Random run over seeds 1 to 50 in the four-state simulator and in Verilator,
# outside CI. Every seed runs even when others fail.
BENCH_SEEDS_DIR ?= $(OWN_CHECKS_DIR)/bench_seeds
BENCH_SEEDS_FIRST ?= 1
BENCH_SEEDS_LAST ?= 50
BENCH_SEEDS_JOBS ?= $(THREADS)
ICG_MODEL := tb/models/icg_model.v

.PHONY: bench-seeds
bench-seeds: $(CELL_MODELS)
	@$(BENCH_ENV) $(VERILATE_ENV) ICG_MODEL=$(ICG_MODEL) SEED_JOBS=$(BENCH_SEEDS_JOBS) \
	  bash tests/bench/seeds.sh $(BENCH_SEEDS_DIR) $(BENCH_SEEDS_FIRST) $(BENCH_SEEDS_LAST) $(RTL_FILES)

check-vt:
	python3 flow/vt_share.py $(LAYOUT_DEF) --vt SL --max-percent "$(SLVT_LIMIT)"

test-check-vt:
	@echo "SLVT share of a layout with every RVT cell turned into SLVT (must fail)"
	@mkdir -p $(OWN_CHECKS_DIR)
	@sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(LAYOUT_DEF) > $(OWN_CHECKS_DIR)/all_slvt.def
	@if python3 flow/vt_share.py $(OWN_CHECKS_DIR)/all_slvt.def --vt SL --max-percent "$(SLVT_LIMIT)"; then \
	  echo "FAIL: the check passed a share over its limit"; exit 1; \
	fi
	@echo "SLVT share of a missing layout (must fail)"
	@if python3 flow/vt_share.py $(OWN_CHECKS_DIR)/missing.def --vt SL --max-percent "$(SLVT_LIMIT)"; then \
	  echo "FAIL: the check passed a missing layout"; exit 1; \
	fi
	@echo "PASS: the check failed on both bad inputs, as it must"

# Static IR drop of the routed block at the specification's 0.4 mW a macro and
# the workload's power of every other instance, from the sign-off run's power
# table, fed at the sign-off configuration's points. The sign-off command adds
# 0.4 mW to each macro's own Liberty power instead.
IR_DIR := $(OWN_CHECKS_DIR)/ir
LIMITS_FILE ?= signoff/$(DESIGN).limits.toml
IR_DEF ?= $(RESULTS)/6_final.def
IR_POWER_TABLE ?= $(SIGNOFF_DIR)/power/instances.tsv
IR_ENV = TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef CELL_LEFS="$(SYNTH_LEF_FILES)" \
  IR_SUPPLY=0.7 IR_LIMIT_PCT=$(shell sed -n 's/^ir_drop_pct *= *//p' $(LIMITS_FILE)) \
  IR_MACRO_MW=$(shell sed -n 's/^macro_mw.fakeregfile_64x64 *= *//p' $(LIMITS_FILE)) \
  OPENROAD_CHECK_EXE=openroad

ir-drop:
	$(IR_ENV) bash tests/ir/ir_drop.sh $(SIGNOFF_CONFIG) $(IR_DEF) $(IR_POWER_TABLE) $(IR_DIR)/spec

test-ir-drop:
	@mkdir -p $(IR_DIR)
	@echo "IR drop with each net fed under one bump pad only (must fail)"
	@if $(IR_ENV) IR_FEED_KEEP=8 bash tests/ir/ir_drop.sh $(SIGNOFF_CONFIG) $(IR_DEF) $(IR_POWER_TABLE) \
	    $(IR_DIR)/one_bump > $(IR_DIR)/one_bump.log 2>&1; then \
	  echo "FAIL: the check passed a grid fed at one bump"; exit 1; \
	fi
	@grep -E '^FAIL  drop/' $(IR_DIR)/one_bump.log
	@echo "IR drop with the macros missing from the power table (must fail)"
	@grep -v fakeregfile $(IR_POWER_TABLE) > $(IR_DIR)/no_macros.tsv
	@if $(IR_ENV) bash tests/ir/ir_drop.sh $(SIGNOFF_CONFIG) $(IR_DEF) $(IR_DIR)/no_macros.tsv \
	    $(IR_DIR)/no_macros > $(IR_DIR)/no_macros.log 2>&1; then \
	  echo "FAIL: the check passed a power table without the macros"; exit 1; \
	fi
	@grep -E '^FAIL: [0-9]+ instances have no power' $(IR_DIR)/no_macros.log
	@echo "PASS: the check failed on both bad inputs, as it must"

# Drop map of VDD from the sign-off run's voltage table and from the check at
# 0.4 mW a macro, side by side on one scale
IR_MAP := doc/ir_map.png

ir-map:
	python3 flow/ir_map.py --voltage VDD=$(SIGNOFF_DIR)/ir/VDD.voltage.csv --voltage VDD=$(IR_DIR)/spec/VDD.voltage.csv \
	  --def $(IR_DEF) --macro-lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef --config $(SIGNOFF_CONFIG) --output $(IR_MAP)

# Standard-cell power of the sign-off run by group: clock network, registers,
# combinational logic and hold buffers, from the run's own power table and the
# routed netlist. Set POWER_GROUPS_SIGNOFF to read another sign-off folder.
POWER_GROUPS_SIGNOFF ?= $(SIGNOFF_DIR)
POWER_GROUPS_NETLIST ?= $(RESULTS)/6_final.v
POWER_GROUPS := $(BUILD)/power_groups.txt
POWER_GROUPS_TEST_DIR := $(BUILD)/power_groups_test
POWER_GROUPS_RUN = python3 flow/power_groups.py $(1) $(2) $(addprefix --lef ,$(SYNTH_LEF_FILES)) \
  $(addprefix --liberty ,$(or $(3),$(LAYOUT_LIB_FILES))) --clock-port ring_clk

# Hold buffers of the routed block by the class of the worst hold path through
# each, at the fast corner in the flow's timing
.PHONY: hold-classes
hold-classes:
	@test -f $(RESULTS)/6_final.odb || { echo "Missing $(RESULTS)/6_final.odb: run make gds"; exit 1; }
	$(VIEW_ORFS) do-6_project_hold_classes

.PHONY: power-groups test-power-groups
power-groups:
	$(call POWER_GROUPS_RUN,$(POWER_GROUPS_SIGNOFF)/power/instances.tsv,$(POWER_GROUPS_NETLIST)) --output $(POWER_GROUPS)

test-power-groups:
	@rm -rf $(POWER_GROUPS_TEST_DIR) && mkdir -p $(POWER_GROUPS_TEST_DIR)
	@echo "Power groups of a power table cut inside a row (must fail)"
	@table=$(POWER_GROUPS_SIGNOFF)/power/instances.tsv; test -f $$table || { echo "Missing $$table"; exit 1; }; \
	half=$$(( $$(wc -l < $$table) / 2 )); \
	{ head -n $$half $$table; sed -n "$$(( half + 1 ))p" $$table | cut -f 1-3; } > $(POWER_GROUPS_TEST_DIR)/cut.tsv
	@if $(call POWER_GROUPS_RUN,$(POWER_GROUPS_TEST_DIR)/cut.tsv,$(POWER_GROUPS_NETLIST)) \
	    > $(POWER_GROUPS_TEST_DIR)/cut.log 2>&1; then \
	  echo "FAIL: the grouping passed a cut power table"; exit 1; \
	fi
	@grep -E '^power-groups: FAIL: .*cannot parse' $(POWER_GROUPS_TEST_DIR)/cut.log
	@echo "Power groups without the netlist (must fail)"
	@if $(call POWER_GROUPS_RUN,$(POWER_GROUPS_SIGNOFF)/power/instances.tsv,$(POWER_GROUPS_TEST_DIR)/missing.v) \
	    > $(POWER_GROUPS_TEST_DIR)/no_netlist.log 2>&1; then \
	  echo "FAIL: the grouping passed without a netlist"; exit 1; \
	fi
	@grep -E '^power-groups: FAIL: missing netlist' $(POWER_GROUPS_TEST_DIR)/no_netlist.log
	@echo "Power groups without the Liberty of the flip-flops (must fail)"
	@if $(call POWER_GROUPS_RUN,$(POWER_GROUPS_SIGNOFF)/power/instances.tsv,$(POWER_GROUPS_NETLIST),$(filter-out \
	    %_SEQ_RVT_SS_nldm_220123.lib,$(LAYOUT_LIB_FILES))) > $(POWER_GROUPS_TEST_DIR)/no_seq.log 2>&1; then \
	  echo "FAIL: the grouping passed cells that it cannot classify"; exit 1; \
	fi
	@grep -E '^power-groups: FAIL: [0-9]+ standard cells fit no group' $(POWER_GROUPS_TEST_DIR)/no_seq.log
	@echo "PASS: the grouping failed on every bad input, as it must"

OWN_CHECKS := scan-sim xprop xprop-gates check-vt ir-drop

own-checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check; then \
	    echo "own-checks: $$check passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    failed=$$((failed + 1)); echo "own-checks: $$check FAILED"; \
	  fi; \
	done; \
	echo "own-checks: $$failed of $(words $(OWN_CHECKS)) failed"; \
	test $$failed -eq 0

test-own-checks: test-scan-sim test-xprop test-check-vt

# Sign-off: every check of the sign-off command and the project's own checks,
# from a clean checkout to the GDS

SIGNOFF_DIR := $(BUILD)/signoff

# A run with --record renews the level's rows of runs/signoff.csv, which the
# check 'record' compares with. Each level takes its own flags, so that only
# the levels whose figures move record them, and no two runs write the file at
# once.
PART_SIGNOFF_FLAGS ?=
FAST_SIGNOFF_FLAGS ?=
COMPACT_SIGNOFF_FLAGS ?=

# The three levels of the release: the 1.0625 GHz part, the 1.2 GHz grade and
# the compact derivative, each laid out from the patched RTL. Their flows run
# side by side, each on its own thread count, and then their three sign-off
# runs, each with its own checks. Release 1.7's ECO stages (eco/eco.mk,
# eco/eco2.mk and eco/fast_eco1.mk) edit databases that this release no longer
# builds, and run from the commit that the README names.
SIGNOFF_LOGS = $(PART_DIR)/signoff.log $(FAST_DIR)/signoff.log $(COMPACT_DIR)/signoff.log

signoff:
	@mkdir -p $(PART_DIR) $(FAST_DIR) $(COMPACT_DIR)
	@$(MAKE) --no-print-directory part-sources fast-sources compact-sources
	@status=0; \
	$(MAKE) --no-print-directory part > $(PART_DIR)/flow.log 2>&1 & part=$$!; \
	$(MAKE) --no-print-directory fast > $(FAST_DIR)/flow.log 2>&1 & fast=$$!; \
	$(MAKE) --no-print-directory compact > $(COMPACT_DIR)/flow.log 2>&1 & compact=$$!; \
	wait $$part || { status=1; echo "The part's flow failed:"; tail -20 $(PART_DIR)/flow.log; }; \
	wait $$fast || { status=1; echo "The grade's flow failed:"; tail -20 $(FAST_DIR)/flow.log; }; \
	wait $$compact || { status=1; echo "The derivative's flow failed:"; tail -20 $(COMPACT_DIR)/flow.log; }; \
	test $$status -eq 0 || exit 1; \
	$(MAKE) --no-print-directory signoff-part > $(PART_DIR)/signoff.log 2>&1 & part=$$!; \
	$(MAKE) --no-print-directory signoff-fast > $(FAST_DIR)/signoff.log 2>&1 & fast=$$!; \
	$(MAKE) --no-print-directory signoff-compact > $(COMPACT_DIR)/signoff.log 2>&1 & compact=$$!; \
	for run in $$part $$fast $$compact; do wait $$run || status=1; done; \
	for log in $(SIGNOFF_LOGS); do \
	  echo "== $$log"; grep -E '^(PASS|FAIL|OPEN|SIGNOFF|power sources|own-checks|ERROR)|must' $$log; \
	done; \
	test $$status -eq 0

# The release bars on the three levels, after make signoff has recorded the
# figures: a release run compares them with the record and cannot write it
signoff-release:
	@status=0; \
	$(SIGNOFF_EXE) run $(PART_CONFIG) -D build=$(PART_BUILD) --out $(PART_BUILD)/signoff_release \
	  -j $(PART_SIGNOFF_THREADS) --release > $(PART_DIR)/signoff_release.log 2>&1 & part=$$!; \
	$(SIGNOFF_EXE) run $(FAST_CONFIG) -D build=$(FAST_BUILD) --out $(FAST_BUILD)/signoff_release \
	  -j $(FAST_SIGNOFF_THREADS) --release > $(FAST_DIR)/signoff_release.log 2>&1 & fast=$$!; \
	$(SIGNOFF_EXE) run $(COMPACT_CONFIG) -D build=$(COMPACT_BUILD) --out $(COMPACT_BUILD)/signoff_release \
	  -j $(COMPACT_SIGNOFF_THREADS) --release > $(COMPACT_DIR)/signoff_release.log 2>&1 & compact=$$!; \
	for run in $$part $$fast $$compact; do wait $$run || status=1; done; \
	grep -h -E '^(FAIL|SIGNOFF)' $(PART_DIR)/signoff_release.log $(FAST_DIR)/signoff_release.log \
	  $(COMPACT_DIR)/signoff_release.log; \
	test $$status -eq 0

SIGNOFF_THREADS ?= $(THREADS)

signoff-level:
	@status=0; \
	if grep -F -x -q -f $(POWER_SOURCES) $(SIGNOFF_CONFIG) && \
	    [ $$(grep -F -x -c -f $(POWER_SOURCES) $(SIGNOFF_CONFIG)) -eq $$(wc -l < $(POWER_SOURCES)) ]; then \
	  echo "power sources: current"; \
	else \
	  echo "power sources: $(SIGNOFF_CONFIG) does not hold the lines of $(POWER_SOURCES)"; status=1; \
	fi; \
	$(MAKE) --no-print-directory ring-promise || status=1; \
	$(MAKE) --no-print-directory test-ring-promise || status=1; \
	$(SIGNOFF_EXE) run $(SIGNOFF_CONFIG) -D build=$(BUILD) --out $(SIGNOFF_DIR) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory own-checks OWN_CHECK_STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory test-own-checks OWN_CHECK_STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory test-ir-drop || status=1; \
	test $$status -eq 0

# Equivalence proofs of the mutants that survive the sign-off mutant check,
# outside CI. Each mutant is put back into a copy of the RTL, which is
# synthesized and compared with the original from a cold reset.
MUTANT_DIR := build/mutants
EQUIVALENT_MUTANTS := 16 94 102
MUTANT_BUDGET_S ?= 3600
COLD_RESET_PORTS := rst_ring_n rst_io_n rst_cfg_n

.PHONY: prove-mutants equivalence-from-reset
prove-mutants:
	MAKE="$(MAKE)" RTL_FILES="$(RTL_FILES)" DESIGN_NAME=$(DESIGN) \
	  bash tests/mutants/prove.sh $(MUTANT_DIR) $(EQUIVALENT_MUTANTS)

equivalence-from-reset:
	@test -n "$(COMPARE_NETLIST)" -a -n "$(COMPARE_RTL)" -a -n "$(COMPARE_DIR)" || \
	  { echo "Set COMPARE_NETLIST, COMPARE_RTL and COMPARE_DIR"; exit 1; }
	@DESIGN_NAME=$(DESIGN) NETLIST=$(COMPARE_NETLIST) WORK_DIR=$(COMPARE_DIR) THREADS=$(THREADS) \
	SYNTH_LIB_FILES="$(SYNTH_LIB_FILES)" MACRO_LIB_FILES="$(MACRO_LIB_FILES)" RTL_FILES="$(COMPARE_RTL)" \
	CLOCK_PORT=ring_clk SCAN_ENABLE_PORT=scan_en SCAN_OUT_PORT=scan_out STAGES_DIR=$(COMPARE_STAGES) \
	RESET_PORTS="$(COLD_RESET_PORTS)" BUDGET_S=$(MUTANT_BUDGET_S) \
	SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) bash $(EQUIV_JOB_SCRIPT)

# Protocol models, outside CI: every check of the two Murphi models

.PHONY: model
model:
	bash model/run.sh

clean:
	rm -rf $(BUILD)

include eco/eco.mk
include fast/fast.mk
include tests/formal/formal.mk
include eco/fast_eco1.mk
include eco/eco2.mk
include compact/compact.mk
include part/part.mk
include tests/formal/cfg_reset.mk
include tests/bench/cfg_reset.mk
