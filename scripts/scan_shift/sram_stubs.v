// Port-only SRAM models for the scan shift run, since no chain passes through a macro.
`timescale 1ns / 1ps

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output [31:0] dout1
);

  assign dout0 = 32'h0;
  assign dout1 = 32'h0;

endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output [31:0] dout1
);

  assign dout0 = 32'h0;
  assign dout1 = 32'h0;

endmodule
