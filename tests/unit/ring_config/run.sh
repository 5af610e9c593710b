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

# ICARUS, FOUR-STATE START
iverilog -g2012 -o "$out_dir/tb_ring_config.vvp" -s tb_ring_config \
  "$out_dir/sdlclkp_standin.v" "${sources[@]}"
vvp -n "$out_dir/tb_ring_config.vvp" > "$out_dir/icarus.log"
grep -E '^(test|pass|fail|FAIL|  )' "$out_dir/icarus.log" || true

runs_passed=0
runs_failed=0
if grep -q '^ring_config: [0-9]* passed, 0 failed$' "$out_dir/icarus.log"; then
  runs_passed=$((runs_passed + 1))
else
  runs_failed=$((runs_failed + 1))
fi
grep '^ring_config:' "$out_dir/icarus.log" | sed 's/^ring_config:/icarus:/'

# VERILATOR, RANDOM START STATES
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -Mdir "$out_dir/verilator" \
    --top-module tb_ring_config "$out_dir/sdlclkp_standin.v" "${sources[@]}" \
    > "$out_dir/verilator_build.log" 2>&1; then
  tail -n 20 "$out_dir/verilator_build.log"
  runs_failed=$((runs_failed + 3))
  echo "$runs_passed passed, $runs_failed failed"
  exit 1
fi
for seed in 1 2 3; do
  "$out_dir/verilator/Vtb_ring_config" +verilator+rand+reset+2 +verilator+seed+$seed \
    > "$out_dir/verilator_seed$seed.log" 2>&1 || true
  if grep -q '^ring_config: [0-9]* passed, 0 failed$' "$out_dir/verilator_seed$seed.log"; then
    runs_passed=$((runs_passed + 1))
  else
    runs_failed=$((runs_failed + 1))
  fi
  grep '^ring_config:' "$out_dir/verilator_seed$seed.log" | sed "s/^ring_config:/seed$seed:/"
done

echo "$runs_passed passed, $runs_failed failed"
[[ $runs_failed -eq 0 ]]
