#!/usr/bin/env bash
# Scan shift simulation of a netlist
set -euo pipefail

# Usage: scan_sim.sh NETLIST CHAIN_LIST CHAINS WORK_DIR
netlist=$1
chain_list=$2
chains=$3
work=$4
: "${SIM_SCRIPT:?}" "${CELL_MODELS:?}" "${MACRO_MODELS:?}"
here=$(cd "$(dirname "$0")" && pwd)
start=$(date +%s)

for file in "$netlist" "$chain_list" "$CELL_MODELS" $MACRO_MODELS "$SIM_SCRIPT"; do
  test -f "$file" || { echo "Scan shift: missing input $file"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"

# Read the chains from the netlist and the stitch step's list
echo "Scan shift: netlist $netlist"
status=0
python3 "$here/chains.py" --netlist "$netlist" --chains "$chain_list" --count "$chains" \
  --include "$work/chains.svh" || status=1
test -f "$work/chains.svh" || exit 1

# Shift every chain
printf '%s\n' "+incdir+$work" "$CELL_MODELS" $MACRO_MODELS "$netlist" "$here/scan_tb.sv" > "$work/files.f"
bash "$SIM_SCRIPT" gates scan_tb "$work/files.f" "$work/scan_sim.log" || status=1
grep -q '^Scan shift: PASS' "$work/scan_sim.log" || status=1

verdict=$([ $status -eq 0 ] && echo PASS || echo FAIL)
echo "Scan shift: $verdict in $(( $(date +%s) - start )) s, log $work/scan_sim.log"
exit $status
