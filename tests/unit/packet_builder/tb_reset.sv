`timescale 1ns/1ps
// Four-state reset check of the packet builder: no control output is unknown once rst_n has been low.
module tb_reset;
  import foyer_t2_pkg::*;

  localparam int CHECK_CYCLES = 300;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6 clk = !clk;

  logic        fq_pop;
  logic        fetch_valid;
  logic [14:0] fetch_cb_first;
  logic [5:0]  fetch_count;
  logic [1:0]  fetch_context;
  logic        ring_release;
  logic [5:0]  ring_release_count;
  logic        setup_ready;
  logic        rb_rd_en;
  logic [8:0]  rb_rd_addr;
  logic        st_wr_en;
  logic [7:0]  st_wr_addr;
  logic [31:0] st_wr_data;
  logic        st_rd_en;
  logic [7:0]  st_rd_addr;
  logic        sg_wr_en;
  logic [8:0]  sg_wr_addr;
  logic [31:0] sg_wr_data;
  logic        sg_rd_en;
  logic [8:0]  sg_rd_addr;
  logic        hdr_valid;
  logic [63:0] hdr_data;
  logic [3:0]  hdr_bytes;
  logic        hdr_last;
  logic [5:0]  hdr_count;
  logic        hdr_eof;
  logic        dsc_valid;
  logic [51:0] dsc_data;
  logic [7:0]  frames_packed;

  // Inputs idle and the memories' read data unknown, as after power-up.
  packet_builder u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .fq_valid        (1'b0),
    .fq_job          ('x),
    .fq_pop          (fq_pop),
    .fetch_valid     (fetch_valid),
    .fetch_ready     (1'b1),
    .fetch_cb_first  (fetch_cb_first),
    .fetch_count     (fetch_count),
    .fetch_context   (fetch_context),
    .fetch_done      (1'b0),
    .ring_release    (ring_release),
    .ring_release_count (ring_release_count),
    .setup_valid     (1'b0),
    .setup_ready     (setup_ready),
    .setup_context   (2'bx),
    .setup_position  (7'bx),
    .setup_index     (6'bx),
    .setup_incl      (4'bx),
    .setup_zbp       (5'bx),
    .rb_rd_en        (rb_rd_en),
    .rb_rd_addr      (rb_rd_addr),
    .rb_rd_data      (32'bx),
    .st_wr_en        (st_wr_en),
    .st_wr_addr      (st_wr_addr),
    .st_wr_data      (st_wr_data),
    .st_rd_en        (st_rd_en),
    .st_rd_addr      (st_rd_addr),
    .st_rd_data      (32'bx),
    .sg_wr_en        (sg_wr_en),
    .sg_wr_addr      (sg_wr_addr),
    .sg_wr_data      (sg_wr_data),
    .sg_rd_en        (sg_rd_en),
    .sg_rd_addr      (sg_rd_addr),
    .sg_rd_data      (32'bx),
    .hdr_valid       (hdr_valid),
    .hdr_ready       (1'b1),
    .hdr_data        (hdr_data),
    .hdr_bytes       (hdr_bytes),
    .hdr_last        (hdr_last),
    .hdr_count       (hdr_count),
    .hdr_eof         (hdr_eof),
    .dsc_valid       (dsc_valid),
    .dsc_ready       (1'b1),
    .dsc_data        (dsc_data),
    .frames_packed   (frames_packed)
  );

  // CHECKS
  int failures = 0;
  int cycle = 0;

  task automatic check(input logic [15:0] value, input string name);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20)
        $display("ERROR %s unknown in cycle %0d after rst_n", name, cycle);
    end
  endtask

  always @(posedge clk)
    if (rst_n) begin
      cycle++;
      check({15'd0, fq_pop}, "fq_pop");
      check({15'd0, fetch_valid}, "fetch_valid");
      check({14'd0, fetch_context}, "fetch_context");
      check({15'd0, ring_release}, "ring_release");
      check({10'd0, ring_release_count}, "ring_release_count");
      check({15'd0, setup_ready}, "setup_ready");
      check({15'd0, rb_rd_en}, "rb_rd_en");
      check({15'd0, st_wr_en}, "st_wr_en");
      check({15'd0, st_rd_en}, "st_rd_en");
      check({15'd0, sg_wr_en}, "sg_wr_en");
      check({15'd0, sg_rd_en}, "sg_rd_en");
      check({15'd0, hdr_valid}, "hdr_valid");
      check({12'd0, hdr_bytes}, "hdr_bytes");
      check({15'd0, hdr_last}, "hdr_last");
      check({10'd0, hdr_count}, "hdr_count");
      check({15'd0, hdr_eof}, "hdr_eof");
      check({15'd0, dsc_valid}, "dsc_valid");
      check({15'd0, dsc_data[51]}, "dsc_data[51]");
      check({8'd0, frames_packed}, "frames_packed");
    end

  // Reset held for the minimum of four cycles.
  initial begin
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    if (failures == 0)
      $display("PASS reset: 19 control outputs known for %0d cycles after rst_n", CHECK_CYCLES);
    else
      $display("FAIL reset: %0d unknown samples", failures);
    $finish;
  end

endmodule
