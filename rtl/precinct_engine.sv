// Precinct order, precinct fetch, tag-tree set-up and code-block-layer issue to the header coder.
module precinct_engine import foyer_t2_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // FRAME QUEUE HEAD
  input  logic        fq_valid,
  input  frame_job_t  fq_job,
  input  logic        frame_done,

  // PRECINCT FETCH
  output logic        fetch_valid,
  input  logic        fetch_ready,
  output logic [14:0] fetch_cb_first,
  output logic [5:0]  fetch_count,
  output logic [1:0]  fetch_context,

  // SET-UP WORDS
  input  logic        setup_valid,
  output logic        setup_ready,
  input  logic [1:0]  setup_context,
  input  logic [6:0]  setup_position,
  input  logic [5:0]  setup_index,
  input  logic [3:0]  setup_incl,
  input  logic [4:0]  setup_zbp,

  // MEMORY PORTS
  output logic        rb_rd_en,
  output logic [8:0]  rb_rd_addr,
  output logic        st_rd_en,
  output logic [7:0]  st_rd_addr,
  output logic        st_wr_en,
  output logic [7:0]  st_wr_addr,
  output logic [31:0] st_wr_data,

  // RING RELEASE
  output logic        ring_release,
  output logic [5:0]  ring_release_count,

  // CODE-BLOCK-LAYER ISSUE
  output logic        cbl_valid,
  output logic [2:0]  cbl_layer,
  output logic [5:0]  cbl_index,
  output logic [7:0]  cbl_state_addr,
  output logic [1:0]  cbl_depth,
  output logic [1:0]  cbl_band,
  output logic [1:0]  cbl_mid,
  output logic [3:0]  cbl_root_incl,
  output logic [4:0]  cbl_root_zbp,
  output logic [3:0]  cbl_mid_incl,
  output logic [4:0]  cbl_mid_zbp,
  output logic        cbl_packet_start,
  output logic        cbl_packet_end,
  output logic        cbl_precinct_start,
  output logic        cbl_precinct_end,
  output logic        cbl_frame_end,
  output logic        cbl_forward,
  output logic        cbl_forward_second,
  output logic [14:0] cbl_cb_first,

  // HEADER CODER RETURN
  input  logic        wb_valid,
  input  logic [7:0]  wb_addr,
  input  logic [31:0] wb_data,
  input  logic        wb_precinct_end,
  input  logic        credit_return
);

  localparam logic [2:0] CREDITS  = 3'd4;   // header coder queue depth
  localparam int         CONTEXTS = 4;      // precincts fetched or coded at once

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_INIT,
    FRAME_RUN,
    FRAME_DRAIN
  } frame_state_t;

  typedef enum logic [1:0] {
    CONTEXT_FREE,
    CONTEXT_FETCH,
    CONTEXT_CODE
  } context_state_t;

  typedef enum logic [1:0] {
    FETCH_CALC,
    FETCH_WAIT,
    FETCH_OFFER,
    FETCH_END
  } fetch_state_t;

  // GEOMETRY HELPERS
  function automatic logic [1:0] width_m1_of(input logic [23:0] grid, input logic [2:0] res);
    logic [4:0] base;
    base = {res, 2'b00};
    return grid[base +: 2];
  endfunction

  function automatic logic [1:0] height_m1_of(input logic [23:0] grid, input logic [2:0] res);
    logic [4:0] base;
    base = {res, 2'b00} + 5'd2;
    return grid[base +: 2];
  endfunction

  // W * H for W, H of 1 to 4, built from shifts
  function automatic logic [4:0] area_of(input logic [1:0] width_m1, input logic [1:0] height_m1);
    logic [4:0] width;
    width = {3'b000, width_m1} + 5'd1;
    case (height_m1)
      2'd0:    return width;
      2'd1:    return {width[3:0], 1'b0};
      2'd2:    return {width[3:0], 1'b0} + width;
      default: return {width[2:0], 2'b00};
    endcase
  endfunction

  function automatic logic [5:0] cbs_of(input logic [23:0] grid, input logic [2:0] res);
    logic [4:0] area;
    area = area_of(width_m1_of(grid, res), height_m1_of(grid, res));
    if (res == 3'd0)
      return {1'b0, area};
    return {area, 1'b0} + {1'b0, area};
  endfunction

  function automatic logic [1:0] next_context(input logic [1:0] context_id);
    return (context_id == 2'(CONTEXTS - 1)) ? 2'd0 : context_id + 2'd1;
  endfunction

  // Record positions run round the readback memory's 96 records
  function automatic logic [6:0] next_position(input logic [6:0] position);
    return (position == 7'd95) ? 7'd0 : position + 7'd1;
  endfunction

  function automatic logic [1:0] depth_of(input logic [1:0] width_m1, input logic [1:0] height_m1);
    logic [1:0] larger;
    larger = (width_m1 > height_m1) ? width_m1 : height_m1;
    case (larger)
      2'd0:    return 2'd1;
      2'd1:    return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  // CONFIGURATION FIELDS
  logic [2:0]  layer_max;
  logic [1:0]  comp_max;
  logic [2:0]  res_max;
  logic [11:0] prec_max;

  assign layer_max = fq_job.layers[2:0] - 3'd1;
  assign comp_max  = fq_job.components - 2'd1;
  assign res_max   = fq_job.resolutions - 3'd1;
  assign prec_max  = fq_job.precincts - 12'd1;

  // UNIT CLOCK
  frame_state_t frame_state;
  logic         busy;
  logic         unit_clk;

  assign busy = (frame_state != FRAME_IDLE) || fq_valid;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // FRAME CONTROL
  logic [2:0]  init_res;
  logic [2:0]  init_bit;
  logic [14:0] base_sum;           // ends as N, the code-blocks of one component
  logic [5:0]  init_cbs;
  logic [14:0] init_addend;
  logic        init_step_last;
  logic        run_start;
  logic        issue;
  logic        issue_frame_end;

  assign init_cbs       = cbs_of(fq_job.grid, init_res);
  assign init_addend    = init_cbs[init_bit] ? ({3'b000, fq_job.precincts} << init_bit) : 15'd0;
  assign init_step_last = (init_bit == 3'd5) && (init_res == res_max);
  assign run_start      = (frame_state == FRAME_INIT) && init_step_last;

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      frame_state <= FRAME_IDLE;
      init_res    <= 3'd0;
      init_bit    <= 3'd0;
    end else begin
      case (frame_state)
        FRAME_IDLE:
          if (fq_valid) begin
            frame_state <= FRAME_INIT;
            init_res    <= 3'd0;
            init_bit    <= 3'd0;
          end
        FRAME_INIT:
          if (init_bit == 3'd5) begin
            init_bit <= 3'd0;
            init_res <= init_res + 3'd1;
            if (init_res == res_max)
              frame_state <= FRAME_RUN;
          end else begin
            init_bit <= init_bit + 3'd1;
          end
        FRAME_RUN:
          if (issue && issue_frame_end)
            frame_state <= FRAME_DRAIN;
        default:
          if (frame_done)
            frame_state <= FRAME_IDLE;
      endcase
    end

  // PRECINCT ORDER GENERATOR
  // res_offset[r] holds base_r + p * S_r, so a precinct's first code-block
  // is c * N + res_offset[r] and every step is a single add.
  logic [14:0]  res_offset [MAX_RESOLUTIONS];
  logic [1:0]   gen_comp;
  logic [2:0]   gen_res;
  logic [11:0]  gen_prec;
  logic [14:0]  gen_comp_base;
  logic [5:0]   gen_cbs;
  logic         gen_comp_last;
  logic         gen_res_last;
  logic         gen_prec_last;
  logic         gen_final;
  logic         gen_advance;
  logic         offset_add;
  logic         offset_shift;
  logic         gen_load;
  logic         gen_clk;
  logic         offset_clk;
  logic         fetch_handshake;

  assign gen_cbs       = cbs_of(fq_job.grid, gen_res);
  assign gen_comp_last = gen_comp == comp_max;
  assign gen_res_last  = gen_res == res_max;
  assign gen_prec_last = gen_prec == prec_max;
  assign gen_final     = gen_comp_last && gen_res_last && gen_prec_last;
  assign gen_advance   = fetch_handshake;
  assign offset_add    = gen_advance && ((fq_job.order == ORDER_CPRL) || gen_comp_last);
  assign offset_shift  = gen_advance && (fq_job.order == ORDER_CPRL) && gen_res_last && gen_prec_last;
  assign gen_load      = run_start || gen_advance;

  clock_gate u_gen_gate (
    .clk         (clk),
    .enable      (gen_load),
    .test_enable (scan_en),
    .gated_clk   (gen_clk)
  );

  always_ff @(posedge gen_clk or negedge rst_n)
    if (!rst_n) begin
      gen_comp      <= 2'd0;
      gen_res       <= 3'd0;
      gen_prec      <= 12'd0;
      gen_comp_base <= 15'd0;
    end else if (run_start) begin
      gen_comp      <= 2'd0;
      gen_res       <= 3'd0;
      gen_prec      <= 12'd0;
      gen_comp_base <= 15'd0;
    end else begin
      case (fq_job.order)
        ORDER_PCRL: begin
          if (!gen_res_last) begin
            gen_res <= gen_res + 3'd1;
          end else begin
            gen_res <= 3'd0;
            if (!gen_comp_last) begin
              gen_comp      <= gen_comp + 2'd1;
              gen_comp_base <= gen_comp_base + base_sum;
            end else begin
              gen_comp      <= 2'd0;
              gen_comp_base <= 15'd0;
              gen_prec      <= gen_prec + 12'd1;
            end
          end
        end
        ORDER_CPRL: begin
          if (!gen_res_last) begin
            gen_res <= gen_res + 3'd1;
          end else begin
            gen_res <= 3'd0;
            if (!gen_prec_last) begin
              gen_prec <= gen_prec + 12'd1;
            end else begin
              gen_prec      <= 12'd0;
              gen_comp      <= gen_comp + 2'd1;
              gen_comp_base <= gen_comp_base + base_sum;
            end
          end
        end
        default: begin
          if (!gen_comp_last) begin
            gen_comp      <= gen_comp + 2'd1;
            gen_comp_base <= gen_comp_base + base_sum;
          end else begin
            gen_comp      <= 2'd0;
            gen_comp_base <= 15'd0;
            if (!gen_prec_last) begin
              gen_prec <= gen_prec + 12'd1;
            end else begin
              gen_prec <= 12'd0;
              gen_res  <= gen_res + 3'd1;
            end
          end
        end
      endcase
    end

  // Resolution offsets and N are built at frame start by shift-and-add over
  // the six bits of S_r, six cycles per resolution.
  clock_gate u_offset_gate (
    .clk         (clk),
    .enable      ((frame_state == FRAME_INIT) || offset_add || offset_shift),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    if (frame_state == FRAME_INIT) begin
      base_sum <= (init_bit == 3'd0 && init_res == 3'd0) ? init_addend : base_sum + init_addend;
      if (init_bit == 3'd0)
        res_offset[init_res] <= (init_res == 3'd0) ? 15'd0 : base_sum;
    end else if (offset_shift) begin
      // CPRL component wrap: each offset has run P steps and now equals the next base
      res_offset[0] <= 15'd0;
      for (int r = 1; r < MAX_RESOLUTIONS; r++)
        res_offset[r] <= res_offset[r-1];
    end else begin
      res_offset[gen_res] <= res_offset[gen_res] + {9'd0, gen_cbs};
    end
  end

  // FETCH REQUESTS
  // A precinct is fetched into the next context as soon as that context is free. The
  // readback holds each slot read until its record position is free, so the fetch can run
  // ahead of coding by as many records as the readback memory holds.
  fetch_state_t   fetch_state;
  context_state_t context_state    [CONTEXTS];
  logic           context_free_now [CONTEXTS];
  logic [2:0]     fetch_res;
  logic           fetch_last;
  logic           fetch_calc_clk;

  assign fetch_handshake = fetch_valid && fetch_ready;

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      fetch_state   <= FETCH_END;
      fetch_valid   <= 1'b0;
      fetch_context <= 2'd0;
    end else if (run_start) begin
      fetch_state <= FETCH_CALC;
      fetch_valid <= 1'b0;
    end else begin
      case (fetch_state)
        FETCH_CALC:
          fetch_state <= FETCH_WAIT;
        FETCH_WAIT:
          if (context_free_now[fetch_context]) begin
            fetch_valid <= 1'b1;
            fetch_state <= FETCH_OFFER;
          end
        FETCH_OFFER:
          if (fetch_ready) begin
            fetch_valid   <= 1'b0;
            fetch_context <= next_context(fetch_context);
            if (fetch_last)
              fetch_state <= FETCH_END;
            else
              fetch_state <= FETCH_CALC;
          end
        default: ;
      endcase
    end

  clock_gate u_fetch_calc_gate (
    .clk         (clk),
    .enable      (fetch_state == FETCH_CALC),
    .test_enable (scan_en),
    .gated_clk   (fetch_calc_clk)
  );

  always_ff @(posedge fetch_calc_clk) begin
    fetch_cb_first <= gen_comp_base + res_offset[gen_res];
    fetch_count    <= gen_cbs;
    fetch_res      <= gen_res;
    fetch_last     <= gen_final;
  end

  // CONTEXT RECORDS
  logic [2:0]  rec_res      [CONTEXTS];
  logic        rec_last     [CONTEXTS];
  logic [14:0] rec_cb_first [CONTEXTS];

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_record
    logic        record_clk;
    logic [2:0]  res;
    logic        last;
    logic [14:0] cb_first;

    clock_gate u_record_gate (
      .clk         (clk),
      .enable      (fetch_handshake && (fetch_context == 2'(c))),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      res      <= fetch_res;
      last     <= fetch_last;
      cb_first <= fetch_cb_first;
    end

    assign rec_res[c]      = res;
    assign rec_last[c]     = last;
    assign rec_cb_first[c] = cb_first;
  end

  // CONTEXT STATES
  // Contexts are fetched and coded in turn. A context is offered to the next fetch once
  // its last code-block-layer is issued. Its set-up words and tag-tree nodes cannot be
  // overwritten before the header coder has taken that code-block-layer, because the
  // readback needs an AXI read round trip before it sends a set-up word.
  logic [1:0] code_context;        // context coded now or next
  logic       cur_active;
  logic       issue_last;
  logic       node_clear_due [CONTEXTS];
  logic [5:0] setup_folded   [CONTEXTS];  // set-up words folded since the fetch
  logic       setup_pop;
  logic [1:0] fold_context;

  always_comb
    for (int c = 0; c < CONTEXTS; c++)
      context_free_now[c] = (context_state[c] == CONTEXT_FREE) || (issue_last && (code_context == 2'(c)));

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        context_state[c]  <= CONTEXT_FREE;
        node_clear_due[c] <= 1'b0;
        setup_folded[c]   <= 6'd0;
      end
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (fetch_handshake && (fetch_context == 2'(c))) begin
          context_state[c]  <= CONTEXT_FETCH;
          node_clear_due[c] <= 1'b1;
          setup_folded[c]   <= 6'd0;
        end else begin
          if (issue && !cur_active && (code_context == 2'(c)))
            context_state[c] <= CONTEXT_CODE;
          if (issue_last && (code_context == 2'(c)))
            context_state[c] <= CONTEXT_FREE;
          if (setup_pop && (fold_context == 2'(c))) begin
            node_clear_due[c] <= 1'b0;
            setup_folded[c]   <= setup_folded[c] + 6'd1;
          end
        end
      end
    end

  // RING RELEASE
  // A precinct's record positions go back to the readback with its last write-back, which
  // carries the position of its last code-block. From then on no read of its records or
  // state words is left, so set-up writes of later precincts cannot meet its write-backs.
  logic [6:0] release_base;        // first position not yet released
  logic [6:0] release_end;

  assign release_end = next_position(wb_addr[6:0]);

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      release_base       <= 7'd0;
      ring_release       <= 1'b0;
      ring_release_count <= 6'd0;
    end else begin
      ring_release <= wb_precinct_end;
      if (wb_precinct_end) begin
        release_base       <= release_end;
        ring_release_count <= (release_end > release_base) ? 6'(release_end - release_base)
                                                           : 6'(release_end + 7'd96 - release_base);
      end
    end

  // SET-UP QUEUE
  // Two entries with a registered ready. The state word and the band and
  // middle node of each leaf are worked out on entry, so the write and the
  // tag-tree fold need no arithmetic.
  typedef struct packed {
    logic [1:0] context_id;
    logic [7:0] addr;
    logic [1:0] band;
    logic [1:0] mid;
    logic [3:0] incl;
    logic [4:0] zbp;
  } setup_entry_t;

  setup_entry_t setup_head;
  setup_entry_t setup_tail;
  setup_entry_t setup_new;
  logic [1:0]   setup_count;
  logic [1:0]   setup_count_next;
  logic         setup_push;
  logic [1:0]   setup_wm1;
  logic [1:0]   setup_hm1;
  logic [4:0]   setup_area;
  logic [5:0]   setup_rem;
  logic [1:0]   setup_band;
  logic         setup_x_high;
  logic         setup_y_high;
  logic         setup_head_clk;
  logic         setup_tail_clk;
  logic         load_head;
  logic         load_tail;

  assign setup_push = setup_valid && setup_ready;
  assign setup_pop    = (setup_count != 2'd0) && !wb_valid;
  assign fold_context = setup_head.context_id;

  assign setup_wm1  = width_m1_of(fq_job.grid, rec_res[setup_context]);
  assign setup_hm1  = height_m1_of(fq_job.grid, rec_res[setup_context]);
  assign setup_area = area_of(setup_wm1, setup_hm1);

  always_comb begin
    if (setup_index >= {setup_area, 1'b0}) begin
      setup_band = 2'd2;
      setup_rem  = setup_index - {setup_area, 1'b0};
    end else if (setup_index >= {1'b0, setup_area}) begin
      setup_band = 2'd1;
      setup_rem  = setup_index - {1'b0, setup_area};
    end else begin
      setup_band = 2'd0;
      setup_rem  = setup_index;
    end
    case (setup_wm1)
      2'd3:    setup_x_high = setup_rem[1];
      2'd2:    setup_x_high = (setup_rem == 6'd2) || (setup_rem == 6'd5) || (setup_rem == 6'd8) || (setup_rem == 6'd11);
      default: setup_x_high = 1'b0;
    endcase
    setup_y_high = setup_rem >= ({3'b000, setup_wm1, 1'b0} + 6'd2);
  end

  assign setup_new.context_id = setup_context;
  assign setup_new.addr    = {1'b0, setup_position};
  assign setup_new.band    = setup_band;
  assign setup_new.mid     = {setup_y_high, setup_x_high};
  assign setup_new.incl    = setup_incl;
  assign setup_new.zbp     = setup_zbp;

  assign setup_count_next = setup_count + {1'b0, setup_push} - {1'b0, setup_pop};
  assign load_head = (setup_count == 2'd0 && setup_push) || (setup_pop && (setup_count == 2'd2 || setup_push));
  assign load_tail = setup_push && ((setup_count == 2'd1 && !setup_pop) || (setup_count == 2'd2 && setup_pop));

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      setup_count <= 2'd0;
      setup_ready <= 1'b0;
    end else begin
      setup_count <= setup_count_next;
      setup_ready <= setup_count_next != 2'd2;
    end

  clock_gate u_setup_head_gate (
    .clk         (clk),
    .enable      (load_head),
    .test_enable (scan_en),
    .gated_clk   (setup_head_clk)
  );

  clock_gate u_setup_tail_gate (
    .clk         (clk),
    .enable      (load_tail),
    .test_enable (scan_en),
    .gated_clk   (setup_tail_clk)
  );

  always_ff @(posedge setup_head_clk)
    setup_head <= (setup_pop && setup_count == 2'd2) ? setup_tail : setup_new;

  always_ff @(posedge setup_tail_clk)
    setup_tail <= setup_new;

  // STATE MEMORY WRITE PORT
  // The header coder's write-back has priority. A set-up write waits in the queue.
  assign st_wr_en   = wb_valid || setup_pop;
  assign st_wr_addr = wb_valid ? wb_addr : setup_head.addr;
  assign st_wr_data = wb_valid ? wb_data : {1'b0, setup_head.incl, setup_head.zbp, 4'd3, 18'd0};

  // INNER TAG-TREE NODES
  // Minimum first inclusion layer and zero bit-planes over the leaves below
  // each root (one per band) and middle node (2x2 per band), per context.
  logic [3:0] root_incl [CONTEXTS][3];
  logic [4:0] root_zbp  [CONTEXTS][3];
  logic [3:0] mid_incl  [CONTEXTS][3][4];
  logic [4:0] mid_zbp   [CONTEXTS][3][4];

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_nodes
    logic       node_clk;
    logic       node_clear;
    logic       node_fold;
    logic [3:0] context_root_incl [3];
    logic [4:0] context_root_zbp  [3];
    logic [3:0] context_mid_incl  [3][4];
    logic [4:0] context_mid_zbp   [3][4];

    // The clear waits for the first set-up word of the new fetch, so the
    // last code-block-layers of the previous precinct still see its nodes.
    assign node_fold  = setup_pop && (setup_head.context_id == 2'(c));
    assign node_clear = node_clear_due[c];

    clock_gate u_node_gate (
      .clk         (clk),
      .enable      (node_fold),
      .test_enable (scan_en),
      .gated_clk   (node_clk)
    );

    always_ff @(posedge node_clk)
      for (int b = 0; b < 3; b++) begin
        if (setup_head.band == 2'(b)) begin
          if (node_clear || (setup_head.incl < context_root_incl[b]))
            context_root_incl[b] <= setup_head.incl;
          if (node_clear || (setup_head.zbp < context_root_zbp[b]))
            context_root_zbp[b] <= setup_head.zbp;
        end else if (node_clear) begin
          context_root_incl[b] <= 4'hF;
          context_root_zbp[b]  <= 5'h1F;
        end
        for (int m = 0; m < 4; m++) begin
          if ((setup_head.band == 2'(b)) && (setup_head.mid == 2'(m))) begin
            if (node_clear || (setup_head.incl < context_mid_incl[b][m]))
              context_mid_incl[b][m] <= setup_head.incl;
            if (node_clear || (setup_head.zbp < context_mid_zbp[b][m]))
              context_mid_zbp[b][m] <= setup_head.zbp;
          end else if (node_clear) begin
            context_mid_incl[b][m] <= 4'hF;
            context_mid_zbp[b][m]  <= 5'h1F;
          end
        end
      end

    for (genvar b = 0; b < 3; b++) begin : g_band
      assign root_incl[c][b] = context_root_incl[b];
      assign root_zbp[c][b]  = context_root_zbp[b];
      for (genvar m = 0; m < 4; m++) begin : g_mid
        assign mid_incl[c][b][m] = context_mid_incl[b][m];
        assign mid_zbp[c][b][m]  = context_mid_zbp[b][m];
      end
    end
  end

  // CODE-BLOCK-LAYER CURSOR
  logic [2:0] cur_layer;
  logic [1:0] cur_band;
  logic [1:0] cur_y;
  logic [1:0] cur_x;
  logic [5:0] cur_index;
  logic [8:0] cur_rb;
  logic [6:0] cur_st;
  logic [8:0] next_rb;
  logic [6:0] next_st;
  logic [8:0] code_rb_base;        // record of the precinct's first code-block
  logic [6:0] code_st_base;
  logic [2:0] credits;
  logic       issue_phase;
  logic [1:0] code_wm1;
  logic [1:0] code_hm1;
  logic [4:0] code_area;
  logic [5:0] code_cbs;
  logic [5:0] band_end;
  logic       band_ready;
  logic       x_last;
  logic       y_last;
  logic       band_last;
  logic       cb_last;
  logic       layer_last;
  logic       precinct_last;
  logic       forward;
  logic [1:0] cbl_context;

  assign code_wm1      = width_m1_of(fq_job.grid, rec_res[code_context]);
  assign code_hm1      = height_m1_of(fq_job.grid, rec_res[code_context]);
  assign code_area     = area_of(code_wm1, code_hm1);
  assign code_cbs      = cbs_of(fq_job.grid, rec_res[code_context]);
  assign x_last        = cur_x == code_wm1;
  assign y_last        = cur_y == code_hm1;
  assign band_last     = cur_band == ((rec_res[code_context] == 3'd0) ? 2'd0 : 2'd2);
  assign cb_last       = x_last && y_last && band_last;
  assign layer_last    = cur_layer == layer_max;
  assign precinct_last = cb_last && layer_last;
  assign forward       = (cur_layer != 3'd0) && (code_cbs <= 6'd2);

  // Layer 0 of a band starts once the set-up words of all its code-blocks
  // have been folded into the tag-tree nodes. The readback sends them in
  // index order, each after its record, so coding overlaps the rest of the
  // fetch and fetch_done is not needed.
  always_comb
    case (cur_band)
      2'd0:    band_end = {1'b0, code_area};
      2'd1:    band_end = {code_area, 1'b0};
      default: band_end = code_cbs;
    endcase

  assign band_ready = (cur_layer != 3'd0) || (setup_folded[code_context] >= band_end);
  assign issue = (frame_state == FRAME_RUN) && !issue_phase && (credits != 3'd0) && band_ready &&
                 (cur_active || (context_state[code_context] == CONTEXT_FETCH));
  assign issue_last      = issue && precinct_last;
  assign issue_frame_end = precinct_last && rec_last[code_context];

  // Each record is five words, so its first word steps by five round the ring
  assign next_st = next_position(cur_st);
  assign next_rb = (cur_st == 7'd95) ? 9'd0 : cur_rb + 9'd5;

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      credits     <= CREDITS;
      issue_phase <= 1'b0;
      cbl_valid   <= 1'b0;
      cur_active   <= 1'b0;
      code_context <= 2'd0;
      cur_layer    <= 3'd0;
      cur_band     <= 2'd0;
      cur_y        <= 2'd0;
      cur_x        <= 2'd0;
      cur_index    <= 6'd0;
      cur_rb       <= 9'd0;
      cur_st       <= 7'd0;
      code_rb_base <= 9'd0;
      code_st_base <= 7'd0;
    end else begin
      credits     <= credits - {2'b00, issue} + {2'b00, credit_return};
      issue_phase <= issue;
      cbl_valid   <= issue;
      // Contexts and positions carry over from frame to frame, as the readback's do
      if (run_start) begin
        cur_active <= 1'b0;
        cur_layer  <= 3'd0;
        cur_band   <= 2'd0;
        cur_y      <= 2'd0;
        cur_x      <= 2'd0;
        cur_index  <= 6'd0;
      end else if (issue) begin
        if (precinct_last) begin
          cur_active   <= 1'b0;
          code_context <= next_context(code_context);
          cur_layer    <= 3'd0;
          cur_rb       <= next_rb;
          cur_st       <= next_st;
          code_rb_base <= next_rb;
          code_st_base <= next_st;
        end else begin
          cur_active <= 1'b1;
          if (cb_last) begin
            cur_layer <= cur_layer + 3'd1;
            cur_rb    <= code_rb_base;
            cur_st    <= code_st_base;
          end else begin
            cur_rb <= next_rb;
            cur_st <= next_st;
          end
        end
        if (cb_last) begin
          cur_index <= 6'd0;
          cur_band  <= 2'd0;
          cur_y     <= 2'd0;
          cur_x     <= 2'd0;
        end else begin
          cur_index <= cur_index + 6'd1;
          if (!x_last) begin
            cur_x <= cur_x + 2'd1;
          end else begin
            cur_x <= 2'd0;
            if (!y_last) begin
              cur_y <= cur_y + 2'd1;
            end else begin
              cur_y    <= 2'd0;
              cur_band <= cur_band + 2'd1;
            end
          end
        end
      end
    end

  // ISSUE TAGS
  logic issue_clk;

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    cbl_context        <= code_context;
    cbl_layer          <= cur_layer;
    cbl_index          <= cur_index;
    cbl_state_addr     <= {1'b0, cur_st};
    cbl_depth          <= depth_of(code_wm1, code_hm1);
    cbl_band           <= cur_band;
    cbl_mid            <= {cur_y[1], cur_x[1]};
    cbl_packet_start   <= cur_index == 6'd0;
    cbl_packet_end     <= cb_last;
    cbl_precinct_start <= (cur_index == 6'd0) && (cur_layer == 3'd0);
    cbl_precinct_end   <= precinct_last;
    cbl_frame_end      <= issue_frame_end;
    cbl_forward        <= forward;
    cbl_forward_second <= code_cbs == 6'd2;
    cbl_cb_first       <= rec_cb_first[code_context];
  end

  // The node values stay fixed while a context is coded, so they are selected
  // from the issue tags and taken by the header coder one cycle later.
  assign cbl_root_incl = root_incl[cbl_context][cbl_band];
  assign cbl_root_zbp  = root_zbp[cbl_context][cbl_band];
  assign cbl_mid_incl  = mid_incl[cbl_context][cbl_band][cbl_mid];
  assign cbl_mid_zbp   = mid_zbp[cbl_context][cbl_band][cbl_mid];

  // MEMORY READS
  // Word floor(18l/32) = l/2 of the record first, the next word one cycle
  // later for odd layers. The state read is skipped when the header coder
  // forwards the state from its own write-back.
  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue || issue_phase),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      rb_rd_en <= 1'b0;
      st_rd_en <= 1'b0;
    end else begin
      rb_rd_en <= issue || (issue_phase && cbl_layer[0]);
      st_rd_en <= issue && !forward;
    end

  always_ff @(posedge read_clk)
    if (issue) begin
      rb_rd_addr <= cur_rb + {7'd0, cur_layer[2:1]};
      st_rd_addr <= {1'b0, cur_st};
    end else begin
      rb_rd_addr <= rb_rd_addr + 9'd1;
    end

endmodule
