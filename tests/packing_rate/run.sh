#!/usr/bin/env bash
# Usage: HULL_POINTS=20 REVISION=archive tests/packing_rate/run.sh [TEST ...]   (default orders; RTL_DIR selects another copy of the RTL)
set -uo pipefail

cd "$(dirname "$0")/../.."
hull_points=${HULL_POINTS:-20}
revision=${REVISION:-cinema}
out_dir=${OUT_DIR:-build/packing_rate/${revision}_hp$hull_points}
rtl_dir=${RTL_DIR:-rtl}
tests=("${@:-orders}")
started=$SECONDS
mkdir -p "$out_dir"

verdict() {
  echo "PACKING RATE $1 $revision HULL_POINTS $hull_points${2:+, $2} ($((SECONDS - started)) s)"
  [[ $1 == PASS ]]
}

# FRAMES JUDGED PER TEST
declare -A judged=([orders]=2 [rpcl_latency]=2 [single_packets]=3)
for test in "${tests[@]}"; do
  [[ -n ${judged[$test]:-} ]] || { verdict FAIL "no packing rate test $test"; exit 1; }
done
[[ -f designs/foyer_t2_$revision.json ]] || { verdict FAIL "no design file for $revision"; exit 1; }

# CASES
# The committed cases are made for HULL_POINTS 12. Any other value gets its own set,
# checked against the model like the committed ones.
if [[ $hull_points -eq 12 ]]; then
  cases=tests/cases
else
  cases=$out_dir/cases
  case_folders=("${tests[@]/#/$cases/}")
  python3 model/gen_cases.py "${tests[@]}" --hull-points "$hull_points" --out "$cases" > "$out_dir/cases.log" 2>&1 \
    && python3 model/foyer_t2_model.py "${case_folders[@]}" >> "$out_dir/cases.log" 2>&1 \
    || { tail -5 "$out_dir/cases.log"; verdict FAIL "cases not generated"; exit 1; }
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
# The RTL and bench files in the order of the revision's design file, and its defines.
mapfile -t sources < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
rtl_dir = sys.argv[2]
for path in design["files"]:
    print(path.replace("rtl/", rtl_dir + "/", 1))
for path in design["bench"]["files"]:
    print(path)
' "designs/foyer_t2_$revision.json" "$rtl_dir")
mapfile -t defines < <(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1])).get("defines", []):
    print("-D" + name)
' "designs/foyer_t2_$revision.json")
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
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" "${defines[@]}" -DFOYER_T2_TB_HULL_POINTS="$hull_points" \
  --Mdir "$out_dir/obj" -o bench "${sources[@]}" > "$out_dir/build.log" 2>&1 \
  || { grep -m5 '%Error' "$out_dir/build.log"; verdict FAIL "bench not built"; exit 1; }

# RUNS
# Every test runs on the one build, and each must end in BENCH PASS with all its frames judged.
failed=()
for test in "${tests[@]}"; do
  log=$out_dir/$test.log
  timeout 600 "$out_dir/obj/bench" +verilator+seed+1 +test="$test" +cases="$cases" +period_ns=12 > "$log" 2>&1
  status=$?
  grep -E '^(packing rate|BENCH)' "$log" | head -20
  if [[ $status -ne 0 ]]; then
    echo "$test: the bench exited with $status"
    failed+=("$test")
  elif grep -q 'BENCH FAIL' "$log" || [[ $(grep '^BENCH' "$log" | tail -1) != "BENCH PASS" ]]; then
    echo "$test: see $log"
    failed+=("$test")
  elif [[ $(grep -c '^packing rate' "$log") -ne ${judged[$test]} ]]; then
    echo "$test: $(grep -c '^packing rate' "$log") frames judged, expected ${judged[$test]}"
    failed+=("$test")
  fi
done

if [[ ${#failed[@]} -gt 0 ]]; then
  verdict FAIL "${failed[*]} failed"
else
  verdict PASS "${tests[*]}"
fi
