#!/usr/bin/env bash
# Bench seed sweep
set -euo pipefail

# Usage: seeds.sh WORK_DIR FIRST_SEED LAST_SEED RTL_FILE...
work=$1
first=$2
last=$3
shift 3
: "${SIM_SCRIPT:?}" "${VERILATE_SCRIPT:?}" "${CELL_MODELS:?}" "${MACRO_MODELS:?}" "${ICG_MODEL:?}" \
  "${BENCH_FILES:?}" "${BENCH_PERIOD_NS:?}"
test_name=${SEED_TEST:-random}
jobs=${SEED_JOBS:-4}
simulators=${SEED_SIMULATORS:-four-state verilator}
here=$(cd "$(dirname "$0")" && pwd)
start=$(date +%s)

for file in "$@" "$ICG_MODEL" $MACRO_MODELS $BENCH_FILES "$VERILATE_SCRIPT"; do
  test -f "$file" || { echo "seeds: missing input $file"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"
echo "seeds: +test=$test_name seeds $first to $last in $simulators, $jobs at a time"

# Build the two-state bench once
if [[ " $simulators " == *" verilator "* ]]; then
  printf '%s\n' "$ICG_MODEL" $MACRO_MODELS "$@" $BENCH_FILES > "$work/verilator_files.f"
  THREADS=$jobs bash "$VERILATE_SCRIPT" buller_ioc_tb "$work/verilator_files.f" "$work/verilator/build"
fi

# Run one seed in one simulator, on one thread
run_one() {
  local simulator=$1 seed=$2 dir status=0
  dir=$work/$simulator/seed_$seed
  mkdir -p "$dir"
  case $simulator in
    four-state)
      THREADS=1 BENCH_PLUSARGS="+seed=$seed" bash "$here/run_bench.sh" "$dir" "$test_name" $RTL_LIST \
        > "$dir/run.out" 2>&1 || status=1 ;;
    verilator)
      timeout 1800 "$work/verilator/build/sim" "+test=$test_name" "+seed=$seed" "+period_ns=$BENCH_PERIOD_NS" \
        > "$dir/$test_name.log" 2>&1 || status=1
      [ "$(tail -n 20 "$dir/$test_name.log" | grep -E '^BENCH (PASS|FAIL)$' | tail -n 1)" = "BENCH PASS" ] || status=1
      grep -q '^BENCH FAIL$' "$dir/$test_name.log" && status=1 ;;
    *) echo "seeds: unknown simulator $simulator"; status=1 ;;
  esac
  echo "$status" > "$dir/status"
  echo "seeds: $simulator seed $seed $([ $status -eq 0 ] && echo PASS || echo FAIL)"
}
export -f run_one
RTL_LIST="$*"
export work here test_name RTL_LIST BENCH_PERIOD_NS

# Run every seed, whatever the others give
for seed in $(seq "$first" "$last"); do
  for simulator in $simulators; do
    printf '%s %s\n' "$simulator" "$seed"
  done
done | xargs -P "$jobs" -L 1 bash -c 'run_one "$0" "$1"' | tee "$work/progress.log"

# Write the table, which fails on any run that did not pass
status=0
python3 "$here/seeds_summary.py" "$work" "$test_name" "$first" "$last" $simulators > "$work/summary.txt" || status=1
cat "$work/summary.txt"
echo "seeds: $([ $status -eq 0 ] && echo PASS || echo FAIL) in $(( $(date +%s) - start )) s, table $work/summary.txt"
exit $status
