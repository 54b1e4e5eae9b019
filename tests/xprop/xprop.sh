#!/usr/bin/env bash
# Unknown values on control outputs after reset
set -euo pipefail

# Usage: xprop.sh rtl|gates|gates:SEED WORK_DIR SOURCE...
kind=$1
work=$2
shift 2
: "${SIM_SCRIPT:?}" "${CELL_MODELS:?}" "${MACRO_MODELS:?}"
here=$(cd "$(dirname "$0")" && pwd)
start=$(date +%s)

for file in "$@" "$CELL_MODELS" $MACRO_MODELS "$SIM_SCRIPT"; do
  test -f "$file" || { echo "xprop: missing input $file"; exit 1; }
done
mkdir -p "$work"

# Simulate the design from power-up through a cold reset and some traffic
log=$work/xprop_${kind/:/_}.log
echo "xprop: $kind of $*"
printf '%s\n' "$CELL_MODELS" $MACRO_MODELS "$@" "$here/xprop_tb.sv" > "$work/files_${kind/:/_}.f"
status=0
bash "$SIM_SCRIPT" "$kind" xprop_tb "$work/files_${kind/:/_}.f" "$log" ${XPROP_ID:+"+id=$XPROP_ID"} || status=1
grep -q '^xprop: PASS' "$log" || status=1

verdict=$([ $status -eq 0 ] && echo PASS || echo FAIL)
echo "xprop: $kind $verdict in $(( $(date +%s) - start )) s, log $log"
exit $status
