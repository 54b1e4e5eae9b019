# Release 1.5: the register reset fix, as a metal-only ECO on the 1.2 GHz grade

# Release 1.4's grade stays as it is and make rebuilds it. The fix's RTL and
# bench changes are patches applied to a copy on top of the grade's, and the
# ECO stage connects spare cells of release 1.4's routed database.
FAST_ECO_NAME := fast_eco1
FAST_ECO_DIR := build/$(FAST_ECO_NAME)
FAST_ECO_SOURCES := $(FAST_ECO_DIR)/src
FAST_ECO_BUILD := $(FAST_ECO_DIR)/flow
FAST_ECO_PATCHES := $(ECO_PATCHES) fast/bench.patch eco/cfg_reset.patch eco/cfg_reset_bench.patch
FAST_ECO_CONFIG := signoff/$(DESIGN)_$(FAST_ECO_NAME).toml
FAST_ECO_RTL_FILES := $(addprefix $(FAST_ECO_SOURCES)/,$(RTL_FILES))

.PHONY: fast-eco1-sources fast-eco1-bench

# Patched copy of the RTL and the bench
$(FAST_ECO_DIR)/stamps/sources: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard tb/*.sv tb/models/*) $(FAST_ECO_PATCHES),)

$(FAST_ECO_SOURCES)/patched: $(FAST_ECO_DIR)/stamps/sources
	@rm -rf $(FAST_ECO_SOURCES) && mkdir -p $(FAST_ECO_SOURCES)
	@cp -r rtl tb $(FAST_ECO_SOURCES)/
	@for patch in $(FAST_ECO_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch --quiet --no-backup-if-mismatch -p1 -d $(FAST_ECO_SOURCES) < $$patch || exit 1; \
	done
	@touch $@

fast-eco1-sources: $(FAST_ECO_SOURCES)/patched

# Lock, design and bench checks of the ECO level, for CI
fast-eco1-bench: fast-eco1-sources
	$(SIGNOFF_EXE) run $(FAST_ECO_CONFIG) --only lock,design,bench --out $(FAST_ECO_DIR)/bench -j $(THREADS)

# Settings of the ECO level: the grade's, with the patched sources and the
# list of the spare cells that the ECO uses
FAST_ECO_ORFS_DIR := $(FAST_ECO_BUILD)/orfs
FAST_ECO_RESULTS := $(FAST_ECO_ORFS_DIR)/results/asap7/$(DESIGN)/base
FAST_ECO_REPORTS := $(FAST_ECO_ORFS_DIR)/reports/asap7/$(DESIGN)/base
FAST_ECO_USED := $(FAST_ECO_RESULTS)/eco_spares_used.txt
FAST_ECO_LEVEL = BUILD=$(FAST_ECO_BUILD) SIGNOFF_CONFIG=$(FAST_ECO_CONFIG) RTL_FILES="$(FAST_ECO_RTL_FILES)" \
  CONSTRAINTS_DIR=constraints/fast LIMITS_FILE=signoff/$(DESIGN)_fast.limits.toml \
  OWN_CHECKS_DIR=$(FAST_ECO_DIR)/own_checks XPROP_ID=00B10C03 THREADS=$(FAST_THREADS) \
  SYNTH_VTS="$(FAST_SYNTH_VTS)" SYNTH_LEAK_PRICE=$(FAST_LEAK_PRICE) \
  FLOW_SETTINGS='$(FAST_FLOW_SETTINGS) SPARE_USED_LIST=$(CURDIR)/$(FAST_ECO_USED)' \
  FLOW_SETTING_FILES="flow/ring_output_cells.tcl flow/spare_cells.tcl" RING_ALLOWANCE_FLOORS="$(FAST_RING_ALLOWANCE)"

.PHONY: fast-eco1-synth fast-eco1-stage fast-eco1 fast-eco1-frozen check-fast-eco1-frozen signoff-fast-eco1

# Synthesis of the patched RTL by the grade's own script, which the sign-off
# command's equivalence check compares with the ECO's netlist
fast-eco1-synth: fast-eco1-sources
	$(MAKE) --no-print-directory synth $(FAST_ECO_LEVEL)

# The start database: release 1.4's routed grade as make rebuilds it, checked
# against the sums of the DEF and netlist that release 1.4 signed off
FAST_ECO_START_SUMS := eco/release_1_4.sha256
FAST_BASE_RESULTS := $(FAST_BUILD)/orfs/results/asap7/$(DESIGN)/base
FAST_BASE_REPORTS := $(FAST_BUILD)/orfs/reports/asap7/$(DESIGN)/base

# The spare cells and nets of the fix, found by query on the start database:
# the register reset request and its two readers, and the ID revision. The
# changed nets are routed on M2 to M4, with M1 for the ways into pins.
FAST_ECO_TCL := flow/metal_eco.tcl
FAST_ECO_ROUTING_LAYERS := M2 M4
FAST_ECO_ORFS = $(ORFS) -f $(CURDIR)/flow/eco_stages.mk WORK_HOME=$(CURDIR)/$(FAST_ECO_ORFS_DIR) \
  SYNTH_DIR=$(CURDIR)/$(FAST_ECO_BUILD)/synth ECO_NET_PREFIX=cfg_fix_ \
  ECO_ROUTING_LAYERS="$(FAST_ECO_ROUTING_LAYERS)"

# The rules of the grade's level alone, which make calls with the grade's
# settings
ifeq ($(BUILD),$(FAST_BUILD))
$(FAST_ECO_DIR)/stamps/eco: FORCE
	$(call stamp,$(FAST_BASE_RESULTS)/6_final.def $(FAST_BASE_RESULTS)/6_final.v $(FAST_BASE_RESULTS)/spare_groups.txt \
	  $(FAST_BASE_RESULTS)/scan_chains.txt $(FAST_ECO_START_SUMS) $(FAST_ECO_TCL) flow/eco_stages.mk eco/fast_eco1.mk \
	  $(LAYOUT_HOOKS) $(FLOW_FILES),$(THREADS) $(FLOW_SETTINGS) $(FAST_ECO_ROUTING_LAYERS))

$(FAST_ECO_RESULTS)/6_final.gds: $(FAST_ECO_DIR)/stamps/eco $(MACRO_FAST_LIB)
	@test -f $(POWER_SOURCES) || { echo "Missing $(POWER_SOURCES): run make fast"; exit 1; }
	@echo "ECO start: release 1.4's routed grade from $(FAST_BASE_RESULTS)"
	@cd $(FAST_BASE_RESULTS) && sha256sum --check $(CURDIR)/$(FAST_ECO_START_SUMS) || \
	  { echo "ECO start: the rebuilt database is not the one that release 1.4 signed off"; exit 1; }
	rm -rf $(FAST_ECO_RESULTS) $(FAST_ECO_REPORTS) && mkdir -p $(FAST_ECO_RESULTS) $(FAST_ECO_REPORTS)
	for file in odb sdc def v; do cp $(FAST_BASE_RESULTS)/6_final.$$file $(FAST_ECO_RESULTS)/6_0_eco_start.$$file; done
	cp $(FAST_BASE_RESULTS)/spare_groups.txt $(FAST_BASE_RESULTS)/scan_chains.txt $(FAST_ECO_RESULTS)/
	mkdir -p $(FAST_ECO_BUILD)/views && cp $(MACRO_FAST_LIB) $(FAST_ECO_BUILD)/views/
	cp $(POWER_SOURCES) $(FAST_ECO_REPORTS)/power_sources.toml
	$(FAST_ECO_ORFS) do-7_project_metal_eco
	cp $(FAST_ECO_RESULTS)/6_0_eco_start.sdc $(FAST_ECO_RESULTS)/6_1_fill.sdc
	cp $(FAST_ECO_RESULTS)/6_0_eco_start.sdc $(FAST_ECO_RESULTS)/6_final.sdc
	$(FAST_ECO_ORFS) do-6_report do-6_project_gds do-6_project_timing
endif

fast-eco1-stage: fast-sources
	$(MAKE) --no-print-directory $(FAST_ECO_RESULTS)/6_final.gds $(FAST_LEVEL)

# The whole ECO: the grade's database, the patched synthesis, then the stage
fast-eco1: fast
	$(MAKE) --no-print-directory fast-eco1-synth
	$(MAKE) --no-print-directory fast-eco1-stage

# The spare cells that the frozen table lets change: the ECO stage lists them,
# and the sign-off configuration holds the list
FAST_ECO_FROZEN_LIST := $(FAST_ECO_RESULTS)/eco_frozen.txt

fast-eco1-frozen:
	python3 flow/eco_frozen.py $(FAST_ECO_FROZEN_LIST) $(FAST_ECO_CONFIG) --write

check-fast-eco1-frozen:
	python3 flow/eco_frozen.py $(FAST_ECO_FROZEN_LIST) $(FAST_ECO_CONFIG)

# The ECO level's hand-off views and reports, as for the grade
.PHONY: $(addprefix fast-eco1-,$(FAST_REPORTS))
$(addprefix fast-eco1-,$(FAST_REPORTS)): fast-eco1-%:
	$(MAKE) --no-print-directory $* $(FAST_ECO_LEVEL) OWN_CHECK_STAGE=6_final

# The spare check of the routed ECO with a group removed, a spare input
# untied, and a used cell's pin moved to another net
FAST_ECO_SPARE_FAULTS := spare_group_removed spare_input_untied spare_used_miswired
FAST_ECO_CHECK_LOG := $(FAST_ECO_ORFS_DIR)/logs/asap7/$(DESIGN)/base/6_9_check_routed.log

.PHONY: test-fast-eco1-spares
test-fast-eco1-spares:
	@status=0; \
	for fault in $(FAST_ECO_SPARE_FAULTS); do \
	  echo "Check of the routed ECO's spare cells with $$fault (must fail)"; \
	  rm -f $(FAST_ECO_CHECK_LOG); \
	  if $(MAKE) --no-print-directory check-routed $(FAST_ECO_LEVEL) CHECK_EDIT=$(CURDIR)/tests/cases/$$fault.tcl \
	      > /dev/null 2>&1; then \
	    echo "FAIL: the check passed the ECO's spare cells with $$fault"; status=1; \
	  elif grep -E '^  FAIL' $(FAST_ECO_CHECK_LOG); then \
	    echo "PASS: the check failed with $$fault, as it must"; \
	  else \
	    echo "FAIL: the check stopped without a verdict on $$fault"; status=1; \
	  fi; \
	done; \
	exit $$status

# Sign-off of the ECO level with its own checks
signoff-fast-eco1:
	$(MAKE) --no-print-directory check-fast-eco1-frozen
	$(MAKE) --no-print-directory fast-eco1-wires
	$(MAKE) --no-print-directory test-fast-eco1-wires
	$(MAKE) --no-print-directory signoff-level $(FAST_ECO_LEVEL) SIGNOFF_FLAGS="$(FAST_ECO_SIGNOFF_FLAGS)" \
	  SIGNOFF_THREADS=$(FAST_SIGNOFF_THREADS)
	$(MAKE) --no-print-directory test-ring-allowance $(FAST_ECO_LEVEL)
	$(MAKE) --no-print-directory test-fast-eco1-spares
	$(MAKE) --no-print-directory check-routed $(FAST_ECO_LEVEL)

# Slack of the 51 cfg_clk registers that the fix reaches, before the change on
# release 1.4's grade, and after it with the spare flip-flop
.PHONY: fast-fix-slack fast-eco1-fix-slack
fast-fix-slack:
	$(MAKE) --no-print-directory fix-slack $(FAST_LEVEL) FIX_REGISTER_COUNT=51

fast-eco1-fix-slack:
	$(MAKE) --no-print-directory fix-slack $(FAST_ECO_LEVEL) FIX_REGISTER_COUNT=52

# The nets that the ECO rerouted against those whose pins it changed, and the
# layers that it left as they were against the frozen table's list
FAST_ECO_WIRES = python3 flow/eco_wires.py $(FAST_ECO_RESULTS)/6_0_eco_start.def $(FAST_ECO_RESULTS)/6_final.def \
  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --changed $(FAST_ECO_RESULTS)/eco_nets.txt --config $(FAST_ECO_CONFIG)

.PHONY: fast-eco1-wires test-fast-eco1-wires
fast-eco1-wires:
	$(FAST_ECO_WIRES) --output $(FAST_ECO_REPORTS)/eco_wires.txt

# The same comparison on a copy of the ECO's DEF in which the first wire of
# the first net, which the ECO leaves as it was, is moved by a track
test-fast-eco1-wires:
	@mkdir -p $(FAST_ECO_DIR)/wires_fault
	@echo "Wire comparison with an unchanged net's wire moved (must fail)"
	@awk 'BEGIN { done = 0 } /^NETS / { nets = 1 } \
	  nets && !done && /ROUTED M[0-9] \( [0-9]+ [0-9]+ \)/ { match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); \
	    sub("\\( " x " ", "( " (x + 144) " "); done = 1 } { print }' \
	  $(FAST_ECO_RESULTS)/6_final.def > $(FAST_ECO_DIR)/wires_fault/6_final.def
	@! cmp -s $(FAST_ECO_RESULTS)/6_final.def $(FAST_ECO_DIR)/wires_fault/6_final.def
	@if python3 flow/eco_wires.py $(FAST_ECO_RESULTS)/6_0_eco_start.def $(FAST_ECO_DIR)/wires_fault/6_final.def \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --changed $(FAST_ECO_RESULTS)/eco_nets.txt \
	    > $(FAST_ECO_DIR)/wires_fault/run.log 2>&1; then \
	  echo "FAIL: the comparison passed a DEF with a moved wire"; exit 1; \
	fi
	@grep -E '^  rerouted beyond the change: ' $(FAST_ECO_DIR)/wires_fault/run.log
	@echo "PASS: the comparison failed on the moved wire, as it must"
