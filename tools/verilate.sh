#!/usr/bin/env bash
# Two-state build of a testbench
set -euo pipefail

# Usage: verilate.sh TOP FILE_LIST BUILD_DIR, which leaves the program in BUILD_DIR/sim
top=$1
file_list=$2
build=$3
VERILATOR_EXE=${VERILATOR_EXE:-verilator}
THREADS=${THREADS:-4}

# Check the tool and the sources
read -r -a verilator <<< "$VERILATOR_EXE"
command -v "${verilator[0]}" > /dev/null || { echo "Missing simulator $VERILATOR_EXE"; exit 1; }
test -f "$file_list" || { echo "Missing file list $file_list"; exit 1; }
sources=()
while read -r file; do
  case $file in
    -*|+*|'') ;;
    *) test -f "$file" || { echo "Missing source $file"; exit 1; }
       sources+=("$(realpath "$file")") ;;
  esac
done < "$file_list"

# Build with the sign-off bench check's options, under which warnings stop nothing
mkdir -p "$build"
rm -rf "$build/obj_dir" "$build/sim"
echo "verilate: building $top in $build"
status=0
"${verilator[@]}" --binary --timing -Wno-fatal --timescale 1ns/1ps --top "$top" -j "$THREADS" \
  --Mdir "$build/obj_dir" -o sim "${sources[@]}" > "$build/build.log" 2>&1 || status=$?
if [ $status -ne 0 ] || [ ! -x "$build/obj_dir/sim" ]; then
  tail -20 "$build/build.log"
  echo "verilate: build of $top failed, log $build/build.log"
  exit 1
fi
ln -sf obj_dir/sim "$build/sim"
echo "verilate: built $build/sim with $("${verilator[@]}" --version 2>&1 | head -1)"
