#!/usr/bin/env bash
# Usage: tests/unit/archive/run.sh
set -euo pipefail

cd "$(dirname "$0")/../../.."
out_dir=${OUT_DIR:-build/unit/archive}
mkdir -p "$out_dir"

# CLOCK GATE STAND-IN
# Behaviour of sky130_fd_sc_hd__sdlclkp_1: the latch is open while CLK is low.
cat > "$out_dir/sdlclkp_standin.v" <<'VERILOG'
module sky130_fd_sc_hd__sdlclkp_1 (
  output wire GCLK,
  input  wire SCE,
  input  wire GATE,
  input  wire CLK
);
  reg enable_latch;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latch <= GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
VERILOG

# WRITE ARBITRATION
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Mdir "$out_dir/arbitration" \
  --top-module tb_plt_arbitration "$out_dir/sdlclkp_standin.v" rtl/clock_gate.sv rtl/axi_master.sv \
  tests/unit/archive/tb_plt_arbitration.sv > "$out_dir/arbitration_build.log" 2>&1
"$out_dir/arbitration/Vtb_plt_arbitration" | tee "$out_dir/arbitration.log" | grep -E '^(FAIL|PASS|plt_arbitration)'
tail -n 1 "$out_dir/arbitration.log" | grep -q '^PASS$'
