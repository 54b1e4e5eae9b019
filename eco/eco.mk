# Release 1.2: the hub stall counter, as a functional ECO

# Release 1.1's RTL, bench and scripts stay as they are. The patches below are
# applied to a copy, the copy is synthesized by the release's own script, and
# the ECO stage edits release 1.1's routed database into the ECO database.
ECO_NAME := eco1
ECO_DIR := build/eco
ECO_SOURCES := $(ECO_DIR)/src
ECO_BUILD := $(ECO_DIR)/flow
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_CONFIG := signoff/$(DESIGN)_$(ECO_NAME).toml
ECO_RTL_FILES := $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))
ECO_ORFS_DIR := $(ECO_BUILD)/orfs
ECO_RESULTS := $(ECO_ORFS_DIR)/results/asap7/$(DESIGN)/base
ECO_REPORTS := $(ECO_ORFS_DIR)/reports/asap7/$(DESIGN)/base
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_SYNTH_NETLIST := $(ECO_BUILD)/synth/$(DESIGN).v
ECO_LEVEL = BUILD=$(ECO_BUILD) SIGNOFF_CONFIG=$(ECO_CONFIG) RTL_FILES="$(ECO_RTL_FILES)" \
  OWN_CHECKS_DIR=$(ECO_DIR)/own_checks XPROP_ID=00B10C02

# The start database: release 1.1's routed block as make rebuilds it, which
# must be the database of its sign-off run
ECO_START_SUMS := eco/release_1_1.sha256

.PHONY: eco-sources eco-synth eco-stage eco eco-bench eco-frozen check-eco-frozen signoff-eco check-chain-notes test-chain-notes

