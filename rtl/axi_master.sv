// AXI4 master: write bursts, readback reads and response checks.
module axi_master #(
  parameter int HULL_POINTS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // SPILL BURSTS
  input  logic        spill_aw_valid,
  output logic        spill_aw_ready,
  input  logic [31:0] spill_aw_addr,
`ifdef FOYER_T2_ARCHIVE
  input  logic [7:0]  spill_aw_len,
  input  logic        spill_aw_plt,
`endif
  input  logic        spill_w_valid,
  output logic        spill_w_ready,
  input  logic [63:0] spill_w_data,
  input  logic        spill_w_last,
  output logic        spill_response,

`ifndef FOYER_T2_ARCHIVE
  // PLT BURSTS
  input  logic        plt_aw_valid,
  output logic        plt_aw_ready,
  input  logic [31:0] plt_aw_addr,
  input  logic [7:0]  plt_aw_len,
  input  logic        plt_w_valid,
  output logic        plt_w_ready,
  input  logic [63:0] plt_w_data,
  input  logic        plt_w_last,
`endif

  // READBACK
  input  logic        read_valid,
  output logic        read_ready,
  input  logic [31:0] read_addr,
  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic        beat_error,
  output logic        beat_last,

  // STATUS
  output logic        axi_wr_error,
  output logic        axi_rd_error,

  // AXI4 PINS
  output logic [3:0]  axi_awid,
  output logic [31:0] axi_awaddr,
  output logic [7:0]  axi_awlen,
  output logic [2:0]  axi_awsize,
  output logic [1:0]  axi_awburst,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [63:0] axi_wdata,
  output logic [7:0]  axi_wstrb,
  output logic        axi_wlast,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  input  logic [3:0]  axi_bid,
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  output logic [3:0]  axi_arid,
  output logic [31:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  output logic [2:0]  axi_arsize,
  output logic [1:0]  axi_arburst,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  input  logic [3:0]  axi_rid,
  input  logic [63:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast,
  input  logic        axi_rvalid,
  output logic        axi_rready
);

  localparam logic [7:0] SLOT_LEN    = (HULL_POINTS > 16) ? 8'd15 : 8'd7;
  // A 128-byte slot is read only as far as its last possible point, since at eight layers
  // all 16 beats would take the read channel for every cycle of coding.
  localparam logic [7:0] READ_LEN    = (HULL_POINTS > 16) ? 8'((HULL_POINTS + 1) / 2 - 1) : 8'd7;
  localparam int         ORDER_DEPTH = 32;   // write bursts granted ahead of their data
  localparam int         ORDER_BITS  = $clog2(ORDER_DEPTH) + 1;

  logic unit_clk;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // FIXED FIELDS
  assign axi_awsize    = 3'd3;
  assign axi_awburst   = 2'b01;
  assign axi_wstrb     = 8'hff;
  assign axi_arid      = 4'd0;
  assign axi_arlen     = READ_LEN;
  assign axi_arsize    = 3'd3;
  assign axi_arburst   = 2'b01;

`ifdef FOYER_T2_ARCHIVE
  // WRITE SOURCE
  // PLT bursts reach the master through the spill writer, whose beats already follow its
  // address order, so the write data is not held for its address.
  logic w_skid_valid;
  logic w_take;

  assign spill_w_ready = !w_skid_valid;
  assign w_take        = spill_w_valid && spill_w_ready;

  // AW CHANNEL
  // An address is taken only into an empty output register. With the spill writer's own
  // address register, at most two spill bursts then stand ahead of a waiting PLT burst.
  logic aw_take;
  logic aw_out_plt;
  logic aw_out_clk;

  assign spill_aw_ready = !axi_awvalid;
  assign aw_take        = spill_aw_valid && spill_aw_ready;

  clock_gate u_aw_out_gate (
    .clk         (clk),
    .enable      (aw_take),
    .test_enable (scan_en),
    .gated_clk   (aw_out_clk)
  );

  always_ff @(posedge aw_out_clk)
    axi_awaddr <= spill_aw_addr;

  // Burst length and ID are reset so that no AW qualifier is unknown after reset
  always_ff @(posedge aw_out_clk or negedge rst_n)
    if (!rst_n) begin
      axi_awlen  <= 8'd0;
      aw_out_plt <= 1'b0;
    end else begin
      axi_awlen  <= spill_aw_len;
      aw_out_plt <= spill_aw_plt;
    end

  assign axi_awid = {3'b000, aw_out_plt};

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n)
      axi_awvalid <= 1'b0;
    else
      axi_awvalid <= aw_take || (axi_awvalid && !axi_awready);
`else
  // WRITE ARBITRATION
  // Whole bursts are granted on AW, alternating when both sources wait. The source of each
  // granted burst is queued so that the write data follows the address order.
  logic [ORDER_DEPTH-1:0] order;          // 1 for a PLT burst, head in bit 0
  logic [ORDER_BITS-1:0]  order_count;
  logic                   last_was_plt;
  logic                   aw_skid_valid;
  logic                   grant_room;
  logic                   grant_plt;
  logic                   grant_spill;
  logic                   grant;
  logic                   order_valid;
  logic                   w_skid_valid;
  logic                   w_take;
  logic                   w_take_last;

  assign grant_room     = !aw_skid_valid && (order_count != ORDER_BITS'(ORDER_DEPTH));
  assign grant_plt      = grant_room && plt_aw_valid && (!spill_aw_valid || !last_was_plt);
  assign grant_spill    = grant_room && spill_aw_valid && !grant_plt;
  assign grant          = grant_plt || grant_spill;
  assign spill_aw_ready = grant_spill;
  assign plt_aw_ready   = grant_plt;

  assign order_valid    = (order_count != '0);
  assign spill_w_ready  = !w_skid_valid && order_valid && !order[0];
  assign plt_w_ready    = !w_skid_valid && order_valid && order[0];
  assign w_take         = (spill_w_valid && spill_w_ready) || (plt_w_valid && plt_w_ready);
  assign w_take_last    = order[0] ? (plt_w_valid && plt_w_ready && plt_w_last)
                                   : (spill_w_valid && spill_w_ready && spill_w_last);

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      order        <= '0;
      order_count  <= '0;
      last_was_plt <= 1'b0;
    end else begin
      order_count <= order_count + ORDER_BITS'(grant) - ORDER_BITS'(w_take_last);
      if (grant)
        last_was_plt <= grant_plt;
      for (int slot = 0; slot < ORDER_DEPTH; slot++) begin
        if (w_take_last) begin
          if (grant && order_count == ORDER_BITS'(slot + 1))
            order[slot] <= grant_plt;
          else if (slot < ORDER_DEPTH - 1)
            order[slot] <= order[slot + 1];
          else
            order[slot] <= 1'b0;
        end else if (grant && order_count == ORDER_BITS'(slot))
          order[slot] <= grant_plt;
      end
    end

  // AW CHANNEL
  logic [31:0] aw_in_addr;
  logic [7:0]  aw_in_len;
  logic [31:0] aw_skid_addr;
  logic [7:0]  aw_skid_len;
  logic        aw_skid_plt;
  logic        aw_out_plt;
  logic        aw_out_free;
  logic        aw_out_load;
  logic        aw_skid_load;
  logic        aw_out_clk;
  logic        aw_skid_clk;

  assign aw_in_addr   = grant_plt ? plt_aw_addr : spill_aw_addr;
  assign aw_in_len    = grant_plt ? plt_aw_len : SLOT_LEN;
  assign aw_out_free  = !axi_awvalid || axi_awready;
  assign aw_out_load  = aw_out_free && (aw_skid_valid || grant);
  assign aw_skid_load = !aw_out_free && grant;

  clock_gate u_aw_out_gate (
    .clk         (clk),
    .enable      (aw_out_load),
    .test_enable (scan_en),
    .gated_clk   (aw_out_clk)
  );

  clock_gate u_aw_skid_gate (
    .clk         (clk),
    .enable      (aw_skid_load),
    .test_enable (scan_en),
    .gated_clk   (aw_skid_clk)
  );

  always_ff @(posedge aw_out_clk)
    axi_awaddr <= aw_skid_valid ? aw_skid_addr : aw_in_addr;

  // Burst length and ID are reset so that no AW qualifier is unknown after reset
  always_ff @(posedge aw_out_clk or negedge rst_n)
    if (!rst_n) begin
      axi_awlen  <= 8'd0;
      aw_out_plt <= 1'b0;
    end else begin
      axi_awlen  <= aw_skid_valid ? aw_skid_len : aw_in_len;
      aw_out_plt <= aw_skid_valid ? aw_skid_plt : grant_plt;
    end

  assign axi_awid = {3'b000, aw_out_plt};

  always_ff @(posedge aw_skid_clk) begin
    aw_skid_addr <= aw_in_addr;
    aw_skid_len  <= aw_in_len;
    aw_skid_plt  <= grant_plt;
  end

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      axi_awvalid   <= 1'b0;
      aw_skid_valid <= 1'b0;
    end else begin
      axi_awvalid   <= !aw_out_free || aw_skid_valid || grant;
      aw_skid_valid <= !aw_out_free && (aw_skid_valid || grant);
    end

`endif

  // W CHANNEL
  logic [63:0] w_in_data;
  logic        w_in_last;
  logic [63:0] w_skid_data;
  logic        w_skid_last;
  logic        w_out_free;
  logic        w_out_load;
  logic        w_skid_load;
  logic        w_out_clk;
  logic        w_skid_clk;

`ifdef FOYER_T2_ARCHIVE
  assign w_in_data   = spill_w_data;
  assign w_in_last   = spill_w_last;
`else
  assign w_in_data   = order[0] ? plt_w_data : spill_w_data;
  assign w_in_last   = order[0] ? plt_w_last : spill_w_last;
`endif
  assign w_out_free  = !axi_wvalid || axi_wready;
  assign w_out_load  = w_out_free && (w_skid_valid || w_take);
  assign w_skid_load = !w_out_free && w_take;

  clock_gate u_w_out_gate (
    .clk         (clk),
    .enable      (w_out_load),
    .test_enable (scan_en),
    .gated_clk   (w_out_clk)
  );

  clock_gate u_w_skid_gate (
    .clk         (clk),
    .enable      (w_skid_load),
    .test_enable (scan_en),
    .gated_clk   (w_skid_clk)
  );

  always_ff @(posedge w_out_clk)
    axi_wdata <= w_skid_valid ? w_skid_data : w_in_data;

  always_ff @(posedge w_out_clk or negedge rst_n)
    if (!rst_n)
      axi_wlast <= 1'b0;
    else
      axi_wlast <= w_skid_valid ? w_skid_last : w_in_last;

  always_ff @(posedge w_skid_clk) begin
    w_skid_data <= w_in_data;
    w_skid_last <= w_in_last;
  end

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      axi_wvalid   <= 1'b0;
      w_skid_valid <= 1'b0;
    end else begin
      axi_wvalid   <= !w_out_free || w_skid_valid || w_take;
      w_skid_valid <= !w_out_free && (w_skid_valid || w_take);
    end

  // AR CHANNEL
  logic [31:0] ar_skid_addr;
  logic        ar_skid_valid;
  logic        ar_take;
  logic        ar_out_free;
  logic        ar_out_load;
  logic        ar_skid_load;
  logic        ar_out_clk;
  logic        ar_skid_clk;

  assign read_ready   = !ar_skid_valid;
  assign ar_take      = read_valid && !ar_skid_valid;
  assign ar_out_free  = !axi_arvalid || axi_arready;
  assign ar_out_load  = ar_out_free && (ar_skid_valid || ar_take);
  assign ar_skid_load = !ar_out_free && ar_take;

  clock_gate u_ar_out_gate (
    .clk         (clk),
    .enable      (ar_out_load),
    .test_enable (scan_en),
    .gated_clk   (ar_out_clk)
  );

  clock_gate u_ar_skid_gate (
    .clk         (clk),
    .enable      (ar_skid_load),
    .test_enable (scan_en),
    .gated_clk   (ar_skid_clk)
  );

  always_ff @(posedge ar_out_clk)
    axi_araddr <= ar_skid_valid ? ar_skid_addr : read_addr;

  always_ff @(posedge ar_skid_clk)
    ar_skid_addr <= read_addr;

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      axi_arvalid   <= 1'b0;
      ar_skid_valid <= 1'b0;
    end else begin
      axi_arvalid   <= !ar_out_free || ar_skid_valid || ar_take;
      ar_skid_valid <= !ar_out_free && (ar_skid_valid || ar_take);
    end

  // B AND R CAPTURE
  // Responses are always taken once out of reset, so each input goes straight into a register.
  logic [3:0] b_id;
  logic [1:0] b_resp;
  logic       b_valid;
  logic [1:0] r_resp;
  logic       b_clk;
  logic       r_clk;

  clock_gate u_b_gate (
    .clk         (clk),
    .enable      (axi_bvalid),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  clock_gate u_r_gate (
    .clk         (clk),
    .enable      (axi_rvalid),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge b_clk) begin
    b_id   <= axi_bid;
    b_resp <= axi_bresp;
  end

  always_ff @(posedge r_clk) begin
    beat_data <= axi_rdata;
    r_resp    <= axi_rresp;
    beat_last <= axi_rlast;
  end

  assign spill_response = b_valid && (b_id == 4'd0);
  assign beat_error     = (r_resp != 2'b00);

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      axi_bready   <= 1'b0;
      axi_rready   <= 1'b0;
      b_valid      <= 1'b0;
      beat_valid   <= 1'b0;
      axi_wr_error <= 1'b0;
      axi_rd_error <= 1'b0;
    end else begin
      axi_bready   <= 1'b1;
      axi_rready   <= 1'b1;
      b_valid      <= axi_bvalid && axi_bready;
      beat_valid   <= axi_rvalid && axi_rready;
      axi_wr_error <= axi_wr_error || (b_valid && b_resp != 2'b00);
      axi_rd_error <= axi_rd_error || (beat_valid && beat_error);
    end

endmodule
