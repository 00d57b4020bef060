FLOW_DIR = $(ROOT)/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# CELLS
# SLVT is left only to buffers, inverters, NAND, NOR, XOR and the adder cells,
# which holds it under a quarter of the cells (10.6% of the first lane netlist,
# 12% with every SLVT cell free); the same list bars it in synthesis and repair.
SLVT_DONT_USE = A*_ASAP7_75t_SL C*_ASAP7_75t_SL D*_ASAP7_75t_SL HB*_ASAP7_75t_SL O*_ASAP7_75t_SL \
  S*_ASAP7_75t_SL T*_ASAP7_75t_SL
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* $(SLVT_DONT_USE)

# LEVELS
# Each level's stock flow runs under its own build folder; the netlist and
# constraints are copied into the flow's results as its synthesis stage.
LANE_WORK = $(BUILD)/asrc_lane
TOP_WORK = $(BUILD)/asrc
TOP_B_WORK = $(BUILD)/asrc_b
LANE_RESULTS = $(LANE_WORK)/results/asap7/asrc_lane/base
TOP_RESULTS = $(TOP_WORK)/results/asap7/asrc/base
TOP_B_RESULTS = $(TOP_B_WORK)/results/asap7/asrc/base

# Clocks whose trees revision B takes from revision A (ADC CLOCK TREES OF
# REVISION B below)
ALIGNED_CLOCKS = $(foreach lane,0 1 2 3 4 5 6 7,adc$(lane)_clk)
CLOCK_TEMPLATE = $(TOP_RESULTS)/clock_template.txt

LANE_FLOW = $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/asrc_lane/config.mk WORK_HOME=$(LANE_WORK) \
  LANE_NETLIST=$(LANE_NETLIST) LANE_SDC=$(LANE_SDC)
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/asrc/config.mk WORK_HOME=$(TOP_WORK) OUTLINE=A ROUTER_SETTINGS=$(ROUTER_SETTINGS) \
  TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) LANE_LEF=$(LANE_LEF) LANE_SLOW_LIB=$(LANE_SLOW_LIB) LANE_FAST_LIB=$(LANE_FAST_LIB) \
  LANE_GDS=$(LANE_WORK)/final.gds LANE_SCAN_RECORD=$(LANE_RESULTS)/scan_chains.txt
TOP_B_FLOW = $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/asrc/config.mk WORK_HOME=$(TOP_B_WORK) OUTLINE=B ROUTER_SETTINGS=$(ROUTER_SETTINGS) \
  TOP_NETLIST=$(RELEASE_NETLIST) TOP_SDC=$(TOP_SDC) CLOCK_TEMPLATE=$(CLOCK_TEMPLATE) \
  LANE_LEF=$(LANE_LEF) LANE_SLOW_LIB=$(LANE_SLOW_LIB) LANE_FAST_LIB=$(LANE_FAST_LIB) \
  LANE_GDS=$(LANE_WORK)/final.gds LANE_SCAN_RECORD=$(LANE_RESULTS)/scan_chains.txt

