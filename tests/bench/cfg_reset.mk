# Register reset sweep of release 1.5

# The sweep runs in the four-state simulator with tb/buller_ioc_probe.sv bound
# to the clock and reset block, so that the bench also checks the edges of
# cfg_reset. Release 1.4's logic misses a pulse whose synchronizer-low run has
# no phase 3 cycle, which gives the list of cases (pulse:phase) below, in each
# of the three variants. The pulse's phase is that of the cycle in which
# rst_cfg_n falls.
SWEEP_DIR ?= $(FAST_ECO_DIR)/sweep
SWEEP_TEST := cfg_reset_sweep
SWEEP_VARIANTS := idle traffic held
SWEEP_MISSES := 1:0 1:2 1:3 2:2 2:3 3:2
SWEEP_EXPECTED = $(foreach variant,$(SWEEP_VARIANTS),$(addsuffix :$(variant),$(SWEEP_MISSES)))

# The bench of release 1.5 as the design file names it, and the probe
SWEEP_DESIGN := eco/fast_eco1.json
SWEEP_BENCH_NAMES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SWEEP_DESIGN)"))["bench"]["files"]))' 2>/dev/null)
SWEEP_BENCH_FILES = $(addprefix $(FAST_ECO_SOURCES)/tb/,$(notdir $(SWEEP_BENCH_NAMES)) buller_ioc_probe.sv)
SWEEP_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(SWEEP_DESIGN)"))["clocks"][0]["period_ns"])' 2>/dev/null)
SWEEP_ENV = $(OWN_SIM_ENV) BENCH_FILES="$(SWEEP_BENCH_FILES)" BENCH_PERIOD_NS=$(SWEEP_PERIOD_NS) \
  BENCH_PLUSARGS=+cfg_reset_probe
SWEEP_OLD_LOG = $(SWEEP_DIR)/release_1_4/$(SWEEP_TEST).log

.PHONY: bench-cfg-reset-sweep test-bench-cfg-reset-sweep

bench-cfg-reset-sweep: fast-eco1-sources $(CELL_MODELS)
	@echo "Register reset sweep on release 1.5's RTL (must pass)"
	@$(SWEEP_ENV) bash tests/bench/run_bench.sh $(SWEEP_DIR)/release_1_5 $(SWEEP_TEST) $(FAST_ECO_RTL_FILES)
	@grep -E '^SWEEP [0-9]+ cases' $(SWEEP_DIR)/release_1_5/$(SWEEP_TEST).log

# Release 1.5's bench on release 1.4's RTL, which passes only if the bench
# fails and its MISSED lines name exactly the listed cases
test-bench-cfg-reset-sweep: fast-sources fast-eco1-sources $(CELL_MODELS)
	@echo "Register reset sweep of release 1.5's bench on release 1.4's RTL (must fail at $(words $(SWEEP_EXPECTED)) cases)"
	@if $(SWEEP_ENV) bash tests/bench/run_bench.sh $(SWEEP_DIR)/release_1_4 $(SWEEP_TEST) $(FAST_RTL_FILES); then \
	  echo "FAIL: the sweep passed release 1.4's RTL"; exit 1; \
	fi
	@grep -E '^SWEEP [0-9]+ cases' $(SWEEP_OLD_LOG) || { echo "FAIL: the sweep did not finish, log $(SWEEP_OLD_LOG)"; exit 1; }
	@sed -n 's/^SWEEP pulse \([0-9]*\) phase \([0-9]*\) \([a-z]*\): MISSED.*/\1:\2:\3/p' $(SWEEP_OLD_LOG) | sort \
	  > $(SWEEP_DIR)/release_1_4/missed.txt
	@printf '%s\n' $(SWEEP_EXPECTED) | sort > $(SWEEP_DIR)/release_1_4/expected.txt
	@comm -13 $(SWEEP_DIR)/release_1_4/expected.txt $(SWEEP_DIR)/release_1_4/missed.txt | sed 's/^/Missed, not listed: /'
	@comm -23 $(SWEEP_DIR)/release_1_4/expected.txt $(SWEEP_DIR)/release_1_4/missed.txt | sed 's/^/Listed, not missed: /'
	@cmp -s $(SWEEP_DIR)/release_1_4/expected.txt $(SWEEP_DIR)/release_1_4/missed.txt || \
	  { echo "FAIL: the sweep missed other cases than the $(words $(SWEEP_EXPECTED)) listed (pulse:phase:variant)"; exit 1; }
	@echo "PASS: the sweep missed exactly the $(words $(SWEEP_EXPECTED)) listed cases on release 1.4's RTL, as it must"
