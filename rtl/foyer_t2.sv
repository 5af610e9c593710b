// Foyer-T2 top: four subsystems, eight memories and the reset synchronizers.
module foyer_t2
  import foyer_t2_pkg::*;
#(
  parameter int HULL_POINTS = 12
) (
  // CLOCK AND RESET
  input  logic        clk,
  input  logic        rst_n,

  // INGEST, WEST
  input  logic        ing0_valid,
  output logic        ing0_ready,
  input  logic [76:0] ing0_data,
  input  logic        ing1_valid,
  output logic        ing1_ready,
  input  logic [76:0] ing1_data,
  input  logic        ing2_valid,
  output logic        ing2_ready,
  input  logic [76:0] ing2_data,
  input  logic        ing3_valid,
  output logic        ing3_ready,
  input  logic [76:0] ing3_data,

  // AXI4 MASTER, SOUTH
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
  output logic        axi_rready,

  // HEADER AND DESCRIPTOR STREAMS, EAST
  output logic        hdr_valid,
  input  logic        hdr_ready,
  output logic [63:0] hdr_data,
  output logic [3:0]  hdr_bytes,
  output logic        hdr_last,
  output logic [5:0]  hdr_count,
  output logic        hdr_eof,
  output logic        dsc_valid,
  input  logic        dsc_ready,
  output logic [51:0] dsc_data,

  // REGISTER RING, NORTH
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESET SYNCHRONIZERS
  logic rst_sync_n;
  logic ring_rst_sync_n;

  reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_sync_n)
  );

  reset_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_sync_n)
  );

  // INTERNAL INTERFACES
  frame_cfg_t       cfg;
  logic             cfg_valid;

  logic [3:0]       ing_valid;
  logic [3:0]       ing_ready;
  logic [3:0][76:0] ing_data;

  logic [3:0]       hist_wr_en;
  logic [3:0][7:0]  hist_wr_addr;
  logic [3:0][31:0] hist_wr_data;
  logic [3:0]       hist_rd_en;
  logic [3:0][7:0]  hist_rd_addr;
  logic [3:0][31:0] hist_rd_data;

  logic [3:0]       spill_valid;
  logic [3:0]       spill_ready;
  logic [3:0][14:0] spill_cb;
  logic [3:0][63:0] spill_data;
  logic [3:0]       spill_last;
  logic [31:0]      spill_base;
  logic             spill_parity;

  logic             fq_valid;
  frame_job_t       fq_job;
  logic             fq_parity;
  logic             fq_pop;

  logic             fetch_valid;
  logic             fetch_ready;
  logic [14:0]      fetch_cb_first;
  logic [5:0]       fetch_count;
  logic [1:0]       fetch_context;
  logic             fetch_done;
  logic             ring_release;
  logic [5:0]       ring_release_count;

  logic             setup_valid;
  logic             setup_ready;
  logic [1:0]       setup_context;
  logic [6:0]       setup_position;
  logic [5:0]       setup_index;
  logic [3:0]       setup_incl;
  logic [4:0]       setup_zbp;

  logic             rb_wr_en;
  logic [8:0]       rb_wr_addr;
  logic [31:0]      rb_wr_data;
  logic             rb_rd_en;
  logic [8:0]       rb_rd_addr;
  logic [31:0]      rb_rd_data;

  logic             sp_wr_en;
  logic [8:0]       sp_wr_addr;
  logic [31:0]      sp_wr_data;
  logic             sp_rd_en;
  logic [8:0]       sp_rd_addr;
  logic [31:0]      sp_rd_data;

  logic             st_wr_en;
  logic [7:0]       st_wr_addr;
  logic [31:0]      st_wr_data;
  logic             st_rd_en;
  logic [7:0]       st_rd_addr;
  logic [31:0]      st_rd_data;

  logic             sg_wr_en;
  logic [8:0]       sg_wr_addr;
  logic [31:0]      sg_wr_data;
  logic             sg_rd_en;
  logic [8:0]       sg_rd_addr;
  logic [31:0]      sg_rd_data;

  logic             plt_aw_valid;
  logic             plt_aw_ready;
  logic [31:0]      plt_aw_addr;
  logic [7:0]       plt_aw_len;
  logic             plt_w_valid;
  logic             plt_w_ready;
  logic [63:0]      plt_w_data;
  logic             plt_w_last;

  logic             axi_wr_error;
  logic             axi_rd_error;
  logic [7:0]       frames_packed;

  // INGEST PORTS
  assign ing_valid  = {ing3_valid, ing2_valid, ing1_valid, ing0_valid};
  assign ing_data   = {ing3_data, ing2_data, ing1_data, ing0_data};
  assign ing0_ready = ing_ready[0];
  assign ing1_ready = ing_ready[1];
  assign ing2_ready = ing_ready[2];
  assign ing3_ready = ing_ready[3];

  // SUBSYSTEMS
  rate_allocator #(
    .HULL_POINTS (HULL_POINTS)
  ) u_rate_allocator (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .ing_valid     (ing_valid),
    .ing_ready     (ing_ready),
    .ing_data      (ing_data),
    .cfg           (cfg),
    .cfg_valid     (cfg_valid),
    .hist_wr_en    (hist_wr_en),
    .hist_wr_addr  (hist_wr_addr),
    .hist_wr_data  (hist_wr_data),
    .hist_rd_en    (hist_rd_en),
    .hist_rd_addr  (hist_rd_addr),
    .hist_rd_data  (hist_rd_data),
    .spill_valid   (spill_valid),
    .spill_ready   (spill_ready),
    .spill_cb      (spill_cb),
    .spill_data    (spill_data),
    .spill_last    (spill_last),
    .spill_base    (spill_base),
    .spill_parity  (spill_parity),
    .fq_valid      (fq_valid),
    .fq_job        (fq_job),
    .fq_parity     (fq_parity),
    .fq_pop        (fq_pop)
  );

  dram_interface #(
    .HULL_POINTS (HULL_POINTS)
  ) u_dram_interface (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .spill_valid     (spill_valid),
    .spill_ready     (spill_ready),
    .spill_cb        (spill_cb),
    .spill_data      (spill_data),
    .spill_last      (spill_last),
    .spill_base      (spill_base),
    .spill_parity    (spill_parity),
    .fq_valid        (fq_valid),
    .fq_job          (fq_job),
    .fq_parity       (fq_parity),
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
    .sp_wr_en        (sp_wr_en),
    .sp_wr_addr      (sp_wr_addr),
    .sp_wr_data      (sp_wr_data),
    .sp_rd_en        (sp_rd_en),
    .sp_rd_addr      (sp_rd_addr),
    .sp_rd_data      (sp_rd_data),
    .plt_aw_valid    (plt_aw_valid),
    .plt_aw_ready    (plt_aw_ready),
    .plt_aw_addr     (plt_aw_addr),
    .plt_aw_len      (plt_aw_len),
    .plt_w_valid     (plt_w_valid),
    .plt_w_ready     (plt_w_ready),
    .plt_w_data      (plt_w_data),
    .plt_w_last      (plt_w_last),
    .axi_wr_error    (axi_wr_error),
    .axi_rd_error    (axi_rd_error),
    .axi_awid        (axi_awid),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready)
  );

  packet_builder u_packet_builder (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .fq_valid        (fq_valid),
    .fq_job          (fq_job),
    .fq_pop          (fq_pop),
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
    .rb_rd_en        (rb_rd_en),
    .rb_rd_addr      (rb_rd_addr),
    .rb_rd_data      (rb_rd_data),
    .st_wr_en        (st_wr_en),
    .st_wr_addr      (st_wr_addr),
    .st_wr_data      (st_wr_data),
    .st_rd_en        (st_rd_en),
    .st_rd_addr      (st_rd_addr),
    .st_rd_data      (st_rd_data),
    .sg_wr_en        (sg_wr_en),
    .sg_wr_addr      (sg_wr_addr),
    .sg_wr_data      (sg_wr_data),
    .sg_rd_en        (sg_rd_en),
    .sg_rd_addr      (sg_rd_addr),
    .sg_rd_data      (sg_rd_data),
    .hdr_valid       (hdr_valid),
    .hdr_ready       (hdr_ready),
    .hdr_data        (hdr_data),
    .hdr_bytes       (hdr_bytes),
    .hdr_last        (hdr_last),
    .hdr_count       (hdr_count),
    .hdr_eof         (hdr_eof),
    .dsc_valid       (dsc_valid),
    .dsc_ready       (dsc_ready),
    .dsc_data        (dsc_data),
    .plt_aw_valid    (plt_aw_valid),
    .plt_aw_ready    (plt_aw_ready),
    .plt_aw_addr     (plt_aw_addr),
    .plt_aw_len      (plt_aw_len),
    .plt_w_valid     (plt_w_valid),
    .plt_w_ready     (plt_w_ready),
    .plt_w_data      (plt_w_data),
    .plt_w_last      (plt_w_last),
    .frames_packed   (frames_packed)
  );

  ring_config u_ring_config (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg            (cfg),
    .cfg_valid      (cfg_valid),
    .axi_wr_error   (axi_wr_error),
    .axi_rd_error   (axi_rd_error),
    .frames_packed  (frames_packed)
  );

  // MEMORIES
  sram_256x32 u_hist_a0 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .test_enable (scan_en),
    .wr_en       (hist_wr_en[0]),
    .wr_addr     (hist_wr_addr[0]),
    .wr_data     (hist_wr_data[0]),
    .rd_en       (hist_rd_en[0]),
    .rd_addr     (hist_rd_addr[0]),
    .rd_data     (hist_rd_data[0])
  );

  sram_256x32 u_hist_a1 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .test_enable (scan_en),
    .wr_en       (hist_wr_en[1]),
    .wr_addr     (hist_wr_addr[1]),
    .wr_data     (hist_wr_data[1]),
    .rd_en       (hist_rd_en[1]),
    .rd_addr     (hist_rd_addr[1]),
    .rd_data     (hist_rd_data[1])
  );

  sram_256x32 u_hist_b0 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .test_enable (scan_en),
    .wr_en       (hist_wr_en[2]),
    .wr_addr     (hist_wr_addr[2]),
    .wr_data     (hist_wr_data[2]),
    .rd_en       (hist_rd_en[2]),
    .rd_addr     (hist_rd_addr[2]),
    .rd_data     (hist_rd_data[2])
  );

  sram_256x32 u_hist_b1 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .test_enable (scan_en),
    .wr_en       (hist_wr_en[3]),
    .wr_addr     (hist_wr_addr[3]),
    .wr_data     (hist_wr_data[3]),
    .rd_en       (hist_rd_en[3]),
    .rd_addr     (hist_rd_addr[3]),
    .rd_data     (hist_rd_data[3])
  );

  sram_512x32 u_spill_ram (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .test_enable (scan_en),
    .wr_en       (sp_wr_en),
    .wr_addr     (sp_wr_addr),
    .wr_data     (sp_wr_data),
    .rd_en       (sp_rd_en),
    .rd_addr     (sp_rd_addr),
    .rd_data     (sp_rd_data)
  );

  sram_512x32 u_readback_ram (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .test_enable (scan_en),
    .wr_en       (rb_wr_en),
    .wr_addr     (rb_wr_addr),
    .wr_data     (rb_wr_data),
    .rd_en       (rb_rd_en),
    .rd_addr     (rb_rd_addr),
    .rd_data     (rb_rd_data)
  );

  sram_512x32 u_staging_ram (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .test_enable (scan_en),
    .wr_en       (sg_wr_en),
    .wr_addr     (sg_wr_addr),
    .wr_data     (sg_wr_data),
    .rd_en       (sg_rd_en),
    .rd_addr     (sg_rd_addr),
    .rd_data     (sg_rd_data)
  );

  sram_256x32 u_state_ram (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .test_enable (scan_en),
    .wr_en       (st_wr_en),
    .wr_addr     (st_wr_addr),
    .wr_data     (st_wr_data),
    .rd_en       (st_rd_en),
    .rd_addr     (st_rd_addr),
    .rd_data     (st_rd_data)
  );

  // TEST
  // Scan chains are stitched after placement, so the RTL drives the outputs low.
  assign scan_out = 8'h00;

endmodule
