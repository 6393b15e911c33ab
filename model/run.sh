#!/bin/sh
set -eu

out=${1:?output folder}
shift
here=$(cd "$(dirname "$0")" && pwd)
threads=${MODEL_THREADS:-2}
mkdir -p "$out"
if ! command -v rumur > /dev/null; then
  echo "MODEL FAIL: rumur is not installed (apt package rumur)"
  exit 1
fi

# RUNS
# name, model, constant overrides, expected outcome. A run that names a
# broken rule must fail with the given message, which shows that the check
# catches it.
runs='
load_return        load_return  -                               pass
load_repeat        load_return  CACHE_REPEATS=true,MAX_LOST=1   pass
load_tags_freed    load_return  TAGS_IN_ORDER=false             a tag is allocated to one load at a time
load_hazard_wait   load_return  WAIT_IN_BUFFER=false            liveness property "every micro-op completes" violated
load_any_misalign  load_return  OLDEST_MISALIGNED=false         the hold register
load_drain_port    load_return  DRAIN_HOLDS_PORT=false          the cache is held while the port register waits
load_late_ready    load_return  READY_LIMIT=2                   the lane has room for every line sent to it
load_three_lost    load_return  MAX_LOST=3                      the lane has room for every line sent to it
load_late_class    load_return  CLASSIFY_AT_ARRIVAL=false       a stray line is never taken by a load dispatched after it
load_class_lost    load_return  KEEP_CLASS=false                the line of a load in flight is never dropped
load_repeat_taken  load_return  CACHE_REPEATS=true,MAX_LOST=1,TAKEN_BITS=false  a repeated tag never replaces the first line of its tag
load_landing_write load_return  PORT_WAITS_LANDING=false        a line is written into the buffer only when it cannot go straight on
load_landing_ready load_return  LANDING_HOLDS_PORT=false        the cache is held while the port register waits
load_landing_drop  load_return  DROP_IN_LANDING=false           a stray line is dropped and flagged
load_first_flag    load_return  WRITE_FLAG_AT_ALLOCATION=false  a line is written into the buffer only when it cannot go straight on
seq_stream         sequencer    -                               pass
seq_base           sequencer    ECO=false                       pass
seq_three          sequencer    SLOTS=3,PROGRAM=3,STEPS=1,COMMAND_SLOTS=2,B_QUEUE=4,B_SEQS=1,STORES=false,CONFLICTS=false,SKID_CASES=true  pass
seq_b_behind       sequencer    B_BEFORE_A=false                liveness property "every micro-op completes" violated
seq_no_reorder     sequencer    REORDER=false                   a step pops the B element group of its own step
'

rm -f "$out/unexpected"
echo "$runs" | while read -r name model overrides expected; do
  [ -n "$name" ] || continue
  if [ $# -gt 0 ]; then
    case " $* " in *" $name "*) ;; *) continue ;; esac
  fi

  # MODEL COPY WITH OVERRIDES
  source="$out/$name.m"
  cp "$here/$model.m" "$source"
  if [ "$overrides" != "-" ]; then
    for pair in $(echo "$overrides" | tr ',' ' '); do
      key=${pair%%=*}
      value=${pair#*=}
      if ! grep -q "^  $key *:" "$source"; then
        echo "$name: no constant $key" >> "$out/unexpected"
      fi
      sed -i "s/^\(  $key *: *\)[^;]*;/\1$value;/" "$source"
    done
  fi

  # GENERATE, COMPILE, CHECK
  rumur --quiet --threads "$threads" --deadlock-detection stuck \
    --output "$out/$name.c" "$source"
  gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
  start=$(date +%s)
  if "$out/$name" > "$out/$name.log" 2>&1; then status=pass; else status=fail; fi
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^\t*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1/p' "$out/$name.log")

  if [ "$expected" = pass ]; then
    [ "$status" = pass ] && verdict=ok || verdict=UNEXPECTED
  else
    if [ "$status" = fail ] && grep -qF "$expected" "$out/$name.log"; then
      verdict=ok
    else
      verdict=UNEXPECTED
    fi
  fi
  printf '%-18s %-5s %-10s %10s states %6s s  %s\n' \
    "$name" "$status" "$verdict" "${states:-?}" "$seconds" "$expected"
  [ "$verdict" = ok ] || echo "$name" >> "$out/unexpected"
done

if [ -s "$out/unexpected" ]; then
  echo "MODEL FAIL"
  cat "$out/unexpected"
  exit 1
fi
echo "MODEL PASS"
