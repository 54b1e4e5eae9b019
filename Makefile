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
EQUIV_DIR := $(BUILD)/equivalence
EARLY_DIR := $(BUILD)/early
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

# Sources and constraints
ifeq ($(origin RTL_FILES),undefined)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("tb/")))' 2>/dev/null || ls rtl/*.sv 2>/dev/null)
endif
FLOW_SDC ?= constraints/func.sdc
SIGNOFF_SDC_DIR ?= /opt/signoff

# Kit views for synthesis: every threshold at the slow corner, macros last
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SYNTH_VTS := RVT LVT SLVT
SYNTH_LIB_FILES := $(foreach vt,$(SYNTH_VTS),\
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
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
  MACRO_FAST_LIB=$(CURDIR)/$(MACRO_FAST_LIB)
FLOW_FILES := flow/config.mk flow/stages.mk flow/layer_rc.tcl

# Rewrite a stamp only when the content of its input files or its settings
# change, so that a stage is redone for new content and never for new dates
define stamp
@mkdir -p $(dir $@)
@{ for file in $(1); do sha256sum "$$file" || exit 1; done; echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "Inputs of $(notdir $@) changed"; fi
endef

.PHONY: all synth floorplan place early equivalence check-floorplan test-check-floorplan bench ci \
  cts route finish gds views signoff clean FORCE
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
	  flow/tapcell.tcl flow/pdn.tcl,$(THREADS))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan $(MACRO_FAST_LIB)
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/[2-6]_*
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-2_1_project_floorplan do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
	  do-2_floorplan do-2_floorplan.sdc

floorplan: $(RESULTS)/2_floorplan.odb

# Placement: global placement, scan stitching, repair and detailed placement

$(STAMPS)/place: $(STAMPS)/floorplan FORCE
	$(call stamp,$(STAMPS)/floorplan flow/scan_stitch.tcl,$(THREADS))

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
	SYNTH_LIB_FILES="$(SYNTH_LIB_FILES)" MACRO_LIB_FILES="$(MACRO_LIB_FILES)" RTL_FILES="$(RTL_FILES)" \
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

# Continuous integration: sources and bench, the flow through placement and its checks

bench:
	@test -f $(SIGNOFF_CONFIG) || { echo "Missing $(SIGNOFF_CONFIG)"; exit 1; }
	$(SIGNOFF_EXE) run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/bench -j $(THREADS)

CI_STEPS := bench place equivalence early check-floorplan test-check-floorplan

ci:
	@passed=0; failed=0; \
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

# Later stages

cts route finish gds views signoff:
	@echo "$@: not part of the flow yet"; exit 1

clean:
	rm -rf $(BUILD)
