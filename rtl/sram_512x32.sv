// Single-write, single-read 512x32 memory on the PDK's 2 KB dual-port SRAM macro.
module sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data    // two cycles after rd_en
);

  logic [31:0] macro_dout;
  logic        rd_pending;
  logic        rd_gclk;

  // Port 0 writes only, port 1 reads only. Both selects are deasserted when idle.
  sky130_sram_2kbyte_1rw1r_32x512_8 #(.VERBOSE(0)) u_macro (
    .clk0   (clk),
    .csb0   (~wr_en),
    .web0   (~wr_en),
    .wmask0 (4'hf),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (macro_dout)
  );

  // READ DATA REGISTER
  // The macro drives dout1 after the falling edge, so it is captured on the next rising edge.
  logic pending_gclk;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (rd_en | rd_pending),
    .test_enable (test_enable),
    .gated_clk   (pending_gclk)
  );

  always_ff @(posedge pending_gclk or negedge rst_n)
    if (!rst_n)
      rd_pending <= 1'b0;
    else
      rd_pending <= rd_en;

  clock_gate u_rd_gate (
    .clk         (clk),
    .enable      (rd_pending),
    .test_enable (test_enable),
    .gated_clk   (rd_gclk)
  );

  always_ff @(posedge rd_gclk)
    rd_data <= macro_dout;

endmodule
