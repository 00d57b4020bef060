# RELEASE 1.2 SOURCES
# The frozen RTL and bench stay as they are, so that make rebuilds release
# 1.1's layouts. The change is a patch, applied here to a copy.
ECO_DIR = $(ROOT)/eco
ECO_PATCHES = $(ECO_DIR)/rtl.patch $(wildcard $(ECO_DIR)/bench.patch)

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/patched

$(ECO_SOURCE)/patched: $(ECO_PATCHES) $(wildcard $(ROOT)/rtl/*.sv $(ROOT)/rtl/models/* $(ROOT)/tb/* $(ROOT)/tb/models/* $(ROOT)/tests/cases/*)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ROOT)/rtl $(ROOT)/tb $(ROOT)/tests $(ECO_SOURCE)/
	for file in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE) < $$file || exit 1; done
	touch $@

# RELEASE 1.1 BASE
# The change is made on release 1.1's routed top, rebuilt here from the frozen
# files. Its GDS must be release 1.1's, byte for byte, before the change.
BASE_GDS_SHA256_A = 63bee6b873b7c9c455f516d655149e91809933e2cf2622949e9f7e549852657a
BASE_GDS_SHA256_B = b2b1169945540bba92a5c3f60b3c652364c62b77ae2157283f35d19bf2fc8c94

# PATCH NETLIST
# The change's cells with every generate loop unrolled, for the mapping.
ECO_PATCH = $(ECO_DIR)/lock_lost.v
ECO_PATCH_FLAT = $(BUILD)/eco/lock_lost_flat.v
ECO_PATCH_LIBS = $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_RVT_SS_nldm_*.lib.gz)) \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

$(ECO_PATCH_FLAT): $(ECO_PATCH)
	mkdir -p $(BUILD)/eco/libs
	for library in $(ECO_PATCH_LIBS); do \
	  case $$library in *.gz) zcat $$library > $(BUILD)/eco/libs/$$(basename $$library .gz) ;; *) cp $$library $(BUILD)/eco/libs/ ;; esac; \
	done
	TMPDIR=/tmp yosys -q -l $(BUILD)/eco/lock_lost_flat.log -p "$(foreach library,$(notdir $(ECO_PATCH_LIBS:.gz=)),read_liberty -lib $(BUILD)/eco/libs/$(library);) \
	  read_slang $(ECO_PATCH); hierarchy -top lock_lost_patch; flatten; write_verilog -noattr $@"

# level name, base work folder, base results folder, output folder, base GDS hash, flow command, mapping options
define ECO_RULES
.PHONY: $(1)-eco-base $(1)-eco-map $(1)-eco-route $(1)-eco-gds
$(1)-eco-base: $(4)/base.ok
$(1)-eco-map: $(4)/eco_edits.tcl
$(1)-eco-route: $(2)/results/asap7/asrc/eco/6_1_fill.odb
$(1)-eco-gds: $(4)/final.gds

$(4)/base.ok: $(2)/final.gds
	mkdir -p $(4)
	echo "$(5)  $(2)/final.gds" | sha256sum -c --quiet || { echo "ECO BASE FAIL: $(2)/final.gds is not release 1.1's"; exit 1; }
	echo "ECO BASE PASS: $(2)/final.gds equals release 1.1's (sha256 $(5))" | tee $$@

# The base's setup slack at each lane's status copy, which orders the lanes
# in the mapping: the tightest lanes take the groups nearest to the bank.
$(4)/status_slack.txt: $(4)/base.ok $(ECO_DIR)/status_slack.tcl
	$(6) run RUN_SCRIPT=$(ECO_DIR)/status_slack.tcl RUN_LOG_NAME_STEM=status_slack ECO_OUTPUT=$$@.tmp \
	  > $(4)/status_slack.log 2>&1 || { tail -20 $(4)/status_slack.log; exit 1; }
	mv $$@.tmp $$@

# Signals by name and logic function, spares by query, and a check of the
# wired netlist against the new RTL's next values
$(4)/eco_edits.tcl: $(4)/base.ok $(4)/status_slack.txt $(ECO_PATCH_FLAT) $(ECO_DIR)/map_spares.py $(2)/final.def $(TOP_NETLIST)
	python3 $(ECO_DIR)/map_spares.py --def $(2)/final.def --spares $(3)/spares.txt --synth $(TOP_NETLIST) \
	  --lane-slack $(4)/status_slack.txt $(7) \
	  --patch $(ECO_PATCH_FLAT) --liberty $(ASAP7_LIB_DIR) --tcl $$@.tmp --record $(4)/eco_record.txt > $(4)/eco_map.log 2>&1 \
	  || { tail -5 $(4)/eco_map.log; exit 1; }
	tail -2 $(4)/eco_map.log
	mv $$@.tmp $$@

# The spares are wired on the routed base, only the touched nets are routed
# again, and the flow's final report and GDS stages run on the result.
$(2)/results/asap7/asrc/eco/6_1_fill.odb: $(4)/eco_edits.tcl $(ECO_DIR)/eco_route.tcl
	mkdir -p $(2)/results/asap7/asrc/eco $(2)/logs/asap7/asrc/eco $(2)/reports/asap7/asrc/eco
	$(6) FLOW_VARIANT=eco run RUN_SCRIPT=$(ECO_DIR)/eco_route.tcl RUN_LOG_NAME_STEM=eco_route \
	  ECO_BASE_DB=$(3)/6_1_fill.odb ECO_EDITS=$(4)/eco_edits.tcl > $(4)/eco_route.log 2>&1 || { tail -20 $(4)/eco_route.log; exit 1; }
	grep "ECO ROUTE" $(4)/eco_route.log
	cp $(3)/6_1_fill.sdc $(2)/results/asap7/asrc/eco/6_1_fill.sdc

$(4)/final.def: $(2)/results/asap7/asrc/eco/6_1_fill.odb $(RELEASE_NETLIST)
	$(6) FLOW_VARIANT=eco do-6_report > $(4)/eco_report.log 2>&1 || { tail -20 $(4)/eco_report.log; exit 1; }
	cp $(2)/results/asap7/asrc/eco/6_final.def $(4)/final.def
	cp $(2)/results/asap7/asrc/eco/6_final.v $(4)/final.v
	cp $(RELEASE_NETLIST) $(4)/synth.v

$(4)/final.gds: $(4)/final.def $(FLOW_DIR)/common/gds_stamp.py
	$(6) FLOW_VARIANT=eco do-gds > $(4)/eco_gds.log 2>&1 || { tail -20 $(4)/eco_gds.log; exit 1; }
	python3 $(FLOW_DIR)/common/gds_stamp.py $(2)/results/asap7/asrc/eco/6_final.gds
	cp $(2)/results/asap7/asrc/eco/6_final.gds $$@
endef

TOP_ECO = $(BUILD)/asrc_eco
TOP_B_ECO = $(BUILD)/asrc_b_eco
$(eval $(call ECO_RULES,top,$(TOP_WORK),$(TOP_RESULTS),$(TOP_ECO),$(BASE_GDS_SHA256_A),$(TOP_FLOW)))
# The rules of revision B are those of the metal-only change at revision B,
# which neither make signoff nor CI builds any more, since revision B is laid
# out from release 1.2's RTL. They run at commit 8262958; here their base check
# refuses revision B's layout, which is no longer release 1.1's.
# At revision B a NOR2 that stood in for a pair's reset inverter drove the
# pair at 0.43 ns of slew at the slow corner, over the 0.32 ns limit, and the
# read gate's NOR2 sat 115 um from the gate that it drives (0.35 ns), beside a
# NOR2 standing in for the read path's reset inverter. There these inverters
# take real inverters.
ECO_MAP_B = --no-stand-in 'g_tap\[[0-9]\]\.u_reset' 'u_reset_read'
$(eval $(call ECO_RULES,top-b,$(TOP_B_WORK),$(TOP_B_RESULTS),$(TOP_B_ECO),$(BASE_GDS_SHA256_B),$(TOP_B_FLOW),$(ECO_MAP_B)))

# CHECKS OF THE CHANGED LAYOUTS
# The same own checks as the base layouts get, on the changed ones, and the
# layers whose shapes changed.
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/asrc/eco
TOP_B_ECO_RESULTS = $(TOP_B_WORK)/results/asap7/asrc/eco
LAYER_PROPERTIES = $(PLATFORM_DIR)/KLayout/asap7.lyp
PYTHON_EXE ?= /opt/eda/bin/python3

.PHONY: top-eco-final-check top-b-eco-final-check top-eco-spares top-b-eco-spares top-eco-scan top-b-eco-scan \
  top-eco-masks top-b-eco-masks compare-pins-eco

top-eco-final-check:
	python3 $(ROOT)/scripts/check_floorplan.py $(TOP_ECO)/final.def $(FLOW_DIR)/asrc/config.mk \
	  $(ROOT)/signoff/asrc.limits.toml A $(CHECK_LEFS) $(LANE_LEF) --routed
	python3 $(ROOT)/scripts/check_slvt.py $(TOP_ECO)/final.def

top-b-eco-final-check:
	python3 $(ROOT)/scripts/check_floorplan.py $(TOP_B_ECO)/final.def $(FLOW_DIR)/asrc/config.mk \
	  $(ROOT)/signoff/asrc.limits.toml B $(CHECK_LEFS) $(LANE_LEF) --routed
	python3 $(ROOT)/scripts/check_slvt.py $(TOP_B_ECO)/final.def

top-eco-spares:
	python3 $(ROOT)/scripts/check_spares.py $(TOP_ECO)/final.def $(TOP_RESULTS)/spares.txt --mix $(FLOW_DIR)/common/spares.mk \
	  --scan $(TOP_RESULTS)/scan_chains.txt --lef $(SPARE_LEFS) $(LANE_LEF) --used $(TOP_ECO)/eco_edits.tcl

top-b-eco-spares:
	python3 $(ROOT)/scripts/check_spares.py $(TOP_B_ECO)/final.def $(TOP_B_RESULTS)/spares.txt --mix $(FLOW_DIR)/common/spares.mk \
	  --scan $(TOP_B_RESULTS)/scan_chains.txt --lef $(SPARE_LEFS) $(LANE_LEF) --used $(TOP_B_ECO)/eco_edits.tcl

top-eco-scan: $(TOP_ECO)/final.def $(LANE_WORK)/final.def
	python3 $(ROOT)/scripts/scan_shift.py --top asrc --netlist $(LANE_WORK)/final.v $(TOP_ECO)/final.v \
	  --record $(TOP_RESULTS)/scan_chains.txt --block-record $(LANE_RESULTS)/scan_chains.txt --liberty $(SCAN_LIBS) \
	  --model $(REGFILE_MODEL) --work $(TOP_ECO)/scan_shift --sim '$(SIM)'

top-b-eco-scan: $(TOP_B_ECO)/final.def $(LANE_WORK)/final.def
	python3 $(ROOT)/scripts/scan_shift.py --top asrc --netlist $(LANE_WORK)/final.v $(TOP_B_ECO)/final.v \
	  --record $(TOP_B_RESULTS)/scan_chains.txt --block-record $(LANE_RESULTS)/scan_chains.txt --liberty $(SCAN_LIBS) \
	  --model $(REGFILE_MODEL) --work $(TOP_B_ECO)/scan_shift --sim '$(SIM)'

# Shapes added and removed per layer against the base; it fails on any change
# to a base layer, a placed cell or a cell's own layout.
top-eco-masks:
	$(PYTHON_EXE) $(ROOT)/scripts/gds_diff.py $(TOP_WORK)/final.gds $(TOP_ECO)/final.gds --layers $(LAYER_PROPERTIES) --top asrc \
	  --boxes $(TOP_ECO)/changed_boxes.txt > $(TOP_ECO)/masks.txt; status=$$?; cat $(TOP_ECO)/masks.txt; exit $$status

top-b-eco-masks:
	$(PYTHON_EXE) $(ROOT)/scripts/gds_diff.py $(TOP_B_WORK)/final.gds $(TOP_B_ECO)/final.gds --layers $(LAYER_PROPERTIES) --top asrc \
	  --boxes $(TOP_B_ECO)/changed_boxes.txt > $(TOP_B_ECO)/masks.txt; status=$$?; cat $(TOP_B_ECO)/masks.txt; exit $$status

compare-pins-eco:
	python3 $(ROOT)/scripts/compare_pins.py $(TOP_ECO)/final.def $(TOP_B_WORK)/final.def --strip $(NORTH_STRIP)

$(eval $(call FLAT_RULE,flat-timing-eco,$$(BUILD)/flat_eco,$$(TOP_ECO),$$(TOP_ECO_RESULTS)))
$(eval $(call FLAT_RULE,flat-timing-b-eco,$$(BUILD)/flat_b_eco,$$(TOP_B_ECO),$$(TOP_B_ECO_RESULTS)))
$(eval $(call CLOCK_FIGURES_RULE,clock-figures-eco,asrc_eco,$(TOP_ECO),$(TOP_ECO_RESULTS)))
$(eval $(call CLOCK_FIGURES_RULE,clock-figures-b-eco,asrc_b_eco,$(TOP_B_ECO),$(TOP_B_ECO_RESULTS)))

# HAND-OFF VIEWS OF RELEASE 1.2
$(eval $(call TOP_VIEW_RULES,asrc_eco,$(TOP_FLOW) FLOW_VARIANT=eco,$(TOP_ECO),$(TOP_ECO_RESULTS)))
$(eval $(call TOP_VIEW_RULES,asrc_b_eco,$(TOP_B_FLOW) FLOW_VARIANT=eco,$(TOP_B_ECO),$(TOP_B_ECO_RESULTS)))

# TIMING OF THE CHANGE
# Slack through every cell that the change took, at each corner, and the
# clock leaves that its flops joined, before and after.
define ECO_TIMING_RULE
.PHONY: $(1)
$(1): $(3)/final.def
	for variant in base eco; do \
	  $(4) FLOW_VARIANT=$$$$variant run RUN_SCRIPT=$(ECO_DIR)/eco_timing.tcl RUN_LOG_NAME_STEM=eco_timing \
	    ECO_EDITS=$(3)/eco_edits.tcl ECO_OUTPUT=$(3)/timing_$$$$variant.txt > $(3)/timing_$$$$variant.log 2>&1 \
	    || { tail -20 $(3)/timing_$$$$variant.log; exit 1; }; \
	  grep -h "ECO TIMING" $(3)/timing_$$$$variant.log; \
	done
	python3 $(ECO_DIR)/timing_table.py $(3) > $(3)/timing.txt; status=$$$$?; cat $(3)/timing.txt; exit $$$$status
endef
$(eval $(call ECO_TIMING_RULE,top-eco-timing,$(TOP_WORK),$(TOP_ECO),$(TOP_FLOW)))
$(eval $(call ECO_TIMING_RULE,top-b-eco-timing,$(TOP_B_WORK),$(TOP_B_ECO),$(TOP_B_FLOW)))

# PICTURES
# The whole changed top of revision A, and a close-up of the south band with
# the change's nets alone.
ECO_IMAGE_AREA = 0 0 234.36 190

.PHONY: top-eco-routed-image top-eco-closeup
top-eco-routed-image: $(TOP_ECO)/final.def
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(IMAGE_LEFS)' IMAGE_DEF=$(TOP_ECO)/final.def IMAGE_FILE=$(TOP_ECO)/routed_full.png \
	  IMAGE_RESOLUTION=0.05 openroad -no_init -threads 1 -exit $(FLOW_DIR)/common/image.tcl > $(TOP_ECO)/routed_image.log 2>&1
	convert $(TOP_ECO)/routed_full.png -resize 400x -colors 32 $(TOP_ECO)/routed.png

top-eco-closeup: $(TOP_ECO)/final.def
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(IMAGE_LEFS)' IMAGE_DEF=$(TOP_ECO)/final.def IMAGE_FILE=$(TOP_ECO)/closeup_full.png \
	  IMAGE_RESOLUTION=0.05 IMAGE_AREA='$(ECO_IMAGE_AREA)' ECO_EDITS=$(TOP_ECO)/eco_edits.tcl \
	  openroad -no_init -threads 1 -exit $(ECO_DIR)/eco_image.tcl > $(TOP_ECO)/closeup_image.log 2>&1
	convert $(TOP_ECO)/closeup_full.png -resize 800x -colors 64 $(TOP_ECO)/closeup.png
