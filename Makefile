ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include eco/eco.mk

.PHONY: all check model bench early floorplan-check pictures signoff clean

all: lane-gds lane-abstract top-eco-gds top-b-gds

# CI
# The test command: the bench on both levels, the layout of both levels as far
# as the flow goes, the early constraint check on each placed level, and the
# floorplan and cell checks.
check:
	bash scripts/check.sh

# MODEL
# Regenerates the coefficient table and runs the loop studies.
model:
	python3 model/run_all.py

# FUNCTION
bench: eco-source
	$(SIGNOFF) run signoff/asrc_eco.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/bench

# EARLY CONSTRAINT CHECKS
early: lane-place top-place
	$(SIGNOFF) run signoff/asrc_lane.toml --early $(LANE_WORK)/3_place.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/asrc_lane.early
	$(SIGNOFF) run signoff/asrc.toml --early $(TOP_WORK)/3_place.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/asrc.early

# SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off of each, the project's
# own checks of what sign-off does not measure, and the hand-off views. Every
# step runs even when an earlier one fails, and the target fails at the end.
# SIGNOFF_FLAGS = --release applies the release bars. Release 1.2's top of
# revision A is release 1.1's with the metal-only change of eco/, and its top
# of revision B is laid out from release 1.2's RTL.
SIGNOFF_FLAGS ?=
SIGNOFF_LEVELS = asrc_lane asrc_eco asrc_b
OWN_CHECKS = lane-check top-check top-b-check lane-final-check top-eco-final-check top-b-final-check \
  lane-scan top-eco-scan top-b-scan lane-spares top-eco-spares top-b-spares \
  reset-check-eco slip-saturation tracker-saturation slot-booth bank-lock-lost \
  axi-backpressure bank-cm-ctrl lane-settings loop-ratio reset-sync \
  flat-timing-eco flat-timing-b clock-figures-eco clock-figures-b compare-clocks compare-pins-eco top-eco-masks

signoff: lane-gds lane-abstract top-eco-gds top-b-gds
	status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	$(MAKE) views || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/asrc_lane $(BUILD)/asrc $(BUILD)/asrc_b $(BUILD)/asrc_eco $(BUILD)/asrc_b_eco $(BUILD)/eco $(BUILD)/signoff \
	  $(BUILD)/views $(BUILD)/compare_pins
