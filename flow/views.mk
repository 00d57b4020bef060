# PIN COMPARISON
# Revision B's final pins and keep-out against revision A's. It reads the
# finished layouts and never rebuilds them.
NORTH_STRIP = $(shell sed -n 's/^export NORTH_RESERVE *= *//p' $(FLOW_DIR)/asrc/config.mk)
PINS_TEST_DIR = $(BUILD)/compare_pins

.PHONY: compare-pins compare-pins-selftest
compare-pins:
	python3 $(ROOT)/scripts/compare_pins.py $(TOP_WORK)/final.def $(TOP_B_WORK)/final.def --strip $(NORTH_STRIP)

# Each case edits the pins or blockages of a copy of revision B's DEF, and the
# comparison must fail on it with the case's own message.
# case name, expected message, awk edit
define PINS_CASE
awk '/^PINS /,/^END BLOCKAGES/ { $(3) } { print }' $(TOP_B_WORK)/final.def > $(PINS_TEST_DIR)/case.def
cmp -s $(TOP_B_WORK)/final.def $(PINS_TEST_DIR)/case.def && { echo "SELFTEST FAIL: $(1) left the DEF unchanged"; exit 1; } || true
if python3 $(ROOT)/scripts/compare_pins.py $(TOP_WORK)/final.def $(PINS_TEST_DIR)/case.def --strip $(NORTH_STRIP) \
  > $(PINS_TEST_DIR)/$(1).log 2>&1; then echo "SELFTEST FAIL: $(1) passed the comparison"; exit 1; fi
grep -qF '$(2)' $(PINS_TEST_DIR)/$(1).log || { cat $(PINS_TEST_DIR)/$(1).log; echo "SELFTEST FAIL: $(1) failed without '$(2)'"; exit 1; }
echo "SELFTEST $(1) fails as expected: $$(grep -F '$(2)' $(PINS_TEST_DIR)/$(1).log | head -1)"
endef

# pin, x and y offsets in database units (one M4 or M5 track is 48, one row 270)
pin_moved = if ($$1 == "-") { pin = $$2 } else if (pin == "$(1)" && ($$2 == "FIXED" || $$2 == "PLACED")) { $$4 += $(2); $$5 += $(3); pin = "" }
pin_layer = if ($$1 == "-") { pin = $$2 } else if (pin == "$(1)" && $$2 == "LAYER") { $$3 = "$(2)"; pin = "" }
pins_swapped = if ($$1 == "-" && $$2 == "$(1)") { $$2 = "$(2)"; $$5 = "$(2)" } else if ($$1 == "-" && $$2 == "$(2)") { $$2 = "$(1)"; $$5 = "$(1)" }

compare-pins-selftest:
	rm -rf $(PINS_TEST_DIR)
	mkdir -p $(PINS_TEST_DIR)
	$(call PINS_CASE,west_track,west pin adc0_data[5] moved,$(call pin_moved,adc0_data[5],0,48))
	$(call PINS_CASE,east_track,east pin eq3_valid moved,$(call pin_moved,eq3_valid,0,-48))
	$(call PINS_CASE,south_track,south pin scan_in[0] moved,$(call pin_moved,scan_in[0],48,0))
	$(call PINS_CASE,south_layer,south pin scan_out[5] moved or changed,$(call pin_layer,scan_out[5],M4))
	$(call PINS_CASE,north_track,north pin s_axi_rdata[7] moved in x,$(call pin_moved,s_axi_rdata[7],48,0))
	$(call PINS_CASE,north_order,north pins are out of order,$(call pins_swapped,core_clk,axi_clk))
	$(call PINS_CASE,keepout,keep-out blockage PLACEMENT,if ($$2 == "PLACEMENT") { $$10 += 270 })
	rm -f $(PINS_TEST_DIR)/case.def
	@echo "COMPARE PINS SELFTEST PASS: 7 damaged copies of revision B fail"

# HAND-OFF VIEWS
# For each level: the GDS (the top's has the lanes merged in), the final
# netlist, the LEF abstract, Liberty at each corner, SPEF at each corner, the
# constraints of each mode and the level's sign-off report. The lane's LEF and
# Liberty are copies of the very files that the top was built and signed off
# with. Every step reads the finished layouts and never rebuilds them.
VIEWS_DIR = $(BUILD)/views
VIEWS_THREADS = 4
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift

# The kit's extraction rules have a single RC corner, so the SPEF of every
# corner is a copy of one extraction. The constraints of each mode are read as
# sign-off reads them, with the port drivers.
# folder, cell, flow command, work folder, results folder, constraints
define LEVEL_VIEWS
cp -p $(4)/final.v $(1)/$(2).v
$(3) -o $(5)/1_2_yosys.v -o $(5)/1_2_yosys.sdc run NUM_CORES=$(VIEWS_THREADS) RUN_SCRIPT=$(FLOW_DIR)/common/write_spef.tcl \
  RUN_LOG_NAME_STEM=views_spef VIEWS_SPEF=$(1)/$(2).spef > $(1)/logs/spef.log 2>&1 || { tail -20 $(1)/logs/spef.log; exit 1; }
