# Stages of the project's own, run with the stock flow's settings

project_step = bash -o pipefail -c '$(OPENROAD_CMD) -no_splash $(FLOW_DIR)/$(2).tcl \
  -metrics $(LOG_DIR)/$(1).json 2>&1 | tee $(LOG_DIR)/$(1).log'

.PHONY: do-2_1_project_floorplan
do-2_1_project_floorplan:
	mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR) $(OBJECTS_DIR)
	rm -f $(RESULTS_DIR)/2_1_floorplan.odb $(RESULTS_DIR)/2_1_floorplan.sdc $(RESULTS_DIR)/2_2_floorplan_macro.odb
	$(call project_step,2_1_floorplan,floorplan)
	test -f $(RESULTS_DIR)/2_2_floorplan_macro.odb

.PHONY: do-2_5_project_spares
do-2_5_project_spares:
ifneq ($(SPARE_GROUP_CELLS),)
	rm -f $(RESULTS_DIR)/2_5_floorplan_spares.odb $(RESULTS_DIR)/spare_groups.txt
	$(call project_step,2_5_spares,spare_cells)
	cp $(RESULTS_DIR)/2_5_floorplan_spares.odb $(RESULTS_DIR)/2_floorplan.odb
endif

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

.PHONY: do-6_project_spare_list
do-6_project_spare_list:
	rm -f $(RESULTS_DIR)/spare_cells.txt
	$(call project_step,6_9_spare_list,spare_list)
	test -f $(RESULTS_DIR)/spare_cells.txt

.PHONY: do-6_project_check_routed
do-6_project_check_routed:
	CHECK_DB=6_final.odb CHECK_STAGE=route $(call project_step,6_9_check_routed,check_floorplan)

.PHONY: do-5_1_project_gate
do-5_1_project_gate:
	rm -f $(REPORTS_DIR)/5_1_route_gate.txt
	$(call project_step,5_1_route_gate,route_gate)
	test -f $(REPORTS_DIR)/5_1_route_gate.txt

.PHONY: do-6_project_gds
do-6_project_gds:
	rm -f $(RESULTS_DIR)/6_final.gds
	$(call project_step,6_2_gds,gds)
	test -f $(RESULTS_DIR)/6_final.gds

CLOCK_REPORT_DB ?= 6_final.odb
CLOCK_REPORT_SDC ?= 6_final.sdc
CLOCK_REPORT_SPEF ?= 6_final.spef
CLOCK_REPORT_LOG ?= 6_3_clock_report
CLOCK_REPORT_FILE ?= clock_report.txt
.PHONY: do-6_project_clock_report
do-6_project_clock_report:
	rm -f $(REPORTS_DIR)/$(CLOCK_REPORT_FILE)
	CLOCK_REPORT_DB=$(CLOCK_REPORT_DB) CLOCK_REPORT_SDC=$(CLOCK_REPORT_SDC) CLOCK_REPORT_SPEF=$(CLOCK_REPORT_SPEF) \
	CLOCK_REPORT_FILE=$(CLOCK_REPORT_FILE) $(call project_step,$(CLOCK_REPORT_LOG),clock_report)

.PHONY: do-6_project_views
do-6_project_views:
	mkdir -p $(VIEWS_DIR)
	$(call project_step,6_4_views_$(VIEW_KIND)_$(VIEW_MODE)_$(CORNERS),views)

.PHONY: do-2_project_power_sources
do-2_project_power_sources:
	rm -f $(REPORTS_DIR)/power_sources.toml
	$(call project_step,2_5_power_sources,power_sources)
	test -f $(REPORTS_DIR)/power_sources.toml

IMAGE_RESOLUTION ?= 0.25
.PHONY: do-6_project_image
do-6_project_image:
	rm -f $(IMAGE_FILE)
	QT_QPA_PLATFORM=offscreen IMAGE_FILE=$(IMAGE_FILE) IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) \
	  $(PICTURE_EXE) -exit -no_splash -no_init $(FLOW_DIR)/layout_image.tcl > $(LOG_DIR)/6_5_image.log 2>&1
	test -f $(IMAGE_FILE)

.PHONY: do-6_project_timing
do-6_project_timing:
	rm -f $(REPORTS_DIR)/6_timing.txt
	$(call project_step,6_6_timing,final_timing)
	test -f $(REPORTS_DIR)/6_timing.txt
