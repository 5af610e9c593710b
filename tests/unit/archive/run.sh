#!/usr/bin/env bash
# Usage: tests/unit/archive/run.sh [TEST ...]   (RTL_DIR selects another copy of the RTL)
set -uo pipefail

cd "$(dirname "$0")/../../.."
out_dir=${OUT_DIR:-build/unit/archive}
rtl_dir=${RTL_DIR:-rtl}
seed=${SEED:-1}
mkdir -p "$out_dir"

tests=("$@")
if [[ ${#tests[@]} -eq 0 ]]; then
  tests=(arbitration alternation long_run spill_memory record_full plt_queue)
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
sram_model=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
cp "$sram_model" "$out_dir/" || { echo "FAIL no SRAM model at $sram_model"; exit 1; }

build() {
  local name=$1
  shift
  rm -rf "${out_dir:?}/$name"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Mdir "$out_dir/$name" "$@" \
    > "$out_dir/${name}_build.log" 2>&1 || { tail -20 "$out_dir/${name}_build.log"; return 1; }
}

# CINEMA WRITE ARBITRATION
# cinema keeps the two-source arbitration in axi_master with its PLT side tied off.
cinema_built=0
archive_built=0
if [[ " ${tests[*]} " == *" arbitration "* ]]; then
  build cinema --top-module tb_plt_arbitration "$out_dir/sdlclkp_standin.v" "$rtl_dir/clock_gate.sv" \
    "$rtl_dir/axi_master.sv" tests/unit/archive/tb_plt_arbitration.sv && cinema_built=1
fi

# ARCHIVE WRITE PATH
write_tests=0
for test in "${tests[@]}"; do
  [[ $test != arbitration && $test != plt_queue ]] && write_tests=1
done
if [[ $write_tests -eq 1 ]]; then
  build archive -DFOYER_T2_ARCHIVE --top-module tb_archive_write "$out_dir/sdlclkp_standin.v" \
    "$out_dir/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$rtl_dir/clock_gate.sv" "$rtl_dir/sram_512x32.sv" \
    "$rtl_dir/spill_writer.sv" "$rtl_dir/axi_master.sv" tests/unit/archive/tb_archive_write.sv && archive_built=1
fi

# PLT LENGTH QUEUE
queue_built=0
if [[ " ${tests[*]} " == *" plt_queue "* ]]; then
  build plt_queue --top-module tb_plt_queue "$out_dir/sdlclkp_standin.v" "$rtl_dir/clock_gate.sv" \
    "$rtl_dir/plt_coder.sv" tests/unit/archive/tb_plt_queue.sv && queue_built=1
fi

# RUNS
# A run passes when its last line is PASS and the memory model saw no read and write of
# one address in a cycle.
failed=0
for test in "${tests[@]}"; do
  log=$out_dir/$test.log
  rm -f "$log"
  if [[ $test == arbitration ]]; then
    [[ $cinema_built -eq 1 ]] && "$out_dir/cinema/Vtb_plt_arbitration" > "$log" 2>&1
  elif [[ $test == plt_queue ]]; then
    [[ $queue_built -eq 1 ]] && "$out_dir/plt_queue/Vtb_plt_queue" +seed="$seed" > "$log" 2>&1
  else
    [[ $archive_built -eq 1 ]] && "$out_dir/archive/Vtb_archive_write" +test="$test" +seed="$seed" > "$log" 2>&1
  fi
  grep -E '^(FAIL|ERROR|plt_arbitration|plt_queue|archive_write|failed check)' "$log" 2>/dev/null | tail -n 14
  if [[ -f $log ]] && [[ $(grep -E '^(PASS|FAIL)$' "$log" | tail -n 1) == PASS ]] \
    && ! grep -q 'WARNING: Writing and reading' "$log"; then
    echo "PASS $test"
  else
    echo "FAIL $test (see $log)"
    failed=$((failed + 1))
  fi
done

if [[ $failed -eq 0 ]]; then
  echo "ARCHIVE UNIT PASS ${#tests[@]} runs"
else
  echo "ARCHIVE UNIT FAIL $failed of ${#tests[@]} runs"
  exit 1
fi
