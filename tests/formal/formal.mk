# HUB_STALLS proof and its bad inputs

FORMAL_DIR := build/formal
HUB_STALLS_REG_PORT = $(filter %/reg_port.sv,$(ECO_RTL_FILES))
HUB_STALLS_MUTANT := python3 tests/cases/hub_stalls_mutant.py
PROVE_HUB_STALLS := bash tests/formal/prove.sh
# Each mutant and the property that must fail on it
PROOF_MUTANTS := read-bit13:read read-bit25:read wrap-saturate:wrap wrap-one:wrap

.PHONY: prove-hub-stalls test-prove-hub-stalls test-bench-hub-stalls

# Counter and read path of the patched register port, by induction
prove-hub-stalls: eco-sources
	@test -n "$(HUB_STALLS_REG_PORT)" || { echo "No reg_port.sv among the ECO's RTL files"; exit 1; }
	$(PROVE_HUB_STALLS) $(HUB_STALLS_REG_PORT) $(FORMAL_DIR)/hub_stalls

test-prove-hub-stalls: eco-sources
	@status=0; \
	for entry in $(PROOF_MUTANTS); do \
	  mutant=$${entry%%:*}; property=$${entry##*:}; \
	  echo "Proof with mutant $$mutant (must fail on $$property)"; \
	  $(HUB_STALLS_MUTANT) $$mutant $(FORMAL_DIR)/proof_$$mutant/rtl $(HUB_STALLS_REG_PORT) || { status=1; continue; }; \
	  output=$$($(PROVE_HUB_STALLS) $(FORMAL_DIR)/proof_$$mutant/rtl/reg_port.sv $(FORMAL_DIR)/proof_$$mutant/run); \
	  code=$$?; \
	  echo "$$output"; \
	  case $$code in \
	    1) echo "$$output" | grep -q -x "prove: Assert failed in hub_stalls_check: $$property" || \
	         { echo "FAIL: the proof failed on mutant $$mutant, but not on $$property"; status=1; } ;; \
	    0) echo "FAIL: the proof passed mutant $$mutant"; status=1 ;; \
	    *) echo "FAIL: the proof gave no verdict on mutant $$mutant"; status=1 ;; \
	  esac; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS: the proof failed on every mutant, as it must"; fi; \
	exit $$status

# The stall run of the ECO bench in two states, on a copy of the ECO's RTL
# with one mutant. Bit 25 needs 2^25 stalled cycles, which no run reaches, so
# the bench is expected to miss it and the proof above covers it.
HUB_STALLS_BENCH_RUN := +test=full +hub_stalls
HUB_STALLS_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["bench"]["files"]))' 2>/dev/null)
HUB_STALLS_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("eco/design.json"))["clocks"][0]["period_ns"])' 2>/dev/null)
HUB_STALLS_MODELS = $(ECO_SOURCES)/tb/models/icg_model.v $(ECO_SOURCES)/tb/models/fakeregfile_64x64.sv

# Build and run one mutant: $(1) mutant, $(2) folder
define hub_stalls_bench
	rm -rf $(2) && mkdir -p $(2) && \
	$(HUB_STALLS_MUTANT) $(1) $(2)/rtl $(ECO_RTL_FILES) && \
	printf '%s\n' $(HUB_STALLS_MODELS) $(addprefix $(2)/rtl/,$(notdir $(ECO_RTL_FILES))) $(HUB_STALLS_BENCH_FILES) \
	  > $(2)/files.f && \
	$(VERILATE_ENV) bash $(VERILATE_SCRIPT_FILE) buller_ioc_tb $(2)/files.f $(2)/build && \
	{ timeout 600 $(2)/build/sim $(HUB_STALLS_BENCH_RUN) +period_ns=$(HUB_STALLS_PERIOD_NS) > $(2)/run.log 2>&1; true; }
endef

# The bench passes a run whose last verdict is BENCH PASS with no BENCH FAIL
bench_passed = [ "$$(grep -E '^BENCH (PASS|FAIL)$$' $(1)/run.log | tail -n 1)" = "BENCH PASS" ] && \
  ! grep -q '^BENCH FAIL$$' $(1)/run.log

test-bench-hub-stalls: eco-sources
	@test -n "$(HUB_STALLS_BENCH_FILES)" -a -n "$(HUB_STALLS_PERIOD_NS)" || { echo "Missing bench files or period in eco/design.json"; exit 1; }
	@echo "Bench $(HUB_STALLS_BENCH_RUN) with bit 13 of the HUB_STALLS read value stuck at 0 (must fail)"
	@$(call hub_stalls_bench,read-bit13,$(FORMAL_DIR)/bench_read-bit13) || { echo "FAIL: the mutant's bench did not build"; exit 1; }
	@if $(call bench_passed,$(FORMAL_DIR)/bench_read-bit13); then \
	  echo "FAIL: the bench passed with bit 13 stuck at 0"; exit 1; \
	fi
	@grep -m 1 -E 'BENCH ERROR .*HUB_STALLS read acknowledged at cycle [0-9]+ is [0-9]+, expected' \
	  $(FORMAL_DIR)/bench_read-bit13/run.log || { echo "FAIL: the bench failed without a HUB_STALLS mismatch"; exit 1; }
	@echo "Bench $(HUB_STALLS_BENCH_RUN) with bit 25 of the HUB_STALLS read value stuck at 0 (a listed miss)"
	@$(call hub_stalls_bench,read-bit25,$(FORMAL_DIR)/bench_read-bit25) || { echo "FAIL: the mutant's bench did not build"; exit 1; }
	@if $(call bench_passed,$(FORMAL_DIR)/bench_read-bit25); then \
	  echo "MISS: the bench passes with bit 25 stuck at 0, which only make test-prove-hub-stalls catches"; \
	else \
	  grep -m 1 -E 'BENCH ERROR' $(FORMAL_DIR)/bench_read-bit25/run.log; \
	  echo "The bench failed with bit 25 stuck at 0"; \
	fi
	@echo "PASS: the bench failed with bit 13 stuck at 0, as it must"
