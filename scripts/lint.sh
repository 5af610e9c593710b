#!/usr/bin/env bash
# Usage: [TOP=module] [OUT_DIR=folder] scripts/lint.sh [extra source files]
set -euo pipefail

cd "$(dirname "$0")/.."
out_dir=${OUT_DIR:-build/lint}
top=${TOP:-foyer_t2}
mkdir -p "$out_dir"

# RTL FILE LIST
sources=(rtl/foyer_t2_pkg.sv)
for file in rtl/*.sv; do
  [[ $file == rtl/foyer_t2_pkg.sv ]] || sources+=("$file")
done
sources+=("$@")

# BLACK BOXES
# Port declarations only, so the kit's behavioural models stay out of the lint.
cat > "$out_dir/black_boxes.sv" <<'VERILOG'
(* blackbox *)
module sky130_fd_sc_hd__sdlclkp_1 (
  output logic GCLK,
  input  logic SCE,
  input  logic GATE,
  input  logic CLK
);
endmodule

(* blackbox *)
module sky130_sram_1kbyte_1rw1r_32x256_8 #(parameter int VERBOSE = 1) (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);
endmodule

(* blackbox *)
module sky130_sram_2kbyte_1rw1r_32x512_8 #(parameter int VERBOSE = 1) (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);
endmodule
VERILOG

# WAIVERS
# The memory wrappers leave the unused port 0 read data open, and a black box drives nothing.
cat > "$out_dir/waivers.vlt" <<'VLT'
`verilator_config
lint_off -rule PINCONNECTEMPTY -file "*rtl/sram_*.sv" -match "*dout0*"
lint_off -rule UNDRIVEN -file "*/black_boxes.sv"
VLT

status=0

# VERILATOR
echo "lint: verilator on $top"
if ! verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
    -Wno-MULTITOP --top-module "$top" "$out_dir/waivers.vlt" "$out_dir/black_boxes.sv" "${sources[@]}" \
    > "$out_dir/verilator.log" 2>&1; then
  status=1
fi
cat "$out_dir/verilator.log"
if grep -q '^%' "$out_dir/verilator.log"; then
  status=1
fi

# YOSYS
echo "lint: yosys read_slang, hierarchy and proc on $top"
if ! yosys -q -l "$out_dir/yosys.log" -p "read_slang --top $top $out_dir/black_boxes.sv ${sources[*]}; hierarchy -check -top $top; proc; check -assert" \
    > /dev/null 2>&1; then
  status=1
  tail -n 20 "$out_dir/yosys.log"
fi

if [[ $status -eq 0 ]]; then
  echo "LINT PASS $top"
else
  echo "LINT FAIL $top"
fi
exit $status
