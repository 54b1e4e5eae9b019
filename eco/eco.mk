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

# The start database: release 1.1's routed block as make rebuilds it, which
# must be the database of its sign-off run
ECO_START_SUMS := eco/release_1_1.sha256

.PHONY: eco-sources eco-synth eco-start eco eco-bench signoff-eco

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
