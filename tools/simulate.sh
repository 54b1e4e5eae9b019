#!/usr/bin/env bash
# Four-state simulation of a testbench
set -euo pipefail

# Usage: simulate.sh rtl|gates|gates:SEED TOP FILE_LIST LOG [PLUSARG...]
kind=$1
top=$2
file_list=$3
log=$4
shift 4
SIM_EXE=${SIM_EXE:-poppy}
THREADS=${THREADS:-4}

command -v "$SIM_EXE" > /dev/null || { echo "Missing simulator $SIM_EXE"; exit 1; }
test -f "$file_list" || { echo "Missing file list $file_list"; exit 1; }
while read -r file; do
  case $file in
    -*|+*|'') ;;
    *) test -f "$file" || { echo "Missing source $file"; exit 1; } ;;
  esac
done < "$file_list"

# Turn the cells' specify blocks off in a netlist, which then runs with zero
# delay from X, or with its flip-flops drawn at random from SEED as at
# power-up; the RTL runs as written
options=(sim -f "$file_list" --top "$top" --seed 1 --timescale 1ns/1ps --threads "$THREADS")
case $kind in
  rtl) ;;
  gates) options+=(-nospecify) ;;
  gates:*) options+=(-nospecify -initreg "random:${kind#gates:}") ;;
  *) echo "Unknown kind of simulation: $kind"; exit 1 ;;
esac

mkdir -p "$(dirname "$log")"
status=0
"$SIM_EXE" "${options[@]}" "$@" 2>&1 | tee "$log" || status=$?
exit "$status"
