#!/usr/bin/env bash
# One run of the testbench in the four-state simulator
set -euo pipefail

# Usage: run_bench.sh WORK_DIR TEST RTL_FILE...
# BENCH_PLUSARGS adds plusargs to the run, such as +seed=3.
work=$1
test_name=$2
shift 2
: "${SIM_SCRIPT:?}" "${CELL_MODELS:?}" "${MACRO_MODELS:?}" "${BENCH_FILES:?}" "${BENCH_PERIOD_NS:?}"
start=$(date +%s)

for file in "$@" "$CELL_MODELS" $MACRO_MODELS $BENCH_FILES "$SIM_SCRIPT"; do
  test -f "$file" || { echo "bench: missing input $file"; exit 1; }
done
mkdir -p "$work"

# Run the design with the cell and macro models under the bench
log=$work/$test_name.log
echo "bench: +test=$test_name ${BENCH_PLUSARGS:-}${BENCH_PLUSARGS:+ }on the RTL in $(dirname "$1")"
printf '%s\n' "$CELL_MODELS" $MACRO_MODELS "$@" $BENCH_FILES > "$work/files.f"
status=0
rm -f "$log"
bash "$SIM_SCRIPT" rtl buller_ioc_tb "$work/files.f" "$log" "+test=$test_name" ${BENCH_PLUSARGS:-} "+period_ns=$BENCH_PERIOD_NS" \
  > "$work/simulate.out" 2>&1 || status=1
test -f "$log" || { tail -5 "$work/simulate.out"; touch "$log"; status=1; }

# The bench prints its verdict last, and its errors do not end the simulation
[ "$(tail -n 20 "$log" | grep -E '^BENCH (PASS|FAIL)$' | tail -n 1)" = "BENCH PASS" ] || status=1
grep -q '^BENCH FAIL$' "$log" && status=1

verdict=$([ $status -eq 0 ] && echo PASS || echo FAIL)
echo "bench: +test=$test_name ${BENCH_PLUSARGS:-}${BENCH_PLUSARGS:+ }$verdict in $(( $(date +%s) - start )) s, log $log"
exit $status
