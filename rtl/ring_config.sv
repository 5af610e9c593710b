// Register ring node and the crossing of its committed configuration to clk.
module ring_config
  import foyer_t2_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output frame_cfg_t  cfg,
  output logic        cfg_valid,

  input  logic        axi_wr_error,
  input  logic        axi_rd_error,
  input  logic [7:0]  frames_packed
);

  frame_cfg_t  shadow;
  logic        commit_request;
  logic        commit_copy;
  logic        commit_take;
  logic        handshake_busy;
  logic        status_load;
  logic [11:0] status_return;

  ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .shadow         (shadow),
    .commit_request (commit_request),
    .commit_copy    (commit_copy),
    .commit_take    (commit_take),
    .handshake_busy (handshake_busy),
    .status_load    (status_load),
    .status_return  (status_return)
  );

  config_crossing u_config_crossing (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .shadow         (shadow),
    .commit_request (commit_request),
    .commit_copy    (commit_copy),
    .commit_take    (commit_take),
    .handshake_busy (handshake_busy),
    .status_load    (status_load),
    .status_return  (status_return),
    .cfg            (cfg),
    .cfg_valid      (cfg_valid),
    .axi_wr_error   (axi_wr_error),
    .axi_rd_error   (axi_rd_error),
    .frames_packed  (frames_packed)
  );

endmodule
