# Release 1.7: the compact derivative of the 1.0625 GHz part

# The part's function, laid out anew inside the derivative chip's slot of 160
# by 100 um, with its own settings and build folder. Its RTL and bench are the
# part's patched copies, and its constraints are the part's.
COMPACT_DIR := build/compact
COMPACT_SOURCES := $(COMPACT_DIR)/src
COMPACT_BUILD := $(COMPACT_DIR)/flow
COMPACT_PATCHES := $(ECO2_PATCHES) $(STOP_ID_PATCHES)
COMPACT_CONFIG := signoff/$(DESIGN)_compact.toml
COMPACT_RTL_FILES := $(addprefix $(COMPACT_SOURCES)/,$(RTL_FILES))
COMPACT_RESULTS := $(COMPACT_BUILD)/orfs/results/asap7/$(DESIGN)/base
COMPACT_LOGS := $(COMPACT_BUILD)/orfs/logs/asap7/$(DESIGN)/base
COMPACT_THREADS ?= 6
COMPACT_SIGNOFF_THREADS ?= 4

# Settings of the derivative. Every other setting is release 1.1's.
# The outline is the largest die on the grid inside the slot, and the payload
# pair stands in the upper macro row beside the WDB, since the northern band
# is lower than a macro. The starting utilization that the floorplan check
# holds is derived in the plan.
# The ring outputs get release 1.1's flip-flop and inverter and a hold buffer
# as their port buffer, because the shorter wires to the east edge left 55
# outputs up to 4.8 ps short of the ring hold promise at TT with release
# 1.1's BUFx2. The clock trees are landed again until each is on its target,
# with the pad that drives each tree sized too, and the ring inputs are padded
# for the lateness allowed between two derivative stops, as on the grade.
# The passes that land the trees again after the first keep the roots where
# the pads can land the tree, since sizing the local ring_clk tree's root moved
# the crossing tree 13 ps off its target through their shared net, and the
# crossing skew then missed 80 ps, while with the roots always kept io_clk's
# local tree stayed 4.7 ps over its aim and the crossing skew missed again.
# io_clk aims at 415 ps, 5 ps under the part's aim: its registers that capture
# from ring_clk stay on the local tree, whose late end set the crossing from
# the ring_clk sequencer to io_rsp_valid at 82.3 ps against the 80 ps limit.
# The scan inputs are padded 4 ps beyond the hold margin, since the hand-off
# models leave out the neighbour's port buffer, whose delay the flow counts,
# and scan_in's first io_clk flip-flop otherwise missed its budget in them by
# 0.3 ps. A reserve of the buffer's whole 10 ps crowded the scan pins' corner
# of the northern band into an overflow at global route.
# Spare cell groups of release 1.4, with the chains' scan flip-flop in place
# of the plain one
COMPACT_SPARE_CELLS := SDFHx1_ASAP7_75t_R:2 NAND2x1_ASAP7_75t_L:2 NOR2x1_ASAP7_75t_L:2 NAND3x1_ASAP7_75t_L:1 \
  NOR3x1_ASAP7_75t_L:1 AOI22x1_ASAP7_75t_L:1 OAI22x1_ASAP7_75t_L:1 XOR2x1_ASAP7_75t_L:2 XNOR2x1_ASAP7_75t_L:2 \
  INVx2_ASAP7_75t_L:2 BUFx4_ASAP7_75t_L:1 TIEHIx1_ASAP7_75t_R:1 TIELOx1_ASAP7_75t_R:1
COMPACT_PAYLOAD_PLACE ?= gap
COMPACT_SOUTH_BAND ?= 14.0
COMPACT_FLOW_SETTINGS := DIE_SLOT_WIDTH=160.0 DIE_SLOT_HEIGHT=100.0 SLOT_UTILIZATION=62.0 \
  PAYLOAD_PLACE=$(COMPACT_PAYLOAD_PLACE) MACRO_SOUTH_BAND=$(COMPACT_SOUTH_BAND) \
  POST_PDN_TCL=$(CURDIR)/flow/ring_output_cells.tcl \
  RING_OUTPUT_CELLS=SDFHx1_ASAP7_75t_R,INVx1_ASAP7_75t_R,HB1xp67_ASAP7_75t_R \
  CLOCK_AIMS="ring_clk:344 io_clk:415 cfg_clk:415" CLOCK_REFINE_PASSES=3 CLOCK_REFINE_KEEP_ROOTS=1 CLOCK_PAD_BUFFERS="BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R" \
  CLOCK_TREE_PAD_BUFFERS="BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L" \
  SPARE_GROUP_CELLS="$(COMPACT_SPARE_CELLS)" RING_INPUT_HOLD_RESERVE=27 SCAN_INPUT_HOLD_RESERVE=4 \
  GLOBAL_ROUTE_HOLD_OPTIONS=1

