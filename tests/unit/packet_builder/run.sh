#!/usr/bin/env bash
# Unit tests of the packet builder: run.sh [bit_packer|header_coder|precinct_engine|header_output|packet_builder|reset ...]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${OUT_DIR:-$root/build/unit/packet_builder}
mkdir -p "$work"

# Behavioural clock gate cell and the PDK's SRAM models, as run-time copies
cat > "$work/sdlclkp_model.v" <<'EOF'
`timescale 1ns/1ps
module sky130_fd_sc_hd__sdlclkp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable_latch;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
for macro in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
  { echo '`timescale 1ns/1ps'; cat "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$macro.v"; } > "$work/$macro.v"
done

rtl="$root/rtl/foyer_t2_pkg.sv $root/rtl/clock_gate.sv $work/sdlclkp_model.v"
engine="$root/rtl/precinct_engine.sv"
coder="$root/rtl/header_coder.sv"
packer="$root/rtl/bit_packer.sv"
output="$root/rtl/header_output.sv"
srams="$root/rtl/sram_256x32.sv $root/rtl/sram_512x32.sv $work/sky130_sram_1kbyte_1rw1r_32x256_8.v $work/sky130_sram_2kbyte_1rw1r_32x512_8.v"

build() {
  local top=$1
  shift
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module "$top" --Mdir "$work/obj_$top" -o "$top" "$@" > "$work/$top.build.log" 2>&1 \
    || { tail -40 "$work/$top.build.log"; exit 1; }
}

status=0
check() {
  local log=$1
  if grep -q '^PASS' "$log" && ! grep -q 'ERROR\|FAIL' "$log"; then
    grep '^PASS\|^frame' "$log"
  else
    grep 'ERROR\|FAIL\|PASS' "$log" | head -20
    echo "FAIL: see $log"
    status=1
  fi
}

tests=${*:-bit_packer header_coder precinct_engine header_output packet_builder reset}
for test in $tests; do
  case $test in
    bit_packer)
      build tb_bit_packer $rtl $packer "$here/tb_bit_packer.sv"
      for run in "1 90" "2 90" "3 97" "4 60"; do
        set -- $run
        "$work/obj_tb_bit_packer/tb_bit_packer" +seed=$1 +ones=$2 > "$work/bit_packer_$1.log" 2>&1 || true
        check "$work/bit_packer_$1.log"
      done
      ;;
    header_coder)
      build tb_header_coder $rtl $coder $srams "$here/tb_header_coder.sv"
      "$work/obj_tb_header_coder/tb_header_coder" > "$work/header_coder.log" 2>&1 || true
      check "$work/header_coder.log"
      ;;
    precinct_engine)
      build tb_precinct_engine $rtl $engine "$here/tb_precinct_engine.sv"
      "$work/obj_tb_precinct_engine/tb_precinct_engine" > "$work/precinct_engine.log" 2>&1 || true
      check "$work/precinct_engine.log"
      ;;
    header_output)
      build tb_header_output $rtl $output $srams "$here/tb_header_output.sv"
      "$work/obj_tb_header_output/tb_header_output" > "$work/header_output.log" 2>&1 || true
      check "$work/header_output.log"
      ;;
    packet_builder)
      build tb_packet_builder $rtl $engine $coder $packer $output "$root/rtl/packet_builder.sv" $srams \
        "$here/tb_packet_builder.sv"
      for name in orders dense throughput; do
        python3 "$here/pb_cases.py" $name "$work/cases/$name"
      done
      run=$work/obj_tb_packet_builder/tb_packet_builder
      "$run" +case=$work/cases/throughput > "$work/pb_throughput.log" 2>&1 || true
      check "$work/pb_throughput.log"
      "$run" +case=$work/cases/orders +stall=30 +latency=20 > "$work/pb_orders_stall.log" 2>&1 || true
      check "$work/pb_orders_stall.log"
      "$run" +case=$work/cases/orders > "$work/pb_orders.log" 2>&1 || true
      check "$work/pb_orders.log"
      "$run" +case=$work/cases/dense +stall=50 > "$work/pb_dense_stall.log" 2>&1 || true
      check "$work/pb_dense_stall.log"
      "$run" +case=$work/cases/dense +cbcycles=6 > "$work/pb_dense.log" 2>&1 || true
      check "$work/pb_dense.log"
      # long stalls on the streams fill the staging rings and the packet queue
      "$run" +case=$work/cases/orders +stall=90 +latency=3 +cbcycles=5 > "$work/pb_orders_hold.log" 2>&1 || true
      check "$work/pb_orders_hold.log"
      "$run" +case=$work/cases/dense +stall=85 +cbcycles=5 > "$work/pb_dense_hold.log" 2>&1 || true
      check "$work/pb_dense_hold.log"
      ;;
    reset)
      # four-state, so Icarus rather than Verilator
      iverilog -g2012 -s tb_reset -o "$work/tb_reset.vvp" $rtl $engine $coder $packer $output \
        "$root/rtl/packet_builder.sv" "$here/tb_reset.sv" > "$work/tb_reset.build.log" 2>&1 \
        || { grep -v 'sorry: constant selects' "$work/tb_reset.build.log" | sort -u | head -20; exit 1; }
      vvp -n "$work/tb_reset.vvp" > "$work/reset.log" 2>&1 || true
      check "$work/reset.log"
      ;;
    *)
      echo "unknown test $test"
      exit 2
      ;;
  esac
done
exit $status
