#!/bin/bash
# Runs every check of a landing in order and ends with a count of the passed
# and failed steps. A step that cannot run counts as failed.
set -u
cd "$(dirname "$0")/.."

JOBS=${JOBS:-8}
PLATFORM=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
LOG=build/check
mkdir -p "$LOG"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" > "$LOG/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($((SECONDS - start)) s)"
  fi
  tail -n 15 "$LOG/$name.log"
}

# FUNCTION
# The top's function is release 1.2's: the frozen sources with eco/'s patches.
step release-sources make eco-source
step top-function signoff run signoff/asrc_eco.toml --only lock,design,bench,coverage,mutants -j "$JOBS" --out build/signoff/ci/asrc_eco
step lane-function signoff run signoff/asrc_lane.toml --only lock,design,bench,coverage -j "$JOBS" --out build/signoff/ci/asrc_lane
step reset-check make reset-check-eco
step bank-lock-lost make bank-lock-lost
step tracker-saturation make tracker-saturation
step slip-saturation make slip-saturation
step slot-booth make slot-booth
step axi-backpressure make axi-backpressure
step bank-cm-ctrl make bank-cm-ctrl
step lane-settings make lane-settings
step loop-ratio make loop-ratio
step reset-sync make reset-sync

# LANE LAYOUT
step lane-layout make lane-gds
step lane-floorplan make lane-check
step lane-routed python3 scripts/check_flow.py asrc_lane build/asrc_lane/final.def build/asrc_lane/reports/asap7/asrc_lane/base signoff/pending \
  "$PLATFORM/lef/asap7_tech_1x_201209.lef" "$PLATFORM/lef/fakeregfile_64x64.lef"
step lane-slvt make lane-final-check
step lane-scan make lane-scan
step lane-spares make lane-spares
step lane-equivalence make lane-equiv
step lane-early signoff run signoff/asrc_lane.toml --early build/asrc_lane/3_place.def -j "$JOBS" --out build/signoff/ci/asrc_lane.early

# REVISION A
# Release 1.1's layout from the frozen files, and release 1.2's metal-only
# change on it
step lane-views make lane-abstract
step top-layout make top-gds
step top-floorplan make top-check
step top-routed python3 scripts/check_flow.py asrc build/asrc/final.def build/asrc/reports/asap7/asrc/base signoff/pending \
  "$PLATFORM/lef/asap7_tech_1x_201209.lef" "$PLATFORM/lef/fakeregfile_64x64.lef" build/asrc_lane/asrc_lane.lef
step top-scan make top-scan
step top-spares make top-spares
step top-keepout make top-final-check
step top-equivalence make top-equiv
step top-early signoff run signoff/asrc.toml --early build/asrc/3_place.def -j "$JOBS" --out build/signoff/ci/asrc.early
step top-eco-layout make top-eco-gds
step top-eco-routed python3 scripts/check_flow.py asrc-eco build/asrc_eco/final.def build/asrc/reports/asap7/asrc/eco signoff/pending \
  "$PLATFORM/lef/asap7_tech_1x_201209.lef" "$PLATFORM/lef/fakeregfile_64x64.lef" build/asrc_lane/asrc_lane.lef
step top-eco-masks make top-eco-masks
step top-eco-timing make top-eco-timing
step top-eco-scan make top-eco-scan
step top-eco-spares make top-eco-spares
step top-eco-keepout make top-eco-final-check
step top-eco-equivalence make top-eco-equiv

# REVISION B
# Release 1.2's layout from the patched RTL, with the ADC trees built to
# revision A's arrival
step top-b-layout make top-b-gds
step top-b-floorplan make top-b-check
step top-b-routed python3 scripts/check_flow.py asrc-b build/asrc_b/final.def build/asrc_b/reports/asap7/asrc/base signoff/pending \
  "$PLATFORM/lef/asap7_tech_1x_201209.lef" "$PLATFORM/lef/fakeregfile_64x64.lef" build/asrc_lane/asrc_lane.lef
step top-b-scan make top-b-scan
step top-b-spares make top-b-spares
step top-b-keepout make top-b-final-check
step top-b-equivalence make top-b-equiv
step top-b-early signoff run signoff/asrc_b.toml --early build/asrc_b/3_place.def -j "$JOBS" --out build/signoff/ci/asrc_b.early
step top-b-pins make compare-pins-eco
step pins-selftest make compare-pins-selftest
step clock-figures-a make clock-figures-eco
step clock-figures-b make clock-figures-b
step adc-clocks make compare-clocks

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
