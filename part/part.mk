# Release 1.8: the 1.0625 GHz part laid out anew

# Release 1.6's function with the stop number kept through a ring reset, laid
# out from the RTL with release 1.1's settings, outline and pins, in a build
# folder of its own. Its RTL and bench are the patched copies.
PART_DIR := build/part
PART_SOURCES := $(PART_DIR)/src
PART_BUILD := $(PART_DIR)/flow
PART_PATCHES = $(ECO2_PATCHES) $(STOP_ID_PATCHES)
PART_CONFIG := signoff/$(DESIGN).toml
PART_RTL_FILES := $(addprefix $(PART_SOURCES)/,$(RTL_FILES))
PART_RESULTS := $(PART_BUILD)/orfs/results/asap7/$(DESIGN)/base
PART_THREADS ?= 4
PART_SIGNOFF_THREADS ?= 4

PART_BENCH_FILES := $(addprefix $(PART_SOURCES)/,$(BENCH_FILES))

# The core is release 1.1's, 3,088 sites by 190 rows, so that the part keeps
# its outline, pins and grid, and with them its abstract, although the new
# netlist rounds up to one more row pair at 53%.
# The ring outputs get release 1.1's flip-flop and inverter with a hold buffer
# as their port buffer, because with the cells that the flow chose 220 outputs
# missed the ring hold promise at SS by up to 12.2 ps. The buffer is HB2xp67,
# since the derivative's HB1xp67 left the longest output wire at 200.6 ps of
# slew against the 200 ps limit. The margin is then wider than SLVT R4
# flip-flops take, so the promise check's bad copy takes fast port buffers too.
# No tree's top net is driven by a pad weaker than BUFx3, as on the grade,
# since a BUFx2 pad on io_clk's crossing tree left its first buffers at 229.7 ps
# of slew against the 200 ps limit.
PART_FLOW_SETTINGS := CORE_OUTLINE="166.752 102.600" POST_PDN_TCL=$(CURDIR)/flow/ring_output_cells.tcl \
  RING_OUTPUT_CELLS=SDFHx1_ASAP7_75t_R,INVx1_ASAP7_75t_R,HB2xp67_ASAP7_75t_R \
  CLOCK_PAD_BUFFERS="BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R"

PART_LEVEL = BUILD=$(PART_BUILD) SIGNOFF_CONFIG=$(PART_CONFIG) RTL_FILES="$(PART_RTL_FILES)" \
  BENCH_FILES="$(PART_BENCH_FILES)" OWN_CHECKS_DIR=$(PART_DIR)/own_checks XPROP_ID=00B10C03 THREADS=$(PART_THREADS) \
  FLOW_SETTINGS='$(PART_FLOW_SETTINGS)' FLOW_SETTING_FILES=flow/ring_output_cells.tcl \
  RING_PROMISE_FAULT_BUFFER=BUFx2_ASAP7_75t_SL

.PHONY: part-sources part signoff-part

# Patched copy of the RTL and the bench
$(PART_DIR)/stamps/sources: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard tb/*.sv tb/models/*) $(PART_PATCHES),)

$(PART_SOURCES)/patched: $(PART_DIR)/stamps/sources
	@rm -rf $(PART_SOURCES) && mkdir -p $(PART_SOURCES)
	@cp -r rtl tb $(PART_SOURCES)/
	@for patch in $(PART_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch --quiet --no-backup-if-mismatch -p1 -d $(PART_SOURCES) < $$patch || exit 1; \
	done
	@touch $@

part-sources: $(PART_SOURCES)/patched

# The part's routed block and its GDS
part: part-sources
	$(MAKE) --no-print-directory gds power-sources $(PART_LEVEL)

# Any other target of the flow, its checks and reports on the part, for
# example part-place, part-views or part-own-checks
PART_TARGETS := synth place early equivalence check-floorplan test-check-floorplan scan-sim xprop xprop-gates check-vt \
  test-own-checks own-checks test-bench-cold-reset test-bench-retry-deadline grt route cts floorplan views open-views \
  clock-report ring-promise test-ring-promise hold-promise hold-classes path-classes setup-reach power-groups image \
  floorplan-image check-routed power-sources fix-slack chain-rows bench-seeds
.PHONY: $(addprefix part-,$(PART_TARGETS))
$(addprefix part-,$(PART_TARGETS)): part-%: part-sources
	$(MAKE) --no-print-directory $* $(PART_LEVEL)

# Sign-off of the part with its own checks
signoff-part:
	$(MAKE) --no-print-directory check-part-chain-notes
	$(MAKE) --no-print-directory test-part-chain-notes
	$(MAKE) --no-print-directory bench-cfg-reset-sweep-part
	$(MAKE) --no-print-directory signoff-level $(PART_LEVEL) SIGNOFF_FLAGS="$(PART_SIGNOFF_FLAGS)" \
	  SIGNOFF_THREADS=$(PART_SIGNOFF_THREADS)
	$(MAKE) --no-print-directory check-routed $(PART_LEVEL)

# Register reset sweep on the part's own copy of the RTL
SWEEP_PART_DESIGN := part/design.json
SWEEP_PART_ENV = $(call sweep_env,$(call sweep_bench_files,$(SWEEP_PART_DESIGN),$(PART_SOURCES)),$(call \
  sweep_period_ns,$(SWEEP_PART_DESIGN)))

.PHONY: bench-cfg-reset-sweep-part
bench-cfg-reset-sweep-part: part-sources $(CELL_MODELS)
	$(call sweep_must_pass,$(PART_DIR)/sweep,$(SWEEP_PART_ENV),1.8,$(PART_RTL_FILES))

# The part's scan chains against the integration notes' table of its chains
PART_CHAIN_SECTION := Scan chains of the part
PART_CHAIN_NOTES = python3 flow/chain_notes.py --grade $(PART_RESULTS)/scan_chains.txt --section "$(PART_CHAIN_SECTION)"

.PHONY: check-part-chain-notes test-part-chain-notes
check-part-chain-notes:
	$(PART_CHAIN_NOTES) doc/integration.rst

test-part-chain-notes:
	@mkdir -p $(PART_DIR)
	@echo "Chain check with the notes' length of the part's chain 4 changed (must fail)"
	@python3 -c 'import sys; text = open(sys.argv[1]).read(); \
	  start = text.index("Order (SHA-256 of the list", text.index(sys.argv[3])); row = text.index("\n   * - 4\n", start); \
	  cell = text.index("     - ", text.index("     - ", row) + 1); end = text.index("\n", cell); \
	  open(sys.argv[2], "w").write(text[:cell + 7] + "1" + text[end:])' \
	  doc/integration.rst $(PART_DIR)/bad_notes.rst "$(PART_CHAIN_SECTION)"
	@! cmp -s doc/integration.rst $(PART_DIR)/bad_notes.rst
	@if $(PART_CHAIN_NOTES) $(PART_DIR)/bad_notes.rst > $(PART_DIR)/bad_notes.log 2>&1; then \
	  echo "FAIL: the check passed notes with a wrong length of chain 4"; exit 1; \
	fi
	@grep -E '^chain-notes: FAIL: chain 4 is ' $(PART_DIR)/bad_notes.log
	@echo "PASS: the check failed on the bad notes, as it must"
