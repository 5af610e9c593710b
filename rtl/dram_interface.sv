// DRAM interface: hull-point spill, PLT writes and slot readback over the AXI4 master.
module dram_interface
  import foyer_t2_pkg::*;
#(
  parameter int HULL_POINTS = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // SPILL BEATS FROM THE HULL BUILDERS
  input  logic [3:0]       spill_valid,
  output logic [3:0]       spill_ready,
  input  logic [3:0][14:0] spill_cb,
  input  logic [3:0][63:0] spill_data,
  input  logic [3:0]       spill_last,
  input  logic [31:0]      spill_base,
  input  logic             spill_parity,

  // FRAME QUEUE HEAD
  input  logic             fq_valid,
  input  frame_job_t       fq_job,
  input  logic             fq_parity,

  // PRECINCT FETCH
  input  logic             fetch_valid,
  output logic             fetch_ready,
  input  logic [14:0]      fetch_cb_first,
  input  logic [5:0]       fetch_count,
  input  logic [1:0]       fetch_context,
  output logic             fetch_done,

  // RING RELEASE
  input  logic             ring_release,
  input  logic [5:0]       ring_release_count,

  // SET-UP WORDS
  output logic             setup_valid,
  input  logic             setup_ready,
  output logic [1:0]       setup_context,
  output logic [6:0]       setup_position,
  output logic [5:0]       setup_index,
  output logic [3:0]       setup_incl,
  output logic [4:0]       setup_zbp,

  // READBACK MEMORY WRITE PORT
  output logic             rb_wr_en,
  output logic [8:0]       rb_wr_addr,
  output logic [31:0]      rb_wr_data,

  // SPILL MEMORY
  output logic             sp_wr_en,
  output logic [8:0]       sp_wr_addr,
  output logic [31:0]      sp_wr_data,
  output logic             sp_rd_en,
  output logic [8:0]       sp_rd_addr,
  input  logic [31:0]      sp_rd_data,

  // PLT WRITE SOURCE
  input  logic             plt_aw_valid,
  output logic             plt_aw_ready,
  input  logic [31:0]      plt_aw_addr,
  input  logic [7:0]       plt_aw_len,
  input  logic             plt_w_valid,
  output logic             plt_w_ready,
  input  logic [63:0]      plt_w_data,
  input  logic             plt_w_last,

  // STATUS
  output logic             axi_wr_error,
  output logic             axi_rd_error,

  // AXI4 MASTER
  output logic [3:0]       axi_awid,
  output logic [31:0]      axi_awaddr,
  output logic [7:0]       axi_awlen,
  output logic [2:0]       axi_awsize,
  output logic [1:0]       axi_awburst,
  output logic             axi_awvalid,
  input  logic             axi_awready,
  output logic [63:0]      axi_wdata,
  output logic [7:0]       axi_wstrb,
  output logic             axi_wlast,
  output logic             axi_wvalid,
  input  logic             axi_wready,
  input  logic [3:0]       axi_bid,
  input  logic [1:0]       axi_bresp,
  input  logic             axi_bvalid,
  output logic             axi_bready,
  output logic [3:0]       axi_arid,
  output logic [31:0]      axi_araddr,
  output logic [7:0]       axi_arlen,
  output logic [2:0]       axi_arsize,
  output logic [1:0]       axi_arburst,
  output logic             axi_arvalid,
  input  logic             axi_arready,
  input  logic [3:0]       axi_rid,
  input  logic [63:0]      axi_rdata,
  input  logic [1:0]       axi_rresp,
  input  logic             axi_rlast,
  input  logic             axi_rvalid,
  output logic             axi_rready
);

  // SPILL TO AXI MASTER
  logic        spill_aw_valid;
  logic        spill_aw_ready;
  logic [31:0] spill_aw_addr;
