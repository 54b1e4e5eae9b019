# Stages of the project's own, run with the stock flow's settings

project_step = bash -o pipefail -c '$(OPENROAD_CMD) -no_splash $(FLOW_DIR)/$(2).tcl \
  -metrics $(LOG_DIR)/$(1).json 2>&1 | tee $(LOG_DIR)/$(1).log'

.PHONY: do-2_1_project_floorplan
do-2_1_project_floorplan:
	mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR) $(OBJECTS_DIR)
	rm -f $(RESULTS_DIR)/2_1_floorplan.odb $(RESULTS_DIR)/2_1_floorplan.sdc $(RESULTS_DIR)/2_2_floorplan_macro.odb
	$(call project_step,2_1_floorplan,floorplan)
	test -f $(RESULTS_DIR)/2_2_floorplan_macro.odb

.PHONY: do-3_2_project_pins
do-3_2_project_pins:
	cp $(RESULTS_DIR)/2_floorplan.odb $(RESULTS_DIR)/3_2_place_iop.odb

.PHONY: do-3_6_project_check
do-3_6_project_check:
	rm -f $(RESULTS_DIR)/3_place.def $(RESULTS_DIR)/3_place.v
	$(call project_step,3_6_check,place_checks)
	test -f $(RESULTS_DIR)/3_place.def -a -f $(RESULTS_DIR)/3_place.v

CHECK_LOG ?= 3_7_check_floorplan
CHECK_EDIT ?=
.PHONY: do-3_7_project_check_floorplan
do-3_7_project_check_floorplan:
	status=0; \
	CHECK_DB=2_floorplan.odb CHECK_STAGE=floorplan CHECK_EDIT=$(CHECK_EDIT) \
	  $(call project_step,$(CHECK_LOG)_floorplan,check_floorplan) || status=1; \
	CHECK_DB=3_place.odb CHECK_STAGE=place CHECK_EDIT=$(CHECK_EDIT) \
	  $(call project_step,$(CHECK_LOG)_place,check_floorplan) || status=1; \
	exit $$status
