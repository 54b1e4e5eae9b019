# The 1.2 GHz speed grade

# The part's function, built anew inside the same outline and pins, with its
# own constraints, settings and build folder. Its RTL is the part's patched
# copy, and its bench that copy with the grade's own run argument.
FAST_DIR := build/fast
FAST_SOURCES := $(FAST_DIR)/src
FAST_BUILD := $(FAST_DIR)/flow
FAST_PATCHES := $(ECO_PATCHES) fast/bench.patch eco/cfg_reset.patch eco/cfg_reset_bench.patch $(STOP_ID_PATCHES)
FAST_CONFIG := signoff/$(DESIGN)_fast.toml
FAST_RTL_FILES := $(addprefix $(FAST_SOURCES)/,$(RTL_FILES))
FAST_THREADS ?= 8
FAST_SIGNOFF_THREADS ?= 4

# Settings of the grade. Every other setting is release 1.1's.
# Synthesis maps to the regular and low thresholds, the latter priced lower so
# that the late paths start on low-threshold cells, and leaves SLVT to the
# repairs of the paths that still fail. The ring outputs get release 1.1's
# flip-flop, inverter and port buffer once the grid is built, before placement.
# The clock trees are landed again until each is on its target, and no tree's
# top net is driven by a pad weaker than BUFx3, whose slew reached the limit.
FAST_SYNTH_VTS := RVT LVT
FAST_LEAK_PRICE := 0.01
# io_req_valid is padded 20 ps beyond the hold margin, because the hand-off
# timing models leave out the neighbour's port buffer and it otherwise missed
# its budget in them by 3.3 ps, which a 4 ps reserve left as it was.
# The core is the part's, 3,088 sites by 190 rows, so that the grade keeps the
# part's outline, pins and grid, although its low-threshold netlist rounds up
# to one more row pair at 53%.
# Spare cell groups of release 1.4: low-threshold gates, regular-threshold
# flip-flops and a tie pair
FAST_SPARE_CELLS := DFFHQNx1_ASAP7_75t_R:2 NAND2x1_ASAP7_75t_L:2 NOR2x1_ASAP7_75t_L:2 NAND3x1_ASAP7_75t_L:1 \
  NOR3x1_ASAP7_75t_L:1 AOI22x1_ASAP7_75t_L:1 OAI22x1_ASAP7_75t_L:1 XOR2x1_ASAP7_75t_L:2 XNOR2x1_ASAP7_75t_L:2 \
  INVx2_ASAP7_75t_L:2 BUFx4_ASAP7_75t_L:1 TIEHIx1_ASAP7_75t_R:1 TIELOx1_ASAP7_75t_R:1
FAST_FLOW_SETTINGS := CORE_OUTLINE="166.752 102.600" POST_PDN_TCL=$(CURDIR)/flow/ring_output_cells.tcl \
  RING_OUTPUT_CELLS=SDFHx1_ASAP7_75t_R,INVx1_ASAP7_75t_R,BUFx2_ASAP7_75t_R \
  RING_OUTPUT_CELL_EXCEPTIONS=ring_out_data.283:SDFHx1_ASAP7_75t_R,INVx5_ASAP7_75t_R,BUFx3_ASAP7_75t_R:ring_out_req.87:SDFHx1_ASAP7_75t_R,INVx1_ASAP7_75t_R,BUFx3_ASAP7_75t_R \
  CLOCK_REFINE_PASSES=3 CLOCK_PAD_BUFFERS="BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R" \
  SPARE_GROUP_CELLS="$(FAST_SPARE_CELLS)" RING_INPUT_HOLD_RESERVE=27 HUB_INPUT_HOLD_RESERVE=20 \
  HUB_INPUT_HOLD_RESERVE_PORTS=io_req_valid GLOBAL_ROUTE_HOLD_OPTIONS=1

# Clock lateness allowed between two grade stops, by corner, as the
# integration notes publish it since release 1.3
FAST_RING_ALLOWANCE := SS:110.3 TT:67.3 FF:41.8

FAST_LEVEL = BUILD=$(FAST_BUILD) SIGNOFF_CONFIG=$(FAST_CONFIG) RTL_FILES="$(FAST_RTL_FILES)" \
  CONSTRAINTS_DIR=constraints/fast LIMITS_FILE=signoff/$(DESIGN)_fast.limits.toml \
  OWN_CHECKS_DIR=$(FAST_DIR)/own_checks XPROP_ID=00B10C03 THREADS=$(FAST_THREADS) \
  SYNTH_VTS="$(FAST_SYNTH_VTS)" SYNTH_LEAK_PRICE=$(FAST_LEAK_PRICE) FLOW_SETTINGS='$(FAST_FLOW_SETTINGS)' \
  FLOW_SETTING_FILES="flow/ring_output_cells.tcl flow/spare_cells.tcl" RING_ALLOWANCE_FLOORS="$(FAST_RING_ALLOWANCE)"