`ifdef FOYER_T2_ARCHIVE
  logic [7:0]  spill_aw_len;
  logic        spill_aw_plt;
`endif
  logic        spill_w_valid;
  logic        spill_w_ready;
  logic [63:0] spill_w_data;
  logic        spill_w_last;
  logic        spill_response;
  logic [1:0]  area_idle;

  // READBACK TO AXI MASTER
  logic        read_valid;
  logic        read_ready;
  logic [31:0] read_addr;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_error;
  logic        beat_last;

  spill_writer #(
    .HULL_POINTS (HULL_POINTS)
  ) u_spill_writer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .spill_valid    (spill_valid),
    .spill_ready    (spill_ready),
    .spill_cb       (spill_cb),
    .spill_data     (spill_data),
    .spill_last     (spill_last),
    .spill_base     (spill_base),
    .spill_parity   (spill_parity),
    .sp_wr_en       (sp_wr_en),
    .sp_wr_addr     (sp_wr_addr),
    .sp_wr_data     (sp_wr_data),
    .sp_rd_en       (sp_rd_en),
    .sp_rd_addr     (sp_rd_addr),
    .sp_rd_data     (sp_rd_data),
`ifdef FOYER_T2_ARCHIVE
    .plt_aw_valid   (plt_aw_valid),
    .plt_aw_ready   (plt_aw_ready),
    .plt_aw_addr    (plt_aw_addr),
    .plt_aw_len     (plt_aw_len),
    .plt_w_valid    (plt_w_valid),
    .plt_w_ready    (plt_w_ready),
    .plt_w_data     (plt_w_data),
    .plt_w_last     (plt_w_last),
`endif
    .aw_valid       (spill_aw_valid),
    .aw_ready       (spill_aw_ready),
    .aw_addr        (spill_aw_addr),
`ifdef FOYER_T2_ARCHIVE
    .aw_len         (spill_aw_len),
    .aw_plt         (spill_aw_plt),
`endif
    .w_valid        (spill_w_valid),
    .w_ready        (spill_w_ready),
    .w_data         (spill_w_data),
    .w_last         (spill_w_last),
    .write_response (spill_response),
    .area_idle      (area_idle)
  );

  axi_master #(
    .HULL_POINTS (HULL_POINTS)
  ) u_axi_master (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .spill_aw_valid (spill_aw_valid),
    .spill_aw_ready (spill_aw_ready),
    .spill_aw_addr  (spill_aw_addr),
`ifdef FOYER_T2_ARCHIVE
    .spill_aw_len   (spill_aw_len),
    .spill_aw_plt   (spill_aw_plt),
`endif
    .spill_w_valid  (spill_w_valid),
    .spill_w_ready  (spill_w_ready),
    .spill_w_data   (spill_w_data),
    .spill_w_last   (spill_w_last),
    .spill_response (spill_response),
`ifndef FOYER_T2_ARCHIVE
    .plt_aw_valid   (plt_aw_valid),
    .plt_aw_ready   (plt_aw_ready),
    .plt_aw_addr    (plt_aw_addr),
    .plt_aw_len     (plt_aw_len),
    .plt_w_valid    (plt_w_valid),
    .plt_w_ready    (plt_w_ready),
    .plt_w_data     (plt_w_data),
    .plt_w_last     (plt_w_last),
`endif
    .read_valid     (read_valid),
    .read_ready     (read_ready),
    .read_addr      (read_addr),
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
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready)
  );

  readback #(
    .HULL_POINTS (HULL_POINTS)
  ) u_readback (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .fq_valid        (fq_valid),
    .fq_job          (fq_job),
    .fq_parity       (fq_parity),
    .area_idle       (area_idle),
    .fetch_valid     (fetch_valid),
    .fetch_ready     (fetch_ready),
    .fetch_cb_first  (fetch_cb_first),
    .fetch_count     (fetch_count),
    .fetch_context   (fetch_context),
    .fetch_done      (fetch_done),
    .ring_release    (ring_release),
    .ring_release_count (ring_release_count),
    .setup_valid     (setup_valid),
    .setup_ready     (setup_ready),
    .setup_context   (setup_context),
    .setup_position  (setup_position),
    .setup_index     (setup_index),
    .setup_incl      (setup_incl),
    .setup_zbp       (setup_zbp),
    .rb_wr_en        (rb_wr_en),
    .rb_wr_addr      (rb_wr_addr),
    .rb_wr_data      (rb_wr_data),
    .read_valid      (read_valid),
    .read_ready      (read_ready),
    .read_addr       (read_addr),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_error      (beat_error),
    .beat_last       (beat_last)
  );

endmodule
