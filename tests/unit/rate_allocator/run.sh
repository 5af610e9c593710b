#!/usr/bin/env bash
# Lint, elaborate and run the rate_allocator unit tests: ./run.sh [lint|synth|TEST ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/rate_allocator"
work="$root/build/rtl_a"
models="$work/models"
threads=4
mkdir -p "$models"

cd "$root"

rtl=(
  rtl/foyer_t2_pkg.sv
  rtl/clock_gate.sv
  rtl/prefix_adder.sv
  rtl/ingest_port.sv
  rtl/hull_builder.sv
  rtl/hist_arbiter.sv
  rtl/hist_bank.sv
  rtl/threshold_search.sv
  rtl/frame_queue.sv
  rtl/frame_control.sv
  rtl/rate_allocator.sv
)

# RUN-TIME MODELS
# The SRAM models are copied from the PDK. The clock gate cell gets a
# behavioural stand-in: enable latch open while CLK is low.
cp "$PDK_ROOT"/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v "$models/"
cat > "$models/sdlclkp_standin.v" <<'EOF'
module sky130_fd_sc_hd__sdlclkp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);
  reg enable_latch;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

# Icarus needs the model's memory array declared before its first use.
sed -e '/^reg \[DATA_WIDTH-1:0\]    mem \[0:RAM_DEPTH-1\];/d' \
    -e 's/^  parameter T_HOLD = 1 ;.*/&\n  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];/' \
    "$models/sky130_sram_1kbyte_1rw1r_32x256_8.v" > "$models/sram_1kbyte_icarus.v"

# Cell modules for lint (a transparent gate) and for yosys (a black box)
cat > "$models/lint_cells.v" <<'EOF'
module sky130_fd_sc_hd__sdlclkp_1 (input CLK, input GATE, input SCE, output GCLK);
  assign GCLK = CLK & (GATE | SCE);
endmodule
EOF
cat > "$models/blackbox.v" <<'EOF'
(* blackbox *)
module sky130_fd_sc_hd__sdlclkp_1 (input CLK, input GATE, input SCE, output GCLK);
endmodule
EOF

lint() {
  local points
  for points in 12 16 20; do
    verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
      -GHULL_POINTS=$points "$models/lint_cells.v" "${rtl[@]}" --top-module rate_allocator
    echo "lint HULL_POINTS=$points: clean"
  done
}

synth() {
  local points
  for points in 12 16 20; do
    yosys -q -l "$work/synth_hp$points.log" -p "
      read_slang $models/blackbox.v ${rtl[*]} -G HULL_POINTS=$points --top rate_allocator;
      hierarchy -top rate_allocator;
      synth -top rate_allocator;
      stat" > /dev/null
    echo "yosys HULL_POINTS=$points: elaborated, $(grep -m1 -E 'cells$' "$work/synth_hp$points.log" | awk '{print $1}') generic cells"
  done
}

simulate() {
  local name=$1
  local out="$work/$name"
  rm -rf "$out"
  verilator --binary --timing --timescale 1ns/1ps -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$out" --top-module "$name" -o "$name" \
    "$models/sdlclkp_standin.v" "$models/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
    "$here/hull_reference.sv" "${rtl[@]}" rtl/sram_256x32.sv "$here/$name.sv" > "$out.build.log" 2>&1 \
    || { tail -30 "$out.build.log"; return 1; }
  "$out/$name" | tee "$out.log"
  grep -q "^PASS" "$out.log"
}

four_state() {
  iverilog -g2012 -o "$work/tb_four_state.vvp" -s tb_four_state \
    "$models/sdlclkp_standin.v" "$models/sram_1kbyte_icarus.v" "${rtl[@]}" rtl/sram_256x32.sv \
    "$here/tb_four_state.sv" 2> "$work/tb_four_state.build.log" \
    || { cat "$work/tb_four_state.build.log"; return 1; }
  vvp -n "$work/tb_four_state.vvp" | tee "$work/tb_four_state.log"
  grep -q "^PASS" "$work/tb_four_state.log"
}

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(lint synth tb_prefix_adder tb_hist_bank tb_hull_builder tb_rate_allocator tb_four_state)
fi

for t in "${tests[@]}"; do
  case "$t" in
    lint)  lint ;;
    synth) synth ;;
    tb_four_state) four_state ;;
    *)     simulate "$t" ;;
  esac
done
