# Register reset sweep of releases 1.5 and 1.6

# The sweep runs in the four-state simulator with tb/buller_ioc_probe.sv bound
# to the clock and reset block, so that the bench also checks the edges of
# cfg_reset. The logic before the fix misses a pulse whose synchronizer-low run
# has no phase 3 cycle, which gives the list of cases (pulse:phase) below, in
# each of the three variants. The pulse's phase is that of the cycle in which
# rst_cfg_n falls. The list holds on the grade (release 1.5's bench against
# release 1.4's RTL) and on the 1.0625 GHz part (release 1.6's bench against
# release 1.2's RTL), because release 1.4's RTL is release 1.2's and the sweep
# counts ring_clk cycles.
SWEEP_TEST := cfg_reset_sweep
SWEEP_VARIANTS := idle traffic held
SWEEP_MISSES := 1:0 1:2 1:3 2:2 2:3 3:2
SWEEP_EXPECTED = $(foreach variant,$(SWEEP_VARIANTS),$(addsuffix :$(variant),$(SWEEP_MISSES)))

# Bench files with the probe, and ring_clk period, from a design file
sweep_bench_files = $(addprefix $(2)/tb/,$(notdir $(shell python3 -c \
  'import json; print(" ".join(json.load(open("$(1)"))["bench"]["files"]))' 2>/dev/null)) buller_ioc_probe.sv)
sweep_period_ns = $(shell python3 -c 'import json; print(json.load(open("$(1)"))["clocks"][0]["period_ns"])' 2>/dev/null)
sweep_env = $(OWN_SIM_ENV) BENCH_FILES="$(1)" BENCH_PERIOD_NS=$(2) BENCH_PLUSARGS=+cfg_reset_probe

# Grade
SWEEP_DIR ?= $(FAST_ECO_DIR)/sweep
SWEEP_DESIGN := eco/fast_eco1.json
SWEEP_BENCH_FILES := $(call sweep_bench_files,$(SWEEP_DESIGN),$(FAST_ECO_SOURCES))
SWEEP_PERIOD_NS := $(call sweep_period_ns,$(SWEEP_DESIGN))
SWEEP_ENV = $(call sweep_env,$(SWEEP_BENCH_FILES),$(SWEEP_PERIOD_NS))

# Part
SWEEP_ECO2_DIR ?= $(ECO2_DIR)/sweep
SWEEP_ECO2_DESIGN := eco/eco2.json
SWEEP_ECO2_BENCH_FILES := $(call sweep_bench_files,$(SWEEP_ECO2_DESIGN),$(ECO2_SOURCES))
SWEEP_ECO2_PERIOD_NS := $(call sweep_period_ns,$(SWEEP_ECO2_DESIGN))
SWEEP_ECO2_ENV = $(call sweep_env,$(SWEEP_ECO2_BENCH_FILES),$(SWEEP_ECO2_PERIOD_NS))

# Run folder of a release in a level's sweep folder
sweep_run_dir = $(1)/release_$(subst .,_,$(2))

# Sweep on the RTL of the bench's own release
# Arguments: sweep folder, environment, release, RTL files
define sweep_must_pass
	@echo "Register reset sweep on release $(3)'s RTL (must pass)"
	@$(2) bash tests/bench/run_bench.sh $(call sweep_run_dir,$(1),$(3)) $(SWEEP_TEST) $(4)
	@grep -E '^SWEEP [0-9]+ cases' $(call sweep_run_dir,$(1),$(3))/$(SWEEP_TEST).log
endef

# Sweep on the RTL before the fix, which passes only if the bench fails and
# its MISSED lines name exactly the listed cases
# Arguments: sweep folder, environment, bench release, RTL release, RTL files
define sweep_must_fail
	@echo "Register reset sweep of release $(3)'s bench on release $(4)'s RTL (must fail at $(words $(SWEEP_EXPECTED)) cases)"
	@if $(2) bash tests/bench/run_bench.sh $(call sweep_run_dir,$(1),$(4)) $(SWEEP_TEST) $(5); then \
	  echo "FAIL: the sweep passed release $(4)'s RTL"; exit 1; \
	fi
	@run=$(call sweep_run_dir,$(1),$(4)); log=$$run/$(SWEEP_TEST).log; \
	grep -E '^SWEEP [0-9]+ cases' $$log || { echo "FAIL: the sweep did not finish, log $$log"; exit 1; }; \
	sed -n 's/^SWEEP pulse \([0-9]*\) phase \([0-9]*\) \([a-z]*\): MISSED.*/\1:\2:\3/p' $$log | sort > $$run/missed.txt; \
	printf '%s\n' $(SWEEP_EXPECTED) | sort > $$run/expected.txt; \
	comm -13 $$run/expected.txt $$run/missed.txt | sed 's/^/Missed, not listed: /'; \
	comm -23 $$run/expected.txt $$run/missed.txt | sed 's/^/Listed, not missed: /'; \
	cmp -s $$run/expected.txt $$run/missed.txt || \
	  { echo "FAIL: the sweep missed other cases than the $(words $(SWEEP_EXPECTED)) listed (pulse:phase:variant)"; exit 1; }
	@echo "PASS: the sweep missed exactly the $(words $(SWEEP_EXPECTED)) listed cases on release $(4)'s RTL, as it must"
endef

.PHONY: bench-cfg-reset-sweep test-bench-cfg-reset-sweep bench-cfg-reset-sweep-eco2 test-bench-cfg-reset-sweep-eco2

# Grade: release 1.5 against release 1.4
bench-cfg-reset-sweep: fast-eco1-sources $(CELL_MODELS)
	$(call sweep_must_pass,$(SWEEP_DIR),$(SWEEP_ENV),1.5,$(FAST_ECO_RTL_FILES))

# Release 1.4's RTL is release 1.2's
test-bench-cfg-reset-sweep: eco-sources fast-eco1-sources $(CELL_MODELS)
	$(call sweep_must_fail,$(SWEEP_DIR),$(SWEEP_ENV),1.5,1.4,$(ECO_RTL_FILES))

# Part: release 1.6 against release 1.2
bench-cfg-reset-sweep-eco2: eco2-sources $(CELL_MODELS)
	$(call sweep_must_pass,$(SWEEP_ECO2_DIR),$(SWEEP_ECO2_ENV),1.6,$(ECO2_RTL_FILES))

test-bench-cfg-reset-sweep-eco2: eco-sources eco2-sources $(CELL_MODELS)
	$(call sweep_must_fail,$(SWEEP_ECO2_DIR),$(SWEEP_ECO2_ENV),1.6,1.2,$(ECO_RTL_FILES))
