# Release 1.6: the register reset fix, as a functional ECO on release 1.2

# Release 1.2's database stays as it is and make rebuilds it. The RTL and
# bench of release 1.6 are release 1.2's with release 1.5's patches, applied
# to a copy, and the ECO stage adds the fix's cells to release 1.2's routed
# database.
ECO2_NAME := eco2
ECO2_DIR := build/$(ECO2_NAME)
ECO2_SOURCES := $(ECO2_DIR)/src
ECO2_BUILD := $(ECO2_DIR)/flow
ECO2_PATCHES := $(ECO_PATCHES) eco/cfg_reset.patch eco/cfg_reset_bench.patch
ECO2_CONFIG := signoff/$(DESIGN)_$(ECO2_NAME).toml
ECO2_RTL_FILES := $(addprefix $(ECO2_SOURCES)/,$(RTL_FILES))

.PHONY: eco2-sources eco2-bench

# Patched copy of the RTL and the bench
$(ECO2_DIR)/stamps/sources: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard tb/*.sv tb/models/*) $(ECO2_PATCHES),)

$(ECO2_SOURCES)/patched: $(ECO2_DIR)/stamps/sources
	@rm -rf $(ECO2_SOURCES) && mkdir -p $(ECO2_SOURCES)
	@cp -r rtl tb $(ECO2_SOURCES)/
	@for patch in $(ECO2_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch --quiet --no-backup-if-mismatch -p1 -d $(ECO2_SOURCES) < $$patch || exit 1; \
	done
	@touch $@

eco2-sources: $(ECO2_SOURCES)/patched

# Lock, design and bench checks of the ECO level, for CI
eco2-bench: eco2-sources
	$(SIGNOFF_EXE) run $(ECO2_CONFIG) --only lock,design,bench --out $(ECO2_DIR)/bench -j $(THREADS)

# Settings of the ECO level: release 1.2's, with the patched sources
ECO2_ORFS_DIR := $(ECO2_BUILD)/orfs
ECO2_RESULTS := $(ECO2_ORFS_DIR)/results/asap7/$(DESIGN)/base
ECO2_REPORTS := $(ECO2_ORFS_DIR)/reports/asap7/$(DESIGN)/base
ECO2_LEVEL = BUILD=$(ECO2_BUILD) SIGNOFF_CONFIG=$(ECO2_CONFIG) RTL_FILES="$(ECO2_RTL_FILES)" \
  OWN_CHECKS_DIR=$(ECO2_DIR)/own_checks XPROP_ID=00B10C03

.PHONY: eco2-synth eco2-stage eco2 eco2-frozen check-eco2-frozen

# Synthesis of the patched RTL by the release's own script, which the sign-off
# command's equivalence check compares with the ECO's netlist
eco2-synth: eco2-sources
	$(MAKE) --no-print-directory synth $(ECO2_LEVEL)

# The start database: release 1.2's routed block as make rebuilds it, checked
# against the sums of the DEF, netlist and GDS that run r49 recorded
ECO2_START_SUMS := eco/release_1_2.sha256

# The fix's cells and nets, found by query on the start database. New cells
# go into free sites within reach of the cells that they join, and the
# changed nets are routed on M2 to M4, with M1 for the ways into pins.
ECO2_TCL := flow/reset_eco.tcl
ECO2_ROUTING_LAYERS := M2 M4
ECO2_SITE_REACH_UM := 10
ECO2_ORFS = $(ORFS) -f $(CURDIR)/flow/eco_stages.mk WORK_HOME=$(CURDIR)/$(ECO2_ORFS_DIR) \
  SYNTH_DIR=$(CURDIR)/$(ECO2_BUILD)/synth ECO_NET_PREFIX=cfg_fix_ \
  ECO_ROUTING_LAYERS="$(ECO2_ROUTING_LAYERS)" ECO_SITE_REACH_UM=$(ECO2_SITE_REACH_UM)

# The rules of the base level alone, which make calls with release 1.1's
# settings, as it does for release 1.2's ECO
ifeq ($(BUILD),build/flow)
$(ECO2_DIR)/stamps/eco: FORCE
	$(call stamp,$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.gds \
	  $(ECO_RESULTS)/scan_chains.txt $(ECO2_START_SUMS) $(ECO2_TCL) flow/eco_stages.mk eco/eco2.mk \
	  $(LAYOUT_HOOKS) $(FLOW_FILES),$(THREADS) $(ECO2_ROUTING_LAYERS) $(ECO2_SITE_REACH_UM))

$(ECO2_RESULTS)/6_final.gds: $(ECO2_DIR)/stamps/eco $(MACRO_FAST_LIB)
	@test -f $(POWER_SOURCES) || { echo "Missing $(POWER_SOURCES): run make power-sources"; exit 1; }
	@echo "ECO start: release 1.2's routed block from $(ECO_RESULTS)"
	@cd $(ECO_RESULTS) && sha256sum --check $(CURDIR)/$(ECO2_START_SUMS) || \
	  { echo "ECO start: the rebuilt database is not the one that run r49 recorded for release 1.2"; exit 1; }
	rm -rf $(ECO2_RESULTS) $(ECO2_REPORTS) && mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS)
	for file in odb sdc def v; do cp $(ECO_RESULTS)/6_final.$$file $(ECO2_RESULTS)/6_0_eco_start.$$file; done
	cp $(ECO_RESULTS)/scan_chains.txt $(ECO2_RESULTS)/
	mkdir -p $(ECO2_BUILD)/views && cp $(MACRO_FAST_LIB) $(ECO2_BUILD)/views/
	cp $(POWER_SOURCES) $(ECO2_REPORTS)/power_sources.toml
	$(ECO2_ORFS) do-7_project_reset_eco
	cp $(ECO2_RESULTS)/6_0_eco_start.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	cp $(ECO2_RESULTS)/6_0_eco_start.sdc $(ECO2_RESULTS)/6_final.sdc
	$(ECO2_ORFS) do-6_report do-6_project_gds do-6_project_timing
endif

eco2-stage:
	$(MAKE) --no-print-directory $(ECO2_RESULTS)/6_final.gds

# The whole ECO: release 1.2's database, the patched synthesis, then the stage
eco2: eco
	$(MAKE) --no-print-directory eco2-synth
	$(MAKE) --no-print-directory eco2-stage

# The new clock sink that the frozen table lets change: the ECO stage lists
# it, and the sign-off configuration holds the list
ECO2_FROZEN_LIST := $(ECO2_RESULTS)/eco_frozen.txt

eco2-frozen:
	python3 flow/eco_frozen.py $(ECO2_FROZEN_LIST) $(ECO2_CONFIG) --write

check-eco2-frozen:
	python3 flow/eco_frozen.py $(ECO2_FROZEN_LIST) $(ECO2_CONFIG)

# The nets that the ECO routed again against those whose pins it changed and
# the neighbours that it counted, the cells against the stage's list, and
# the frozen table's layers against release 1.2's DEF
ECO2_WIRES = python3 flow/eco_wires.py $(ECO2_RESULTS)/6_0_eco_start.def $(1) \
  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --changed $(ECO2_RESULTS)/eco_nets.txt \
  --added $(ECO2_RESULTS)/eco_cells.txt --neighbours $(ECO2_RESULTS)/eco_neighbours.txt --config $(ECO2_CONFIG)

.PHONY: eco2-wires test-eco2-wires
eco2-wires:
	$(call ECO2_WIRES,$(ECO2_RESULTS)/6_final.def) --output $(ECO2_REPORTS)/eco_wires.txt

# The same comparison on a copy of the ECO's DEF in which an existing cell
# has moved by one site
test-eco2-wires:
	@mkdir -p $(ECO2_DIR)/wires_fault
	@echo "Wire comparison with a start cell moved by one site (must fail)"
	@awk 'BEGIN { done = 0 } /^COMPONENTS / { cells = 1 } \
	  cells && !done && /^ *- [^ ]+ (AND|OR|NAND|NOR|INV|BUF)[^ ]* \+ PLACED \( [0-9]+ / { \
	    match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); \
	    sub("\\( " x " ", "( " (x + 54) " "); done = 1 } { print }' \
	  $(ECO2_RESULTS)/6_final.def > $(ECO2_DIR)/wires_fault/6_final.def
	@! cmp -s $(ECO2_RESULTS)/6_final.def $(ECO2_DIR)/wires_fault/6_final.def
	@if $(call ECO2_WIRES,$(ECO2_DIR)/wires_fault/6_final.def) > $(ECO2_DIR)/wires_fault/run.log 2>&1; then \
	  echo "FAIL: the comparison passed a DEF with a moved cell"; exit 1; \
	fi
	@grep -E '^  differs: ' $(ECO2_DIR)/wires_fault/run.log | head -2
	@echo "PASS: the comparison failed on the moved cell, as it must"

# The chain that takes the held request against the integration notes
ECO2_CHAIN_NOTES = python3 flow/chain_notes.py --held $(ECO_RESULTS)/scan_chains.txt $(ECO2_RESULTS)/scan_chains.txt

.PHONY: check-eco2-chain-notes test-eco2-chain-notes
check-eco2-chain-notes:
	$(ECO2_CHAIN_NOTES) doc/integration.rst

test-eco2-chain-notes:
	@mkdir -p $(ECO2_DIR)
	@echo "Chain check with the held request's position in the notes moved by one (must fail)"
	@awk '/Held request \(position from/ { table = 1 } \
	  table && /^   \* - [0-9]+$$/ { row = 1; cell = 0 } row && /^     - / { cell++; \
	    if (cell == 4) { n = $$2 + 1; sub(/[0-9]+$$/, n); row = 0; table = 0 } } { print }' \
	  doc/integration.rst > $(ECO2_DIR)/bad_notes.rst
	@! cmp -s doc/integration.rst $(ECO2_DIR)/bad_notes.rst
	@if $(ECO2_CHAIN_NOTES) $(ECO2_DIR)/bad_notes.rst > $(ECO2_DIR)/bad_notes.log 2>&1; then \
	  echo "FAIL: the check passed notes that misplace the held request"; exit 1; \
	fi
	@grep -E '^chain-notes: FAIL: chain [0-9]+ is ' $(ECO2_DIR)/bad_notes.log
	@echo "PASS: the check failed on the bad notes, as it must"

# Slack of the 51 cfg_clk registers that the fix reaches and of cfg_pending,
# before the change on release 1.2 and after it on release 1.6
ECO2_FIX_REGISTERS := ^(u_clock_reset\.(cfg_reset|cfg_pending)\$$$$|u_reg_port\.(cfg_ack|cfg_rdata|inject_enable|starve_limit|retry_delay))

.PHONY: eco1-fix-slack eco2-fix-slack
eco1-fix-slack:
	$(MAKE) --no-print-directory fix-slack $(ECO_LEVEL) FIX_REGISTERS='$(ECO2_FIX_REGISTERS)' FIX_REGISTER_COUNT=51

eco2-fix-slack:
	$(MAKE) --no-print-directory fix-slack $(ECO2_LEVEL) FIX_REGISTERS='$(ECO2_FIX_REGISTERS)' FIX_REGISTER_COUNT=52

# The ECO level's hand-off views and reports, as for release 1.2
ECO2_REPORTS_LIST := views open-views clock-report ring-promise own-checks image
.PHONY: $(addprefix eco2-,$(ECO2_REPORTS_LIST))
$(addprefix eco2-,$(ECO2_REPORTS_LIST)): eco2-%:
	$(MAKE) --no-print-directory $* $(ECO2_LEVEL) OWN_CHECK_STAGE=6_final

# Sign-off of the ECO level with its own checks
ECO2_SIGNOFF_FLAGS ?= --record

.PHONY: signoff-eco2
signoff-eco2:
	$(MAKE) --no-print-directory check-eco2-frozen
	$(MAKE) --no-print-directory eco2-wires
	$(MAKE) --no-print-directory test-eco2-wires
	$(MAKE) --no-print-directory check-eco2-chain-notes
	$(MAKE) --no-print-directory test-eco2-chain-notes
	$(MAKE) --no-print-directory signoff-level $(ECO2_LEVEL) SIGNOFF_FLAGS="$(ECO2_SIGNOFF_FLAGS)"
