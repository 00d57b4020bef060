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

# LAYOUT
# The stock flow runs on the router with the synthesized netlist; -o keeps make
# from rebuilding the netlist that the flow's synthesis stage would copy.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(THREADS) FLOW_DIR=$(FLOW_DIR) DONT_USE_CELLS='$(DONT_USE_CELLS)'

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
