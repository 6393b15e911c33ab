# Sourced by release.sh and signoff.sh: the release bars of one
# configuration, in build/release/NAME, with the run's output kept in
# build/release/NAME.log. The sign-off command records nothing in a release
# run ("CI and releases compare figures with the record"), so it follows the
# recorded run of the same configuration.
release_level() {
  mkdir -p build/release
  signoff run "signoff/$1.toml" -j "$2" --release --out "build/release/$1" > "build/release/$1.log" 2>&1
  cat "build/release/$1.log"
  tail -n 1 "build/release/$1.log" | grep -q "^SIGNOFF PASS"
}
