// Request and acknowledge crossing of the committed configuration from ring_clk to clk.
module config_crossing
  import foyer_t2_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,

  // RING SIDE
  input  frame_cfg_t  shadow,
  input  logic        commit_request,
  input  logic        commit_copy,
  output logic        commit_take,
  output logic        handshake_busy,
  output logic        status_load,
  output logic [11:0] status_return,

  // CLK SIDE
  output frame_cfg_t  cfg,
  output logic        cfg_valid,
  input  logic        axi_wr_error,
  input  logic        axi_rd_error,
  input  logic [7:0]  frames_packed
);

  // The committed flag is part of the holding register, so it is loaded and held with the set
  // and crosses under the same request. It is cleared when the holding register takes the reset
  // values after ring_rst_n, so a copy made after that keeps the ports closed until a commit.
  typedef struct packed {
    logic       committed;
    frame_cfg_t set;
  } holding_t;

  logic       req;
  logic       ack;
  logic       copy_request;
  holding_t   holding;
  logic       holding_copy;                 // the clk side replaces cfg with holding

  // RING SIDE HANDSHAKE
  // The request side is reset only when both domains are, so that a reset of either
  // domain alone lets a handshake in flight finish on the holding register it started with.
  logic crossing_rst_n;
  logic ring_ctrl_clk;
  logic ack_seen;
  logic copy_seen;
  logic armed;
  logic holding_stale;                      // ring_rst_n seen, holding still to take the reset values
  logic idle;
  logic take;
  logic holding_load;

  assign crossing_rst_n = ring_rst_n | rst_n;

  synchronizer u_ack_sync (
    .clk   (ring_clk),
    .rst_n (crossing_rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  synchronizer u_copy_sync (
    .clk   (ring_clk),
    .rst_n (crossing_rst_n),
    .d     (copy_request),
    .q     (copy_seen)
  );

  assign idle        = ~armed & ~req & ~ack_seen;
  assign take        = idle & (commit_request | copy_seen);
  assign commit_take = take;

  clock_gate u_ring_ctrl_gate (
    .clk         (ring_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (ring_ctrl_clk)
  );

  // The holding register is loaded with armed, one cycle before the request rises. Neither
  // is cleared by ring_rst_n alone, so a commit once taken always completes.
  always_ff @(posedge ring_ctrl_clk or negedge crossing_rst_n)
    if (!crossing_rst_n) begin
      armed <= 1'b0;
      req   <= 1'b0;
    end else begin
      armed <= take;
      if (req)
        req <= ~ack_seen;
      else
        req <= armed;
    end

  always_ff @(posedge ring_ctrl_clk or negedge ring_rst_n)
    if (!ring_rst_n)
      holding_stale <= 1'b1;
    else
      holding_stale <= holding_stale & ~idle;

  // HOLDING REGISTER
  logic holding_clk;
  logic holding_copy_clk;

  assign holding_load = (take & commit_copy) | (idle & holding_stale);

  clock_gate u_holding_gate (
    .clk         (ring_clk),
    .enable      (holding_load),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding.committed <= take & commit_copy;
    holding.set       <= shadow;
  end

  clock_gate u_holding_copy_gate (
    .clk         (ring_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (holding_copy_clk)
  );

  always_ff @(posedge holding_copy_clk)
    holding_copy <= copy_seen | commit_copy;

  assign status_load    = req & ack_seen;
  assign handshake_busy = ~idle;

  // CLK SIDE HANDSHAKE
  logic clk_ctrl_clk;
  logic req_seen;
  logic copied;
  logic copy_now;
  logic cfg_load;

  synchronizer u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  clock_gate u_clk_ctrl_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (clk_ctrl_clk)
  );

  assign copy_now = req_seen & ~copied & ~ack;
  assign cfg_load = copy_now & holding_copy & holding.committed;

  // After rst_n the copy request is already raised. A copy without the committed flag ends the
  // request but leaves cfg and cfg_valid as they are, so the ports wait for a commit.
  always_ff @(posedge clk_ctrl_clk or negedge rst_n)
    if (!rst_n) begin
      copied       <= 1'b0;
      ack          <= 1'b0;
      cfg_valid    <= 1'b0;
      copy_request <= 1'b1;
    end else begin
      copied       <= copy_now;
      ack          <= ack ? req_seen : copied;
      cfg_valid    <= cfg_valid | cfg_load;
      copy_request <= copy_request & ~(copy_now & holding_copy);
    end

  // COMMITTED CONFIGURATION AND STATUS
  // holding and holding_copy are stable while the synchronized request is high.
  logic cfg_clk;
  logic status_clk;

  clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_load),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge rst_n)
    if (!rst_n)
      cfg <= '0;
    else
      cfg <= holding.set;

  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (copy_now),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk)
    status_return <= {frames_packed, cfg_valid | cfg_load, ~copy_request | holding_copy, axi_rd_error, axi_wr_error};

endmodule
