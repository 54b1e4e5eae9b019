# Tool selection

SYNTH_EXE    ?= gatesyn
PNR_EXE      ?= laypnr
SIM_EXE      ?= poppy
EQUIV_EXE    ?= eqcheck
SIGNOFF_EXE  ?= signoff
TOOLS_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Place and route: the stock flow runs its steps with OPENROAD_EXE
export OPENROAD_EXE := $(or $(shell command -v $(PNR_EXE)),$(PNR_EXE))
export PNR_TOOL := laypnr

# Synthesis: a Tcl script that takes its settings from the environment
SYNTH_SCRIPT_FILE := $(TOOLS_DIR)/synth.tcl
SYNTH_CMD = $(SYNTH_EXE) $(SYNTH_SCRIPT_FILE)

# Equivalence of a netlist with the RTL, reference and proof
EQUIV_JOB_SCRIPT := $(TOOLS_DIR)/equivalence.sh
