ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

include tools/tools.mk
include flow/flow.mk

.PHONY: all check model bench early floorplan-check pictures signoff clean

all: lane-gds lane-abstract top-gds top-b-gds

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
bench:
	$(SIGNOFF) run signoff/asrc.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/bench

# EARLY CONSTRAINT CHECKS
early: lane-place top-place
	$(SIGNOFF) run signoff/asrc_lane.toml --early $(LANE_WORK)/3_place.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/asrc_lane.early
	$(SIGNOFF) run signoff/asrc.toml --early $(TOP_WORK)/3_place.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/asrc.early

# SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off of each, and the
# project's own checks of what sign-off does not measure.
signoff: lane-gds lane-abstract top-gds top-b-gds
	$(SIGNOFF) run signoff/asrc_lane.toml -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/asrc.toml -j $(SIGNOFF_JOBS)
	$(MAKE) lane-check top-check top-b-check lane-scan top-scan reset-check flat-timing

clean:
	rm -rf $(BUILD)/asrc_lane $(BUILD)/asrc $(BUILD)/asrc_b $(BUILD)/signoff
