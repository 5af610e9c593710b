// Reset synchronizer: asynchronous assertion, release after two clock edges.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic gated_clk;
  logic [1:0] stages;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n_in)
    if (!rst_n_in)
      stages <= 2'b00;
    else
      stages <= {stages[0], 1'b1};

  // Scan test drives the reset straight from the pin
  assign rst_n_out = test_mode ? rst_n_in : stages[1];

endmodule
