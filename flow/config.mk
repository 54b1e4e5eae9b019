# Flow settings of the block

export DESIGN_NAME = buller_ioc
export DESIGN_NICKNAME = buller_ioc
export PLATFORM = asap7
export FLOW_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Synthesis: the netlist comes from the project's own synthesis step
export SYNTH_NETLIST_FILES ?= $(SYNTH_DIR)/$(DESIGN_NAME).v
export SDC_FILE ?= $(FLOW_SDC)

# Libraries: mixed threshold, the first one giving taps, ties and fill
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_MASTER = fakeregfile_64x64
export MACRO_LEF = $(PLATFORM_DIR)/lef/$(MACRO_MASTER).lef
export MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/$(MACRO_MASTER).lib
export ADDITIONAL_LEFS += $(MACRO_LEF)
export ADDITIONAL_LIBS += $(MACRO_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB)
export MACRO_FAST_LIB ?= $(MACRO_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_FAST_LIB)
export GDS_ALLOW_EMPTY = fake.*
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Cells that no step may add: the platform's fractional-drive cells, flip-flops
# without a scan twin, latches, and clock gates other than the RTL's own. The
# platform bars every fractional-drive cell to ease congestion. The hold
# buffers HB1xp67 to HB4xp67 are let through, because they give more delay
# for their area than BUFx2 (HB4xp67 36 ps at the fast corner for 0.10 um2,
# against 15 ps for 0.07 um2), so that one cell serves where the hold repair
# placed several buffers. The platform sets this list after the design's
# settings, so it is overridden here.
override export DONT_USE_CELLS = A*xp*_ASAP7* FILLER*xp*_ASAP7* HA*xp*_ASAP7* INV*xp*_ASAP7* MAJ*xp*_ASAP7* \
  N*xp*_ASAP7* N*x1p*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# Floorplan
export CORE_UTILIZATION = 53
export DIE_ASPECT_RATIO = 1.6
export CORE_MARGIN = 2.16
# A core of WIDTH HEIGHT um, or a slot of the chip, sets the outline in place
# of the utilization
export CORE_OUTLINE ?=
export DIE_SLOT_WIDTH ?=
export DIE_SLOT_HEIGHT ?=
export MACRO_CHANNEL = 8.0
export MACRO_SOUTH_BAND ?= 14.0
export PAYLOAD_EAST_GAP = 30.0
export PAYLOAD_PLACE ?= north
export RRB_MACROS = *u_read_return*g_rrb_data*
export WDB_DATA_MACROS = *u_ingress*g_wdb_data*
export WDB_MASK_MACROS = *u_ingress*u_wdb_mask*
export PAYLOAD_REQUEST_MACROS = *u_tracker*u_payload_request*
export PAYLOAD_COMPLETION_MACROS = *u_tracker*u_payload_completion*
export PIN_LAYERS_VERTICAL = M5 M7
export PIN_LAYERS_HORIZONTAL = M4 M6
export CLOCK_PORT = ring_clk
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export TIE_SEPARATION = 0

# Ring ports: the flow leaves the outputs' hold check to the sign-off timing
export RING_OUTPUT_PORTS = ring_out_*
export RING_INPUT_PORTS = ring_in_*

# Scan
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CHAINS = 16
export SCAN_DOMAINS = ring:u_clock_reset.u_gate_ring.u_icg io:u_clock_reset.u_gate_io.u_icg cfg:u_clock_reset.u_gate_cfg.u_icg
export SCAN_SYNC_FIRST_STAGE = *u_sync*stage1*
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R A Y

# Taps and power grid
# Rows run into the channels to one site short of the macros' sides, where
# their rails would touch the macros' M1 and M2 obstructions, and the row that
# touches a macro's top or bottom is cut, as its rail would lie on the macro.
# Macros move onto the M4 tracks of their pins first, keeping the wide-metal
# spacing of M4 where they stack.
export PRE_TAPCELL_TCL = $(FLOW_DIR)/macro_tracks.tcl
export MACRO_TRACK_CLEARANCE = 0.072
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export TAP_DISTANCE = 25
export MACRO_ROWS_HALO_X = 0.054
export MACRO_ROWS_HALO_Y = 0.3
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Supply feed points for the drop analysis: the chip's bumps, each net's 50 um
# apart along rows and columns, with 16 um pads that touch the M9 straps of
# their net beneath them
export POWER_BUMP_LAYER = M9
export POWER_BUMP_PITCH = 50
export POWER_BUMP_PAD = 16
export POWER_PAD_POINT_PITCH = 2
export POWER_BUMP_ORIGIN_MACROS = $(WDB_DATA_MACROS) $(WDB_MASK_MACROS)

# Spare cell groups, placed after the grid and before global placement where
# a level names the cells of a group as CELL:COUNT. Every standard-cell site
# has SPARE_NEAR groups within SPARE_REACH um, and SPARE_CORNER_NEAR within
# SPARE_CORNER_REACH um of a core corner.
export SPARE_GROUP_CELLS ?=
export SPARE_REACH ?= 25
export SPARE_NEAR ?= 4
export SPARE_CORNER_REACH ?= 10
export SPARE_CORNER_NEAR ?= 2

# Placement
export SLVT_MAX_PERCENT = 25
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/clock_gates.tcl

# Clock tree and routing
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
