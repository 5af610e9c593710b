// Four-state reset check: no control output of foyer_t2 is unknown after reset.
`timescale 1ns / 1ps

module xcheck_tb;

  // CLOCKS AND RESETS
  localparam real CLK_HALF_PERIOD  = 6.0;
  localparam real RING_HALF_PERIOD = 20.0;
  localparam int  CHECK_CYCLES     = 1000;
  localparam int  CONTROL_OUTPUTS  = 18;
`ifdef FOYER_T2_ARCHIVE
  localparam string REVISION = "archive";
`else
  localparam string REVISION = "cinema";
`endif

  logic clk            = 1'b0;
  logic ring_clk       = 1'b0;
  logic rst_n          = 1'b0;
  logic ring_rst_n     = 1'b0;
  logic clk_released   = 1'b0;
  logic ring_released  = 1'b0;

  always #(CLK_HALF_PERIOD) clk = ~clk;

  // The ring clock starts with an odd phase so the two domains are not aligned
  initial begin
    #3.7;
    forever #(RING_HALF_PERIOD) ring_clk = ~ring_clk;
  end

  // IDLE INPUTS
  logic [76:0] ing_data_idle = '0;
  logic [7:0]  scan_in       = 8'h00;

  // OUTPUTS
  logic        ing0_ready;
  logic        ing1_ready;
  logic        ing2_ready;
  logic        ing3_ready;
  logic [3:0]  axi_awid;
  logic [31:0] axi_awaddr;
  logic [7:0]  axi_awlen;
  logic [2:0]  axi_awsize;
  logic [1:0]  axi_awburst;
  logic        axi_awvalid;
  logic [63:0] axi_wdata;
  logic [7:0]  axi_wstrb;
  logic        axi_wlast;
  logic        axi_wvalid;
  logic        axi_bready;
  logic [3:0]  axi_arid;
  logic [31:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic        axi_arvalid;
  logic        axi_rready;
  logic        hdr_valid;
  logic [63:0] hdr_data;
  logic [3:0]  hdr_bytes;
  logic        hdr_last;
  logic [5:0]  hdr_count;
  logic        hdr_eof;
  logic        dsc_valid;
  logic [51:0] dsc_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic [7:0]  scan_out;

  foyer_t2 dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ing0_valid     (1'b0),
    .ing0_ready     (ing0_ready),
    .ing0_data      (ing_data_idle),
    .ing1_valid     (1'b0),
    .ing1_ready     (ing1_ready),
    .ing1_data      (ing_data_idle),
    .ing2_valid     (1'b0),
    .ing2_ready     (ing2_ready),
    .ing2_data      (ing_data_idle),
    .ing3_valid     (1'b0),
    .ing3_ready     (ing3_ready),
    .ing3_data      (ing_data_idle),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (1'b1),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (1'b1),
    .axi_bid        (4'h0),
    .axi_bresp      (2'b00),
    .axi_bvalid     (1'b0),
    .axi_bready     (axi_bready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (1'b1),
    .axi_rid        (4'h0),
    .axi_rdata      (64'h0),
    .axi_rresp      (2'b00),
    .axi_rlast      (1'b0),
    .axi_rvalid     (1'b0),
    .axi_rready     (axi_rready),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (1'b1),
    .hdr_data       (hdr_data),
    .hdr_bytes      (hdr_bytes),
    .hdr_last       (hdr_last),
    .hdr_count      (hdr_count),
    .hdr_eof        (hdr_eof),
    .dsc_valid      (dsc_valid),
    .dsc_ready      (1'b1),
    .dsc_data       (dsc_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'h0000),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CHECKS
  int failures = 0;

  task automatic check(input logic [7:0] value, input string name);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20)
        $display("XCHECK FAIL %s at %0t ps", name, $time);
    end
  endtask

  always @(posedge clk)
    if (clk_released) begin
      check({7'b0, ing0_ready}, "ing0_ready");
      check({7'b0, ing1_ready}, "ing1_ready");
      check({7'b0, ing2_ready}, "ing2_ready");
      check({7'b0, ing3_ready}, "ing3_ready");
      check({7'b0, axi_awvalid}, "axi_awvalid");
      check({4'b0, axi_awid}, "axi_awid");
      check(axi_awlen, "axi_awlen");
      check({7'b0, axi_wvalid}, "axi_wvalid");
      check({7'b0, axi_wlast}, "axi_wlast");
      check({7'b0, axi_bready}, "axi_bready");
      check({7'b0, axi_arvalid}, "axi_arvalid");
      check({7'b0, axi_rready}, "axi_rready");
      check({7'b0, hdr_valid}, "hdr_valid");
      check({7'b0, hdr_last}, "hdr_last");
      check({7'b0, hdr_eof}, "hdr_eof");
      check({7'b0, dsc_valid}, "dsc_valid");
      check(scan_out, "scan_out");
    end

  always @(posedge ring_clk)
    if (ring_released)
      check({7'b0, ring_out_valid}, "ring_out_valid");

  // SEQUENCE
  // Each reset is held for its minimum length of four cycles of its own clock.
  initial begin
    #(4 * 2 * CLK_HALF_PERIOD);
    rst_n = 1'b1;
    clk_released = 1'b1;
  end

  initial begin
    #(3.7 + 4 * 2 * RING_HALF_PERIOD);
    ring_rst_n = 1'b1;
    ring_released = 1'b1;
  end

  initial begin
    repeat (4 + CHECK_CYCLES) @(posedge clk);
    if (failures == 0) begin
      $display("XCHECK PASS %s, %0d clk cycles, %0d control outputs", REVISION, CHECK_CYCLES, CONTROL_OUTPUTS);
      $finish;
    end
    $display("XCHECK FAIL %s, %0d unknown samples", REVISION, failures);
    $fatal(1);
  end

endmodule
