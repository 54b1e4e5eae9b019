# Tool selection

SYNTH_EXE     ?= gatesyn
PNR_EXE       ?= laypnr
SIM_EXE       ?= poppy
VERILATOR_EXE ?= verilator
EQUIV_EXE     ?= eqcheck
SIGNOFF_EXE   ?= signoff
TOOLS_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Place and route: the stock flow runs its steps with OPENROAD_EXE
export OPENROAD_EXE := $(or $(shell command -v $(PNR_EXE)),$(PNR_EXE))
export PNR_TOOL := laypnr

# Synthesis: a Tcl script that takes its settings from the environment
SYNTH_SCRIPT_FILE := $(TOOLS_DIR)/synth.tcl
SYNTH_CMD = $(SYNTH_EXE) $(SYNTH_SCRIPT_FILE)

# Equivalence of a netlist with the RTL, reference and proof
EQUIV_JOB_SCRIPT := $(TOOLS_DIR)/equivalence.sh

# Layout hooks: procedures that the flow's scripts call for steps that
# OpenROAD's own commands do not cover
export LAYOUT_HOOKS := $(TOOLS_DIR)/layout_hooks.tcl

# Clock tree options of the router's own: bound the skew, which the tree
# builder would otherwise spend on timing, and build each tree without waiting
# for the others, since the flow lands every tree on its own aim
export CLOCK_TREE_TOOL_ARGS := -max_skew 20 -no_tree_balance

# Hold repair options of the router's own: aim each end that misses the hold
# margin at the margin and no further, and pad no end that meets it, since the
# sign-off timing credits port paths with the clock reconvergence pessimism
# that the router's timer leaves in
export HOLD_REPAIR_TOOL_ARGS := -hold_missed_only -hold_beyond 0

# Pictures: the router draws none, so the open OpenROAD build reads the DEF
export PICTURE_EXE ?= openroad

# Simulation: testbenches of the project's own checks, in four states
SIM_SCRIPT_FILE := $(TOOLS_DIR)/simulate.sh
SIM_ENV = SIM_SCRIPT=$(SIM_SCRIPT_FILE) SIM_EXE=$(SIM_EXE) THREADS=$(THREADS)

# Simulation: the bench in two states, as the sign-off command builds it
VERILATE_SCRIPT_FILE := $(TOOLS_DIR)/verilate.sh
VERILATE_ENV = VERILATE_SCRIPT=$(VERILATE_SCRIPT_FILE) VERILATOR_EXE="$(VERILATOR_EXE)" THREADS=$(THREADS)
