# Sourced by ci.sh and signoff.sh. A step passes on exit status 0, and its
# log is "$logs/NAME.log".
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)"
    return 0
  fi
  echo "FAIL $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
  tail -n 15 "$logs/$name.log"
  return 1
}

record() {
  if [ "$1" -eq 0 ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}
