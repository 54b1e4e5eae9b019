# Release 1.5: the register reset fix, as a metal-only ECO on the 1.2 GHz grade

# Release 1.4's grade stays as it is and make rebuilds it. The fix's RTL and
# bench changes are patches applied to a copy on top of the grade's, and the
# ECO stage connects spare cells of release 1.4's routed database.
FAST_ECO_NAME := fast_eco1
FAST_ECO_DIR := build/$(FAST_ECO_NAME)
FAST_ECO_SOURCES := $(FAST_ECO_DIR)/src
FAST_ECO_BUILD := $(FAST_ECO_DIR)/flow
FAST_ECO_PATCHES := $(FAST_PATCHES) eco/cfg_reset.patch eco/cfg_reset_bench.patch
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