# Clock lateness allowed between two derivative stops, by corner, at least the
# grade's published figures
COMPACT_RING_ALLOWANCE := SS:110.3 TT:67.3 FF:41.8

# The ring outputs meet the promise by over 30 ps, so the ring promise check's
# bad copy takes fast port buffers as well as SLVT R4 flip-flops
COMPACT_RING_PROMISE_FAULT_BUFFER := BUFx2_ASAP7_75t_SL

COMPACT_LEVEL = BUILD=$(COMPACT_BUILD) SIGNOFF_CONFIG=$(COMPACT_CONFIG) RTL_FILES="$(COMPACT_RTL_FILES)" \
  LIMITS_FILE=signoff/$(DESIGN)_compact.limits.toml \
  OWN_CHECKS_DIR=$(COMPACT_DIR)/own_checks XPROP_ID=00B10C03 THREADS=$(COMPACT_THREADS) \
  IMAGE=doc/layout_compact.png FLOORPLAN_IMAGE=doc/floorplan_compact.png SLOT_ROUTED_UTILIZATION=67.6 \
  FLOW_SETTINGS='$(COMPACT_FLOW_SETTINGS)' \
  FLOW_SETTING_FILES="flow/ring_output_cells.tcl flow/spare_cells.tcl" RING_ALLOWANCE_FLOORS="$(COMPACT_RING_ALLOWANCE)" \
  RING_PROMISE_FAULT_BUFFER=$(COMPACT_RING_PROMISE_FAULT_BUFFER)

.PHONY: compact-sources compact-bench compact-synth compact-place compact-early compact signoff-compact \
  compact-test-check-slot

