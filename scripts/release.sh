#!/usr/bin/env bash
# The release bars on the four configurations, once `make signoff
# SIGNOFF_FLAGS=--record` has built them, recorded their figures in
# runs/signoff.csv and that file has been committed. The sign-off command
# records no figures in a release run ("CI and releases compare figures with
# the record"), so the two are separate runs. Each release run writes to
# build/release/NAME, so that the recorded runs under build/signoff, whose
# lane runs the tops' levels checks read, stay as they are.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/release-logs
rm -rf "$logs"
mkdir -p "$logs"
passed=0
failed=0

source scripts/steps.sh
source scripts/release_level.sh

# The lanes side by side, then the tops.
for pair in "mxu_lane mxu_lane-eco" "mxu_top mxu_top-eco"; do
  set -- $pair
  step "$1" release_level "$1" 6 &
  first=$!
  step "$2" release_level "$2" 6
  record $?
  wait $first
  record $?
done

for name in mxu_lane mxu_top mxu_lane-eco mxu_top-eco; do
  grep -h "^SIGNOFF" "$logs/$name.log" | sed "s/^/$name: /"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
