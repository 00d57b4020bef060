export DESIGN_NAME = asrc
export DESIGN_NICKNAME = asrc
export PLATFORM = asap7

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_SDC)

# CORNERS
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_FAST_LIB)
export ADDITIONAL_LEFS = $(LANE_LEF)
export ADDITIONAL_LIBS = $(LANE_SLOW_LIB)
export ADDITIONAL_GDS = $(LANE_GDS)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# Revision B (OUTLINE = B) loses 6% of the die height from the north edge.
export OUTLINE ?= A
export SOUTH_BAND = 46.0
export LANE_CHANNEL = 8.0
export MIDDLE_CHANNEL = 11.0
export TRACKER_WIDTH = 64.0
export SIDE_COLUMN = 5.0
export NORTH_LOGIC = 10.0
export NORTH_RESERVE = 0.06
export KEEPOUT_WIDTH = 0.15
export KEEPOUT_HEIGHT = 0.08
export CORRIDOR = 20.0
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/asrc/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/asrc/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.5

# POWER GRID
export TOP_STRAP_PITCH = 10.08
export TOP_STRAP_OFFSET = 2.52
export TOP_STRAP_WIDTH = 0.312
export UPPER_STRAP_PITCH = 20.16
export UPPER_STRAP_WIDTH = 1.6
export M8_STRAP_PITCH = 10.08
export PDN_TCL = $(FLOW_DIR)/asrc/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/asrc/global_place_done.tcl
# Ports are buffered after scan stitching (global_place_done.tcl).
export DONT_BUFFER_PORTS = 1
export SKIP_REPORT_METRICS = 1
export POST_RESIZE_TCL = $(FLOW_DIR)/common/place_repair.tcl

# SPARE CELLS
# Put in after global placement, in the fences' regions before they are
# released. The register bank, the AXI slave, the tracker and the channels'
# settings and status registers get more than their share.
include $(FLOW_DIR)/common/spares.mk
export SPARE_REACH = 56.0
# The top's cell area grows 2.3 times from here to the routed layout (port and
# hold buffers, the clock trees), so the budget is 3.3% of it here.
export SPARE_SHARE = 0.033
export SPARE_DENSE = south north tracker channel0 channel1 channel2 channel3 channel4 channel5 channel6

# SCAN
# Each lane's core chains run from their south-edge ports through the top's own
# core registers, one in each channel on the way, and back the same way, so
# that no scan wire spans more than about one lane. The top's core and AXI
# chains take the rest of their registers; each lane's ADC chain is led
# through the lane's capture registers in the west column before it enters the
# lane.
export SCAN_CHAINS = {core_clk scan_in[32] scan_out[32]}
export SCAN_CHAINS += {axi_clk scan_in[33] scan_out[33]}
export SCAN_CHAINS += $(foreach lane,0 1 2 3 4 5 6 7,$(foreach chain,0 1 2,\
  {core_clk scan_in[$(shell echo $$((4 * $(lane) + $(chain))))] u_lane$(lane)/scan_in[$(chain)]} \
  {core_clk u_lane$(lane)/scan_out[$(chain)] scan_out[$(shell echo $$((4 * $(lane) + $(chain))))]}))
export SCAN_CHAINS += {adc0_clk u_lane0/scan_out[3] scan_out[3]}
export SCAN_CHAINS += {adc1_clk u_lane1/scan_out[3] scan_out[7]}
export SCAN_CHAINS += {adc2_clk u_lane2/scan_out[3] scan_out[11]}
export SCAN_CHAINS += {adc3_clk u_lane3/scan_out[3] scan_out[15]}
export SCAN_CHAINS += {adc4_clk u_lane4/scan_out[3] scan_out[19]}
export SCAN_CHAINS += {adc5_clk u_lane5/scan_out[3] scan_out[23]}
export SCAN_CHAINS += {adc6_clk u_lane6/scan_out[3] scan_out[27]}
export SCAN_CHAINS += {adc7_clk u_lane7/scan_out[3] scan_out[31]}
export SCAN_PATH_CLOCKS = core_clk axi_clk
export SCAN_STEP = 40.0
export SCAN_BLOCK_RECORD = $(LANE_SCAN_RECORD)
export SCAN_STRIP = 4.0
export SCAN_RECORD = $(RESULTS_DIR)/scan_chains.txt

# CLOCK TREE
# The lanes' clock pins are sinks of the top's trees, balanced to the
# insertion delay that the lanes' timing views give.
export CLOCK_WIRE_LAYER = M7
export MACRO_CLOCK_PINS =
export PRE_CTS_TCL = $(FLOW_DIR)/common/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/common/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC = $(TOP_SDC)

# TIMING REPAIR
# The lanes' timing views leave out the derate on the lanes' own clock trees,
# so hold into a lane reads up to 14 ps better on the view than in flat
# timing; the top repairs hold with 30 ps of margin. At 25 ps, once the ports
# were buffered, a shift path into lane 5's gated flops read 0.75 ps flat.
export HOLD_SLACK_MARGIN = 30
# Setup is repaired to 20 ps: with the lanes flat, revision B's two-cycle path
# into u_cm_tracker.pair read 1.5 ps where the flow's report read 1.2 ps and
# sign-off's 10.4 ps, so the repair's own figure is no bound to stop at.
export SETUP_SLACK_MARGIN = 20
# The repair's default cap of 20% of the instances in hold buffers stopped both
# rounds short of the margin (RSZ-0508 after 8,168 and 10,023 buffers), and a
# register bank path kept 21 ps.
export HOLD_BUFFER_PERCENT = 50
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/hold_buffers.tcl

# FINISH
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/asrc/final_layers.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/common/report_final.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M4
export IO_PLACER_V = M5
