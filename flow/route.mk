# Routing settings of the block

# Global route: signals stay on M2 to M7 (M1 within the cells), and M8 and M9
# carry the supplies alone. Every net is routed again after the repairs.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export ROUTE_LOWER_ADJUSTMENT = 0.25
export ROUTE_UPPER_ADJUSTMENT = 0.10
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_final.tcl
export ROUTE_CONGESTION_ITERATIONS = 50

# Gate to detailed routing: no overflow, and setup missed by 20 ps at most
export ROUTE_OVERFLOW_LIMIT = 0
export ROUTE_SETUP_LIMIT = 20

# Threshold voltage recovery after detailed routing: a low-threshold cell off
# the clock network moves to the regular threshold where the setup slack
# through it stays above this margin, in ps, and the slew on the nets that it
# drives stays 5% inside the constraints' 200 ps limit
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/power_recovery.tcl
export POWER_RECOVERY_SLACK = 25
export POWER_RECOVERY_SLEW = 190