.PHONY: fast-sources fast-bench fast-synth fast-place fast-early fast signoff-fast

# Patched copy of the RTL and the bench
$(FAST_DIR)/stamps/sources: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard tb/*.sv tb/models/*) $(FAST_PATCHES),)

$(FAST_SOURCES)/patched: $(FAST_DIR)/stamps/sources
	@rm -rf $(FAST_SOURCES) && mkdir -p $(FAST_SOURCES)
	@cp -r rtl tb $(FAST_SOURCES)/
	@for patch in $(FAST_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch --quiet --no-backup-if-mismatch -p1 -d $(FAST_SOURCES) < $$patch || exit 1; \
	done
	@touch $@

fast-sources: $(FAST_SOURCES)/patched

# Lock, design and bench checks of the grade, for CI
fast-bench: fast-sources
	$(SIGNOFF_EXE) run $(FAST_CONFIG) --only lock,design,bench --out $(FAST_DIR)/bench -j $(THREADS)

fast-synth: fast-sources
	$(MAKE) --no-print-directory synth $(FAST_LEVEL)

# The grade's synthesized netlist under the early checks, for CI
fast-early: fast-synth
	$(SIGNOFF_EXE) run $(FAST_CONFIG) --early $(FAST_BUILD)/synth/$(DESIGN).v --out $(FAST_DIR)/early -j $(THREADS)

fast-place: fast-sources
	$(MAKE) --no-print-directory place $(FAST_LEVEL)

# The grade's routed block and its GDS
fast: fast-sources
	$(MAKE) --no-print-directory gds power-sources $(FAST_LEVEL)

# The grade's hand-off views and their reports, as for the other levels
FAST_REPORTS := chain-rows views hold-promise hold-classes power-groups path-classes clock-report ring-promise own-checks image \
  floorplan-image check-floorplan test-check-spares check-routed test-ring-allowance setup-reach open-views
.PHONY: $(addprefix fast-,$(FAST_REPORTS))
$(addprefix fast-,$(FAST_REPORTS)): fast-%:
	$(MAKE) --no-print-directory $* $(FAST_LEVEL) OWN_CHECK_STAGE=6_final

# Sign-off of the grade with its own checks
signoff-fast:
	$(MAKE) --no-print-directory check-fast-chain-notes
	$(MAKE) --no-print-directory test-fast-chain-notes
	$(MAKE) --no-print-directory signoff-level $(FAST_LEVEL) SIGNOFF_FLAGS="$(FAST_SIGNOFF_FLAGS)" \
	  SIGNOFF_THREADS=$(FAST_SIGNOFF_THREADS)
	$(MAKE) --no-print-directory test-ring-allowance $(FAST_LEVEL)
	$(MAKE) --no-print-directory check-routed $(FAST_LEVEL)

# The grade's scan chains against the integration notes' table of its chains
FAST_CHAIN_NOTES = python3 flow/chain_notes.py --grade $(FAST_BUILD)/orfs/results/asap7/$(DESIGN)/base/scan_chains.txt

.PHONY: check-fast-chain-notes test-fast-chain-notes
check-fast-chain-notes:
	$(FAST_CHAIN_NOTES) doc/integration.rst

test-fast-chain-notes:
	@mkdir -p $(FAST_DIR)
	@echo "Chain check with the notes' digest of chain 7 changed (must fail)"
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  start = text.index("Order (SHA-256 of the list"); row = text.index("\n   * - 7\n", start); \
	  cell = text.index("``", text.index("     - ``", text.index("     - ``", text.index("     - ``", row) + 1) + 1)); \
	  end = text.index("``", cell + 2); \
	  open(sys.argv[2], "w").write(text[:cell + 2] + "000000000000" + text[end:])' \
	  doc/integration.rst $(FAST_DIR)/bad_notes.rst
	@! cmp -s doc/integration.rst $(FAST_DIR)/bad_notes.rst
	@if $(FAST_CHAIN_NOTES) $(FAST_DIR)/bad_notes.rst > $(FAST_DIR)/bad_notes.log 2>&1; then \
	  echo "FAIL: the check passed notes with a wrong order of chain 7"; exit 1; \
	fi
	@grep -E '^chain-notes: FAIL: chain 7 is ' $(FAST_DIR)/bad_notes.log
	@echo "PASS: the check failed on the bad notes, as it must"
