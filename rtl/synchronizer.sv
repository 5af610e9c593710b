// Two-flop synchronizer for a single-bit level from another clock domain.
module synchronizer (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic gated_clk;
  logic first_stage;

  // The gate is always enabled so that the chain sits at the same clock depth as gated registers.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n)
    if (!rst_n) begin
      first_stage <= 1'b0;
      q           <= 1'b0;
    end else begin
      first_stage <= d;
      q           <= first_stage;
    end

endmodule
