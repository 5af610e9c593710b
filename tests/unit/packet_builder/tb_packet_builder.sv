`timescale 1ns/1ps
// Subsystem test of the packet builder against the Python reference streams.
module tb_packet_builder;
  import foyer_t2_pkg::*;

  localparam int MAX_FRAMES = 16;
  localparam int MAX_CB_WORDS = 1 << 16;
  localparam int MAX_ITEMS = 1 << 16;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #6 clk = !clk;

  // CASE DATA
  logic [63:0] frames_mem [MAX_FRAMES];
  logic [31:0] cbs_mem    [MAX_CB_WORDS];
  logic [75:0] hdr_mem    [MAX_ITEMS];
  logic [51:0] dsc_mem    [MAX_ITEMS];
  logic [31:0] counts_mem [MAX_FRAMES + 3];
  string       case_dir;
  int          stall_percent;
  int          fetch_latency;
  int          cycles_per_cb;
  int          frame_count;
  int          hdr_total;
  int          dsc_total;
  int          errors;

  // DUT SIGNALS
  logic        fq_valid;
  frame_job_t  fq_job;
  logic        fq_pop;
  logic        fetch_valid;
  logic        fetch_ready;
  logic [14:0] fetch_cb_first;
  logic [5:0]  fetch_count;
  logic [1:0]  fetch_context;
  logic        fetch_done;
  logic        ring_release;
  logic [5:0]  ring_release_count;
  logic        setup_valid;
  logic        setup_ready;
  logic [1:0]  setup_context;
  logic [6:0]  setup_position;
  logic [5:0]  setup_index;
  logic [3:0]  setup_incl;
  logic [4:0]  setup_zbp;
  logic        rb_rd_en;
  logic [8:0]  rb_rd_addr;
  logic [31:0] rb_rd_data;
  logic        rb_wr_en;
  logic [8:0]  rb_wr_addr;
  logic [31:0] rb_wr_data;
  logic        st_wr_en;
  logic [7:0]  st_wr_addr;
  logic [31:0] st_wr_data;
  logic        st_rd_en;
  logic [7:0]  st_rd_addr;
  logic [31:0] st_rd_data;
  logic        sg_wr_en;
  logic [8:0]  sg_wr_addr;
  logic [31:0] sg_wr_data;
  logic        sg_rd_en;
  logic [8:0]  sg_rd_addr;
  logic [31:0] sg_rd_data;
  logic        hdr_valid;
  logic        hdr_ready;
  logic [63:0] hdr_data;
  logic [3:0]  hdr_bytes;
  logic        hdr_last;
  logic [5:0]  hdr_count;
  logic        hdr_eof;
  logic        dsc_valid;
  logic        dsc_ready;
  logic [51:0] dsc_data;
  logic [7:0]  frames_packed;

  packet_builder u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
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
    .frames_packed   (frames_packed)
  );

  // MEMORIES
  sram_512x32 u_readback_ram (
    .clk (clk), .rst_n (rst_n), .test_enable (1'b0),
    .wr_en (rb_wr_en), .wr_addr (rb_wr_addr), .wr_data (rb_wr_data),
    .rd_en (rb_rd_en), .rd_addr (rb_rd_addr), .rd_data (rb_rd_data)
  );

  sram_256x32 u_state_ram (
    .clk (clk), .rst_n (rst_n), .test_enable (1'b0),
    .wr_en (st_wr_en), .wr_addr (st_wr_addr), .wr_data (st_wr_data),
    .rd_en (st_rd_en), .rd_addr (st_rd_addr), .rd_data (st_rd_data)
  );

  sram_512x32 u_staging_ram (
    .clk (clk), .rst_n (rst_n), .test_enable (1'b0),
    .wr_en (sg_wr_en), .wr_addr (sg_wr_addr), .wr_data (sg_wr_data),
    .rd_en (sg_rd_en), .rd_addr (sg_rd_addr), .rd_data (sg_rd_data)
  );

  // Same-cycle read and write of one address is never allowed.
  always @(posedge clk) begin
    if (rb_wr_en && rb_rd_en && (rb_wr_addr == rb_rd_addr)) begin
      $display("ERROR readback memory read and write of %0d in one cycle", rb_wr_addr);
      errors++;
    end
    if (st_wr_en && st_rd_en && (st_wr_addr == st_rd_addr)) begin
      $display("ERROR state memory read and write of %0d in one cycle", st_wr_addr);
      errors++;
    end
    if (sg_wr_en && sg_rd_en && (sg_wr_addr == sg_rd_addr)) begin
      $display("ERROR staging memory read and write of %0d in one cycle", sg_wr_addr);
      errors++;
    end
  end

  // FRAME QUEUE
  int frame_index;

  function automatic frame_job_t job_of(input logic [63:0] packed_cfg);
    frame_job_t job;
    job             = '0;
    job.layers      = packed_cfg[62:59];
    job.order       = packed_cfg[58:57];
    job.components  = packed_cfg[56:55];
    job.resolutions = packed_cfg[54:52];
    job.precincts   = packed_cfg[51:40];
    job.grid        = packed_cfg[39:16];
    return job;
  endfunction

  always @(negedge clk)
    if (rst_n && fq_pop)
      frame_index <= frame_index + 1;

  assign fq_valid = rst_n && (frame_index < frame_count);
  assign fq_job   = job_of(frames_mem[frame_index < frame_count ? frame_index : 0]);

  // READBACK MODEL
  // One fetch at a time: a latency, then per code-block its five record
  // words at the next ring position and its set-up word, at cycles_per_cb
  // cycles per code-block. A code-block waits while no position is free.
  localparam int RING     = 96;
  localparam int CONTEXTS = 4;

  typedef struct {
    int cb_first;
    int count;
    int context_id;
    int frame;
  } fetch_t;

  fetch_t fetch_queue [$];
  int     context_expected;
  int     ring_free;
  int     ring_next;
  int     ring_waits;
  int     release_counts [$];   // code-blocks of each fetched precinct, in fetch order
  int     releases;
  int     fetches_taken;
  int     precincts_ended;
  int     offers_ahead;     // offers with every other context fetched or coded
  bit     offer_open;

  // The testbench drives and samples on the falling edge: every register of
  // the DUT sits behind a clock gate, and inputs changed on the rising edge
  // would race the gated clocks.
  always @(negedge clk) begin
    // CONTEXT OCCUPANCY
    if (u_dut.u_precinct_engine.cbl_valid && u_dut.u_precinct_engine.cbl_precinct_end)
      precincts_ended++;
    if (fetch_valid && !offer_open) begin
      if (fetches_taken - precincts_ended >= CONTEXTS) begin
        $display("ERROR fetch offered while %0d precincts are fetched or coded", fetches_taken - precincts_ended);
        errors++;
      end
      if (fetches_taken - precincts_ended == CONTEXTS - 1)
        offers_ahead++;
    end
    offer_open = fetch_valid;

    fetch_ready = rst_n && (fetch_queue.size() < 2);
    if (fetch_valid && fetch_ready) begin
      offer_open = 1'b0;
      fetches_taken++;
      if (int'(fetch_context) != context_expected) begin
        $display("ERROR fetch of %0d in context %0d, expected %0d", fetch_cb_first, fetch_context, context_expected);
        errors++;
      end
      fetch_queue.push_back('{int'(fetch_cb_first), int'(fetch_count), int'(fetch_context), frame_index});
      release_counts.push_back(int'(fetch_count));
      context_expected = (context_expected + 1) % CONTEXTS;
    end
  end

  always @(negedge clk)
    if (rst_n && ring_release) begin
      if (release_counts.size() == 0) begin
        $display("ERROR ring_release of %0d positions without a fetched precinct", ring_release_count);
        errors++;
      end else if (int'(ring_release_count) != release_counts[0]) begin
        $display("ERROR ring_release of %0d positions, expected %0d", ring_release_count, release_counts[0]);
        errors++;
      end
      if (release_counts.size() != 0)
        void'(release_counts.pop_front());
      ring_free += int'(ring_release_count);
      releases++;
    end

  initial begin
    fetch_t request;
    int     base;
    int     spent;
    rb_wr_en    = 1'b0;
    setup_valid = 1'b0;
    fetch_done  = 1'b0;
    forever begin
      @(negedge clk);
      fetch_done <= 1'b0;
      if (fetch_queue.size() != 0) begin
        request = fetch_queue.pop_front();
        base = int'(frames_mem[request.frame][15:0]) + request.cb_first;
        repeat (fetch_latency) @(negedge clk);
        for (int i = 0; i < request.count; i++) begin
          spent = 0;
          while (ring_free == 0) begin
            ring_waits++;
            @(negedge clk);
          end
          ring_free--;
          for (int w = 0; w < 5; w++) begin
            rb_wr_en   <= 1'b1;
            rb_wr_addr <= 9'(5 * ring_next + w);
            rb_wr_data <= cbs_mem[(base + i) * 6 + w];
            @(negedge clk);
            spent++;
          end
          rb_wr_en    <= 1'b0;
          setup_valid    <= 1'b1;
          setup_context  <= 2'(request.context_id);
          setup_position <= 7'(ring_next);
          setup_index    <= 6'(i);
          setup_incl  <= cbs_mem[(base + i) * 6 + 5][8:5];
          setup_zbp   <= cbs_mem[(base + i) * 6 + 5][4:0];
          #0;
          while (!setup_ready) begin
            @(negedge clk);
            spent++;
          end
          @(negedge clk);
          spent++;
          setup_valid <= 1'b0;
          ring_next = (ring_next + 1) % RING;
          while (spent < cycles_per_cb) begin
            @(negedge clk);
            spent++;
          end
        end
        fetch_done <= 1'b1;
      end
    end
  end

  // STREAM CHECKS
  int hdr_index;
  int dsc_index;
  int expect_dsc;
  int first_cycle;
  int cycle;
  int frame_out;
  bit frame_started;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk) begin
    hdr_ready = ($urandom_range(99) >= stall_percent);
    dsc_ready = ($urandom_range(99) >= stall_percent);
    if (rst_n) begin
      if (hdr_valid && (expect_dsc != 0)) begin
        $display("ERROR header word offered before the last descriptor of the previous packet");
        errors++;
      end
      if (dsc_valid && (expect_dsc == 0)) begin
        $display("ERROR descriptor offered outside its packet");
        errors++;
      end
      if (hdr_valid && hdr_ready) begin
        if (!frame_started) begin
          first_cycle   = cycle;
          frame_started = 1'b1;
        end
        if ((hdr_index >= hdr_total) || ({hdr_eof, hdr_last, hdr_count, hdr_bytes, hdr_data} !== hdr_mem[hdr_index])) begin
          $display("ERROR header word %0d: got %019h expected %019h", hdr_index,
                   {hdr_eof, hdr_last, hdr_count, hdr_bytes, hdr_data}, hdr_mem[hdr_index]);
          errors++;
        end
        if (hdr_last)
          expect_dsc = int'(hdr_count);
        hdr_index++;
      end
      if (dsc_valid && dsc_ready) begin
        if ((dsc_index >= dsc_total) || (dsc_data !== dsc_mem[dsc_index])) begin
          $display("ERROR descriptor %0d: got %013h expected %013h", dsc_index, dsc_data, dsc_mem[dsc_index]);
          errors++;
        end
        expect_dsc--;
        dsc_index++;
      end
      if (fq_pop) begin
        $display("frame %0d: %0d cycles from first header word to last transfer, %0d code-block-layers, %0.4f cycles per code-block-layer",
                 frame_out, cycle - first_cycle, counts_mem[3 + frame_out],
                 real'(cycle - first_cycle) / real'(counts_mem[3 + frame_out]));
        frame_out++;
        frame_started = 1'b0;
      end
    end
  end

  // RUN
  initial begin
    if (!$value$plusargs("case=%s", case_dir))
      $fatal(1, "no +case=DIR");
    if (!$value$plusargs("stall=%d", stall_percent))
      stall_percent = 0;
    if (!$value$plusargs("latency=%d", fetch_latency))
      fetch_latency = 12;
    if (!$value$plusargs("cbcycles=%d", cycles_per_cb))
      cycles_per_cb = 8;
    $readmemh({case_dir, "/frames.hex"}, frames_mem);
    $readmemh({case_dir, "/cbs.hex"}, cbs_mem);
    $readmemh({case_dir, "/hdr.hex"}, hdr_mem);
    $readmemh({case_dir, "/dsc.hex"}, dsc_mem);
    $readmemh({case_dir, "/counts.hex"}, counts_mem);
    frame_count   = int'(counts_mem[0]);
    hdr_total     = int'(counts_mem[1]);
    dsc_total     = int'(counts_mem[2]);
    frame_index   = 0;
    errors        = 0;
    hdr_index     = 0;
    dsc_index     = 0;
    expect_dsc    = 0;
    frame_out     = 0;
    frame_started = 1'b0;
    cycle         = 0;
    context_expected = 0;
    fetches_taken    = 0;
    precincts_ended  = 0;
    offers_ahead     = 0;
    offer_open       = 1'b0;
    ring_free     = RING;
    ring_next     = 0;
    ring_waits    = 0;
    releases      = 0;
    #1 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    fork
      wait (frame_out == frame_count);
      begin
        repeat (4000000) @(posedge clk);
        $display("ERROR time-out with %0d of %0d frames", frame_out, frame_count);
        errors++;
      end
    join_any
    repeat (20) @(posedge clk);
    if (hdr_index != hdr_total || dsc_index != dsc_total) begin
      $display("ERROR %0d of %0d header words and %0d of %0d descriptors", hdr_index, hdr_total, dsc_index, dsc_total);
      errors++;
    end
    if (frames_packed != 8'(frame_count)) begin
      $display("ERROR frames_packed %0d", frames_packed);
      errors++;
    end
    if (ring_free != RING || release_counts.size() != 0) begin
      $display("ERROR %0d ring positions free and %0d precincts unreleased at the end", ring_free, release_counts.size());
      errors++;
    end
    if (offers_ahead == 0) begin
      $display("ERROR no fetch offered while %0d precincts were fetched or coded", CONTEXTS - 1);
      errors++;
    end
    if (errors == 0)
      $display("PASS %s: %0d frames, %0d header words, %0d descriptors, %0d ring releases, %0d cycles waiting for a free position, %0d fetches offered with %0d precincts fetched or coded",
               case_dir, frame_count, hdr_total, dsc_total, releases, ring_waits, offers_ahead, CONTEXTS - 1);
    else
      $display("FAIL %s: %0d errors", case_dir, errors);
    $finish;
  end

endmodule
