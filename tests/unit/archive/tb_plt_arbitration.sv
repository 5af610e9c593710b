`timescale 1ns / 1ps

module tb_plt_arbitration;

  localparam int SPILL_BEATS = 8;
  localparam int RUN_CYCLES = 6000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6 clk = ~clk;

  // SOURCES
  logic        spill_aw_valid;
  logic        spill_aw_ready;
  logic [31:0] spill_aw_addr;
  logic        spill_w_valid;
  logic        spill_w_ready;
  logic [63:0] spill_w_data;
  logic        spill_w_last;
  logic        spill_response;
  logic        plt_aw_valid;
  logic        plt_aw_ready;
  logic [31:0] plt_aw_addr;
  logic [7:0]  plt_aw_len;
  logic        plt_w_valid;
  logic        plt_w_ready;
  logic [63:0] plt_w_data;
  logic        plt_w_last;

  // PINS
  logic [3:0]  axi_awid;
  logic [31:0] axi_awaddr;
  logic [7:0]  axi_awlen;
  logic [2:0]  axi_awsize;
  logic [1:0]  axi_awburst;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [63:0] axi_wdata;
  logic [7:0]  axi_wstrb;
  logic        axi_wlast;
  logic        axi_wvalid;
  logic        axi_wready;
  logic        axi_bready;
  logic [3:0]  axi_arid;
  logic [31:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic        axi_arvalid;
  logic        axi_rready;
  logic        read_ready;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_error;
  logic        beat_last;
  logic        axi_wr_error;
  logic        axi_rd_error;

  axi_master #(.HULL_POINTS (12)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .spill_aw_valid (spill_aw_valid),
    .spill_aw_ready (spill_aw_ready),
    .spill_aw_addr  (spill_aw_addr),
    .spill_w_valid  (spill_w_valid),
    .spill_w_ready  (spill_w_ready),
    .spill_w_data   (spill_w_data),
    .spill_w_last   (spill_w_last),
    .spill_response (spill_response),
    .plt_aw_valid   (plt_aw_valid),
    .plt_aw_ready   (plt_aw_ready),
    .plt_aw_addr    (plt_aw_addr),
    .plt_aw_len     (plt_aw_len),
    .plt_w_valid    (plt_w_valid),
    .plt_w_ready    (plt_w_ready),
    .plt_w_data     (plt_w_data),
    .plt_w_last     (plt_w_last),
    .read_valid     (1'b0),
    .read_ready     (read_ready),
    .read_addr      (32'd0),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_error     (beat_error),
    .beat_last      (beat_last),
    .axi_wr_error   (axi_wr_error),
    .axi_rd_error   (axi_rd_error),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bid        (4'd0),
    .axi_bresp      (2'b00),
    .axi_bvalid     (1'b0),
    .axi_bready     (axi_bready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (1'b0),
    .axi_rid        (4'd0),
    .axi_rdata      (64'd0),
    .axi_rresp      (2'b00),
    .axi_rlast      (1'b0),
    .axi_rvalid     (1'b0),
    .axi_rready     (axi_rready)
  );

  // Each source always has a burst waiting. Beat data carry the source, the burst
  // number and the beat, so the pins show any split or reordered burst.
  int spill_granted = 0;
  int plt_granted = 0;
  int spill_beats_owed [$];
  int plt_beats_owed [$];
  int spill_sent = 0;
  int plt_sent = 0;
  logic [7:0] plt_length = 8'd3;

  assign spill_aw_valid = rst_n;
  assign spill_aw_addr  = 32'(spill_granted) << 6;
  assign plt_aw_valid   = rst_n;
  assign plt_aw_addr    = 32'h8000_0000 | (32'(plt_granted) << 5);
  assign plt_aw_len     = plt_length;
  assign spill_w_valid  = spill_beats_owed.size() > 0;
  assign spill_w_data   = {8'h00, 24'(spill_sent), 32'(spill_beats_owed.size() > 0 ? spill_beats_owed[0] : 0)};
  assign spill_w_last   = spill_beats_owed.size() > 0 && spill_beats_owed[0] == 1;
  assign plt_w_valid    = plt_beats_owed.size() > 0;
  assign plt_w_data     = {8'h01, 24'(plt_sent), 32'(plt_beats_owed.size() > 0 ? plt_beats_owed[0] : 0)};
  assign plt_w_last     = plt_beats_owed.size() > 0 && plt_beats_owed[0] == 1;

  // PIN SIDE
  logic aw_hold = 1'b0;
  logic w_hold = 1'b0;
  logic [3:0] aw_order [$];
  int   aw_beats [$];
  int   failures = 0;
  int   aw_count = 0;
  int   pairs_checked = 0;
  int   bursts_checked = 0;
  int   w_beat = 0;
  int   spill_w_bursts = 0;
  int   plt_w_bursts = 0;
  logic [3:0] previous_id = 4'hF;
  logic [31:0] w_tag = '0;
  logic [3:0] w_sources [$];
  int   w_lengths [$];
  logic [3:0] source;
  logic [3:0] expected_source;
  int   length;
  int   expected_length;

  assign axi_awready = rst_n && !aw_hold;
  assign axi_wready  = rst_n && !w_hold;

  // SOURCE MODEL
  // Handshakes are sampled at the edge and the sources move 1 ns later, as registers would.
  always @(posedge clk) begin
    bit spill_aw_take;
    bit plt_aw_take;
    bit spill_w_take;
    bit plt_w_take;
    spill_aw_take = rst_n && spill_aw_valid && spill_aw_ready;
    plt_aw_take = rst_n && plt_aw_valid && plt_aw_ready;
    spill_w_take = rst_n && spill_w_valid && spill_w_ready;
    plt_w_take = rst_n && plt_w_valid && plt_w_ready;
    #1;
    if (spill_aw_take) begin
      spill_beats_owed.push_back(SPILL_BEATS);
      spill_granted++;
    end
    if (plt_aw_take) begin
      plt_beats_owed.push_back(int'(plt_length) + 1);
      plt_granted++;
      plt_length = 8'($urandom % 4);
    end
    if (spill_w_take) begin
      if (spill_beats_owed[0] == 1) begin
        void'(spill_beats_owed.pop_front());
        spill_sent++;
      end else begin
        spill_beats_owed[0]--;
      end
    end
    if (plt_w_take) begin
      if (plt_beats_owed[0] == 1) begin
        void'(plt_beats_owed.pop_front());
        plt_sent++;
      end else begin
        plt_beats_owed[0]--;
      end
    end
  end

  // PIN MONITOR
  always @(posedge clk) begin
    if (rst_n) begin
      // Both sources wait in every cycle, so accepted addresses alternate.
      if (axi_awvalid && axi_awready) begin
        aw_count++;
        if (aw_count > 2) begin
          pairs_checked++;
          if (axi_awid == previous_id) begin
            failures++;
            $display("FAIL address %0d: awid %0d twice in a row while both sources waited", aw_count, axi_awid);
          end
        end
        if (axi_awid == 4'd1 && (axi_awaddr[31] != 1'b1 || axi_awlen > 8'd3)) begin
          failures++;
          $display("FAIL PLT address 0x%08h awlen %0d", axi_awaddr, axi_awlen);
        end
        if (axi_awid == 4'd0 && axi_awlen != 8'd7) begin
          failures++;
          $display("FAIL spill awlen %0d", axi_awlen);
        end
        previous_id = axi_awid;
        aw_order.push_back(axi_awid);
        aw_beats.push_back(int'(axi_awlen) + 1);
      end

      // Write data follows the address order, one whole burst at a time. Data may reach
      // the pins ahead of its address, so bursts are matched once both are seen.
      if (axi_wvalid && axi_wready) begin
        if (w_beat > 0 && axi_wdata[63:32] != w_tag) begin
          failures++;
          $display("FAIL beat of source %0d burst %0d inside burst %0d of source %0d", axi_wdata[63:56], axi_wdata[55:32],
                   w_tag[23:0], w_tag[31:24]);
        end
        w_tag = axi_wdata[63:32];
        w_beat++;
        if ((axi_wdata[31:0] == 32'd1) != axi_wlast) begin
          failures++;
          $display("FAIL wlast %0d with %0d beats left in the burst", axi_wlast, axi_wdata[31:0]);
        end
        if (axi_wlast) begin
          w_sources.push_back(axi_wdata[59:56]);
          w_lengths.push_back(w_beat);
          if (axi_wdata[63:56] == 8'h01) begin
            if (int'(axi_wdata[55:32]) != plt_w_bursts) failures++;
            plt_w_bursts++;
          end else begin
            if (int'(axi_wdata[55:32]) != spill_w_bursts) failures++;
            spill_w_bursts++;
          end
          w_beat = 0;
        end
      end
      while (aw_order.size() > 0 && w_sources.size() > 0) begin
        source = w_sources.pop_front();
        length = w_lengths.pop_front();
        expected_source = aw_order.pop_front();
        expected_length = aw_beats.pop_front();
        bursts_checked++;
        if (source != expected_source || length != expected_length) begin
          failures++;
          $display("FAIL burst of %0d beats from source %0d where the address order has %0d beats from %0d", length, source,
                   expected_length, expected_source);
        end
      end
    end
  end

  // Address holds let both sources queue up; data holds move the data behind the addresses.
  initial begin
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(posedge clk);
      #1;
      aw_hold = ($urandom % 100) < 40;
      w_hold = ($urandom % 100) < 20;
    end
    aw_hold = 1'b0;
    w_hold = 1'b0;
    repeat (200) @(posedge clk);
    if (bursts_checked < 500 || pairs_checked < 500) begin
      failures++;
      $display("FAIL only %0d bursts and %0d address pairs checked", bursts_checked, pairs_checked);
    end
    $display("plt_arbitration: %0d addresses alternated, %0d spill and %0d PLT bursts whole and in order, %0d failures",
             pairs_checked, spill_w_bursts, plt_w_bursts, failures);
    if (failures == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