for corner in $(VIEW_CORNERS); do cp $(1)/$(2).spef $(1)/$(2)_$$corner.spef || exit 1; done
rm $(1)/$(2).spef
for mode in $(VIEW_MODES); do \
  $(3) -o $(5)/1_2_yosys.v -o $(5)/1_2_yosys.sdc run NUM_CORES=$(VIEWS_THREADS) RUN_SCRIPT=$(FLOW_DIR)/common/write_sdc.tcl \
    RUN_LOG_NAME_STEM=views_sdc_$$mode SIGNOFF_MODE=$$mode SOURCE_SDC=$(6) VIEWS_SPEF=$(1)/$(2)_slow.spef \
    VIEWS_SDC=$(1)/$(2)_$$mode.sdc > $(1)/logs/sdc_$$mode.log 2>&1 || { tail -20 $(1)/logs/sdc_$$mode.log; exit 1; }; \
done
endef

# folder, level name
define VIEW_REPORT
test -f $(BUILD)/signoff/$(2)/report.json || { echo "VIEWS FAIL: $(BUILD)/signoff/$(2)/report.json is missing"; exit 1; }
hash=$$(sha256sum $(1)/*.gds | cut -d' ' -f1); grep -q "\"$$hash\"" $(BUILD)/signoff/$(2)/report.json \
  || { echo "VIEWS FAIL: $(BUILD)/signoff/$(2)/report.json was made on another GDS"; exit 1; }
cp -p $(BUILD)/signoff/$(2)/report.json $(1)/signoff_report.json
echo "VIEWS $(2): $$(ls $(1) | grep -vc logs) files in $(1), sign-off verdict $$(grep -o '"verdict": *"[A-Z]*"' $(1)/signoff_report.json | head -1 | tr -dc A-Z)"
endef

.PHONY: views views-asrc_lane views-asrc views-asrc_b views-asrc_eco views-asrc_b_eco
views: views-asrc_lane views-asrc_eco views-asrc_b

views-asrc_lane:
	rm -rf $(VIEWS_DIR)/asrc_lane
	mkdir -p $(VIEWS_DIR)/asrc_lane/logs
	for view in $(LANE_LEF) $(LANE_SLOW_LIB) $(LANE_TYPICAL_LIB) $(LANE_FAST_LIB); do \
	  test ! $(LANE_WORK)/final.def -nt $$view || { echo "VIEWS FAIL: $$view is older than the lane's layout"; exit 1; }; \
	done
	cp -p $(LANE_WORK)/final.gds $(VIEWS_DIR)/asrc_lane/asrc_lane.gds
	cp -p $(LANE_LEF) $(LANE_SLOW_LIB) $(LANE_TYPICAL_LIB) $(LANE_FAST_LIB) $(VIEWS_DIR)/asrc_lane/
	$(call LEVEL_VIEWS,$(VIEWS_DIR)/asrc_lane,asrc_lane,$(LANE_FLOW),$(LANE_WORK),$(LANE_RESULTS),$(LANE_SDC))
	$(call VIEW_REPORT,$(VIEWS_DIR)/asrc_lane,asrc_lane)

# The top's LEF and Liberty are written as the lane's are (flow/common/abstract.tcl),
# one corner a session, with the lane's views of the same corner.
# level, flow command, work folder, results folder
define TOP_VIEW_RULES
views-$(1):
	rm -rf $(VIEWS_DIR)/$(1)
	mkdir -p $(VIEWS_DIR)/$(1)/logs
	for view in $(LANE_LEF) $(LANE_SLOW_LIB) $(LANE_FAST_LIB); do \
	  test ! $$$$view -nt $(3)/final.def || { echo "VIEWS FAIL: $$$$view is newer than the layout of $(1)"; exit 1; }; \
	done
	test ! $(LANE_WORK)/final.gds -nt $(3)/final.gds || { echo "VIEWS FAIL: the lane's GDS is newer than the GDS of $(1)"; exit 1; }
	cp -p $(3)/final.gds $(VIEWS_DIR)/$(1)/asrc.gds
	for corner in $(VIEW_CORNERS); do \
	  $(2) -o $(4)/1_2_yosys.v -o $(4)/1_2_yosys.sdc run NUM_CORES=$(VIEWS_THREADS) CORNERS=$$$$corner SDC_VIEWS=1 \
	    TYPICAL_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $(LANE_TYPICAL_LIB)' RUN_SCRIPT=$(FLOW_DIR)/common/abstract.tcl \
	    RUN_LOG_NAME_STEM=views_abstract_$$$$corner ABSTRACT_STAGE=6_final ABSTRACT_DIR=$(VIEWS_DIR)/$(1) \
	    > $(VIEWS_DIR)/$(1)/logs/abstract_$$$$corner.log 2>&1 || { tail -20 $(VIEWS_DIR)/$(1)/logs/abstract_$$$$corner.log; exit 1; }; \
	done
	python3 $(FLOW_DIR)/common/abstract_pins.py $(VIEWS_DIR)/$(1)/asrc.lef $(ABSTRACT_EDGE) > $(VIEWS_DIR)/$(1)/logs/abstract_pins.log
	python3 $(FLOW_DIR)/common/abstract_cuts.py $(VIEWS_DIR)/$(1)/asrc.lef $(3)/final.def $(TECH_LEF) $(ABSTRACT_EDGE) \
	  > $(VIEWS_DIR)/$(1)/logs/abstract_cuts.log
	$$(call LEVEL_VIEWS,$(VIEWS_DIR)/$(1),asrc,$(2),$(3),$(4),$(TOP_SDC))
	$$(call VIEW_REPORT,$(VIEWS_DIR)/$(1),$(1))
endef

$(eval $(call TOP_VIEW_RULES,asrc,$(TOP_FLOW),$(TOP_WORK),$(TOP_RESULTS)))
$(eval $(call TOP_VIEW_RULES,asrc_b,$(TOP_B_FLOW),$(TOP_B_WORK),$(TOP_B_RESULTS)))