# Patched copy of the RTL and the bench
$(COMPACT_DIR)/stamps/sources: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard tb/*.sv tb/models/*) $(COMPACT_PATCHES),)

$(COMPACT_SOURCES)/patched: $(COMPACT_DIR)/stamps/sources
	@rm -rf $(COMPACT_SOURCES) && mkdir -p $(COMPACT_SOURCES)
	@cp -r rtl tb $(COMPACT_SOURCES)/
	@for patch in $(COMPACT_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch --quiet --no-backup-if-mismatch -p1 -d $(COMPACT_SOURCES) < $$patch || exit 1; \
	done
	@touch $@

compact-sources: $(COMPACT_SOURCES)/patched

# Lock, design and bench checks of the derivative, for CI
compact-bench: compact-sources
	$(SIGNOFF_EXE) run $(COMPACT_CONFIG) --only lock,design,bench --out $(COMPACT_DIR)/bench -j $(THREADS)

compact-synth: compact-sources
	$(MAKE) --no-print-directory synth $(COMPACT_LEVEL)

compact-place: compact-sources
	$(MAKE) --no-print-directory place $(COMPACT_LEVEL)

# The derivative's placed block under the early checks, for CI
compact-early: compact-place
	$(SIGNOFF_EXE) run $(COMPACT_CONFIG) --early $(COMPACT_RESULTS)/3_place.def --out $(COMPACT_DIR)/early -j $(THREADS)

# The floorplan check on a copy of the placed block whose die is two sites
# wider than the slot
compact-test-check-slot: compact-place
	@echo "Check of the floorplan with the die two sites wider than the slot (must fail)"
	@log=$(COMPACT_LOGS)/3_7_check_slot_wider_place.log; rm -f $$log; \
	if $(MAKE) --no-print-directory check-floorplan $(COMPACT_LEVEL) CHECK_EDIT=$(CURDIR)/tests/cases/slot_wider.tcl \
	    CHECK_LOG=3_7_check_slot_wider > /dev/null 2>&1; then \
	  echo "FAIL: the check passed a die wider than the slot"; exit 1; \
	fi; \
	grep -E '^  FAIL  die .* inside the slot' $$log || { echo "FAIL: the check stopped without a verdict on the die"; exit 1; }
	@echo "PASS: the check failed on the wider die, as it must"

# The derivative's routed block and its GDS
compact: compact-sources
	$(MAKE) --no-print-directory gds power-sources $(COMPACT_LEVEL)

# The derivative's hand-off views and their reports, as for the other levels
COMPACT_REPORTS := chain-rows views hold-promise hold-classes power-groups path-classes clock-report ring-promise own-checks image \
  floorplan-image check-floorplan test-check-spares check-routed test-ring-allowance setup-reach open-views grt route \
  floorplan cts power-sources test-ring-promise
.PHONY: $(addprefix compact-,$(COMPACT_REPORTS))
$(addprefix compact-,$(COMPACT_REPORTS)): compact-%: compact-sources
	$(MAKE) --no-print-directory $* $(COMPACT_LEVEL) OWN_CHECK_STAGE=6_final

# Sign-off of the derivative with its own checks
signoff-compact:
	$(MAKE) --no-print-directory check-compact-chain-notes
	$(MAKE) --no-print-directory test-compact-chain-notes
	$(MAKE) --no-print-directory bench-cfg-reset-sweep-compact
	$(MAKE) --no-print-directory signoff-level $(COMPACT_LEVEL) SIGNOFF_FLAGS="$(COMPACT_SIGNOFF_FLAGS)" \
	  SIGNOFF_THREADS=$(COMPACT_SIGNOFF_THREADS)
	$(MAKE) --no-print-directory test-ring-allowance $(COMPACT_LEVEL)
	$(MAKE) --no-print-directory check-routed $(COMPACT_LEVEL)

# Register reset proof and sweep on the derivative's own copy of the RTL
.PHONY: prove-cfg-reset-compact bench-cfg-reset-sweep-compact
prove-cfg-reset-compact: compact-sources
	$(PROVE_CFG_RESET) $(COMPACT_SOURCES)/rtl $(COMPACT_SOURCES)/$(CFG_RESET_MACRO_MODEL) $(CFG_RESET_DIR)/compact

SWEEP_COMPACT_DESIGN := compact/design.json
SWEEP_COMPACT_ENV = $(call sweep_env,$(call sweep_bench_files,$(SWEEP_COMPACT_DESIGN),$(COMPACT_SOURCES)),$(call \
  sweep_period_ns,$(SWEEP_COMPACT_DESIGN)))

bench-cfg-reset-sweep-compact: compact-sources $(CELL_MODELS)
	$(call sweep_must_pass,$(COMPACT_DIR)/sweep,$(SWEEP_COMPACT_ENV),1.7,$(COMPACT_RTL_FILES))

# The derivative's scan chains against the integration notes' table of its
# chains
COMPACT_CHAIN_SECTION := Scan chains of the derivative
COMPACT_CHAIN_NOTES = python3 flow/chain_notes.py --grade $(COMPACT_RESULTS)/scan_chains.txt \
  --section "$(COMPACT_CHAIN_SECTION)"

.PHONY: check-compact-chain-notes test-compact-chain-notes
check-compact-chain-notes:
	$(COMPACT_CHAIN_NOTES) doc/integration.rst

test-compact-chain-notes:
	@mkdir -p $(COMPACT_DIR)
	@echo "Chain check with the notes' digest of the derivative's chain 7 changed (must fail)"
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  start = text.index("Order (SHA-256 of the list", text.index(sys.argv[3])); row = text.index("\n   * - 7\n", start); \
	  cell = text.index("``", text.index("     - ``", text.index("     - ``", text.index("     - ``", row) + 1) + 1)); \
	  end = text.index("``", cell + 2); \
	  open(sys.argv[2], "w").write(text[:cell + 2] + "000000000000" + text[end:])' \
	  doc/integration.rst $(COMPACT_DIR)/bad_notes.rst "$(COMPACT_CHAIN_SECTION)"
	@! cmp -s doc/integration.rst $(COMPACT_DIR)/bad_notes.rst
	@if $(COMPACT_CHAIN_NOTES) $(COMPACT_DIR)/bad_notes.rst > $(COMPACT_DIR)/bad_notes.log 2>&1; then \
	  echo "FAIL: the check passed notes with a wrong order of chain 7"; exit 1; \
	fi
	@grep -E '^chain-notes: FAIL: chain 7 is ' $(COMPACT_DIR)/bad_notes.log
	@echo "PASS: the check failed on the bad notes, as it must"
