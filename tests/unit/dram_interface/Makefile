REPO        := $(abspath ../../..)
BUILD       := $(REPO)/build/rtl_b
PDK_ROOT    ?= /opt/pdk
SRAM_MODEL  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
THREADS     := 4
SEED        ?= 1
HULL_POINTS := 12 16 20
TESTS       := spill_direct spill_stall frames readback_rate reset ring_hold

UNITS := $(addprefix $(REPO)/rtl/,foyer_t2_pkg.sv clock_gate.sv spill_writer.sv axi_master.sv readback.sv dram_interface.sv)
BENCH := $(REPO)/rtl/sram_512x32.sv $(BUILD)/sky130_sram_2kbyte_1rw1r_32x512_8.v \
         axi_slave_model.sv tb_dram_interface.sv

LINT_FLAGS := --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM

.PHONY: all lint synth test clean

all: lint synth test

# Behavioural stand-in for the clock gate cell and a run-time copy of the PDK's SRAM model
$(BUILD)/sdlclkp_standin.sv:
	mkdir -p $(BUILD)
	printf '%s\n' \
	  'module sky130_fd_sc_hd__sdlclkp_1 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);' \
	  '  logic enable_latch;' \
	  '  always_latch' \
	  '    if (!CLK)' \
	  '      enable_latch = GATE | SCE;' \
	  '  assign GCLK = CLK & enable_latch;' \
	  'endmodule' > $@

$(BUILD)/blackbox_stubs.sv:
	mkdir -p $(BUILD)
	printf '%s\n' \
	  '(* blackbox *)' \
	  'module sky130_fd_sc_hd__sdlclkp_1 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);' \
	  'endmodule' > $@

$(BUILD)/sky130_sram_2kbyte_1rw1r_32x512_8.v: $(SRAM_MODEL)
	mkdir -p $(BUILD)
	cp $< $@

lint: $(BUILD)/sdlclkp_standin.sv
	@for points in $(HULL_POINTS); do \
	  verilator $(LINT_FLAGS) -GHULL_POINTS=$$points --top-module dram_interface \
	    $(BUILD)/sdlclkp_standin.sv $(UNITS) > $(BUILD)/lint_hp$$points.log 2>&1 || { cat $(BUILD)/lint_hp$$points.log; exit 1; }; \
	  echo "lint HULL_POINTS=$$points: clean"; \
	done

synth: $(BUILD)/blackbox_stubs.sv
	@cd $(REPO) && for points in $(HULL_POINTS); do \
	  TMPDIR=/tmp yosys -q -l $(BUILD)/synth_hp$$points.log \
	    -p "read_slang -G HULL_POINTS=$$points $(BUILD)/blackbox_stubs.sv $(UNITS); hierarchy -top dram_interface; synth -top dram_interface; tee -o $(BUILD)/synth_hp$$points.stat stat" \
	    || exit 1; \
	  printf 'HULL_POINTS=%s: ' $$points; grep -m1 -E '^ +[0-9]+ cells$$' $(BUILD)/synth_hp$$points.stat; \
	done

$(BUILD)/sim_hp%/Vtb_dram_interface: $(BUILD)/sdlclkp_standin.sv $(BUILD)/sky130_sram_2kbyte_1rw1r_32x512_8.v $(UNITS) $(BENCH)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -GHULL_POINTS=$* --top-module tb_dram_interface -Mdir $(BUILD)/sim_hp$* \
	  $(BUILD)/sdlclkp_standin.sv $(UNITS) $(BENCH) > $(BUILD)/sim_hp$*.build.log

test: $(foreach points,$(HULL_POINTS),$(BUILD)/sim_hp$(points)/Vtb_dram_interface)
	@passed=0; failed=0; \
	for points in $(HULL_POINTS); do \
	  for test in $(TESTS); do \
	    log=$(BUILD)/run_hp$${points}_$$test.log; \
	    $(BUILD)/sim_hp$$points/Vtb_dram_interface +test=$$test +verilator+seed+$(SEED) > $$log 2>&1; \
	    if grep -q '^PASS' $$log && ! grep -q 'WARNING: Writing and reading' $$log; then \
	      passed=$$((passed + 1)); grep -E '^(PASS|[a-z_]+:)' $$log; \
	    else \
	      failed=$$((failed + 1)); echo "FAIL $$test HULL_POINTS=$$points (see $$log)"; grep -E 'ERROR|FAIL' $$log | head -5; \
	    fi; \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)/sim_hp* $(BUILD)/run_hp*
