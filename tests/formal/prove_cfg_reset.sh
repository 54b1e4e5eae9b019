#!/usr/bin/env bash
# Register reset proof
set -uo pipefail

# Usage: prove_cfg_reset.sh RTL_DIR MACRO_MODEL WORK_DIR
# Exits 0 on a full proof, 1 on a counterexample and 2 on anything else.
rtl=$1
macro=$2
work=$3
here=$(cd "$(dirname "$0")" && pwd)
start=$(date +%s)
units="clock_gate sync_2ff clock_reset reg_port buller_ioc ring_stop req_ingress txn_tracker snoop_responder
  read_return ram_2clk_64x64"

# Check the tools and the inputs
for tool in sby yosys yosys-smtbmc yices-smt2; do
  command -v "$tool" > /dev/null || { echo "prove: missing tool $tool"; exit 2; }
done
for unit in $units; do
  test -f "$rtl/$unit.sv" || { echo "prove: missing $rtl/$unit.sv"; exit 2; }
done
test -f "$macro" || { echo "prove: missing $macro"; exit 2; }

# Stage the harness beside the RTL under test
rm -rf "$work"
mkdir -p "$work"
cp "$here/cfg_reset.sby" "$here/cfg_reset_check.sv" "$work/"
for unit in $units; do
  cp "$rtl/$unit.sv" "$work/"
done
cp "$macro" "$work/fakeregfile_64x64.sv"
echo "prove: register reset and acknowledge of $rtl, $(grep -h -o -m 1 'BLOCK_ID = [^;]*' "$rtl/reg_port.sv")"

# Run the proof by induction
echo "prove: running sby, log $work/sby.log"
(cd "$work" && sby -f cfg_reset.sby > sby.log 2>&1)
code=$?
status=$(cut -d ' ' -f 1 "$work/cfg_reset/status" 2>/dev/null || echo MISSING)
seconds=$(( $(date +%s) - start ))

# Name each property that failed in the base case, with its trace
failures=$(awk -v work="$work" '
  /counterexample trace \[/ { trace = ($0 ~ /\[basecase\]/) ? $NF : "" }
  /failed assertion/ && trace != "" {
    for (i = 1; i <= NF; i++) if ($i == "assertion") name = $(i + 1)
    step = $NF
    sub(/\./, ": ", name)
    print "prove: Assert failed in " name " at step " step ", trace " work "/" trace
  }' "$work/sby.log")
test -n "$failures" && echo "$failures"

# Only a full proof passes, and a failure counts only with its counterexample
if [ "$status" = PASS ] && [ $code -eq 0 ]; then
  echo "prove: PASS in $seconds s"
  exit 0
fi
if [ "$status" = FAIL ] && [ -n "$failures" ]; then
  echo "prove: FAIL with a counterexample in $seconds s"
  exit 1
fi
tail -5 "$work/sby.log"
echo "prove: no verdict ($status, sby exit $code) in $seconds s"
exit 2
