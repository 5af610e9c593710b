#!/usr/bin/env bash
# Usage: tests/unit/ring_config/run.sh
set -euo pipefail

cd "$(dirname "$0")/../../.."
out_dir=${OUT_DIR:-build/unit/ring_config}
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

sources=(
  rtl/foyer_t2_pkg.sv
  rtl/clock_gate.sv
  rtl/synchronizer.sv
  rtl/reset_sync.sv
  rtl/ring_node.sv
  rtl/config_crossing.sv
  rtl/ring_config.sv
  tests/unit/ring_config/tb_ring_config.sv
)

iverilog -g2012 -o "$out_dir/tb_ring_config.vvp" -s tb_ring_config \
  "$out_dir/sdlclkp_standin.v" "${sources[@]}"
vvp -n "$out_dir/tb_ring_config.vvp" | tee "$out_dir/sim.log"

grep -q '^ring_config: [0-9]* passed, 0 failed$' "$out_dir/sim.log"
