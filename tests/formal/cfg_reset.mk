# Register reset proof and its bad input

CFG_RESET_DIR := build/formal_cfg_reset
CFG_RESET_MACRO_MODEL := tb/models/fakeregfile_64x64.sv
PROVE_CFG_RESET := bash tests/formal/prove_cfg_reset.sh
# Properties that must fail on release 1.4, which loses a synchronizer-low run between two cfg_clk edges
CFG_RESET_FAILURES := reset ack

.PHONY: prove-cfg-reset test-prove-cfg-reset

# Register reset and acknowledge of release 1.5, by induction
prove-cfg-reset: fast-eco1-sources
	$(PROVE_CFG_RESET) $(FAST_ECO_SOURCES)/rtl $(FAST_ECO_SOURCES)/$(CFG_RESET_MACRO_MODEL) $(CFG_RESET_DIR)/fast_eco1

# The same proof on release 1.4, whose RTL is release 1.2's, must find a
# counterexample to each property above
test-prove-cfg-reset: eco-sources
	@mkdir -p $(CFG_RESET_DIR)
	@echo "Proof on release 1.4 (must fail on $(CFG_RESET_FAILURES))"
	@$(PROVE_CFG_RESET) $(ECO_SOURCES)/rtl $(ECO_SOURCES)/$(CFG_RESET_MACRO_MODEL) $(CFG_RESET_DIR)/fast \
	  | tee $(CFG_RESET_DIR)/fast.log; \
	code=$${PIPESTATUS[0]}; \
	case $$code in \
	  1) ;; \
	  0) echo "FAIL: the proof passed release 1.4"; exit 1 ;; \
	  *) echo "FAIL: the proof gave no verdict on release 1.4"; exit 1 ;; \
	esac; \
	status=0; \
	for property in $(CFG_RESET_FAILURES); do \
	  grep -q "^prove: Assert failed in cfg_reset_check: $$property at step " $(CFG_RESET_DIR)/fast.log || \
	    { echo "FAIL: no counterexample to $$property on release 1.4"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS: the proof failed on release 1.4 with a counterexample to each of $(CFG_RESET_FAILURES)"; fi; \
	exit $$status
