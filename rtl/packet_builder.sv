// Packet builder: precinct order, header coding and the header and descriptor streams.
module packet_builder import foyer_t2_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // FRAME QUEUE HEAD
  input  logic        fq_valid,
  input  frame_job_t  fq_job,
  output logic        fq_pop,

  // PRECINCT FETCH
  output logic        fetch_valid,
  input  logic        fetch_ready,
  output logic [14:0] fetch_cb_first,
  output logic [5:0]  fetch_count,
  output logic [1:0]  fetch_context,
  input  logic        fetch_done,

  // RING RELEASE
  output logic        ring_release,
  output logic [5:0]  ring_release_count,

  // SET-UP WORDS
  input  logic        setup_valid,
  output logic        setup_ready,
  input  logic [1:0]  setup_context,
  input  logic [6:0]  setup_position,
  input  logic [5:0]  setup_index,
  input  logic [3:0]  setup_incl,
  input  logic [4:0]  setup_zbp,

  // READBACK MEMORY READ PORT
  output logic        rb_rd_en,
  output logic [8:0]  rb_rd_addr,
  input  logic [31:0] rb_rd_data,

  // STATE MEMORY
  output logic        st_wr_en,
  output logic [7:0]  st_wr_addr,
  output logic [31:0] st_wr_data,
  output logic        st_rd_en,
  output logic [7:0]  st_rd_addr,
  input  logic [31:0] st_rd_data,

  // STAGING MEMORY
  output logic        sg_wr_en,
  output logic [8:0]  sg_wr_addr,
  output logic [31:0] sg_wr_data,
  output logic        sg_rd_en,
  output logic [8:0]  sg_rd_addr,
  input  logic [31:0] sg_rd_data,

  // HEADER AND DESCRIPTOR STREAMS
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

  // PLT WRITE SOURCE
  output logic        plt_aw_valid,
  input  logic        plt_aw_ready,
  output logic [31:0] plt_aw_addr,
  output logic [7:0]  plt_aw_len,
  output logic        plt_w_valid,
  input  logic        plt_w_ready,
  output logic [63:0] plt_w_data,
  output logic        plt_w_last,

  // STATUS
  output logic [7:0]  frames_packed
);

  // ENGINE TO CODER
  logic        cbl_valid;
  logic [2:0]  cbl_layer;
  logic [5:0]  cbl_index;
  logic [7:0]  cbl_state_addr;
  logic [1:0]  cbl_depth;
  logic [1:0]  cbl_band;
  logic [1:0]  cbl_mid;
  logic [3:0]  cbl_root_incl;
  logic [4:0]  cbl_root_zbp;
  logic [3:0]  cbl_mid_incl;
  logic [4:0]  cbl_mid_zbp;
  logic        cbl_packet_start;
  logic        cbl_packet_end;
  logic        cbl_precinct_start;
  logic        cbl_precinct_end;
  logic        cbl_frame_end;
  logic        cbl_forward;
  logic        cbl_forward_second;
  logic [14:0] cbl_cb_first;
  logic        wb_valid;
  logic [7:0]  wb_addr;
  logic [31:0] wb_data;
  logic        wb_precinct_end;
  logic        credit_return;

  // CODER TO PACKER AND OUTPUT
  logic        field_valid;
  logic [47:0] field_data;
  logic [5:0]  field_len;
  logic        field_end;
  logic [24:0] field_info;
  logic        field_accept;
  logic        desc_valid;
  logic [29:0] desc_data;
  logic        desc_grant;

  // PACKER TO OUTPUT
  logic        word_valid;
  logic [31:0] word_data;
  logic [2:0]  word_bytes;
  logic        word_last;
  logic [24:0] word_info;
  logic        word_grant;
  logic        word_open;
  logic        plt_hold;

  // The PLT units of archive see every packet at the pins and can stop new header words
  // entering staging, since the pins themselves must never be held for them.
  assign word_open = word_valid && !plt_hold;

  precinct_engine u_precinct_engine (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .fq_valid           (fq_valid),
    .fq_job             (fq_job),
    .frame_done         (fq_pop),
    .fetch_valid        (fetch_valid),
    .fetch_ready        (fetch_ready),
    .fetch_cb_first     (fetch_cb_first),
    .fetch_count        (fetch_count),
    .fetch_context      (fetch_context),
    .setup_valid        (setup_valid),
    .setup_ready        (setup_ready),
    .setup_context      (setup_context),
    .setup_position     (setup_position),
    .setup_index        (setup_index),
    .setup_incl         (setup_incl),
    .setup_zbp          (setup_zbp),
    .rb_rd_en           (rb_rd_en),
    .rb_rd_addr         (rb_rd_addr),
    .st_rd_en           (st_rd_en),
    .st_rd_addr         (st_rd_addr),
    .st_wr_en           (st_wr_en),
    .st_wr_addr         (st_wr_addr),
    .ring_release       (ring_release),
    .ring_release_count (ring_release_count),
    .st_wr_data         (st_wr_data),
    .cbl_valid          (cbl_valid),
    .cbl_layer          (cbl_layer),
    .cbl_index          (cbl_index),
    .cbl_state_addr     (cbl_state_addr),
    .cbl_depth          (cbl_depth),
    .cbl_band           (cbl_band),
    .cbl_mid            (cbl_mid),
    .cbl_root_incl      (cbl_root_incl),
    .cbl_root_zbp       (cbl_root_zbp),
    .cbl_mid_incl       (cbl_mid_incl),
    .cbl_mid_zbp        (cbl_mid_zbp),
    .cbl_packet_start   (cbl_packet_start),
    .cbl_packet_end     (cbl_packet_end),
    .cbl_precinct_start (cbl_precinct_start),
    .cbl_precinct_end   (cbl_precinct_end),
    .cbl_frame_end      (cbl_frame_end),
    .cbl_forward        (cbl_forward),
    .cbl_forward_second (cbl_forward_second),
    .cbl_cb_first       (cbl_cb_first),
    .wb_valid           (wb_valid),
    .wb_addr            (wb_addr),
    .wb_data            (wb_data),
    .wb_precinct_end    (wb_precinct_end),
    .credit_return      (credit_return)
  );

  header_coder u_header_coder (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .cbl_valid          (cbl_valid),
    .cbl_layer          (cbl_layer),
    .cbl_index          (cbl_index),
    .cbl_state_addr     (cbl_state_addr),
    .cbl_depth          (cbl_depth),
    .cbl_band           (cbl_band),
    .cbl_mid            (cbl_mid),
    .cbl_root_incl      (cbl_root_incl),
    .cbl_root_zbp       (cbl_root_zbp),
    .cbl_mid_incl       (cbl_mid_incl),
    .cbl_mid_zbp        (cbl_mid_zbp),
    .cbl_packet_start   (cbl_packet_start),
    .cbl_packet_end     (cbl_packet_end),
    .cbl_precinct_start (cbl_precinct_start),
    .cbl_precinct_end   (cbl_precinct_end),
    .cbl_frame_end      (cbl_frame_end),
    .cbl_forward        (cbl_forward),
    .cbl_forward_second (cbl_forward_second),
    .cbl_cb_first       (cbl_cb_first),
    .st_rd_data         (st_rd_data),
    .rb_rd_data         (rb_rd_data),
    .wb_valid           (wb_valid),
    .wb_addr            (wb_addr),
    .wb_data            (wb_data),
    .wb_precinct_end    (wb_precinct_end),
    .credit_return      (credit_return),
    .field_valid        (field_valid),
    .field_data         (field_data),
    .field_len          (field_len),
    .field_end          (field_end),
    .field_info         (field_info),
    .field_accept       (field_accept),
    .desc_valid         (desc_valid),
    .desc_data          (desc_data),
    .desc_accept        (desc_grant)
  );

  bit_packer u_bit_packer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .field_valid  (field_valid),
    .field_data   (field_data),
    .field_len    (field_len),
    .field_end    (field_end),
    .field_info   (field_info),
    .field_accept (field_accept),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_bytes   (word_bytes),
    .word_last    (word_last),
    .word_info    (word_info),
    .word_grant   (word_grant)
  );

  header_output u_header_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .word_valid    (word_open),
    .word_data     (word_data),
    .word_bytes    (word_bytes),
    .word_last     (word_last),
    .word_info     (word_info),
    .word_grant    (word_grant),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_grant    (desc_grant),
    .sg_wr_en      (sg_wr_en),
    .sg_wr_addr    (sg_wr_addr),
    .sg_wr_data    (sg_wr_data),
    .sg_rd_en      (sg_rd_en),
    .sg_rd_addr    (sg_rd_addr),
    .sg_rd_data    (sg_rd_data),
    .hdr_valid     (hdr_valid),
    .hdr_ready     (hdr_ready),
    .hdr_data      (hdr_data),
    .hdr_bytes     (hdr_bytes),
    .hdr_last      (hdr_last),
    .hdr_count     (hdr_count),
    .hdr_eof       (hdr_eof),
    .dsc_valid     (dsc_valid),
    .dsc_ready     (dsc_ready),
    .dsc_data      (dsc_data),
    .fq_pop        (fq_pop),
    .frames_packed (frames_packed)
  );

  // PLT TABLE
  if (PLT_MARKERS) begin : g_plt
    logic        code_valid;
    logic        code_ready;
    logic [23:0] code_data;
    logic [1:0]  code_count;
    logic        code_last;
    logic [31:3] frame_base;
    logic        frame_done;
    logic        queue_hold;
    logic        frame_closing;         // last packet of a frame in staging, table not written

    plt_coder u_plt_coder (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .hdr_take       (hdr_valid && hdr_ready),
      .hdr_bytes      (hdr_bytes),
      .hdr_last       (hdr_last),
      .hdr_count      (hdr_count),
      .hdr_eof        (hdr_eof),
      .dsc_take       (dsc_valid && dsc_ready),
      .dsc_bytes      (dsc_data[15:0]),
      .dsc_last       (dsc_data[51]),
      .plt_base       (fq_job.plt_base[31:3]),
      .frame_base     (frame_base),
      .packet_granted (word_grant && word_last),
      .queue_hold     (queue_hold),
      .code_valid     (code_valid),
      .code_ready     (code_ready),
      .code_data      (code_data),
      .code_count     (code_count),
      .code_last      (code_last)
    );

    plt_writer u_plt_writer (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .code_valid   (code_valid),
      .code_ready   (code_ready),
      .code_data    (code_data),
      .code_count   (code_count),
      .code_last    (code_last),
      .frame_base   (frame_base),
      .frame_done   (frame_done),
      .plt_aw_valid (plt_aw_valid),
      .plt_aw_ready (plt_aw_ready),
      .plt_aw_addr  (plt_aw_addr),
      .plt_aw_len   (plt_aw_len),
      .plt_w_valid  (plt_w_valid),
      .plt_w_ready  (plt_w_ready),
      .plt_w_data   (plt_w_data),
      .plt_w_last   (plt_w_last)
    );

    // One frame at a time: the next frame's words wait until this frame's count beat
    // has gone out, so the table base and the beat counters never mix two frames.
    logic hold_clk;

    clock_gate u_hold_gate (
      .clk         (clk),
      .enable      ((word_grant && word_last && word_info[0]) || frame_done),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk or negedge rst_n)
      if (!rst_n)
        frame_closing <= 1'b0;
      else
        frame_closing <= !frame_done;

    assign plt_hold = queue_hold || frame_closing;
  end else begin : g_no_plt
    assign plt_hold     = 1'b0;
    assign plt_aw_valid = 1'b0;
    assign plt_aw_addr  = 32'h0000_0000;
    assign plt_aw_len   = 8'h00;
    assign plt_w_valid  = 1'b0;
    assign plt_w_data   = 64'h0000_0000_0000_0000;
    assign plt_w_last   = 1'b0;
  end

endmodule
