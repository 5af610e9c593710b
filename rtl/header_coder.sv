// Packet header bits of each code-block-layer: tag trees, pass count, Lblock and length.
module header_coder import foyer_t2_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // CODE-BLOCK-LAYER FROM THE PRECINCT ENGINE
  input  logic        cbl_valid,
  input  logic [2:0]  cbl_layer,
  input  logic [5:0]  cbl_index,
  input  logic [7:0]  cbl_state_addr,
  input  logic [1:0]  cbl_depth,
  input  logic [1:0]  cbl_band,
  input  logic [1:0]  cbl_mid,
  input  logic [3:0]  cbl_root_incl,
  input  logic [4:0]  cbl_root_zbp,
  input  logic [3:0]  cbl_mid_incl,
  input  logic [4:0]  cbl_mid_zbp,
  input  logic        cbl_packet_start,
  input  logic        cbl_packet_end,
  input  logic        cbl_precinct_start,
  input  logic        cbl_precinct_end,
  input  logic        cbl_frame_end,
  input  logic        cbl_forward,
  input  logic        cbl_forward_second,
  input  logic [14:0] cbl_cb_first,

  // MEMORY READ DATA
  input  logic [31:0] st_rd_data,
  input  logic [31:0] rb_rd_data,

  // STATE WRITE-BACK AND QUEUE CREDIT
  output logic        wb_valid,
  output logic [7:0]  wb_addr,
  output logic [31:0] wb_data,
  output logic        wb_precinct_end,
  output logic        credit_return,

  // FIELDS TO THE BIT PACKER
  output logic        field_valid,
  output logic [47:0] field_data,
  output logic [5:0]  field_len,
  output logic        field_end,
  output logic [24:0] field_info,
  input  logic        field_accept,

  // DESCRIPTORS TO THE HEADER OUTPUT
  output logic        desc_valid,
  output logic [29:0] desc_data,
  input  logic        desc_accept
);

  localparam int QUEUE_DEPTH = 4;   // equals the precinct engine's credits

  typedef struct packed {
    logic [2:0]  layer;
    logic [5:0]  index;
    logic [7:0]  state_addr;
    logic [1:0]  depth;
    logic [1:0]  band;
    logic [1:0]  mid;
    logic [3:0]  root_incl;
    logic [4:0]  root_zbp;
    logic [3:0]  mid_incl;
    logic [4:0]  mid_zbp;
    logic        packet_start;
    logic        packet_end;
    logic        precinct_start;
    logic        precinct_end;
    logic        frame_end;
    logic        forward;
    logic        forward_second;
    logic [14:0] cb_first;
  } cbl_tag_t;

  // One queue entry per code-block-layer, in the compact form that the
  // field builder expands. Bit positions count from the start of the
  // code-block-layer's bits.
  typedef struct packed {
    logic        packet_start;
    logic        packet_end;
    logic        frame_end;
    logic [2:0]  layer;
    logic [14:0] cb_first;
    logic [5:0]  index;
    logic        contrib;
    logic [2:0]  incl_bits;       // left-aligned
    logic [1:0]  incl_len;
    logic        zbp_coded;
    logic [5:0]  zbp_len;
    logic        zbp_one_a_valid;
    logic [5:0]  zbp_one_a;
    logic        zbp_one_b_valid;
    logic [5:0]  zbp_one_b;
    logic [5:0]  passes;
    logic [3:0]  increment;
    logic [4:0]  length_bits;
    logic [6:0]  codeword_end;
    logic [11:0] bytes;
    logic [11:0] offset;
  } cbl_record_t;

  // ARITHMETIC HELPERS
  function automatic logic [3:0] bit_length(input logic [11:0] value);
    logic [3:0] result;
    result = 4'd0;
    for (int i = 0; i < 12; i++)
      if (value[i])
        result = 4'(i + 1);
    return result;
  endfunction

  function automatic logic [2:0] floor_log2(input logic [5:0] value);
    logic [2:0] result;
    result = 3'd0;
    for (int i = 0; i < 6; i++)
      if (value[i])
        result = 3'(i);
    return result;
  endfunction

  function automatic logic [4:0] codeword_len(input logic [5:0] passes);
    if (passes == 6'd1)
      return 5'd1;
    if (passes == 6'd2)
      return 5'd2;
    if (passes <= 6'd5)
      return 5'd4;
    if (passes <= 6'd36)
      return 5'd9;
    return 5'd16;
  endfunction

  // left-aligned in 16 bits
  function automatic logic [15:0] codeword_bits(input logic [5:0] passes);
    logic [5:0] rest;
    if (passes == 6'd1)
      return 16'h0000;
    if (passes == 6'd2)
      return 16'h8000;
    if (passes <= 6'd5) begin
      rest = passes - 6'd3;
      return {2'b11, rest[1:0], 12'd0};
    end
    if (passes <= 6'd36) begin
      rest = passes - 6'd6;
      return {4'hF, rest[4:0], 7'd0};
    end
    rest = passes - 6'd37;
    return {9'h1FF, 1'b0, rest};
  endfunction

  // PIPELINE VALIDS
  logic v1;
  logic v2;
  logic v3;
  logic v4;
  logic busy;
  logic unit_clk;
  logic [2:0] queue_count;
  logic b2_valid;

  assign busy = cbl_valid || v1 || v2 || v3 || v4 || wb_valid || (queue_count != 3'd0) || b2_valid;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      v1 <= 1'b0;
      v2 <= 1'b0;
      v3 <= 1'b0;
      v4 <= 1'b0;
    end else begin
      v1 <= cbl_valid;
      v2 <= v1;
      v3 <= v2;
      v4 <= v3;
    end

  // STAGE 1: ISSUE TAGS
  // The engine holds its tags for two cycles, so they are taken in the
  // second and then held over the two data cycles.
  cbl_tag_t tag1;
  cbl_tag_t tag2;
  logic     tag1_clk;

  clock_gate u_tag1_gate (
    .clk         (clk),
    .enable      (v1),
    .test_enable (scan_en),
    .gated_clk   (tag1_clk)
  );

  always_ff @(posedge tag1_clk) begin
    tag1.layer          <= cbl_layer;
    tag1.index          <= cbl_index;
    tag1.state_addr     <= cbl_state_addr;
    tag1.depth          <= cbl_depth;
    tag1.band           <= cbl_band;
    tag1.mid            <= cbl_mid;
    tag1.root_incl      <= cbl_root_incl;
    tag1.root_zbp       <= cbl_root_zbp;
    tag1.mid_incl       <= cbl_mid_incl;
    tag1.mid_zbp        <= cbl_mid_zbp;
    tag1.packet_start   <= cbl_packet_start;
    tag1.packet_end     <= cbl_packet_end;
    tag1.precinct_start <= cbl_precinct_start;
    tag1.precinct_end   <= cbl_precinct_end;
    tag1.frame_end      <= cbl_frame_end;
    tag1.forward        <= cbl_forward;
    tag1.forward_second <= cbl_forward_second;
    tag1.cb_first       <= cbl_cb_first;
  end

  // STAGE 2: FIRST LAYER-END WORD
  logic [17:0] end_low;
  logic        part_clk;

  clock_gate u_part_gate (
    .clk         (clk),
    .enable      (v2),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );

  always_ff @(posedge part_clk)
    case (tag1.layer)
      3'd0:    end_low <= rb_rd_data[17:0];
      3'd1:    end_low <= {4'd0, rb_rd_data[31:18]};
      3'd2:    end_low <= rb_rd_data[21:4];
      3'd3:    end_low <= {8'd0, rb_rd_data[31:22]};
      3'd4:    end_low <= rb_rd_data[25:8];
      3'd5:    end_low <= {12'd0, rb_rd_data[31:26]};
      3'd6:    end_low <= rb_rd_data[29:12];
      default: end_low <= {16'd0, rb_rd_data[31:30]};
    endcase

  // STAGE 3: LAYER END AND DIFFERENCES
  // For precincts of one or two code-blocks the previous layer's write-back
  // may not have reached the memory yet, so the state comes from the last
  // two written words instead.
  logic [31:0] history [2];
  logic [17:0] layer_end;
  logic [31:0] prev_state;
  logic [5:0]  s3_passes;
  logic [11:0] s3_bytes;
  logic [5:0]  s3_end_passes;
  logic [11:0] s3_end_length;
  logic [11:0] s3_offset;
  logic [3:0]  s3_incl;
  logic [4:0]  s3_zbp;
  logic [3:0]  s3_lblock;
  logic        s3_clk;

  always_comb begin
    case (tag1.layer)
      3'd1:    layer_end = {rb_rd_data[3:0], end_low[13:0]};
      3'd3:    layer_end = {rb_rd_data[7:0], end_low[9:0]};
      3'd5:    layer_end = {rb_rd_data[11:0], end_low[5:0]};
      3'd7:    layer_end = {rb_rd_data[15:0], end_low[1:0]};
      default: layer_end = end_low;
    endcase
    if (tag1.forward)
      prev_state = tag1.forward_second ? history[1] : history[0];
    else
      prev_state = st_rd_data;
  end

  clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (v3),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_passes     <= layer_end[17:12] - prev_state[17:12];
    s3_bytes      <= layer_end[11:0] - prev_state[11:0];
    s3_end_passes <= layer_end[17:12];
    s3_end_length <= layer_end[11:0];
    s3_offset     <= prev_state[11:0];
    s3_incl       <= prev_state[30:27];
    s3_zbp        <= prev_state[26:22];
    s3_lblock     <= prev_state[21:18];
    tag2          <= tag1;
  end

  // STAGE 4: LBLOCK, TAG TREES, QUEUE ENTRY
  logic        visit_root  [3];
  logic        visit_mid   [3][4];
  logic        known_root  [3];
  logic        known_mid   [3][4];
  logic        contrib;
  logic [3:0]  length_bits_needed;
  logic [2:0]  passes_log2;
  logic [4:0]  lblock_needed;
  logic [3:0]  increment;
  logic [3:0]  lblock_new;
  logic        below;
  logic        root_exists;
  logic        mid_exists;
  logic        root_visited;
  logic        mid_visited;
  logic        root_known;
  logic        mid_known;
  logic        emit_root;
  logic        emit_mid;
  logic        emit_leaf;
  logic        stop_root;
  logic        stop_mid;
  logic [2:0]  incl_bits;
  logic [1:0]  incl_len;
  logic        zbp_coded;
  logic [5:0]  zbp_len;
  logic        zbp_one_a_valid;
  logic [5:0]  zbp_one_a;
  logic        zbp_one_b_valid;
  logic [5:0]  zbp_one_b;
  logic [5:0]  zbp_parent;
  cbl_record_t record_new;

  always_comb begin
    contrib            = s3_passes != 6'd0;
    length_bits_needed = bit_length(s3_bytes);
    passes_log2        = floor_log2(s3_passes);
    lblock_needed      = {1'b0, length_bits_needed} - {2'b00, passes_log2};
    if (contrib && !lblock_needed[4] && (lblock_needed[3:0] > s3_lblock))
      increment = lblock_needed[3:0] - s3_lblock;
    else
      increment = 4'd0;
    lblock_new = s3_lblock + increment;

    // inclusion tag tree, root to leaf, without stored node state
    below        = s3_incl < {1'b0, tag2.layer};
    root_exists  = tag2.depth != 2'd1;
    mid_exists   = tag2.depth == 2'd3;
    root_visited = !tag2.packet_start && visit_root[tag2.band];
    mid_visited  = !tag2.packet_start && visit_mid[tag2.band][tag2.mid];
    emit_root    = root_exists && !root_visited && (tag2.root_incl >= {1'b0, tag2.layer});
    stop_root    = root_exists && (tag2.root_incl > {1'b0, tag2.layer});
    emit_mid     = mid_exists && !stop_root && !mid_visited && (tag2.mid_incl >= {1'b0, tag2.layer});
    stop_mid     = stop_root || (mid_exists && (tag2.mid_incl > {1'b0, tag2.layer}));
    emit_leaf    = !stop_mid;

    incl_bits = 3'b000;
    incl_len  = 2'd0;
    if (below) begin
      incl_bits = {contrib, 2'b00};
      incl_len  = 2'd1;
    end else begin
      if (emit_root) begin
        incl_bits[2 - incl_len] = tag2.root_incl == {1'b0, tag2.layer};
        incl_len = incl_len + 2'd1;
      end
      if (emit_mid) begin
        incl_bits[2 - incl_len] = tag2.mid_incl == {1'b0, tag2.layer};
        incl_len = incl_len + 2'd1;
      end
      if (emit_leaf) begin
        incl_bits[2 - incl_len] = s3_incl == {1'b0, tag2.layer};
        incl_len = incl_len + 2'd1;
      end
    end

    // zero bit-plane tag tree, coded once at first inclusion
    root_known      = !tag2.precinct_start && known_root[tag2.band];
    mid_known       = !tag2.precinct_start && known_mid[tag2.band][tag2.mid];
    zbp_coded       = contrib && (s3_incl == {1'b0, tag2.layer});
    zbp_one_a_valid = 1'b0;
    zbp_one_a       = 6'd0;
    zbp_one_b_valid = 1'b0;
    zbp_one_b       = 6'd0;
    zbp_parent      = 6'd0;
    if (root_exists && !root_known) begin
      zbp_one_a_valid = 1'b1;
      zbp_one_a       = {1'b0, tag2.root_zbp};
      if (mid_exists) begin
        zbp_one_b_valid = 1'b1;
        zbp_one_b       = {1'b0, tag2.mid_zbp} + 6'd1;
        zbp_len         = {1'b0, s3_zbp} + 6'd3;
      end else begin
        zbp_len = {1'b0, s3_zbp} + 6'd2;
      end
    end else if (mid_exists && !mid_known) begin
      zbp_one_a_valid = 1'b1;
      zbp_one_a       = {1'b0, tag2.mid_zbp} - {1'b0, tag2.root_zbp};
      zbp_len         = {1'b0, s3_zbp} - {1'b0, tag2.root_zbp} + 6'd2;
    end else begin
      if (mid_exists)
        zbp_parent = {1'b0, tag2.mid_zbp};
      else if (root_exists)
        zbp_parent = {1'b0, tag2.root_zbp};
      zbp_len = {1'b0, s3_zbp} - zbp_parent + 6'd1;
    end

    record_new.packet_start    = tag2.packet_start;
    record_new.packet_end      = tag2.packet_end;
    record_new.frame_end       = tag2.frame_end;
    record_new.layer           = tag2.layer;
    record_new.cb_first        = tag2.cb_first;
    record_new.index           = tag2.index;
    record_new.contrib         = contrib;
    record_new.incl_bits       = incl_bits;
    record_new.incl_len        = incl_len;
    record_new.zbp_coded       = zbp_coded;
    record_new.zbp_len         = zbp_len;
    record_new.zbp_one_a_valid = zbp_one_a_valid;
    record_new.zbp_one_a       = zbp_one_a;
    record_new.zbp_one_b_valid = zbp_one_b_valid;
    record_new.zbp_one_b       = zbp_one_b;
    record_new.passes          = s3_passes;
    record_new.increment       = increment;
    record_new.length_bits     = {1'b0, lblock_new} + {2'b00, passes_log2};
    record_new.codeword_end    = {6'd0, tag2.packet_start} + {5'd0, incl_len} +
                                 (zbp_coded ? {1'b0, zbp_len} : 7'd0) +
                                 (contrib ? {2'b00, codeword_len(s3_passes)} : 7'd0);
    record_new.bytes           = s3_bytes;
    record_new.offset          = s3_offset;
  end

  // visited flags clear at each packet start, known flags at each precinct start
  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      for (int b = 0; b < 3; b++) begin
        visit_root[b] <= 1'b0;
        known_root[b] <= 1'b0;
        for (int m = 0; m < 4; m++) begin
          visit_mid[b][m] <= 1'b0;
          known_mid[b][m] <= 1'b0;
        end
      end
    end else if (v4) begin
      for (int b = 0; b < 3; b++) begin
        if (tag2.packet_start)
          visit_root[b] <= 1'b0;
        if (tag2.precinct_start)
          known_root[b] <= 1'b0;
        for (int m = 0; m < 4; m++) begin
          if (tag2.packet_start)
            visit_mid[b][m] <= 1'b0;
          if (tag2.precinct_start)
            known_mid[b][m] <= 1'b0;
        end
      end
      visit_root[tag2.band] <= 1'b1;
      visit_mid[tag2.band][tag2.mid] <= 1'b1;
      if (zbp_coded) begin
        known_root[tag2.band] <= 1'b1;
        known_mid[tag2.band][tag2.mid] <= 1'b1;
      end
    end

  // WRITE-BACK AND FORWARDING HISTORY
  logic s4_clk;

  clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (v4),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    history[0] <= {1'b0, s3_incl, s3_zbp, lblock_new, s3_end_passes, s3_end_length};
    history[1] <= history[0];
    wb_addr    <= tag2.state_addr;
  end

  assign wb_data = history[0];

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      wb_valid        <= 1'b0;
      wb_precinct_end <= 1'b0;
    end else begin
      wb_valid        <= v4;
      wb_precinct_end <= v4 && tag2.precinct_end;
    end

  // QUEUE
  // Head at entry 0, so the field builder reads a register without a mux.
  cbl_record_t queue [QUEUE_DEPTH];
  logic        queue_pop;
  logic        queue_clk;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (v4 || queue_pop),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk)
    for (int i = 0; i < QUEUE_DEPTH; i++)
      if (queue_pop) begin
        if (v4 && (i == int'(queue_count) - 1))
          queue[i] <= record_new;
        else if (i < QUEUE_DEPTH - 1)
          queue[i] <= queue[i+1];
      end else if (v4 && (i == int'(queue_count))) begin
        queue[i] <= record_new;
      end

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n)
      queue_count <= 3'd0;
    else
      queue_count <= queue_count + {2'b00, v4} - {2'b00, queue_pop};

  assign credit_return = queue_pop;

  // FIELD BUILDER
  // The bits of one code-block-layer, at most 81, are placed left-aligned in
  // 96 bits, then sent as the upper and, if needed, the lower 48.
  cbl_record_t head;
  logic [6:0]  zbp_start;
  logic [6:0]  codeword_start;
  logic [6:0]  total_len;
  logic [6:0]  length_shift;
  logic [95:0] bit_string;

  assign head = queue[0];

  always_comb begin
    zbp_start      = {6'd0, head.packet_start} + {5'd0, head.incl_len};
    codeword_start = zbp_start + (head.zbp_coded ? {1'b0, head.zbp_len} : 7'd0);
    total_len      = head.contrib ? head.codeword_end + {3'd0, head.increment} + {2'd0, head.length_bits} + 7'd1
                                  : head.codeword_end;
    length_shift   = 7'd96 - total_len;

    bit_string     = {head.packet_start, 95'd0};
    bit_string     = bit_string | ({head.incl_bits, 93'd0} >> {6'd0, head.packet_start});
    if (head.zbp_coded) begin
      if (head.zbp_one_a_valid)
        bit_string = bit_string | ({1'b1, 95'd0} >> (zbp_start + {1'b0, head.zbp_one_a}));
      if (head.zbp_one_b_valid)
        bit_string = bit_string | ({1'b1, 95'd0} >> (zbp_start + {1'b0, head.zbp_one_b}));
      bit_string = bit_string | ({1'b1, 95'd0} >> (codeword_start - 7'd1));
    end
    if (head.contrib) begin
      bit_string = bit_string | ({codeword_bits(head.passes), 80'd0} >> codeword_start);
      bit_string = bit_string | (({96{1'b1}} >> head.codeword_end) &
                                 ~({96{1'b1}} >> (head.codeword_end + {3'd0, head.increment})));
      bit_string = bit_string | ({84'd0, head.bytes} << length_shift);
    end
  end

  // FIELD OUTPUT STAGE
  logic [95:0] b2_bits;
  logic [5:0]  b2_len_first;
  logic [5:0]  b2_len_second;
  logic        b2_two;
  logic        b2_packet_end;
  logic [24:0] b2_info;
  logic        b2_phase;
  logic        b2_fields_done;
  logic        b2_desc_pending;
  logic [29:0] b2_desc;
  logic [5:0]  desc_count;
  logic [5:0]  desc_count_new;
  logic        field_last;
  logic        field_fire;
  logic        fields_finish;
  logic        desc_finish;
  logic        b2_complete;
  logic        b2_load;
  logic        b2_clk;

  assign desc_count_new = (head.packet_start ? 6'd0 : desc_count) + {5'd0, head.contrib};

  assign field_last    = b2_phase || !b2_two;
  assign field_valid   = b2_valid && !b2_fields_done;
  assign field_data    = b2_phase ? b2_bits[47:0] : b2_bits[95:48];
  assign field_len     = b2_phase ? b2_len_second : b2_len_first;
  assign field_end     = b2_packet_end && field_last;
  assign field_info    = b2_info;
  assign field_fire    = field_valid && field_accept;
  assign fields_finish = b2_fields_done || (field_fire && field_last);
  assign desc_valid    = b2_valid && b2_desc_pending;
  assign desc_data     = b2_desc;
  assign desc_finish   = !b2_desc_pending || desc_accept;
  assign b2_complete   = b2_valid && fields_finish && desc_finish;
  assign b2_load       = (queue_count != 3'd0) && (!b2_valid || b2_complete);
  assign queue_pop     = b2_load;

  clock_gate u_b2_gate (
    .clk         (clk),
    .enable      (b2_load),
    .test_enable (scan_en),
    .gated_clk   (b2_clk)
  );

  always_ff @(posedge b2_clk) begin
    b2_bits       <= bit_string;
    b2_two        <= total_len > 7'd48;
    b2_len_first  <= (total_len > 7'd48) ? 6'd48 : total_len[5:0];
    b2_len_second <= 6'(total_len - 7'd48);
    b2_packet_end <= head.packet_end;
    b2_info       <= {desc_count_new, head.layer, head.cb_first, head.frame_end};
    b2_desc       <= {head.index, head.offset, head.bytes};
  end

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      b2_valid        <= 1'b0;
      b2_phase        <= 1'b0;
      b2_fields_done  <= 1'b0;
      b2_desc_pending <= 1'b0;
      desc_count      <= 6'd0;
    end else if (b2_load) begin
      b2_valid        <= 1'b1;
      b2_phase        <= 1'b0;
      b2_fields_done  <= (total_len == 7'd0) && !head.packet_end;
      b2_desc_pending <= head.contrib;
      desc_count      <= desc_count_new;
    end else begin
      if (b2_complete)
        b2_valid <= 1'b0;
      if (field_fire) begin
        if (field_last)
          b2_fields_done <= 1'b1;
        else
          b2_phase <= 1'b1;
      end
      if (desc_accept)
        b2_desc_pending <= 1'b0;
    end

endmodule
