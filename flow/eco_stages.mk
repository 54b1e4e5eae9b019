# ECO stage, run with the stock flow's settings

.PHONY: do-7_project_eco
do-7_project_eco:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	rm -f $(RESULTS_DIR)/6_1_fill.odb
	$(call project_step,7_eco,eco)
	test -f $(RESULTS_DIR)/6_1_fill.odb

.PHONY: do-7_project_metal_eco
do-7_project_metal_eco:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	rm -f $(RESULTS_DIR)/6_1_fill.odb
	$(call project_step,7_metal_eco,metal_eco)
	test -f $(RESULTS_DIR)/6_1_fill.odb

.PHONY: do-7_project_reset_eco
do-7_project_reset_eco:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	rm -f $(RESULTS_DIR)/6_1_fill.odb
	$(call project_step,7_reset_eco,reset_eco)
	test -f $(RESULTS_DIR)/6_1_fill.odb
