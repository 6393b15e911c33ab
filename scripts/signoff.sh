#!/usr/bin/env bash
# Outside CI: a clean build takes hours. Each step's log is in build/signoff-logs.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/signoff-logs
rm -rf "$logs"
mkdir -p "$logs"
passed=0
failed=0

source scripts/steps.sh

# Only SIGNOFF PASS counts. OPEN, with every miss on the pending list, is
# still a miss here. Each run keeps its default folder under build/signoff,
# where the top's levels check finds the lane's. SIGNOFF_FLAGS goes to every
# run: the release build gives "--record", so that its figures go to
# runs/signoff.csv. The release bars follow in runs of their own (make
# release), since the sign-off command records nothing in a release run.
signoff_level() {
  signoff run "signoff/$1.toml" -j "$2" ${SIGNOFF_FLAGS:-}
  tail -n 1 "$logs/$1.log" | grep -q "^SIGNOFF PASS"
}

stop() {
  echo "$passed passed, $failed failed"
  exit 1
}

# BUILD AND SIGN-OFF COMMAND
# The lane is built with its views first. Its sign-off and the second
# revision's lane, which starts from the routed base lane, then run beside
# the top's build (four jobs and two threads beside the flow's eight). The
# lane's sign-off must end before the top's, whose levels check reads the
# lane's whole run.
step lane-build make lane-views NUM_CORES=8
built=$?
record $built
[ "$built" -eq 0 ] || stop

step mxu_lane signoff_level mxu_lane 4 &
lane_signoff=$!
step eco-lane-build make lane-eco NUM_CORES=2 &
eco_lane=$!

step top-build make top-route NUM_CORES=8
built=$?
record $built
wait $lane_signoff
record $?
wait $eco_lane
eco_lane_built=$?
record $eco_lane_built
[ "$built" -eq 0 ] || stop

# The top's sign-off, the second revision's lane sign-off and the merge of
# the second revision's top run side by side; the own checks read only the
# built levels and follow them.
step mxu_top signoff_level mxu_top 6 &
top_signoff=$!
names="mxu_lane mxu_top"
eco_built=1
if [ "$eco_lane_built" -eq 0 ]; then
  step mxu_lane-eco signoff_level mxu_lane-eco 4 &
  eco_lane_signoff=$!
  step eco-build make top-eco NUM_CORES=2
  eco_built=$?
  record $eco_built
fi

# OWN CHECKS
for check in $OWN_CHECKS; do
  step "$check" make "$check"
  record $?
done
wait $top_signoff
record $?

# SECOND REVISION
# The write arbiter's ECO on the routed base lane, and the base top merged
# again around the new lane. The top's levels check reads the second
# revision's lane run, so the two runs follow each other.
if [ "$eco_lane_built" -eq 0 ]; then
  wait $eco_lane_signoff
  record $?
  names="$names mxu_lane-eco"
fi
if [ "$eco_built" -eq 0 ]; then
  names="$names mxu_top-eco"
  step mxu_top-eco signoff_level mxu_top-eco 8 &
  eco_signoff=$!
  for check in $OWN_CHECKS; do
    step "$check-eco" make "$check" REV=eco
    record $?
  done
  wait $eco_signoff
  record $?
fi

for name in $names; do
  grep -h "^SIGNOFF" "$logs/$name.log" | sed "s/^/$name: /"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
