#!/bin/bash
# Protocol model checks

set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../build/model}
threads=${MODEL_THREADS:-4}
limit=300

# Name, model, expected result ("pass" or the message of the counterexample)
# and the constants changed for the check. Names on the command line pick checks.
checks=(
  "collide|ring_protocol|pass|"
  "lines|ring_protocol|pass|LINES=2 AGENT_REQUESTS=false SECOND_IO_ENTRIES=1"
  "homes|ring_protocol|pass|STOPS=5 LINES=2 ENTRIES=1 AGENT_REQUESTS=false"
  "slots|ring_protocol|pass|BACKGROUND=true ENTRIES=1 AGENT_REQUESTS=false"
  "resets|ring_protocol|pass|RESETS=2 AGENT_REQUESTS=false COUNT_WAIT=false"
  "resets_loaded|ring_protocol|pass|RESETS=2 BACKGROUND=true BACKGROUND_DATA=false ENTRIES=1 AGENT_REQUESTS=false COUNT_WAIT=false"
  "drain|ring_protocol|pass|RESETS=1 AGENT_REQUESTS=false COUNT_WAIT=false CHECK_LIVENESS=true"
  "rfo_held|ring_protocol|pass|AGENT_OWNERSHIP=true RFO_HELD=true HOME=1 AGENT=2"
  "rfo_ownership|ring_protocol|one ordered write or RFO per line|AGENT_OWNERSHIP=true"
  "homes_sink|ring_protocol|a write record can never complete|STOPS=5 LINES=2 ENTRIES=1 AGENT_REQUESTS=false SINK_UNCLAIMED=true"
  "no_reservation|ring_protocol|a waiting flit gets a slot within the bound|BACKGROUND=true ENTRIES=1 AGENT_REQUESTS=false RESERVATION=false"
  "short_quiet|ring_protocol|a flit of an earlier generation was taken|RESETS=2 AGENT_REQUESTS=false COUNT_WAIT=false QUIET_CYCLES=3"
  "tracker|tracker_pipeline|pass|SNOOPS=false"
  "snoops|tracker_pipeline|pass|OTHER_TRAFFIC=false"
  "unmasked_free|tracker_pipeline|a blocked entry waits on a live older entry of its line|SNOOPS=false MASK_FREED=false"
)

# Check the tools first
for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found (rumur comes from the Debian package rumur)" >&2
    exit 2
  fi
done
mkdir -p "$out" || exit 2

# Pick the checks
selected=()
for entry in "${checks[@]}"; do
  name=${entry%%|*}
  if [ $# -eq 0 ]; then
    selected+=("$entry")
  else
    for wanted in "$@"; do
      if [ "$wanted" = "$name" ]; then
        selected+=("$entry")
      fi
    done
  fi
done
if [ ${#selected[@]} -eq 0 ]; then
  echo "model: no check named $*" >&2
  exit 2
fi

failures=0
summary=()

for entry in "${selected[@]}"; do
  IFS='|' read -r name model expect constants <<< "$entry"
  source_file=$here/$model.m
  work=$out/$name
  log=$out/$name.log
  echo "model: $name ($model.m ${constants:-as written})"

  # Set the constants of this check
  if [ ! -f "$source_file" ]; then
    echo "model: $source_file is missing" >&2
    exit 2
  fi
  cp "$source_file" "$work.m"
  for setting in $constants; do
    key=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $key: " "$work.m"; then
      echo "model: $model.m has no constant $key" >&2
      exit 2
    fi
    sed -i "s/^  $key: .*;/  $key: $value;/" "$work.m"
  done

  # Generate, compile and run the verifier
  if ! rumur --deadlock-detection off --threads "$threads" --pack-state off \
       --output "$work.c" "$work.m" > "$out/$name.rumur.log" 2>&1; then
    cat "$out/$name.rumur.log" >&2
    exit 2
  fi
  if ! gcc -O2 -mcx16 -o "$work" "$work.c" -lpthread > "$out/$name.gcc.log" 2>&1; then
    cat "$out/$name.gcc.log" >&2
    exit 2
  fi
  start=$(date +%s)
  timeout "$limit" "$work" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))

  # Judge the run
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$log" | tail -1 | tr -d ' \t' | sed 's/states//')
  if [ "$status" -eq 124 ]; then
    verdict="FAIL (past $limit s)"
  elif [ -z "$states" ]; then
    verdict="FAIL (no result in $log)"
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
      verdict=pass
    else
      verdict="FAIL ($(grep -A2 'error trace for' "$log" | sed -n 3p | sed 's/^[[:space:]]*//'))"
    fi
  else
    if [ "$status" -ne 0 ] && grep -A2 'error trace for' "$log" | grep -qF "$expect"; then
      verdict="counterexample found"
    else
      verdict="FAIL (expected: $expect)"
    fi
  fi
  case $verdict in
    FAIL*) failures=$((failures + 1)) ;;
  esac
  echo "model: $name: $verdict, ${states:-?} states, $seconds s"
  summary+=("$(printf '%-16s %-18s %12s %6s  %s' "$name" "$model" "${states:-?}" "$seconds" "$verdict")")
done

# Report
echo
printf '%-16s %-18s %12s %6s  %s\n' check model states s result
for line in "${summary[@]}"; do
  echo "$line"
done
echo
echo "$(( ${#selected[@]} - failures )) passed, $failures failed"
[ "$failures" -eq 0 ]
