#!/usr/bin/env bash
# Cell models for netlist simulation
set -euo pipefail

# Usage: cell_models.sh OUTPUT_FILE
output=$1
model_dir=${PLATFORM_DIR:?}/verilog/stdcell
sources=(AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101)

# Check the kit's models
for source in "${sources[@]}"; do
  test -f "$model_dir/asap7sc7p5t_$source.v" || { echo "Missing cell model $model_dir/asap7sc7p5t_$source.v"; exit 1; }
done

# Write one copy for each threshold
# The kit ships models of the regular threshold only, and the other flavors
# have the same function, so their modules are renamed copies.
mkdir -p "$(dirname "$output")"
{
  echo "// Run-time copy of the kit's cell models, written by tests/cell_models.sh"
  for vt in R L SL; do
    for source in "${sources[@]}"; do
      sed -E "s/^(module [A-Za-z0-9_]+_ASAP7_75t_)R\b/\1$vt/" "$model_dir/asap7sc7p5t_$source.v"
    done
  done
  for cell in TAPCELL FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do
    for vt in R L SL; do
      echo "module ${cell}_ASAP7_75t_$vt; endmodule"
    done
  done
} > "$output.new"
mv "$output.new" "$output"
echo "Cell models: $(grep -c '^module' "$output") modules in $output"
