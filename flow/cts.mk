# Clock tree settings of the block

# The trunk from the clock pin to the gates at the die centre and the trees'
# roots are built before the tree builder runs, and the trees are landed on
# their mean insertion delays at the slow corner after it, once as placed and
# once more on the legal placement. The aims sit above the middle of the
# specification's windows, because the routed trees have come out 2 to 8 ps
# (ring_clk and cfg_clk) and 4 to 14 ps (io_clk) earlier than the placement's
# estimate. The registers of each crossing land apart from the rest of their
# clock by the lead, towards the other clock.
export CLOCK_GATE_MASTER = ICGx1_ASAP7_75t_R
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TREE_SDC = $(FLOW_SDC)
export CLOCK_WIRE_LAYER = M5
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_TRUNK_STEP = 70
export CLOCK_TRUNK_HALO = 1.0
export CLOCK_TRUNK_LAYERS = M6 M7
export CLOCK_ROOT_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CLOCK_TREE_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CLOCK_MACRO_BUFFERS = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CLOCK_MACRO_LEAD = 10
export CLOCK_PAD_BUFFERS = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R
export CLOCK_AIMS = ring_clk:344 io_clk:420 cfg_clk:415
export CLOCK_CROSSING_LEAD = 25
export CLOCK_TARGET_TOLERANCE = 3
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Clock targets of the specification, which the clock report judges
export CLOCK_INSERTION_TARGETS = ring_clk:350 io_clk:420 cfg_clk:420
export CLOCK_INSERTION_FLOOR = 0.95
export CLOCK_SKEW_LIMIT = 80
export CLOCK_CROSSING_LIMIT = 80