# Patched copy of the RTL and the bench
$(ECO_STAMPS)/sources: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard tb/*.sv tb/models/*) $(ECO_PATCHES),)

$(ECO_SOURCES)/patched: $(ECO_STAMPS)/sources
	@rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	@cp -r rtl tb $(ECO_SOURCES)/
	@for patch in $(ECO_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch --quiet --no-backup-if-mismatch -p1 -d $(ECO_SOURCES) < $$patch || exit 1; \
	done
	@touch $@

eco-sources: $(ECO_SOURCES)/patched

# Lock, design and bench checks of the ECO configuration, for CI
eco-bench: eco-sources
	$(SIGNOFF_EXE) run $(ECO_CONFIG) --only lock,design,bench --out $(ECO_DIR)/bench -j $(THREADS)

# Synthesis of the patched RTL by the release's own script
eco-synth: eco-sources
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)"

# The ECO stage on release 1.1's routed database
ECO_ORFS = $(ORFS) -f $(CURDIR)/flow/eco_stages.mk WORK_HOME=$(CURDIR)/$(ECO_ORFS_DIR) SYNTH_DIR=$(CURDIR)/$(ECO_BUILD)/synth
ECO_EDITS := $(ECO_RESULTS)/eco_edits.tcl

# Registers whose read logic is copied whole, and the leaves that each new
# flip-flop may join: the counter joins the crossing branch of the four
# counters that the read data registers already take, the stall flag the
# io_clk leaves of the hub request registers that launch into ring_clk
ECO_CONES := u_reg_port\.cfg_rdata.*
export ECO_CLOCK_LEAVES := u_reg_port.hub_stalls* {u_tracker.reads* u_tracker.writes* u_tracker.retries* u_responder.snoops*} \
  u_ingress.hub_stall* {u_ingress.command_valid* u_tracker.io_req_ready*}
export ECO_PREFIX := $(ECO_NAME)_

# A leaf's sinks count as this much wire when a new flip-flop picks its leaf,
# in um, so that the counter spreads over the branch's leaves
export ECO_LEAF_SINK_UM := 1.0

# Repair rounds on the routed ECO, and the setup margin that they aim at, in ps
export ECO_REPAIR_ROUNDS := 3
ECO_SETUP_MARGIN := 10

# The rules of the base level alone: a level that times the ECO database
# builds nothing
ifneq ($(BUILD),$(ECO_BUILD))
$(ECO_STAMPS)/eco: FORCE
	$(call stamp,$(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/scan_chains.txt $(SYNTH_NETLIST) \
	  $(ECO_SYNTH_NETLIST) $(ECO_START_SUMS) flow/eco.tcl flow/eco_diff.py flow/eco_stages.mk eco/eco.mk \
	  $(LAYOUT_HOOKS) $(FLOW_FILES),$(THREADS) $(ECO_CONES) $(ECO_CLOCK_LEAVES) $(ECO_LEAF_SINK_UM) $(ECO_REPAIR_ROUNDS) \
	  $(ECO_SETUP_MARGIN) $(HOLD_REPAIR_TOOL_ARGS))

$(ECO_RESULTS)/6_final.gds: $(ECO_STAMPS)/eco $(MACRO_FAST_LIB)
	@test -f $(POWER_SOURCES) || { echo "Missing $(POWER_SOURCES): run make power-sources"; exit 1; }
	@echo "ECO start: release 1.1's routed block from $(RESULTS)"
	@cd $(RESULTS) && sha256sum --check $(CURDIR)/$(ECO_START_SUMS) || \
	  { echo "ECO start: the rebuilt database is not the one that release 1.1 signed off"; exit 1; }
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_eco_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_eco_start.sdc
	cp $(RESULTS)/6_final.def $(ECO_RESULTS)/6_0_eco_start.def
	cp $(RESULTS)/scan_chains.txt $(ECO_RESULTS)/scan_chains.txt
	mkdir -p $(ECO_BUILD)/views && cp $(MACRO_FAST_LIB) $(ECO_BUILD)/views/
	cp $(POWER_SOURCES) $(ECO_REPORTS)/power_sources.toml
	python3 flow/eco_diff.py $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(RESULTS)/6_final.v \
	  $(addprefix --lef ,$(SYNTH_LEF_FILES)) $(addprefix --cone ,$(ECO_CONES)) --prefix $(ECO_PREFIX) --output $(ECO_EDITS)
	$(ECO_ORFS) do-7_project_eco ECO_EDITS=$(CURDIR)/$(ECO_EDITS) SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN)
	cp $(ECO_RESULTS)/6_0_eco_start.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_0_eco_start.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-6_project_gds do-6_project_timing

endif

eco-stage: $(ECO_RESULTS)/6_final.gds

# The whole ECO: the base database, the patched synthesis, then the stage
eco: $(RESULTS)/6_final.gds $(POWER_SOURCES)
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-stage

# Cells that the frozen table lets change: the ECO stage lists them, and the
# sign-off configuration holds the list
ECO_FROZEN_LIST := $(ECO_RESULTS)/eco_frozen.txt

eco-frozen:
	python3 flow/eco_frozen.py $(ECO_FROZEN_LIST) $(ECO_CONFIG) --write

check-eco-frozen:
	python3 flow/eco_frozen.py $(ECO_FROZEN_LIST) $(ECO_CONFIG)

# Sign-off of the ECO database alone, with its own checks
signoff-eco:
	$(MAKE) --no-print-directory check-eco-frozen
	$(MAKE) --no-print-directory check-chain-notes
	$(MAKE) --no-print-directory test-chain-notes
	$(MAKE) --no-print-directory signoff-level $(ECO_LEVEL) SIGNOFF_FLAGS="$(ECO_SIGNOFF_FLAGS)"

# The ECO's scan chains against the integration notes' table of changed chains
CHAIN_NOTES = python3 flow/chain_notes.py $(RESULTS)/scan_chains.txt $(ECO_RESULTS)/scan_chains.txt

check-chain-notes:
	$(CHAIN_NOTES) doc/integration.rst

test-chain-notes:
	@mkdir -p $(ECO_DIR)
	@echo "Chain check with the notes' first run of new positions changed (must fail)"
	@sed -E '0,/ at ([0-9]+) to ([0-9]+)/s// at 1\1 to 1\2/' doc/integration.rst > $(ECO_DIR)/bad_notes.rst
	@! cmp -s doc/integration.rst $(ECO_DIR)/bad_notes.rst
	@if $(CHAIN_NOTES) $(ECO_DIR)/bad_notes.rst > $(ECO_DIR)/bad_notes.log 2>&1; then \
	  echo "FAIL: the check passed notes that misplace a flip-flop"; exit 1; \
	fi
	@grep -E '^chain-notes: FAIL: chain [0-9]+ holds its new flip-flops' $(ECO_DIR)/bad_notes.log
	@echo "PASS: the check failed on the bad notes, as it must"
