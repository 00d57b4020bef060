export DESIGN_NAME = asrc_lane
export DESIGN_NICKNAME = asrc_lane
export PLATFORM = asap7

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(LANE_NETLIST)
export SDC_FILE = $(LANE_SDC)

# CORNERS
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# A lane 224 um wide, with its height from its area, gives a die of about 2.5:1.
export LANE_WIDTH = 224.0
export LANE_UTILIZATION = 0.54
export LANE_REPAIR_ALLOWANCE = 0.03
export MACRO_CHANNEL = 7.0
export PIN_PITCH_TRACKS = 2
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/asrc_lane/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/asrc_lane/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# POWER GRID
export LANE_STRAP_PITCH = 10.08
export LANE_STRAP_OFFSET = 2.52
export LANE_STRAP_WIDTH = 0.312
export PDN_TCL = $(FLOW_DIR)/asrc_lane/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export SKIP_REPORT_METRICS = 1
export POST_RESIZE_TCL = $(FLOW_DIR)/common/place_repair.tcl

# SPARE CELLS
# Put in after global placement, ahead of the scan stitching. The settings,
# loop and read control, where the lane's status registers also lie, get more
# than their share.
include $(FLOW_DIR)/common/spares.mk
export SPARE_REACH = 28.0
export SPARE_DENSE = settings:u_settings.* loop:u_loop.* read:u_read.*
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/asrc_lane/global_place_done.tcl

# SCAN
# Three core chains and one ADC chain, stitched by location after global
# placement. Only the reset synchronizers, which are not scan flops, stay off.
export SCAN_CHAINS = {core_clk scan_in[0] scan_out[0]}
export SCAN_CHAINS += {core_clk scan_in[1] scan_out[1]}
export SCAN_CHAINS += {core_clk scan_in[2] scan_out[2]}
export SCAN_CHAINS += {adc_clk scan_in[3] scan_out[3]}
export SCAN_STRIP = 4.0
export SCAN_RECORD = $(RESULTS_DIR)/scan_chains.txt

# CLOCK TREE
# The register files' clock pins hang on the register tree, and the port
# budgets are read again once the tree is built.
export CLOCK_WIRE_LAYER = M5
export MACRO_CLOCK_PINS = fakeregfile_64x64/rclk fakeregfile_64x64/wclk
export PRE_CTS_TCL = $(FLOW_DIR)/common/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/common/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC = $(LANE_SDC)

# TIMING REPAIR
# Hold margin for the wires that routing adds and for the top's flat timing,
# which reads hold inside a block a few picoseconds worse than the block alone.
export HOLD_SLACK_MARGIN = 10

# FINISH
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/common/report_final.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M4
export IO_PLACER_V = M5
