// Shifts a pseudo-random pattern through every scan chain of a gate-level netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

  // CHAINS, CHAIN_LENGTH, PATTERN_LENGTH and SHIFT_PERIOD
  `include "scan_shift_config.svh"

  localparam int LONGEST = max_length();
  localparam int EDGES = LONGEST + PATTERN_LENGTH;

  function automatic int max_length();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    return longest;
  endfunction

  // TEST PINS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs, the device and drive_functional_inputs
  `include "scan_shift_dut.svh"

  // CLOCKS
  // One process drives both clocks, so they rise in the same time step, as on the tester.
  always begin
    #(SHIFT_PERIOD / 2);
    {clk, ring_clk} = 2'b11;
    #(SHIFT_PERIOD / 2);
    {clk, ring_clk} = 2'b00;
  end

  // PATTERNS
  bit pattern  [CHAINS][PATTERN_LENGTH];
  bit observed [CHAINS][EDGES];
  int unknown  [CHAINS];

  // First edge count at which the whole pattern is seen on a scan output, or -1
  function automatic int offset_of(int chain);
    for (int offset = 0; offset + PATTERN_LENGTH <= EDGES; offset++) begin
      int index;
      index = 0;
      while (index < PATTERN_LENGTH && observed[chain][offset + index] == pattern[chain][index])
        index++;
      if (index == PATTERN_LENGTH)
        return offset;
    end
    return -1;
  endfunction

  // SHIFT
  // Bit k of a chain's pattern is driven ahead of rising edge k + 1, so after edge n the
  // scan output of a chain of L cells carries bit n - L. The scan output is read and the
  // next bit driven while the clocks are low.
  initial begin
    int seed;
    int failures;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      unknown[chain] = 0;
      for (int index = 0; index < PATTERN_LENGTH; index++)
        pattern[chain][index] = 1'($urandom);
    end

    #(SHIFT_PERIOD / 4);
    for (int edges = 0; edges < EDGES; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][edges] = scan_out[chain];
        if ($isunknown(scan_out[chain]) && edges >= CHAIN_LENGTH[chain])
          unknown[chain]++;
        scan_in[chain] = edges < PATTERN_LENGTH ? pattern[chain][edges] : 1'($urandom);
      end
      drive_functional_inputs();
      @(posedge clk);
      @(negedge clk);
      #(SHIFT_PERIOD / 4);
    end

    // RESULTS
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int offset;
      mismatches = 0;
      offset = offset_of(chain);
      for (int index = 0; index < PATTERN_LENGTH; index++)
        if (observed[chain][CHAIN_LENGTH[chain] + index] != pattern[chain][index])
          mismatches++;
      if (mismatches == 0 && unknown[chain] == 0) begin
        $display("chain %0d: %0d cells, pattern of %0d bits after %0d cycles: PASS",
                 chain, CHAIN_LENGTH[chain], PATTERN_LENGTH, offset);
      end else begin
        failures++;
        if (offset < 0)
          $display("chain %0d: %0d cells, %0d of %0d bits wrong, %0d unknown, pattern never seen: FAIL",
                   chain, CHAIN_LENGTH[chain], mismatches, PATTERN_LENGTH, unknown[chain]);
        else
          $display("chain %0d: %0d cells, %0d of %0d bits wrong, %0d unknown, pattern seen after %0d cycles: FAIL",
                   chain, CHAIN_LENGTH[chain], mismatches, PATTERN_LENGTH, unknown[chain], offset);
      end
    end
    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
