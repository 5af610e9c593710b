// Histogram bank pipeline: one read-modify-write per cycle with forwarding of near hits.
module hist_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        histogram,      // active histogram, 0 A, 1 B
  input  logic        in_valid,
  input  logic [7:0]  in_address,
  input  logic [12:0] in_weight,

  output logic        mem_rd_en,
  output logic [7:0]  mem_rd_addr,
  input  logic [1:0][31:0] mem_rd_data,   // A and B, two cycles after mem_rd_en
  output logic        mem_wr_en,
  output logic [7:0]  mem_wr_addr,
  output logic [31:0] mem_wr_data,

  output logic        idle
);

  // Stage n holds an update n cycles after it left the arbiter register.
  // Stage 2 adds, stage 3 writes, and stages 3 to 5 keep the last three sums
  // for forwarding.
  logic        valid1;
  logic        valid2;
  logic        valid3;
  logic        valid4;
  logic [7:0]  address1;
  logic [7:0]  address2;
  logic [7:0]  address3;
  logic [7:0]  address4;
  logic [12:0] weight1;
  logic [12:0] weight2;
  logic [31:0] sum3;
  logic [31:0] sum4;
  logic [31:0] sum5;
  logic        select3;   // stage 2 address written by the update now in stage 3
  logic        select4;
  logic        select5;
  logic        select_a;
  logic        select_b;
  logic        hit3;
  logic        hit4;
  logic        hit5;
  logic [31:0] base;
  logic [31:0] sum;
  logic        overflow;  // a bin wraps at 2^32 bytes
  logic        pipe_clk;

  // READ
  // The update in stage 3 writes this cycle. A read of its address would
  // collide on the macro, so it is not issued and stage 2 forwards from stage 5.
  assign mem_rd_en   = in_valid & ~(valid3 & (in_address == address3));
  assign mem_rd_addr = in_address;

  // ADD
  // The source of the old sum is decided a cycle early and held one-hot, so
  // only an AND-OR sits before the adder.
  assign base = ({32{select3}} & sum3)
              | ({32{select4}} & sum4)
              | ({32{select5}} & sum5)
              | ({32{select_a}} & mem_rd_data[0])
              | ({32{select_b}} & mem_rd_data[1]);

  prefix_adder #(.WIDTH(32)) u_adder (
    .a         (base),
    .b         ({19'd0, weight2}),
    .carry_in  (1'b0),
    .sum       (sum),
    .carry_out (overflow)
  );

  // WRITE
  assign mem_wr_en   = valid3;
  assign mem_wr_addr = address3;
  assign mem_wr_data = sum3;

  assign idle = ~(valid1 | valid2 | valid3 | valid4);

  assign hit3 = valid2 & (address1 == address2);
  assign hit4 = valid3 & (address1 == address3);
  assign hit5 = valid4 & (address1 == address4);

  // PIPELINE REGISTERS
  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (in_valid | valid1 | valid2 | valid3 | valid4),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk or negedge rst_n)
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      select3  <= 1'b0;
      select4  <= 1'b0;
      select5  <= 1'b0;
      select_a <= 1'b0;
      select_b <= 1'b0;
    end else begin
      valid1   <= in_valid;
      valid2   <= valid1;
      valid3   <= valid2;
      valid4   <= valid3;
      select3  <= hit3;
      select4  <= ~hit3 & hit4;
      select5  <= ~hit3 & ~hit4 & hit5;
      select_a <= ~hit3 & ~hit4 & ~hit5 & ~histogram;
      select_b <= ~hit3 & ~hit4 & ~hit5 & histogram;
    end

  always_ff @(posedge pipe_clk) begin
    address1 <= in_address;
    address2 <= address1;
    address3 <= address2;
    address4 <= address3;
    weight1  <= in_weight;
    weight2  <= weight1;
    sum3     <= sum;
    sum4     <= sum3;
    sum5     <= sum4;
  end

endmodule
