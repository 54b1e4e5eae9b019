#!/usr/bin/env bash
# HUB_STALLS proof
set -uo pipefail

# Usage: prove.sh REG_PORT WORK_DIR
# Exits 0 on a full proof, 1 on a counterexample and 2 on anything else.
reg_port=$1
work=$2
here=$(cd "$(dirname "$0")" && pwd)
start=$(date +%s)

# Check the tools and the inputs
for tool in sby yosys yosys-smtbmc yices-smt2; do
  command -v "$tool" > /dev/null || { echo "prove: missing tool $tool"; exit 2; }
done
test -f "$reg_port" || { echo "prove: missing $reg_port"; exit 2; }

# Stage the harness beside the register port under test
rm -rf "$work"
mkdir -p "$work"
cp "$here/hub_stalls.sby" "$here/hub_stalls_check.sv" "$work/"
cp "$reg_port" "$work/reg_port.sv"
echo "prove: HUB_STALLS counter and read path of $reg_port"

# Run the proof by induction
(cd "$work" && sby -f hub_stalls.sby > sby.log 2>&1)
code=$?
status=$(cut -d ' ' -f 1 "$work/hub_stalls/status" 2>/dev/null || echo MISSING)
grep -h -o 'Assert failed in .*' "$work"/hub_stalls/engine_*/logfile_basecase.txt 2>/dev/null | sort -u | sed 's/^/prove: /'
seconds=$(( $(date +%s) - start ))

# Only a full proof passes, and a failure counts only with its counterexample
if [ "$status" = PASS ] && [ $code -eq 0 ]; then
  echo "prove: PASS in $seconds s, log $work/sby.log"
  exit 0
fi
if [ "$status" = FAIL ] && ls "$work"/hub_stalls/engine_*/trace.vcd > /dev/null 2>&1; then
  echo "prove: FAIL with a counterexample in $seconds s, trace $(ls "$work"/hub_stalls/engine_*/trace.vcd | head -1)"
  exit 1
fi
tail -5 "$work/sby.log"
echo "prove: no verdict ($status, sby exit $code) in $seconds s, log $work/sby.log"
exit 2
