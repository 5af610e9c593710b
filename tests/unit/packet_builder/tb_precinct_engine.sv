`timescale 1ns/1ps
// Precinct engine: fetch order, code-block-layer order, flags, addresses and tag-tree nodes on small geometries.
module tb_precinct_engine;
  import foyer_t2_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #6 clk = !clk;

  // DUT SIGNALS
  logic        fq_valid;
  frame_job_t  fq_job;
  logic        frame_done;
  logic        fetch_valid;
  logic        fetch_ready;
  logic [14:0] fetch_cb_first;
  logic [5:0]  fetch_count;
  logic [1:0]  fetch_context;
  logic        setup_valid;
  logic        setup_ready;
  logic [1:0]  setup_context;
  logic [6:0]  setup_position;
  logic [5:0]  setup_index;
  logic [3:0]  setup_incl;
  logic [4:0]  setup_zbp;
  logic        rb_rd_en;
  logic [8:0]  rb_rd_addr;
  logic        st_rd_en;
  logic [7:0]  st_rd_addr;
  logic        st_wr_en;
  logic [7:0]  st_wr_addr;
  logic [31:0] st_wr_data;
  logic        ring_release;
  logic [5:0]  ring_release_count;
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

  precinct_engine u_dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .fq_valid           (fq_valid),
    .fq_job             (fq_job),
    .frame_done         (frame_done),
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
    .st_wr_data         (st_wr_data),
    .ring_release       (ring_release),
    .ring_release_count (ring_release_count),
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

  // FRAMES
  typedef struct {
    int layers;
    int order;
    int comps;
    int ress;
    int precs;
    int width  [6];
    int height [6];
  } frame_t;

  frame_t frames [$];

  function automatic frame_t frame(input int layers, input int order, input int comps, input int precs,
                                   input int width [$], input int height [$]);
    frame_t f;
    f.layers = layers;
    f.order  = order;
    f.comps  = comps;
    f.ress   = width.size();
    f.precs  = precs;
    for (int r = 0; r < 6; r++) begin
      f.width[r]  = (r < width.size()) ? width[r] : 1;
      f.height[r] = (r < height.size()) ? height[r] : 1;
    end
    return f;
  endfunction

  function automatic frame_job_t job_of(input frame_t f);
    frame_job_t job;
    job             = '0;
    job.layers      = 4'(f.layers);
    job.order       = 2'(f.order);
    job.components  = 2'(f.comps);
    job.resolutions = 3'(f.ress);
    job.precincts   = 12'(f.precs);
    for (int r = 0; r < 6; r++)
      job.grid[4 * r +: 4] = {2'(f.height[r] - 1), 2'(f.width[r] - 1)};
    return job;
  endfunction

  // REFERENCE
  typedef struct {
    int cb_first;
    int count;
    int res;
    bit last;
  } precinct_t;

  function automatic int cbs_of(input frame_t f, input int r);
    return ((r == 0) ? 1 : 3) * f.width[r] * f.height[r];
  endfunction

  function automatic void precinct_list(input frame_t f, ref precinct_t list [$]);
    int base [6];
    int per_component;
    int c;
    int r;
    int p;
    per_component = 0;
    for (int i = 0; i < f.ress; i++) begin
      base[i] = per_component;
      per_component += f.precs * cbs_of(f, i);
    end
    list.delete();
    for (int a = 0; a < ((f.order == 0) ? f.ress : (f.order == 1) ? f.precs : f.comps); a++)
      for (int b = 0; b < ((f.order == 0) ? f.precs : (f.order == 1) ? f.comps : f.precs); b++)
        for (int d = 0; d < ((f.order == 0) ? f.comps : f.ress); d++) begin
          precinct_t q;
          case (f.order)
            0: begin
              r = a;
              p = b;
              c = d;
            end
            1: begin
              p = a;
              c = b;
              r = d;
            end
            default: begin
              c = a;
              p = b;
              r = d;
            end
          endcase
          q.cb_first = c * per_component + base[r] + p * cbs_of(f, r);
          q.count    = cbs_of(f, r);
          q.res      = r;
          q.last     = (c == f.comps - 1) && (r == f.ress - 1) && (p == f.precs - 1);
          list.push_back(q);
        end
  endfunction

  // per code-block pseudo-random first inclusion layer and zero bit-planes
  function automatic int incl_of(input int cb);
    int h;
    h = (cb * 7919 + 13) % 97;
    return (h < 20) ? 15 : h % 8;
  endfunction

  function automatic int zbp_of(input int cb);
    return (cb * 31 + 5) % 23;
  endfunction

  // CHECK STATE
  localparam int RING     = 96;
  localparam int CONTEXTS = 4;

  int          errors;
  int          frame_number;
  precinct_t   expected_fetch [$];
  precinct_t   coded [$];
  int          fetches;
  int          cbls;
  int          cbls_checked;
  int          credits_out;
  int          context_expected;   // carried from frame to frame, as in the engine
  int          fetches_taken;      // since rst_n
  int          precincts_ended;    // last code-block-layer issued
  int          offers_ahead;       // offers with every other context fetched or coded
  bit          offer_open;

  typedef struct {
    int cb_first;
    int count;
    int context_id;
  } fetch_t;

  fetch_t fetch_queue [$];

  // READBACK STAND-IN
  // Set-up words take ring positions in fetch order and wait while none is free, as the
  // readback's slot reads do. The engine's ring_release gives positions back.
  typedef struct {
    int position;
    int incl;
    int zbp;
  } setup_write_t;

  int           ring_free;
  int           ring_next;
  int           ring_waits;
  int           release_counts [$];  // code-blocks of each fetched precinct, in fetch order
  int           releases;
  setup_write_t setup_writes [$];

  always @(negedge clk) begin
    // CONTEXT OCCUPANCY
    // A context is busy from its fetch until its last code-block-layer is issued. An offer
    // needs a free context, and one offered with all others busy shows the full depth.
    if (cbl_valid && cbl_precinct_end)
      precincts_ended++;
    if (fetch_valid && !offer_open) begin
      if (fetches_taken - precincts_ended >= CONTEXTS) begin
        $display("ERROR fetch %0d offered while %0d precincts are fetched or coded", fetches_taken,
                 fetches_taken - precincts_ended);
        errors++;
      end
      if (fetches_taken - precincts_ended == CONTEXTS - 1)
        offers_ahead++;
    end
    offer_open = fetch_valid;

    fetch_ready = rst_n && (fetch_queue.size() < 2) && ($urandom_range(99) < 70);
    if (fetch_valid && fetch_ready) begin
      offer_open = 1'b0;
      fetches_taken++;
      if (fetches >= expected_fetch.size()) begin
        $display("ERROR extra fetch of %0d", fetch_cb_first);
        errors++;
      end else if ((int'(fetch_cb_first) != expected_fetch[fetches].cb_first) ||
                   (int'(fetch_count) != expected_fetch[fetches].count) || (int'(fetch_context) != context_expected)) begin
        $display("ERROR fetch %0d: first %0d count %0d context %0d, expected %0d %0d %0d", fetches, fetch_cb_first,
                 fetch_count, fetch_context, expected_fetch[fetches].cb_first, expected_fetch[fetches].count,
                 context_expected);
        errors++;
      end
      fetch_queue.push_back('{int'(fetch_cb_first), int'(fetch_count), int'(fetch_context)});
      release_counts.push_back(int'(fetch_count));
      context_expected = (context_expected + 1) % CONTEXTS;
      fetches++;
    end
  end

  initial begin
    fetch_t request;
    setup_valid = 1'b0;
    forever begin
      @(negedge clk);
      if (fetch_queue.size() != 0) begin
        request = fetch_queue.pop_front();
        repeat ($urandom_range(8, 3)) @(negedge clk);
        for (int i = 0; i < request.count; i++) begin
          while (ring_free == 0) begin
            ring_waits++;
            @(negedge clk);
          end
          setup_valid    = 1'b1;
          setup_context  = 2'(request.context_id);
          setup_position = 7'(ring_next);
          setup_index    = 6'(i);
          setup_incl     = 4'(incl_of(request.cb_first + i));
          setup_zbp      = 5'(zbp_of(request.cb_first + i));
          #1;
          while (!setup_ready) begin
            @(negedge clk);
            #1;
          end
          setup_writes.push_back('{ring_next, incl_of(request.cb_first + i), zbp_of(request.cb_first + i)});
          ring_next = (ring_next + 1) % RING;
          ring_free--;
          @(negedge clk);
          setup_valid = 1'b0;
          repeat ($urandom_range(3)) @(negedge clk);
        end
      end
    end
  end

  // Each release answers one write-back of a precinct's last code-block-layer and frees
  // exactly that precinct's positions.
  int wb_ends_unanswered;

  always @(negedge clk)
    if (ring_release) begin
      if (wb_ends_unanswered == 0 || release_counts.size() == 0) begin
        $display("ERROR ring_release of %0d positions without a precinct's last write-back", ring_release_count);
        errors++;
      end else begin
        int count;
        count = release_counts.pop_front();
        if (int'(ring_release_count) != count) begin
          $display("ERROR ring_release of %0d positions, expected %0d", ring_release_count, count);
          errors++;
        end
        wb_ends_unanswered--;
      end
      ring_free += int'(ring_release_count);
      releases++;
      if (ring_free > RING) begin
        $display("ERROR %0d ring positions free", ring_free);
        errors++;
      end
    end

  // CODER STAND-IN
  // Write-back five cycles after each issue, as the header coder does, and
  // the queue credit a few cycles after that.
  int wb_due [$];
  int wb_address [$];
  bit wb_end [$];
  int credit_due [$];
  int now;

  always @(negedge clk) begin
    now++;
    wb_valid        = 1'b0;
    wb_precinct_end = 1'b0;
    if (wb_due.size() != 0 && wb_due[0] == now) begin
      void'(wb_due.pop_front());
      wb_valid        = 1'b1;
      wb_addr         = 8'(wb_address.pop_front());
      wb_data         = 32'hDEAD_0000;
      wb_precinct_end = wb_end.pop_front();
      if (wb_precinct_end)
        wb_ends_unanswered++;
    end
    credit_return = 1'b0;
    if (credit_due.size() != 0 && credit_due[0] <= now) begin
      void'(credit_due.pop_front());
      credit_return = 1'b1;
    end
  end

  // STATE WRITE PORT CHECK
  // Sampled a little after the falling edge, once the coder stand-in has set wb_valid for
  // the coming rising edge and the write port has settled.
  always @(negedge clk) begin
    #1;
    if (st_wr_en && !wb_valid) begin
      setup_write_t expected;
      if (setup_writes.size() == 0) begin
        $display("ERROR set-up write to %0d without a set-up word", st_wr_addr);
        errors++;
      end else begin
        expected = setup_writes.pop_front();
        if (int'(st_wr_addr) != expected.position || st_wr_data !== {1'b0, 4'(expected.incl), 5'(expected.zbp), 4'd3, 18'd0}) begin
          $display("ERROR set-up write %h at %0d, expected %h at %0d", st_wr_data, st_wr_addr,
                   {1'b0, 4'(expected.incl), 5'(expected.zbp), 4'd3, 18'd0}, expected.position);
          errors++;
        end
      end
    end
    if (st_wr_en && st_rd_en && (st_wr_addr == st_rd_addr)) begin
      $display("ERROR state memory read and write of %0d in one cycle", st_wr_addr);
      errors++;
    end
  end

  // CODE-BLOCK-LAYER CHECK
  // Precincts take ring positions one after another from rst_n on, across frames.
  precinct_t current;
  int        current_position;     // ring position of the precinct's first code-block
  int        code_position;
  int        wraps_inside;
  int        coded_count;
  int        layer;
  int        index;
  bit        pending_odd;
  int        pending_addr;

  always @(negedge clk) begin
    if (pending_odd) begin
      if (!rb_rd_en || int'(rb_rd_addr) != pending_addr + 1) begin
        $display("ERROR second layer-end word not read at %0d", pending_addr + 1);
        errors++;
      end
      pending_odd = 1'b0;
    end else if (rb_rd_en && !cbl_valid) begin
      $display("ERROR stray readback read");
      errors++;
    end
    if (cbl_valid) begin
      int area;
      int band;
      int y;
      int x;
      int root_incl;
      int root_zbp;
      int mid_incl;
      int mid_zbp;
      int larger;
      int position;
      frame_t f;
      f = frames[frame_number];
      if (index == 0 && layer == 0) begin
        current          = coded[coded_count];
        current_position = code_position;
        code_position    = (code_position + current.count) % RING;
        if (current_position + current.count > RING)
          wraps_inside++;
        coded_count++;
      end
      position = (current_position + index) % RING;
      area = f.width[current.res] * f.height[current.res];
      band = index / area;
      y    = (index % area) / f.width[current.res];
      x    = (index % area) % f.width[current.res];
      root_incl = 15;
      root_zbp  = 31;
      mid_incl  = 15;
      mid_zbp   = 31;
      for (int i = band * area; i < (band + 1) * area; i++) begin
        int yy;
        int xx;
        yy = (i % area) / f.width[current.res];
        xx = (i % area) % f.width[current.res];
        root_incl = (incl_of(current.cb_first + i) < root_incl) ? incl_of(current.cb_first + i) : root_incl;
        root_zbp  = (zbp_of(current.cb_first + i) < root_zbp) ? zbp_of(current.cb_first + i) : root_zbp;
        if ((yy / 2 == y / 2) && (xx / 2 == x / 2)) begin
          mid_incl = (incl_of(current.cb_first + i) < mid_incl) ? incl_of(current.cb_first + i) : mid_incl;
          mid_zbp  = (zbp_of(current.cb_first + i) < mid_zbp) ? zbp_of(current.cb_first + i) : mid_zbp;
        end
      end
      larger = (f.width[current.res] > f.height[current.res]) ? f.width[current.res] : f.height[current.res];
      if ((int'(cbl_layer) != layer) || (int'(cbl_index) != index) ||
          (int'(cbl_state_addr) != position) ||
          (int'(cbl_band) != band) || (cbl_mid != {y >= 2, x >= 2}) ||
          (int'(cbl_depth) != ((larger == 1) ? 1 : (larger == 2) ? 2 : 3)) ||
          (int'(cbl_cb_first) != current.cb_first) ||
          (cbl_packet_start != (index == 0)) || (cbl_packet_end != (index == current.count - 1)) ||
          (cbl_precinct_start != (index == 0 && layer == 0)) ||
          (cbl_precinct_end != (index == current.count - 1 && layer == f.layers - 1)) ||
          (cbl_frame_end != (current.last && index == current.count - 1 && layer == f.layers - 1)) ||
          (cbl_forward != (layer != 0 && current.count <= 2)) ||
          (cbl_forward && (cbl_forward_second != (current.count == 2)))) begin
        $display("ERROR frame %0d code-block-layer %0d: layer %0d index %0d (expected %0d %0d of precinct at %0d)",
                 frame_number, cbls, cbl_layer, cbl_index, layer, index, current.cb_first);
        errors++;
      end
      if ((int'(cbl_root_incl) != root_incl) || (int'(cbl_root_zbp) != root_zbp) ||
          ((cbl_depth == 2'd3) && ((int'(cbl_mid_incl) != mid_incl) || (int'(cbl_mid_zbp) != mid_zbp)))) begin
        $display("ERROR frame %0d code-block %0d: nodes %0d/%0d %0d/%0d, expected %0d/%0d %0d/%0d", frame_number,
                 current.cb_first + index, cbl_root_incl, cbl_root_zbp, cbl_mid_incl, cbl_mid_zbp,
                 root_incl, root_zbp, mid_incl, mid_zbp);
        errors++;
      end
      if (!rb_rd_en || (int'(rb_rd_addr) != 5 * position + layer / 2) ||
          (st_rd_en == cbl_forward) || (!cbl_forward && (int'(st_rd_addr) != position))) begin
        $display("ERROR memory reads of code-block-layer %0d at ring position %0d: readback %0d, state %0d",
                 cbls, position, rb_rd_addr, st_rd_addr);
        errors++;
      end
      pending_odd  = layer[0];
      pending_addr = int'(rb_rd_addr);
      wb_due.push_back(now + 5);
      wb_address.push_back(int'(cbl_state_addr));
      wb_end.push_back(cbl_precinct_end);
      credit_due.push_back(now + 5 + $urandom_range(6));
      cbls++;
      cbls_checked++;
      if (index == current.count - 1) begin
        index = 0;
        layer = (layer == f.layers - 1) ? 0 : layer + 1;
      end else begin
        index++;
      end
    end
  end

  // frame queue head, popped a while after the last code-block-layer
  int pop_countdown;

  always @(negedge clk) begin
    frame_done = (pop_countdown == 1);
    if (pop_countdown != 0)
      pop_countdown--;
    if (cbl_valid && cbl_frame_end)
      pop_countdown = 30;
  end

  initial begin
    errors              = 0;
    fetches             = 0;
    cbls                = 0;
    cbls_checked        = 0;
    now                 = 0;
    fq_valid            = 1'b0;
    fq_job              = '0;
    frame_done          = 1'b0;
    pending_odd         = 1'b0;
    layer               = 0;
    index               = 0;
    coded_count         = 0;
    context_expected    = 0;
    fetches_taken       = 0;
    precincts_ended     = 0;
    offers_ahead        = 0;
    offer_open          = 1'b0;
    ring_free           = RING;
    ring_next           = 0;
    ring_waits          = 0;
    releases            = 0;
    wb_ends_unanswered  = 0;
    code_position       = 0;
    wraps_inside        = 0;
    pop_countdown       = 0;
    credit_return       = 1'b0;
    wb_valid            = 1'b0;
    wb_precinct_end     = 1'b0;
    frames.push_back(frame(3, 0, 2, 3, '{1, 2, 3}, '{1, 1, 2}));
    frames.push_back(frame(2, 1, 3, 2, '{2, 1, 4, 3}, '{1, 2, 4, 1}));
    frames.push_back(frame(5, 2, 2, 4, '{1, 3}, '{2, 3}));
    frames.push_back(frame(1, 0, 1, 5, '{1}, '{1}));
    frames.push_back(frame(8, 1, 1, 3, '{1, 2}, '{1, 1}));
    frames.push_back(frame(4, 2, 3, 1, '{2, 4, 1, 3, 2, 1}, '{2, 4, 1, 1, 3, 4}));
    // precincts of 48 code-blocks, so set-up words wait for ring positions
    frames.push_back(frame(2, 0, 1, 4, '{1, 4}, '{1, 4}));
    // precinct counts that are not multiples of four, so frames start on every context
    frames.push_back(frame(3, 0, 1, 1, '{2}, '{1}));
    frames.push_back(frame(2, 1, 3, 1, '{1}, '{1}));
    frames.push_back(frame(1, 0, 1, 1, '{1}, '{1}));
    // one-code-block precincts of eight layers, so fetches run three precincts ahead of coding
    frames.push_back(frame(8, 0, 1, 12, '{1}, '{1}));
    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    for (frame_number = 0; frame_number < frames.size(); frame_number++) begin
      int total;
      precinct_list(frames[frame_number], expected_fetch);
      coded       = expected_fetch;
      fetches     = 0;
      coded_count = 0;
      total = 0;
      foreach (coded[i])
        total += coded[i].count * frames[frame_number].layers;
      cbls = 0;
      @(negedge clk);
      fq_job   = job_of(frames[frame_number]);
      fq_valid = 1'b1;
      fork
        wait (frame_done);
        begin
          repeat (100000) @(negedge clk);
          $display("ERROR time-out in frame %0d", frame_number);
          errors++;
        end
      join_any
      disable fork;
      fq_valid = 1'b0;
      if (cbls != total || fetches != expected_fetch.size()) begin
        $display("ERROR frame %0d: %0d of %0d code-block-layers, %0d of %0d fetches", frame_number, cbls, total,
                 fetches, expected_fetch.size());
        errors++;
      end
      if (ring_free != RING || release_counts.size() != 0 || wb_ends_unanswered != 0) begin
        $display("ERROR frame %0d ends with %0d ring positions free and %0d precincts unreleased", frame_number,
                 ring_free, release_counts.size());
        errors++;
      end
      @(negedge clk);
    end

    if (offers_ahead == 0) begin
      $display("ERROR no fetch offered while %0d precincts were fetched or coded", CONTEXTS - 1);
      errors++;
    end

    // ring coverage
    if (ring_waits == 0 || wraps_inside == 0) begin
      $display("ERROR ring never full (%0d waits) or never wrapped inside a precinct (%0d)", ring_waits, wraps_inside);
      errors++;
    end
    if (errors == 0)
      $display("PASS precinct_engine: %0d frames, %0d code-block-layers checked, %0d releases, %0d wraps inside a precinct, %0d cycles waiting for a free position, %0d fetches offered with %0d precincts fetched or coded",
               frames.size(), cbls_checked, releases, wraps_inside, ring_waits, offers_ahead, CONTEXTS - 1);
    else
      $display("FAIL precinct_engine: %0d errors", errors);
    $finish;
  end

endmodule
