#!/usr/bin/env bash
# Usage: HULL_POINTS=20 tests/packing_rate/run.sh   (RTL_DIR selects another copy of the RTL)
set -uo pipefail

cd "$(dirname "$0")/../.."
hull_points=${HULL_POINTS:-20}
out_dir=${OUT_DIR:-build/packing_rate/hp$hull_points}
rtl_dir=${RTL_DIR:-rtl}
started=$SECONDS
mkdir -p "$out_dir"

verdict() {
  echo "PACKING RATE $1 HULL_POINTS $hull_points${2:+, $2} ($((SECONDS - started)) s)"
  [[ $1 == PASS ]]
}

# CASE
# The committed cases are made for HULL_POINTS 12. Any other value gets its own set,
# checked against the model like the committed ones.
if [[ $hull_points -eq 12 ]]; then
  cases=tests/cases
else
  cases=$out_dir/cases
  python3 model/gen_cases.py orders --hull-points "$hull_points" --out "$cases" > "$out_dir/cases.log" 2>&1 \
    && python3 model/foyer_t2_model.py "$cases/orders" >> "$out_dir/cases.log" 2>&1 \
    || { tail -5 "$out_dir/cases.log"; verdict FAIL "case not generated"; exit 1; }
fi

# MODELS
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
sram_models=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog

# SOURCES
# The RTL and bench files in the order of the cinema design file.
mapfile -t sources < <(python3 -c '
import json, sys
design = json.load(open("designs/foyer_t2_cinema.json"))
rtl_dir = sys.argv[1]
for path in design["files"]:
    print(path.replace("rtl/", rtl_dir + "/", 1))
for path in design["bench"]["files"]:
    print(path)
' "$rtl_dir")
sources+=(
  "$out_dir/sdlclkp_standin.v"
  "$sram_models/sky130_sram_1kbyte_1rw1r_32x256_8.v"
  "$sram_models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
)

# BUILD
# As the sign-off bench check builds it, with the define that sets the design's HULL_POINTS.
rm -rf "$out_dir/obj"
verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module foyer_t2_tb --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -DFOYER_T2_TB_HULL_POINTS="$hull_points" \
  --Mdir "$out_dir/obj" -o bench "${sources[@]}" > "$out_dir/build.log" 2>&1 \
  || { grep -m5 '%Error' "$out_dir/build.log"; verdict FAIL "bench not built"; exit 1; }

# RUN
timeout 600 "$out_dir/obj/bench" +verilator+seed+1 +test=orders +cases="$cases" +period_ns=12 > "$out_dir/orders.log" 2>&1
status=$?
grep -E '^(packing rate|BENCH)' "$out_dir/orders.log" | head -20

if [[ $status -ne 0 ]]; then
  verdict FAIL "the bench exited with $status"
elif grep -q 'BENCH FAIL' "$out_dir/orders.log" || [[ $(grep '^BENCH' "$out_dir/orders.log" | tail -1) != "BENCH PASS" ]]; then
  verdict FAIL "see $out_dir/orders.log"
elif [[ $(grep -c '^packing rate' "$out_dir/orders.log") -ne 2 ]]; then
  verdict FAIL "no packing rate judged"
else
  verdict PASS
fi