# level name, flow command, work folder, results folder, netlist, constraints,
# picture width, configuration folder
# A new netlist, constraints file, configuration or hook clears the flow's
# synthesis stage, so that every later stage is rebuilt.
define LEVEL_RULES
$(4)/inputs.stamp: $(5) $(6) $(wildcard $(FLOW_DIR)/$(8)/*) $(wildcard $(FLOW_DIR)/common/*.tcl) $(wildcard $(FLOW_DIR)/common/*.mk)
	mkdir -p $(4)
	cp -p $(5) $(4)/1_2_yosys.v
	cp -p $(6) $(4)/1_2_yosys.sdc
	rm -f $(4)/1_synth.odb $(4)/1_synth.sdc
	touch $$@

.PHONY: $(1)-floorplan $(1)-place-gp $(1)-place $(1)-report $(1)-image
$(1)-floorplan: $(4)/2_floorplan.odb
$(1)-place-gp: $(4)/3_3_place_gp.odb
$(1)-place: $(4)/3_place.odb

$(4)/2_floorplan.odb: $(4)/inputs.stamp
	$(2) -o $(4)/1_2_yosys.v -o $(4)/1_2_yosys.sdc floorplan
	ODB=$$@ DEF=$(3)/2_floorplan.def $(PNR) $(FLOW_DIR)/common/write_def.tcl > $(3)/write_def.log

$(4)/3_3_place_gp.odb: $(4)/2_floorplan.odb
	$(2) -o $(4)/1_2_yosys.v -o $(4)/1_2_yosys.sdc $$@
	ODB=$$@ DEF=$(3)/3_3_place_gp.def $(PNR) $(FLOW_DIR)/common/write_def.tcl > $(3)/write_def.log

$(4)/3_place.odb: $(4)/3_3_place_gp.odb
	$(2) -o $(4)/1_2_yosys.v -o $(4)/1_2_yosys.sdc place
	ODB=$$@ DEF=$(3)/3_place.def $(PNR) $(FLOW_DIR)/common/write_def.tcl > $(3)/write_def.log

# CLOCK TREE, ROUTING AND FINISH
# Each stage leaves its database and a DEF of it in the work folder.
.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-gds
$(1)-cts: $(4)/4_cts.odb
$(1)-grt: $(4)/5_1_grt.odb
$(1)-route: $(4)/5_route.odb
$(1)-final: $(3)/final.def
$(1)-gds: $(3)/final.gds

$(4)/4_cts.odb: $(4)/3_place.odb
	$(2) -o $(4)/1_2_yosys.v -o $(4)/1_2_yosys.sdc $$@
	ODB=$$@ DEF=$(3)/4_cts.def $(PNR) $(FLOW_DIR)/common/write_def.tcl > $(3)/write_def.log

$(4)/5_1_grt.odb: $(4)/4_cts.odb
	$(2) -o $(4)/1_2_yosys.v -o $(4)/1_2_yosys.sdc $$@
	ODB=$$@ DEF=$(3)/5_1_grt.def $(PNR) $(FLOW_DIR)/common/write_def.tcl > $(3)/write_def.log

$(4)/5_route.odb: $(4)/5_1_grt.odb
	$(2) -o $(4)/1_2_yosys.v -o $(4)/1_2_yosys.sdc $$@
	ODB=$$@ DEF=$(3)/5_route.def $(PNR) $(FLOW_DIR)/common/write_def.tcl > $(3)/write_def.log

# The final stage fills, reports and writes the routed DEF and netlist that
# sign-off reads.
$(3)/final.def: $(4)/5_route.odb
	$(2) -o $(4)/1_2_yosys.v -o $(4)/1_2_yosys.sdc $(subst /results/,/logs/,$(4))/6_report.log
	cp $(4)/6_final.def $(3)/final.def
	cp $(4)/6_final.v $(3)/final.v
	cp $(5) $(3)/synth.v

# The GDS writer stamps the time of writing, so every date is set to one fixed
# date, and a rebuild from the same commit gives the same bytes.
$(3)/final.gds: $(3)/final.def $(FLOW_DIR)/common/gds_stamp.py
	$(2) -o $(4)/1_2_yosys.v -o $(4)/1_2_yosys.sdc $(4)/6_final.gds
	python3 $(FLOW_DIR)/common/gds_stamp.py $(4)/6_final.gds
	cp $(4)/6_final.gds $(3)/final.gds

# ECO
# Setup and hold are repaired once more on the routed database, with only new
# and resized cells legalized and only their nets routed again.
.PHONY: $(1)-eco
$(1)-eco: $(3)/eco.def

$(3)/eco.def: $(3)/final.def $(FLOW_DIR)/common/eco.tcl
	$(2) -o $(4)/1_2_yosys.v -o $(4)/1_2_yosys.sdc run RUN_SCRIPT=$(FLOW_DIR)/common/eco.tcl RUN_LOG_NAME_STEM=7_eco \
	  ECO_DB=6_final.odb ECO_SDC=6_1_fill.sdc ECO_OUTPUT=7_eco ECO_HOLD_ARGS='$(ECO_HOLD_ARGS)' > $(3)/eco.log 2>&1 \
	  || (tail -20 $(3)/eco.log; exit 1)
	cp $(4)/7_eco.def $(3)/eco.def
	cp $(4)/7_eco.v $(3)/eco.v

$(1)-report: $(4)/3_place.odb
	$(2) -o $(4)/1_2_yosys.v -o $(4)/1_2_yosys.sdc run RUN_SCRIPT=$(FLOW_DIR)/common/report_placed.tcl \
	  RUN_LOG_NAME_STEM=report_placed REPORT_STAGE=3_place REPORT_FILE=$(3)/placed_timing.rpt \
	  CONGESTION_REPORT=$(3)/congestion.rpt > $(3)/report_placed.log 2>&1

# The picture is drawn at 0.05 um a pixel, where cells show, and then scaled
# down to a small file.
$(1)-image: $(4)/3_place.odb
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$$(IMAGE_LEFS)' IMAGE_DEF=$(3)/3_place.def IMAGE_FILE=$(3)/placed_full.png \
	  IMAGE_RESOLUTION=0.05 openroad -no_init -threads 1 -exit $(FLOW_DIR)/common/image.tcl > $(3)/image.log 2>&1
	convert $(3)/placed_full.png -resize $(7)x -colors 32 $(3)/placed.png

.PHONY: $(1)-routed-image
$(1)-routed-image: $(3)/final.def
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$$(IMAGE_LEFS)' IMAGE_DEF=$(3)/final.def IMAGE_FILE=$(3)/routed_full.png \
	  IMAGE_RESOLUTION=0.05 openroad -no_init -threads 1 -exit $(FLOW_DIR)/common/image.tcl > $(3)/routed_image.log 2>&1
	convert $(3)/routed_full.png -resize $(7)x -colors 32 $(3)/routed.png
endef

$(eval $(call LEVEL_RULES,lane,$(LANE_FLOW),$(LANE_WORK),$(LANE_RESULTS),$(LANE_NETLIST),$(LANE_SDC),1000,asrc_lane))
$(eval $(call LEVEL_RULES,top,$(TOP_FLOW),$(TOP_WORK),$(TOP_RESULTS),$(TOP_NETLIST),$(TOP_SDC),400,asrc))
$(eval $(call LEVEL_RULES,top-b,$(TOP_B_FLOW),$(TOP_B_WORK),$(TOP_B_RESULTS),$(RELEASE_NETLIST),$(TOP_SDC),400,asrc))

# ADC CLOCK TREES OF REVISION B
# One ADC array serves either revision. The west column of the top holds the
# same pins, lanes and capture registers in both, so revision B's ADC trees
# are revision A's: the trees that the tree builder makes for the ADC clocks
# are replaced by copies of revision A's, which gives both revisions one
# insertion delay at the capture registers.
$(CLOCK_TEMPLATE): $(TOP_RESULTS)/4_cts.odb $(FLOW_DIR)/common/clock_template.tcl $(FLOW_DIR)/common/clock_arrival.tcl
	$(TOP_FLOW) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc run RUN_SCRIPT=$(FLOW_DIR)/common/clock_template.tcl \
	  RUN_LOG_NAME_STEM=clock_template ALIGNED_CLOCKS='$(ALIGNED_CLOCKS)' CLOCK_TEMPLATE_OUTPUT=$@ > $(TOP_WORK)/clock_template.log 2>&1 \
	  || { tail -20 $(TOP_WORK)/clock_template.log; exit 1; }
	grep "CLOCK TEMPLATE" $(TOP_WORK)/clock_template.log

$(TOP_B_RESULTS)/4_cts.odb: $(CLOCK_TEMPLATE)

# The top's GDS takes in the routed lane's.
$(TOP_WORK)/final.gds $(TOP_B_WORK)/final.gds: $(LANE_WORK)/final.gds

# LANE ABSTRACT
# Written from the routed lane with its extracted parasitics, one corner a
# session, from constraints without the port drivers that the timing view
# would otherwise count into every arc.
.PHONY: lane-abstract
lane-abstract: $(LANE_SLOW_LIB)

$(LANE_SLOW_LIB) $(LANE_FAST_LIB) $(LANE_LEF): $(LANE_WORK)/final.def $(FLOW_DIR)/common/abstract_pins.py \
  $(FLOW_DIR)/common/abstract_cuts.py
	for corner in slow typical fast; do \
	  $(LANE_FLOW) -o $(LANE_RESULTS)/1_2_yosys.v -o $(LANE_RESULTS)/1_2_yosys.sdc run CORNERS=$$corner SDC_VIEWS=1 \
	    RUN_SCRIPT=$(FLOW_DIR)/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner ABSTRACT_STAGE=6_final \
	    ABSTRACT_DIR=$(LANE_VIEWS) > $(LANE_WORK)/abstract_$$corner.log 2>&1 || exit 1; \
	done
	python3 $(FLOW_DIR)/common/abstract_pins.py $(LANE_LEF) $(ABSTRACT_EDGE) > $(LANE_WORK)/abstract_pins.log
	python3 $(FLOW_DIR)/common/abstract_cuts.py $(LANE_LEF) $(LANE_WORK)/final.def $(TECH_LEF) $(ABSTRACT_EDGE) \
	  > $(LANE_WORK)/abstract_cuts.log

# SCAN SHIFT
# Every chain of the routed netlist is shifted in the simulator, with cell
# models from the kit's slow Liberty and the register file's own model.
SCAN_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
REGFILE_MODEL = $(ROOT)/rtl/models/fakeregfile_64x64.sv

.PHONY: lane-scan top-scan top-b-scan
lane-scan: $(LANE_WORK)/final.def
	python3 $(ROOT)/scripts/scan_shift.py --top asrc_lane --netlist $(LANE_WORK)/final.v \
	  --record $(LANE_RESULTS)/scan_chains.txt --liberty $(SCAN_LIBS) --model $(REGFILE_MODEL) \
	  --work $(LANE_WORK)/scan_shift --sim '$(SIM)'

top-scan: $(TOP_WORK)/final.def $(LANE_WORK)/final.def
	python3 $(ROOT)/scripts/scan_shift.py --top asrc --netlist $(LANE_WORK)/final.v $(TOP_WORK)/final.v \
	  --record $(TOP_RESULTS)/scan_chains.txt --block-record $(LANE_RESULTS)/scan_chains.txt --liberty $(SCAN_LIBS) \
	  --model $(REGFILE_MODEL) --work $(TOP_WORK)/scan_shift --sim '$(SIM)'

top-b-scan: $(TOP_B_WORK)/final.def $(LANE_WORK)/final.def
	python3 $(ROOT)/scripts/scan_shift.py --top asrc --netlist $(LANE_WORK)/final.v $(TOP_B_WORK)/final.v \
	  --record $(TOP_B_RESULTS)/scan_chains.txt --block-record $(LANE_RESULTS)/scan_chains.txt --liberty $(SCAN_LIBS) \
	  --model $(REGFILE_MODEL) --work $(TOP_B_WORK)/scan_shift --sim '$(SIM)'

# SPARE CELLS
# The spares of each routed level against the record that placed them: the
# mix of every group, its region, tied inputs, open outputs, no clock net or
# scan chain, and the reach from every register to a spare flip-flop.
SPARE_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

.PHONY: lane-spares top-spares top-b-spares
lane-spares: $(LANE_WORK)/final.def
	python3 $(ROOT)/scripts/check_spares.py $(LANE_WORK)/final.def $(LANE_RESULTS)/spares.txt --mix $(FLOW_DIR)/common/spares.mk \
	  --scan $(LANE_RESULTS)/scan_chains.txt --lef $(SPARE_LEFS)

top-spares: $(TOP_WORK)/final.def
	python3 $(ROOT)/scripts/check_spares.py $(TOP_WORK)/final.def $(TOP_RESULTS)/spares.txt --mix $(FLOW_DIR)/common/spares.mk \
	  --scan $(TOP_RESULTS)/scan_chains.txt --lef $(SPARE_LEFS) $(LANE_LEF)

top-b-spares: $(TOP_B_WORK)/final.def
	python3 $(ROOT)/scripts/check_spares.py $(TOP_B_WORK)/final.def $(TOP_B_RESULTS)/spares.txt --mix $(FLOW_DIR)/common/spares.mk \
	  --scan $(TOP_B_RESULTS)/scan_chains.txt --lef $(SPARE_LEFS) $(LANE_LEF)

# PICTURES
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(TECH_LEF) $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
IMAGE_LEFS = $(CELL_LEFS) $(wildcard $(LANE_LEF))

# FLOORPLAN CHECKS
.PHONY: lane-check top-check top-b-check
CHECK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

lane-check:
	python3 $(ROOT)/scripts/check_floorplan.py $(LANE_WORK)/3_place.def $(FLOW_DIR)/asrc_lane/config.mk \
	  $(ROOT)/signoff/asrc_lane.limits.toml A $(CHECK_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
	python3 $(ROOT)/scripts/check_utilization.py $(LANE_WORK)/3_place.def 0.54 $(CHECK_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
	python3 $(ROOT)/scripts/check_slvt.py $(LANE_WORK)/3_place.def

top-check:
	python3 $(ROOT)/scripts/check_floorplan.py $(TOP_WORK)/3_place.def $(FLOW_DIR)/asrc/config.mk \
	  $(ROOT)/signoff/asrc.limits.toml A $(CHECK_LEFS) $(LANE_LEF)
	python3 $(ROOT)/scripts/check_slvt.py $(TOP_WORK)/3_place.def

top-b-check:
	python3 $(ROOT)/scripts/check_floorplan.py $(TOP_B_WORK)/3_place.def $(FLOW_DIR)/asrc/config.mk \
	  $(ROOT)/signoff/asrc.limits.toml B $(CHECK_LEFS) $(LANE_LEF) --reference $(TOP_WORK)/3_place.def
	python3 $(ROOT)/scripts/check_slvt.py $(TOP_B_WORK)/3_place.def

# The routed layouts keep every cell, pin and M1 to M6 wire out of the
# keep-out, and hold the SLVT share of what is delivered.
.PHONY: lane-final-check top-final-check top-b-final-check
lane-final-check:
	python3 $(ROOT)/scripts/check_slvt.py $(LANE_WORK)/final.def

top-final-check:
	python3 $(ROOT)/scripts/check_floorplan.py $(TOP_WORK)/final.def $(FLOW_DIR)/asrc/config.mk \
	  $(ROOT)/signoff/asrc.limits.toml A $(CHECK_LEFS) $(LANE_LEF) --routed
	python3 $(ROOT)/scripts/check_slvt.py $(TOP_WORK)/final.def

top-b-final-check:
	python3 $(ROOT)/scripts/check_floorplan.py $(TOP_B_WORK)/final.def $(FLOW_DIR)/asrc/config.mk \
	  $(ROOT)/signoff/asrc.limits.toml B $(CHECK_LEFS) $(LANE_LEF) --routed
	python3 $(ROOT)/scripts/check_slvt.py $(TOP_B_WORK)/final.def

# CLOCK FIGURES
# Insertion delay and skew of every clock port of the top, at the slow and fast
# corners, with the eight routed lanes in place of their views. It reads the
# finished layouts and never rebuilds them.
CLOCK_PORTS = core_clk axi_clk $(foreach lane,0 1 2 3 4 5 6 7,adc$(lane)_clk)
CLOCK_THREADS = 4

# target, level name, top work folder, top results folder
define CLOCK_FIGURES_RULE
.PHONY: $(1)
$(1):
	status=0; for corner in slow fast; do \
	  CLOCK_CORNER=$$$$corner CLOCK_PLATFORM=$(PLATFORM_DIR) CLOCK_NAMES='$(CLOCK_PORTS)' \
	  CLOCK_LANE_NETLIST=$(LANE_WORK)/final.v CLOCK_LANE_SPEF=$(LANE_RESULTS)/6_final.spef \
	  CLOCK_TOP_NETLIST=$(3)/final.v CLOCK_TOP_SPEF=$(4)/6_final.spef CLOCK_TOP_SDC=$(TOP_SDC) \
	  CLOCK_OUTPUT=$(3)/clock_figures_$$$$corner.tsv \
	  openroad -exit -no_init -threads $(CLOCK_THREADS) $(ROOT)/scripts/clock_figures.tcl > $(3)/clock_figures_$$$$corner.log 2>&1 || status=1; \
	  grep -h "CLOCK FIGURES" $(3)/clock_figures_$$$$corner.log || { echo "CLOCK FIGURES FAIL: $$$$corner printed no result"; status=1; }; \
	done; exit $$$$status
	python3 $(ROOT)/scripts/clock_figures.py --level $(2) --clocks '$(CLOCK_PORTS)' --output $(3)/clock_figures.rst \
	  $(3)/clock_figures_slow.tsv $(3)/clock_figures_fast.tsv
endef
$(eval $(call CLOCK_FIGURES_RULE,clock-figures,asrc,$(TOP_WORK),$(TOP_RESULTS)))
$(eval $(call CLOCK_FIGURES_RULE,clock-figures-b,asrc_b,$(TOP_B_WORK),$(TOP_B_RESULTS)))

# ADC CLOCKS OF BOTH REVISIONS
# One ADC array serves either revision, so each ADC clock's mean arrival at
# revision B's capture registers must be revision A's, within the tolerance
# of the integration notes, at both corners. It reads the clock figures of the
# delivered layouts of both revisions.
ADC_CLOCK_TOLERANCE = 5.0

.PHONY: compare-clocks
compare-clocks:
	python3 $(ROOT)/scripts/compare_clocks.py --clocks '$(ALIGNED_CLOCKS)' --tolerance $(ADC_CLOCK_TOLERANCE) $(TOP_ECO) $(TOP_B_WORK)
