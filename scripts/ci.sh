#!/usr/bin/env bash
# Steps run side by side where they share nothing; each step's log is in build/ci.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
passed=0
failed=0

source scripts/steps.sh

# FUNCTION CHECKS, BOTH LEVELS
step signoff_mxu_lane signoff run signoff/mxu_lane.toml -j 4 --only lock,design,bench,coverage,mutants \
  --out build/signoff-ci/mxu_lane &
lane_function=$!
step signoff_mxu_top signoff run signoff/mxu_top.toml -j 4 --only lock,design,bench,coverage,mutants \
  --out build/signoff-ci/mxu_top &
top_function=$!

# LANE THROUGH GLOBAL PLACEMENT
step lane_place make ci-lane NUM_CORES=6
record $?
step early_mxu_lane signoff run signoff/mxu_lane.toml -j 4 --early build/mxu_lane-base/results/3_3_place_gp.odb \
  --out build/signoff-ci/mxu_lane.early
record $?

# TOP SYNTHESIS AGAINST THE PLACED LANE'S VIEWS
step top_synth make top-synth NUM_CORES=6 LANE_STAGE=3_3_place_gp
record $?
step early_mxu_top signoff run signoff/mxu_top.toml -j 4 --early build/mxu_top-base/results/1_2_yosys.v \
  --out build/signoff-ci/mxu_top.early
record $?

# FUNCTION CHECKS OF THE SECOND REVISION
step eco_sources make eco-src
record $?
step signoff_mxu_lane-eco signoff run signoff/mxu_lane-eco.toml -j 3 --only lock,design,bench,coverage,mutants \
  --out build/signoff-ci/mxu_lane-eco &
lane_eco_function=$!
step signoff_mxu_top-eco signoff run signoff/mxu_top-eco.toml -j 3 --only lock,design,bench,coverage,mutants \
  --out build/signoff-ci/mxu_top-eco &
top_eco_function=$!

# LANE CLOCK GATES
# The sign-off bench sees only the ports, so the watch compares each gated
# lane with a free-running copy, on both revisions, and must fail on each
# broken enable.
step lane_clock make check-lane-clock
record $?
step lane_clock_bad make check-lane-clock-bad
record $?

# RING RESET PROOFS
step ring_reset make check-ring-reset
record $?
step ring_reset_bad make check-ring-reset-bad
record $?

wait $lane_function
record $?
wait $top_function
record $?
wait $lane_eco_function
record $?
wait $top_eco_function
record $?

for name in signoff_mxu_lane signoff_mxu_top signoff_mxu_lane-eco signoff_mxu_top-eco early_mxu_lane early_mxu_top; do
  grep -h "^SIGNOFF" "$logs/$name.log" | sed "s/^/$name: /"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
