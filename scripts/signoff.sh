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
# runs/signoff.csv.
signoff_level() {
  signoff run "signoff/$1.toml" -j "$2" ${SIGNOFF_FLAGS:-}
  tail -n 1 "$logs/$1.log" | grep -q "^SIGNOFF PASS"
}

# RELEASE BARS
# The sign-off command records nothing in a release run, so the release bars
# follow each configuration's recorded run in a run of their own, in
# build/release/NAME (scripts/release_level.sh). With SIGNOFF_RELEASE=1 each
# starts as soon as its configuration's recorded run has ended; without it,
# `make release` runs all four afterwards.
source scripts/release_level.sh

# A configuration's sign-off, then its release bars where asked, in the
# background. Each step leaves its exit status in $logs/NAME.status, which
# the count at the end reads.
level() {
  step "$1" signoff_level "$1" "$2"
  echo $? > "$logs/$1.status"
  if [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
    step "release-$1" release_level "$1" "$3"
    echo $? > "$logs/release-$1.status"
  fi
}

wait_status() {
  until [ -f "$logs/$1.status" ]; do sleep 30; done
}

# The steps that ran in the background left their exit status in a file.
count_background() {
  for status in "$logs"/*.status; do
    [ -f "$status" ] && record "$(cat "$status")"
  done
}

stop() {
  echo "$passed passed, $failed failed"
  exit 1
}

# BUILD AND SIGN-OFF COMMAND
# The lane is built with its views first, its detailed router alone at 15
# threads. Its sign-off and the second revision's lane, which starts from
# the routed base lane and is then signed off, run beside the top's build
# (four jobs and two threads beside the flow's eight). They end before the
# top's detailed router starts, which also runs at 15 threads. The lane's
# sign-off must end before the top's, whose levels check reads the lane's
# whole run.
step lane-build make lane-views NUM_CORES=8 DRT_THREADS=15
built=$?
record $built
[ "$built" -eq 0 ] || stop

level mxu_lane 4 3 &
lane_level=$!
(
  step eco-lane-build make lane-eco NUM_CORES=2
  built=$?
  echo $built > "$logs/eco-lane-build.status"
  [ "$built" -eq 0 ] && level mxu_lane-eco 4 3
) &
eco_lane=$!

step top-build make top-route NUM_CORES=8 DRT_THREADS=15
built=$?
record $built
wait $lane_level
wait $eco_lane
names="mxu_lane"
eco_lane_built=$(cat "$logs/eco-lane-build.status")
[ "$eco_lane_built" -eq 0 ] && names="$names mxu_lane-eco"
[ "$built" -eq 0 ] || { count_background; stop; }

# The top's sign-off and the merge of the second revision's top run side by
# side; the own checks read only the built levels and follow them.
level mxu_top 6 5 &
top_level=$!
names="$names mxu_top"
eco_built=1
if [ "$eco_lane_built" -eq 0 ]; then
  step eco-build make top-eco NUM_CORES=2
  eco_built=$?
  echo $eco_built > "$logs/eco-build.status"
fi

# OWN CHECKS
for check in $OWN_CHECKS; do
  step "$check" make "$check"
  record $?
done

# SECOND REVISION
# The base top merged again around the second revision's lane. Its sign-off
# follows the base top's, since both write runs/signoff.csv, and its levels
# check reads the second revision's lane run.
wait_status mxu_top
if [ "$eco_built" -eq 0 ]; then
  names="$names mxu_top-eco"
  level mxu_top-eco 8 8 &
  eco_level=$!
  for check in $OWN_CHECKS; do
    step "$check-eco" make "$check" REV=eco
    record $?
  done
  wait $eco_level
fi
wait $top_level

count_background
for name in $names; do
  grep -h "^SIGNOFF" "$logs/$name.log" | sed "s/^/$name: /"
  if [ -f "build/release/$name.log" ]; then
    grep -h "^SIGNOFF" "build/release/$name.log" | sed "s/^/$name release: /"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
