#!/usr/bin/env bash
# Usage: REVISION=cinema|archive scripts/xcheck/run.sh   (RTL_DIR selects another copy of the RTL)
set -euo pipefail

cd "$(dirname "$0")/../.."
revision=${REVISION:-cinema}
out_dir=${OUT_DIR:-build/xcheck/$revision}
rtl_dir=${RTL_DIR:-rtl}
mkdir -p "$out_dir"

# REVISION
# archive is built with the define that its design file sets.
case $revision in
  cinema)  defines=() ;;
  archive) defines=(-DFOYER_T2_ARCHIVE) ;;
  *)       echo "XCHECK FAIL unknown revision $revision"; exit 1 ;;
esac

# MODELS
# The kit's clock gate model is read where it lies. The SRAM models are copied because
# Icarus needs the memory array declared before the read blocks use it, so the copy
# moves that one declaration to the top of the module and changes nothing else.
cell_models=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_models=$out_dir/sram_models
mkdir -p "$sram_models"
for macro in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
  awk '
    /^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/ { next }
    { print }
    /^  parameter T_HOLD/ { print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];" }
  ' "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$macro.v" > "$sram_models/$macro.v"
  grep -q '^  reg \[DATA_WIDTH-1:0\] mem' "$sram_models/$macro.v"
done

# SOURCES

sources=(scripts/xcheck/xcheck_tb.sv "$rtl_dir/foyer_t2_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  [[ $file == "$rtl_dir/foyer_t2_pkg.sv" ]] || sources+=("$file")
done
sources+=(
  "$sram_models/sky130_sram_1kbyte_1rw1r_32x256_8.v"
  "$sram_models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
  "$cell_models/primitives.v"
  "$cell_models/sky130_fd_sc_hd.v"
)

# SIMULATION
status=0
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= "${defines[@]}" -s xcheck_tb -o "$out_dir/xcheck.vvp" "${sources[@]}" \
  > "$out_dir/compile.log" 2>&1 || status=1
if [[ $status -ne 0 ]]; then
  grep -v 'sorry: constant selects' "$out_dir/compile.log" | sort -u
  echo "XCHECK FAIL compile"
  exit 1
fi
vvp -n "$out_dir/xcheck.vvp" > "$out_dir/xcheck.log" 2>&1 || status=1
grep '^XCHECK' "$out_dir/xcheck.log" || true

if [[ $status -ne 0 ]] || ! grep -q '^XCHECK PASS' "$out_dir/xcheck.log"; then
  grep -q '^XCHECK FAIL' "$out_dir/xcheck.log" || echo "XCHECK FAIL simulation"
  exit 1
fi
