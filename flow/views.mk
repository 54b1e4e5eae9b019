# Hand-off views and the clock report, one corner a session

export SS_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB)
export TT_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIB)
export FF_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB)

# The specification sets the insertion delay in the functional mode at the
# slow corner
export CLOCK_INSERTION_MODE = func
export CLOCK_INSERTION_CORNER = ss

# Largest difference between the model's port slack and the block's own, in ps
export VIEW_PORT_TOLERANCE = 2

# Open the views with the integrator's tools
OPEN_VIEWS_EXE ?= openroad
OPEN_GDS_EXE ?= klayout
OPEN_LOG ?= 6_5_open_$(OPEN_PART)_$(OPEN_CORNER)_$(OPEN_MODE)

# Extract the hand-off parasitics with OpenROAD, whose extraction the sign-off
# timing uses too
.PHONY: do-6_project_view_parasitics
do-6_project_view_parasitics:
	mkdir -p $(LOG_DIR) $(VIEWS_DIR)
	bash -o pipefail -c '$(OPEN_VIEWS_EXE) -threads $(NUM_CORES) -exit -no_splash -no_init \
	  $(FLOW_DIR)/views_parasitics.tcl 2>&1 | tee $(LOG_DIR)/6_4_views_parasitics.log'

# Write the hand-off constraints of a mode at a corner with OpenROAD, whose
# timer picks the ports' reference registers as the sign-off timing does
.PHONY: do-6_project_view_constraints
do-6_project_view_constraints:
	mkdir -p $(LOG_DIR) $(VIEWS_DIR)
	bash -o pipefail -c '$(OPEN_VIEWS_EXE) -threads 1 -exit -no_splash -no_init \
	  $(FLOW_DIR)/views_constraints.tcl 2>&1 | tee $(LOG_DIR)/6_4_views_constraints_$(VIEW_MODE)_$(VIEW_CORNER).log'

.PHONY: do-6_project_open_views
do-6_project_open_views:
	mkdir -p $(LOG_DIR)
	bash -o pipefail -c '$(OPEN_VIEWS_EXE) -threads 1 -exit -no_splash -no_init $(FLOW_DIR)/open_views.tcl 2>&1 \
	  | tee $(LOG_DIR)/$(OPEN_LOG).log'

.PHONY: do-6_project_open_gds
do-6_project_open_gds:
	mkdir -p $(LOG_DIR)
	bash -o pipefail -c '$(OPEN_GDS_EXE) -b -r $(FLOW_DIR)/open_gds.py -rd design=$(DESIGN_NAME) \
	  -rd gds=$(VIEWS_DIR)/$(DESIGN_NAME).gds -rd lef=$(VIEWS_DIR)/$(DESIGN_NAME).lef 2>&1 | tee $(LOG_DIR)/$(OPEN_LOG).log'

# Hold buffers that a minimum input delay promised by the hub or the register
# master would spare, one mode and corner a session
.PHONY: do-6_project_hold_promise
do-6_project_hold_promise:
	mkdir -p $(LOG_DIR) $(dir $(HOLD_PROMISE_PATHS))
	bash -o pipefail -c '$(OPEN_VIEWS_EXE) -threads 1 -exit -no_splash -no_init $(FLOW_DIR)/hold_promise.tcl 2>&1 \
	  | tee $(LOG_DIR)/6_6_hold_promise_$(HOLD_MODE)_$(HOLD_CORNER).log'

# Count the hold buffers of the routed block by the class of the worst hold
# path through each
.PHONY: do-6_project_hold_classes
do-6_project_hold_classes:
	rm -f $(REPORTS_DIR)/hold_classes.txt
	$(call project_step,6_7_hold_classes,hold_classes)
	test -f $(REPORTS_DIR)/hold_classes.txt

# Time the ring outputs' hold promise at one corner, in the sign-off timer's
# convention
.PHONY: do-6_project_ring_promise
do-6_project_ring_promise:
	mkdir -p $(LOG_DIR)
	bash -o pipefail -c '$(OPEN_VIEWS_EXE) -threads 1 -exit -no_splash -no_init $(FLOW_DIR)/ring_promise.tcl 2>&1 \
	  | tee $(LOG_DIR)/6_8_ring_promise_$(TIMING_CORNER)$(RING_PROMISE_TAG).log'

# Write the endpoints that fail at one corner in one mode, with their paths'
# ends and clocks
.PHONY: do-6_project_path_classes
do-6_project_path_classes:
	mkdir -p $(LOG_DIR)
	bash -o pipefail -c '$(OPEN_VIEWS_EXE) -threads 1 -exit -no_splash -no_init $(FLOW_DIR)/path_classes.tcl 2>&1 \
	  | tee $(LOG_DIR)/6_9_path_classes_$(notdir $(basename $(CLASS_PATHS))).log'
