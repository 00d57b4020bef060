ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
SIGNOFF_HOME ?= /opt/signoff

# TOOLS
SYNTH = gatesyn
PNR_EXE = /usr/local/bin/laypnr
PNR = $(PNR_EXE) -exit
SIM = poppy sim
EQUIV = eqcheck

# SYNTHESIS
TAPS ?= 6
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
REGFILE_LIB = $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib
LANE_RTL ?= $(ROOT)/rtl/asrc_lane.sv $(wildcard $(ROOT)/rtl/asrc_lane_*.sv) $(ROOT)/rtl/asrc_sram_64x64.sv \
  $(ROOT)/rtl/asrc_sync.sv $(ROOT)/rtl/asrc_reset_sync.sv $(ROOT)/rtl/asrc_clock_gate.sv $(ROOT)/rtl/asrc_coeff_rom.sv
TOP_RTL ?= $(wildcard $(ROOT)/rtl/*.sv)
LANE_SDC ?= $(ROOT)/constraints/asrc_lane.sdc
TOP_SDC ?= $(ROOT)/constraints/asrc.sdc
LANE_NETLIST = $(BUILD)/asrc_lane/synth/asrc_lane.v
TOP_NETLIST = $(BUILD)/asrc/synth/asrc.v
LANE_VIEWS = $(BUILD)/asrc_lane
LANE_LEF = $(LANE_VIEWS)/asrc_lane.lef
LANE_SLOW_LIB = $(LANE_VIEWS)/asrc_lane_slow.lib
LANE_TYPICAL_LIB = $(LANE_VIEWS)/asrc_lane_typical.lib
LANE_FAST_LIB = $(LANE_VIEWS)/asrc_lane_fast.lib
SYNTH_ENV = ASAP7_LIB_DIR=$(ASAP7_LIB_DIR) SYNTH_THREADS=$(THREADS) SDC_READ_DIR=$(SIGNOFF_HOME) SLVT_DONT_USE='$(SLVT_DONT_USE)'

$(LANE_NETLIST): $(LANE_RTL) $(LANE_SDC) $(ROOT)/tools/synth.tcl
	mkdir -p $(dir $@)
	$(SYNTH_ENV) MACRO_LIBS='$(REGFILE_LIB)' $(SYNTH) $(ROOT)/tools/synth.tcl asrc_lane $(TAPS) $(LANE_SDC) $@ $(@:.v=.stat) '' '' \
	  $(LANE_RTL) > $(@:.v=.log) 2>&1 || (tail -20 $(@:.v=.log); exit 1)

TOP_KEPT_MODULES = asrc_adc_capture asrc_eq_launch asrc_channel asrc_cm_tracker asrc_axi_slave asrc_register_link \
  asrc_register_bank asrc_test_control

# The top is built against the lane's slow timing view, with the lane as a black box.
$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) $(ROOT)/tools/synth.tcl $(LANE_SLOW_LIB)
	mkdir -p $(dir $@)
	$(SYNTH_ENV) MACRO_LIBS='$(LANE_SLOW_LIB)' $(SYNTH) $(ROOT)/tools/synth.tcl asrc - $(TOP_SDC) $@ $(@:.v=.stat) asrc_lane '$(TOP_KEPT_MODULES)' \
	  $(TOP_RTL) > $(@:.v=.log) 2>&1 || (tail -20 $(@:.v=.log); exit 1)

# The release 1.2 RTL, a patched copy of the frozen sources, is the netlist of
# revision B, and proves revision A's changed layout equal to it.
ECO_SOURCE = $(BUILD)/eco/src
RELEASE_NETLIST = $(BUILD)/eco/synth/asrc.v
ECO_RTL = $(addprefix $(ECO_SOURCE)/rtl/,$(notdir $(TOP_RTL)))

$(RELEASE_NETLIST): $(ECO_SOURCE)/patched $(TOP_SDC) $(ROOT)/tools/synth.tcl $(LANE_SLOW_LIB)
	mkdir -p $(dir $@)
	$(SYNTH_ENV) MACRO_LIBS='$(LANE_SLOW_LIB)' $(SYNTH) $(ROOT)/tools/synth.tcl asrc - $(TOP_SDC) $@ $(@:.v=.stat) asrc_lane '$(TOP_KEPT_MODULES)' \
	  $(ECO_RTL) > $(@:.v=.log) 2>&1 || (tail -20 $(@:.v=.log); exit 1)

# LAYOUT
# The stock flow runs on the router with the synthesized netlist; -o keeps make
# from rebuilding the netlist that the flow's synthesis stage would copy.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(THREADS) FLOW_DIR=$(FLOW_DIR) DONT_USE_CELLS='$(DONT_USE_CELLS)' CTS_ARGS='$(CTS_ARGS)' \
  ABSTRACT_LEF_ARGS='$(ABSTRACT_LEF_ARGS)'

# The router's tree builder spends skew on timing unless it is bounded, and
# sign-off holds the port registers to 30 ps of their mean.
CTS_ARGS = -max_skew 25

# A partition's LEF keeps its shapes as drawn within two microns of the edge,
# so that the pins can be reached on their own layer, and is closed inside.
ABSTRACT_EDGE = 2.0
ABSTRACT_LEF_ARGS = -bloat_factor 0 -edge_detail $(ABSTRACT_EDGE)

# Settings of the router's own, which the top's hooks read
ROUTER_SETTINGS = $(ROOT)/tools/router_settings.tcl

# FOUR-STATE RESET CHECK
# The simulator starts every register unknown; the bench fails with an error
# if any control output is unknown after the resets of minimum length.
RESET_CHECK_DIR = $(BUILD)/reset_check
RESET_CHECK_FILES = $(foreach file,$(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['files']))"),$(ROOT)/$(file)) \
  $(ROOT)/rtl/models/fakeregfile_64x64.sv $(ROOT)/tb/models/asrc_kit_cells.sv $(ROOT)/tests/cases/asrc_reset_check_tb.sv

.PHONY: reset-check
reset-check:
	mkdir -p $(RESET_CHECK_DIR)
	cd $(RESET_CHECK_DIR) && $(SIM) --timescale 1ns/1ps $(RESET_CHECK_FILES) --top asrc_reset_check_tb --seed 1 > run.log 2>&1 \
	  || (tail -5 run.log; exit 1)
	tail -1 $(RESET_CHECK_DIR)/run.log
	grep -qx "RESET CHECK PASS" $(RESET_CHECK_DIR)/run.log

# The same check on the patched sources of release 1.2
ECO_RESET_CHECK_FILES = $(subst $(ROOT)/,$(ECO_SOURCE)/,$(RESET_CHECK_FILES))

.PHONY: reset-check-eco
reset-check-eco: $(ECO_SOURCE)/patched
	mkdir -p $(RESET_CHECK_DIR)_eco
	cd $(RESET_CHECK_DIR)_eco && $(SIM) --timescale 1ns/1ps $(ECO_RESET_CHECK_FILES) --top asrc_reset_check_tb --seed 1 > run.log 2>&1 \
	  || (tail -5 run.log; exit 1)
	tail -1 $(RESET_CHECK_DIR)_eco/run.log
	grep -qx "RESET CHECK PASS" $(RESET_CHECK_DIR)_eco/run.log

# EQUIVALENCE
# The last netlist of each level's layout flow against its RTL. The scan chains
# are stitched in layout: scan_en is held at 0, scan_out is left out of both
# designs, and at the top the lanes' scan inputs are tied back to their ports
# as in the RTL (the chains are checked by the scan shift simulation).
# Register files and lanes are boxes, compared at their pins. The check runs in
# the physical folder, not through the build link, with its inputs one below.
comma = ,
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
LANE_EQUIV = $(BUILD)/asrc_lane/equiv
TOP_EQUIV = $(BUILD)/asrc/equiv
LANE_FINAL_NETLIST = $(BUILD)/asrc_lane/final.v
TOP_FINAL_NETLIST = $(BUILD)/asrc/final.v
TOP_CLOCKS = 'core_clk', 'axi_clk'$(foreach lane,0 1 2 3 4 5 6 7,$(comma) 'adc$(lane)_clk')
TOP_SCAN_PINS = $(foreach lane,0 1 2 3 4 5 6 7,$(foreach chain,0 1 2 3,--pin u_lane$(lane) scan_in $(chain) 4 'scan_in[$(shell echo $$((4 * $(lane) + $(chain))))]'))

# folder, top, clocks
define EQUIV_JOB
printf '%s\n' \
  "input_paths:" \
  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
  "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
  "verilog_design1_top: '$(2)'" \
  "verilog_design2_top: '$(2)'" \
  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [$(3)]" \
  "constants: {scan_en: 0}" \
  "control_rule: off" \
  "report_json: report.json" \
  "log_file: equiv.log" \
  "threads: $(THREADS)" \
  "budget_wall_s: 3600" > $(1)/job.yaml
endef

.PHONY: lane-equiv top-equiv
lane-equiv: $(LANE_FINAL_NETLIST)
	rm -rf $(LANE_EQUIV)
	mkdir -p $(LANE_EQUIV)/inputs
	$(SYNTH) ref --top asrc_lane $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --blackbox fakeregfile_64x64 \
	  --remove-port scan_out -G TAPS=$(TAPS) -o $(LANE_EQUIV)/inputs/reference.v --findings $(LANE_EQUIV)/findings.txt \
	  $(LANE_RTL) $(ROOT)/rtl/models/fakeregfile_64x64.sv > $(LANE_EQUIV)/reference.log 2>&1 || (tail -20 $(LANE_EQUIV)/reference.log; exit 1)
	python3 $(ROOT)/tools/equiv_netlist.py $(LANE_FINAL_NETLIST) $(LANE_EQUIV)/inputs/netlist.v --output scan_out
	$(call EQUIV_JOB,$(LANE_EQUIV),asrc_lane,'core_clk'$(comma) 'adc_clk')
	cd $(LANE_EQUIV) && cd "$$(pwd -P)" && $(EQUIV) --config job.yaml

top-equiv: $(TOP_FINAL_NETLIST)
	rm -rf $(TOP_EQUIV)
	mkdir -p $(TOP_EQUIV)/inputs
	$(SYNTH) ref --top asrc $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --blackbox asrc_lane \
	  --remove-port scan_out -o $(TOP_EQUIV)/inputs/reference.v --findings $(TOP_EQUIV)/findings.txt \
	  $(TOP_RTL) > $(TOP_EQUIV)/reference.log 2>&1 || (tail -20 $(TOP_EQUIV)/reference.log; exit 1)
	python3 $(ROOT)/tools/equiv_netlist.py $(TOP_FINAL_NETLIST) $(TOP_EQUIV)/inputs/netlist.v --output scan_out $(TOP_SCAN_PINS)
	$(call EQUIV_JOB,$(TOP_EQUIV),asrc,$(TOP_CLOCKS))
	cd $(TOP_EQUIV) && cd "$$(pwd -P)" && $(EQUIV) --config job.yaml

# The layouts of release 1.2 against the patched RTL
.PHONY: top-eco-equiv top-b-eco-equiv top-b-equiv
define ECO_EQUIV_RULE
$(1): $(ECO_SOURCE)/patched
	rm -rf $(2)
	mkdir -p $(2)/inputs
	$(SYNTH) ref --top asrc $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --blackbox asrc_lane \
	  --remove-port scan_out -o $(2)/inputs/reference.v --findings $(2)/findings.txt \
	  $(ECO_RTL) > $(2)/reference.log 2>&1 || (tail -20 $(2)/reference.log; exit 1)
	python3 $(ROOT)/tools/equiv_netlist.py $(3) $(2)/inputs/netlist.v --output scan_out $(TOP_SCAN_PINS)
	$(call EQUIV_JOB,$(2),asrc,$(TOP_CLOCKS))
	cd $(2) && cd "$$$$(pwd -P)" && $(EQUIV) --config job.yaml
endef
$(eval $(call ECO_EQUIV_RULE,top-eco-equiv,$(BUILD)/asrc_eco/equiv,$(BUILD)/asrc_eco/final.v))
$(eval $(call ECO_EQUIV_RULE,top-b-eco-equiv,$(BUILD)/asrc_b_eco/equiv,$(BUILD)/asrc_b_eco/final.v))
$(eval $(call ECO_EQUIV_RULE,top-b-equiv,$(BUILD)/asrc_b/equiv,$(BUILD)/asrc_b/final.v))

# FLAT TIMING
# Each mode and corner times the routed top with the eight routed lanes in
# place of their views, from the flow's extracted parasitics of each level.
# It reads the finished layouts and never rebuilds them.
FLAT_RUNS = func-slow func-fast shift-slow shift-fast

# Flat timing runs on the stock timer that sign-off uses. On the same netlist
# and parasitics laypnr's timer gives the full adders' carry arcs 10 to 12 ps
# more (the lane's u_loop.step[31]: -9.8 ps there, +20.7 ps in sign-off).
TIMER = openroad

# target, folder, top work folder, top results folder
define FLAT_RULE
.PHONY: $(1)
$(1):
	mkdir -p $(2)
	status=0; for run in $(FLAT_RUNS); do \
	  FLAT_MODE=$$$${run%-*} FLAT_CORNER=$$$${run#*-} FLAT_PLATFORM=$$(PLATFORM_DIR) \
	  FLAT_LANE_NETLIST=$$(LANE_WORK)/final.v FLAT_LANE_SPEF=$$(LANE_RESULTS)/6_final.spef \
	  FLAT_TOP_NETLIST=$(3)/final.v FLAT_TOP_SPEF=$(4)/6_final.spef FLAT_TOP_SDC=$$(TOP_SDC) \
	  $$(TIMER) -exit -no_init -threads $$(THREADS) $$(ROOT)/scripts/flat_timing.tcl > $(2)/$$$$run.log 2>&1 || status=1; \
	  grep -h "FLAT TIMING" $(2)/$$$$run.log || { echo "FLAT TIMING FAIL: $$$$run printed no result"; status=1; }; \
	done; exit $$$$status
endef
$(eval $(call FLAT_RULE,flat-timing,$$(BUILD)/flat,$$(TOP_WORK),$$(TOP_RESULTS)))
$(eval $(call FLAT_RULE,flat-timing-b,$$(BUILD)/flat_b,$$(TOP_B_WORK),$$(TOP_B_RESULTS)))

# ECO
# The ECO's hold repair pads only the ends that miss the margin. Without this
# option the router's repair also pads ends that meet it: on the top it then
# added 1,190 buffers and resized 509 cells, against 9 and 20.
ECO_HOLD_ARGS = -hold_missed_only

# SLIP COUNT SATURATION
# The lane alone slips at the full end, about once every 26 core cycles, until
# its slip count has held 0xFFFF for 4,096 more slips (1.83 million cycles).
SLIP_SATURATION_DIR = $(BUILD)/slip_saturation
SLIP_SATURATION_FILES = $(LANE_RTL) $(ROOT)/rtl/models/fakeregfile_64x64.sv $(ROOT)/tb/models/asrc_kit_cells.sv \
  $(ROOT)/tests/cases/asrc_lane_slip_tb.sv

.PHONY: slip-saturation
slip-saturation:
	mkdir -p $(SLIP_SATURATION_DIR)
	cd $(SLIP_SATURATION_DIR) && $(SIM) --timescale 1ns/1ps $(SLIP_SATURATION_FILES) --top asrc_lane_slip_tb --seed 1 > run.log 2>&1 \
	  || (tail -5 run.log; exit 1)
	tail -2 $(SLIP_SATURATION_DIR)/run.log
	grep -qx "SLIP SATURATION PASS" $(SLIP_SATURATION_DIR)/run.log

# COMMON-MODE SATURATION
# The tracker alone, with its integral inputs driven by the bench, steps
# cm_corr onto and past both limits from within one to 2^16 + 1 of them.
TRACKER_SATURATION_DIR = $(BUILD)/tracker_saturation
TRACKER_SATURATION_RTL ?= $(ROOT)/rtl/asrc_reset_sync.sv $(ROOT)/rtl/asrc_clock_gate.sv $(ROOT)/rtl/asrc_cm_tracker.sv
TRACKER_SATURATION_FILES = $(TRACKER_SATURATION_RTL) $(ROOT)/tb/models/asrc_kit_cells.sv $(ROOT)/tests/cases/asrc_cm_tracker_tb.sv

.PHONY: tracker-saturation
tracker-saturation:
	mkdir -p $(TRACKER_SATURATION_DIR)
	cd $(TRACKER_SATURATION_DIR) && $(SIM) --timescale 1ns/1ps $(TRACKER_SATURATION_FILES) --top asrc_cm_tracker_tb --seed 1 \
	  > run.log 2>&1 || (tail -5 run.log; exit 1)
	tail -2 $(TRACKER_SATURATION_DIR)/run.log
	grep -qx "TRACKER SATURATION PASS" $(TRACKER_SATURATION_DIR)/run.log

# SLOT BOOTH DIGITS
# One output slot alone: its tap register's Booth digits against the radix-4
# table for every sample at every tap, and its result against the rounded sum.
SLOT_BOOTH_DIR = $(BUILD)/slot_booth
SLOT_BOOTH_RTL ?= $(ROOT)/rtl/asrc_clock_gate.sv $(ROOT)/rtl/asrc_coeff_rom.sv $(ROOT)/rtl/asrc_lane_slot.sv
SLOT_BOOTH_FILES = $(SLOT_BOOTH_RTL) $(ROOT)/tb/models/asrc_kit_cells.sv $(ROOT)/tests/cases/asrc_lane_slot_tb.sv

.PHONY: slot-booth
slot-booth:
	mkdir -p $(SLOT_BOOTH_DIR)
	cd $(SLOT_BOOTH_DIR) && $(SIM) --timescale 1ns/1ps $(SLOT_BOOTH_FILES) --top asrc_lane_slot_tb --seed 1 \
	  > run.log 2>&1 || (tail -5 run.log; exit 1)
	tail -2 $(SLOT_BOOTH_DIR)/run.log
	grep -qx "SLOT BOOTH PASS" $(SLOT_BOOTH_DIR)/run.log

# AXI BACK-PRESSURE
# The AXI4-Lite slave alone under random bready and rready back-pressure, with
# a model of the request link and the bank answering after 1 to 12 edges.
AXI_BACKPRESSURE_DIR = $(BUILD)/axi_backpressure
AXI_BACKPRESSURE_RTL ?= $(ROOT)/rtl/asrc_reset_sync.sv $(ROOT)/rtl/asrc_clock_gate.sv $(ROOT)/rtl/asrc_axi_slave.sv
AXI_BACKPRESSURE_FILES = $(AXI_BACKPRESSURE_RTL) $(ROOT)/tb/models/asrc_kit_cells.sv $(ROOT)/tests/cases/asrc_axi_slave_tb.sv

.PHONY: axi-backpressure
axi-backpressure:
	mkdir -p $(AXI_BACKPRESSURE_DIR)
	cd $(AXI_BACKPRESSURE_DIR) && $(SIM) --threads 1 --timescale 1ns/1ps $(AXI_BACKPRESSURE_FILES) --top asrc_axi_slave_tb --seed 1 \
	  > run.log 2>&1 || (tail -5 run.log; exit 1)
	tail -3 $(AXI_BACKPRESSURE_DIR)/run.log
	grep -qx "AXI BACKPRESSURE PASS" $(AXI_BACKPRESSURE_DIR)/run.log

# BANK CM_CTRL
# The register bank alone, with its request inputs held between requests as
# the link holds them, against the rule that only a write changes CM_CTRL.
BANK_CM_CTRL_DIR = $(BUILD)/bank_cm_ctrl
BANK_CM_CTRL_RTL ?= $(ROOT)/rtl/asrc_reset_sync.sv $(ROOT)/rtl/asrc_clock_gate.sv $(ROOT)/rtl/asrc_register_bank.sv
BANK_CM_CTRL_FILES = $(BANK_CM_CTRL_RTL) $(ROOT)/tb/models/asrc_kit_cells.sv $(ROOT)/tests/cases/asrc_register_bank_cm_ctrl_tb.sv

.PHONY: bank-cm-ctrl
bank-cm-ctrl:
	mkdir -p $(BANK_CM_CTRL_DIR)
	cd $(BANK_CM_CTRL_DIR) && $(SIM) --threads 1 --timescale 1ns/1ps $(BANK_CM_CTRL_FILES) --top asrc_register_bank_cm_ctrl_tb \
	  --seed 1 > run.log 2>&1 || (tail -5 run.log; exit 1)
	tail -2 $(BANK_CM_CTRL_DIR)/run.log
	grep -qx "BANK CM CTRL PASS" $(BANK_CM_CTRL_DIR)/run.log

# LANE SETTINGS
# The lane's settings unit alone: every single bit of the settings word and of
# cm_corr changed alone, in both directions, must reach the outputs.
LANE_SETTINGS_DIR = $(BUILD)/lane_settings
LANE_SETTINGS_RTL ?= $(ROOT)/rtl/asrc_clock_gate.sv $(ROOT)/rtl/asrc_lane_settings.sv
LANE_SETTINGS_FILES = $(LANE_SETTINGS_RTL) $(ROOT)/tb/models/asrc_kit_cells.sv $(ROOT)/tests/cases/asrc_lane_settings_tb.sv

.PHONY: lane-settings
lane-settings:
	mkdir -p $(LANE_SETTINGS_DIR)
	cd $(LANE_SETTINGS_DIR) && $(SIM) --threads 1 --timescale 1ns/1ps $(LANE_SETTINGS_FILES) --top asrc_lane_settings_tb --seed 1 \
	  > run.log 2>&1 || (tail -5 run.log; exit 1)
	tail -2 $(LANE_SETTINGS_DIR)/run.log
	grep -qx "LANE SETTINGS PASS" $(LANE_SETTINGS_DIR)/run.log

# RESET SYNCHRONIZER
# One reset synchronizer alone: asynchronous assertion at any point of the
# period, release on the second edge, short pulses and test_mode.
RESET_SYNC_DIR = $(BUILD)/reset_sync
RESET_SYNC_RTL ?= $(ROOT)/rtl/asrc_reset_sync.sv
RESET_SYNC_FILES = $(RESET_SYNC_RTL) $(ROOT)/tests/cases/asrc_reset_sync_tb.sv

.PHONY: reset-sync
reset-sync:
	mkdir -p $(RESET_SYNC_DIR)
	cd $(RESET_SYNC_DIR) && $(SIM) --threads 1 --timescale 1ns/1ps $(RESET_SYNC_FILES) --top asrc_reset_sync_tb --seed 1 \
	  > run.log 2>&1 || (tail -5 run.log; exit 1)
	tail -2 $(RESET_SYNC_DIR)/run.log
	grep -qx "RESET SYNC PASS" $(RESET_SYNC_DIR)/run.log

# LOOP RATIO
# The lane's loop alone: R, its copies and S against the clamped sum after
# every edge, with every bit of the sum taking both values.
LOOP_RATIO_DIR = $(BUILD)/loop_ratio
LOOP_RATIO_RTL ?= $(ROOT)/rtl/asrc_sync.sv $(ROOT)/rtl/asrc_clock_gate.sv $(ROOT)/rtl/asrc_lane_loop.sv
LOOP_RATIO_FILES = $(LOOP_RATIO_RTL) $(ROOT)/tb/models/asrc_kit_cells.sv $(ROOT)/tests/cases/asrc_lane_loop_tb.sv

.PHONY: loop-ratio
loop-ratio:
	mkdir -p $(LOOP_RATIO_DIR)
	cd $(LOOP_RATIO_DIR) && $(SIM) --threads 1 --timescale 1ns/1ps $(LOOP_RATIO_FILES) --top asrc_lane_loop_tb --seed 1 \
	  > run.log 2>&1 || (tail -5 run.log; exit 1)
	tail -2 $(LOOP_RATIO_DIR)/run.log
	grep -qx "LOOP RATIO PASS" $(LOOP_RATIO_DIR)/run.log

# BANK LOCK LOSS
# The register bank of release 1.2 alone, with its request link and status
# inputs driven edge by edge, against the lock_lost rules. The test and the
# kit cells come from the patched copy; BANK_LOCK_LOST_RTL_DIR=$(ROOT)/rtl runs
# it on release 1.1's bank, where it must fail.
BANK_LOCK_LOST_DIR ?= $(BUILD)/bank_lock_lost
BANK_LOCK_LOST_RTL_DIR ?= $(ECO_SOURCE)/rtl
BANK_LOCK_LOST_FILES = $(foreach module,asrc_reset_sync asrc_clock_gate asrc_register_bank,$(BANK_LOCK_LOST_RTL_DIR)/$(module).sv) \
  $(ECO_SOURCE)/tb/models/asrc_kit_cells.sv $(ECO_SOURCE)/tests/cases/asrc_register_bank_tb.sv

.PHONY: bank-lock-lost
bank-lock-lost: $(ECO_SOURCE)/patched
	mkdir -p $(BANK_LOCK_LOST_DIR)
	cd $(BANK_LOCK_LOST_DIR) && $(SIM) --timescale 1ns/1ps $(BANK_LOCK_LOST_FILES) --top asrc_register_bank_tb --seed 1 \
	  > run.log 2>&1 || (tail -5 run.log; exit 1)
	tail -2 $(BANK_LOCK_LOST_DIR)/run.log
	grep -qx "BANK LOCK LOST PASS" $(BANK_LOCK_LOST_DIR)/run.log
