// Header and descriptor staging, and the header and descriptor streams in codestream order.
module header_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // HEADER WORDS FROM THE BIT PACKER
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic [2:0]  word_bytes,
  input  logic        word_last,
  input  logic [24:0] word_info,       // descriptors, layer, first code-block, frame end
  output logic        word_grant,

  // DESCRIPTORS FROM THE HEADER CODER
  input  logic        desc_valid,
  input  logic [29:0] desc_data,       // index in precinct, offset, bytes
  output logic        desc_grant,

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

  // FRAME STATUS
  output logic        fq_pop,
  output logic [7:0]  frames_packed
);

  // Staging holds two rings of 256 words: header bytes in the lower half,
  // descriptor words in the upper half.
  localparam int INFO_DEPTH  = 8;
  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    logic [9:0]  bytes;
    logic [5:0]  count;
    logic [2:0]  layer;
    logic [14:0] cb_first;
    logic        eof;
  } packet_info_t;

  logic unit_clk;
  logic busy;

  // WRITE ARBITRATION
  logic [8:0]  hdr_used;           // words allocated in the header ring
  logic [8:0]  dsc_used;
  logic [8:0]  dsc_avail;          // descriptor words written and not yet read
  logic [7:0]  hdr_wr_ptr;
  logic [7:0]  dsc_wr_ptr;
  logic [9:0]  packet_bytes;
  logic [3:0]  info_alloc;
  logic [3:0]  info_commit;
  logic [3:0]  info_out;
  logic [3:0]  info_rd;
  logic        prefer_desc;
  logic        word_ok;
  logic        desc_ok;
  logic        info_space;
  logic        wr_desc;
  logic        wr_last;
  logic        hdr_read;
  logic        dsc_read;

  assign info_space = (info_alloc - info_out) != 4'(INFO_DEPTH);
  assign word_ok    = word_valid && !hdr_used[8] && (!word_last || info_space);
  assign desc_ok    = desc_valid && !dsc_used[8];
  assign word_grant = word_ok && (!desc_ok || !prefer_desc);
  assign desc_grant = desc_ok && !word_grant;

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      hdr_used     <= 9'd0;
      dsc_used     <= 9'd0;
      dsc_avail    <= 9'd0;
      hdr_wr_ptr   <= 8'd0;
      dsc_wr_ptr   <= 8'd0;
      packet_bytes <= 10'd0;
      info_alloc   <= 4'd0;
      info_commit  <= 4'd0;
      prefer_desc  <= 1'b0;
      sg_wr_en     <= 1'b0;
      wr_desc      <= 1'b0;
      wr_last      <= 1'b0;
    end else begin
      hdr_used  <= hdr_used + {8'd0, word_grant} - {8'd0, hdr_read};
      dsc_used  <= dsc_used + {8'd0, desc_grant} - {8'd0, dsc_read};
      dsc_avail <= dsc_avail + {8'd0, wr_desc} - {8'd0, dsc_read};
      sg_wr_en  <= word_grant || desc_grant;
      wr_desc   <= desc_grant;
      wr_last   <= word_grant && word_last;
      if (word_grant || desc_grant)
        prefer_desc <= word_grant;
      if (word_grant) begin
        hdr_wr_ptr   <= hdr_wr_ptr + 8'd1;
        packet_bytes <= word_last ? 10'd0 : packet_bytes + {7'd0, word_bytes};
      end
      if (desc_grant)
        dsc_wr_ptr <= dsc_wr_ptr + 8'd1;
      if (word_grant && word_last)
        info_alloc <= info_alloc + 4'd1;
      // a packet becomes readable one cycle after its last word was written
      if (wr_last)
        info_commit <= info_commit + 4'd1;
    end

  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (word_grant || desc_grant),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    sg_wr_addr <= word_grant ? {1'b0, hdr_wr_ptr} : {1'b1, dsc_wr_ptr};
    sg_wr_data <= word_grant ? word_data : {2'b00, desc_data};
  end

  // PACKET INFORMATION
  packet_info_t info [INFO_DEPTH];
  logic         info_clk;

  clock_gate u_info_gate (
    .clk         (clk),
    .enable      (word_grant && word_last),
    .test_enable (scan_en),
    .gated_clk   (info_clk)
  );

  // word_info has the field order of packet_info_t below the byte count
  always_ff @(posedge info_clk)
    info[info_alloc[2:0]] <= {packet_bytes + {7'd0, word_bytes}, word_info};

  // STAGING READS
  // Reads follow the stream order: a packet's header words, then its
  // descriptors. A read is issued only if the return queue has room for it
  // counting the two reads still in the memory pipeline.
  logic [7:0]  hdr_rd_ptr;
  logic [7:0]  dsc_rd_ptr;
  logic        rd_loaded;
  logic [7:0]  rd_words;
  logic [5:0]  rd_descs;
  logic        rd_pipe1;
  logic        rd_pipe2;
  logic [2:0]  rq_count;
  logic        credit_ok;
  logic        rd_issue;
  logic        rd_final;
  logic        rd_next;
  packet_info_t rd_info;

  assign credit_ok = ({1'b0, rq_count} + {3'd0, rd_pipe1} + {3'd0, rd_pipe2}) < 4'(QUEUE_DEPTH);
  assign hdr_read  = credit_ok && rd_loaded && (rd_words != 8'd0);
  assign dsc_read  = credit_ok && rd_loaded && (rd_words == 8'd0) && (rd_descs != 6'd0) && (dsc_avail != 9'd0);
  assign rd_issue  = hdr_read || dsc_read;
  assign rd_final  = (hdr_read && (rd_words == 8'd1) && (rd_descs == 6'd0)) || (dsc_read && (rd_descs == 6'd1));
  assign rd_next   = (!rd_loaded || rd_final) && (info_rd != info_commit);
  assign rd_info   = info[info_rd[2:0]];

  assign sg_rd_en   = rd_issue;
  assign sg_rd_addr = hdr_read ? {1'b0, hdr_rd_ptr} : {1'b1, dsc_rd_ptr};

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      hdr_rd_ptr <= 8'd0;
      dsc_rd_ptr <= 8'd0;
      rd_loaded  <= 1'b0;
      rd_words   <= 8'd0;
      rd_descs   <= 6'd0;
      info_rd    <= 4'd0;
      rd_pipe1   <= 1'b0;
      rd_pipe2   <= 1'b0;
    end else begin
      rd_pipe1 <= rd_issue;
      rd_pipe2 <= rd_pipe1;
      if (hdr_read) begin
        hdr_rd_ptr <= hdr_rd_ptr + 8'd1;
        rd_words   <= rd_words - 8'd1;
      end
      if (dsc_read) begin
        dsc_rd_ptr <= dsc_rd_ptr + 8'd1;
        rd_descs   <= rd_descs - 6'd1;
      end
      if (rd_next) begin
        rd_loaded <= 1'b1;
        rd_words  <= 8'((rd_info.bytes + 10'd3) >> 2);
        rd_descs  <= rd_info.count;
        info_rd   <= info_rd + 4'd1;
      end else if (rd_final) begin
        rd_loaded <= 1'b0;
      end
    end

  // RETURN QUEUE
  logic [31:0] rq [QUEUE_DEPTH];
  logic        rq_pop;
  logic        rq_clk;

  clock_gate u_rq_gate (
    .clk         (clk),
    .enable      (rd_pipe2 || rq_pop),
    .test_enable (scan_en),
    .gated_clk   (rq_clk)
  );

  always_ff @(posedge rq_clk)
    for (int i = 0; i < QUEUE_DEPTH; i++)
      if (rq_pop) begin
        if (rd_pipe2 && (i == int'(rq_count) - 1))
          rq[i] <= sg_rd_data;
        else if (i < QUEUE_DEPTH - 1)
          rq[i] <= rq[i+1];
      end else if (rd_pipe2 && (i == int'(rq_count))) begin
        rq[i] <= sg_rd_data;
      end

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n)
      rq_count <= 3'd0;
    else
      rq_count <= rq_count + {2'd0, rd_pipe2} - {2'd0, rq_pop};

  // STREAM ASSEMBLY
  // The output side walks the same packets as the reads. The first word of
  // each 64-bit header word waits in upper_word for the second.
  packet_info_t out_info;
  logic         out_have;
  logic [9:0]   out_bytes_done;
  logic [5:0]   out_descs_done;
  logic         out_hdr_done;
  logic [9:0]   out_remaining;
  logic         upper_valid;
  logic [31:0]  upper_word;
  logic         in_hdr;
  logic         in_dsc;
  logic         hdr_push;
  logic         dsc_push;
  logic         upper_take;
  logic         hdr_word_last;
  logic         dsc_item_last;
  logic         packet_finish;
  logic         hdr_in_ready;
  logic         dsc_in_ready;
  logic [75:0]  hdr_item;
  logic [52:0]  dsc_item;
  logic [14:0]  dsc_cb;

  assign out_info      = info[info_out[2:0]];
  assign out_have      = info_out != info_commit;
  assign out_remaining = out_info.bytes - out_bytes_done;
  assign in_hdr        = out_have && !out_hdr_done;
  assign in_dsc        = out_have && out_hdr_done;
  assign hdr_word_last = out_remaining <= 10'd8;
  assign dsc_item_last = out_descs_done == (out_info.count - 6'd1);

  assign upper_take = in_hdr && !upper_valid && (out_remaining > 10'd4) && (rq_count != 3'd0);
  assign hdr_push   = in_hdr && (upper_valid || (out_remaining <= 10'd4)) && (rq_count != 3'd0) && hdr_in_ready;
  assign dsc_push   = in_dsc && (rq_count != 3'd0) && dsc_in_ready;
  assign rq_pop     = upper_take || hdr_push || dsc_push;

  assign packet_finish = (hdr_push && hdr_word_last && (out_info.count == 6'd0)) || (dsc_push && dsc_item_last);

  assign hdr_item = {upper_valid ? {upper_word, rq[0]} : {rq[0], 32'd0},
                     hdr_word_last ? out_remaining[3:0] : 4'd8,
                     hdr_word_last,
                     out_info.count,
                     out_info.eof && hdr_word_last};

  assign dsc_cb   = out_info.cb_first + {9'd0, rq[0][29:24]};
  assign dsc_item = {dsc_item_last, out_info.layer, dsc_cb, 5'd0, rq[0][23:12], 4'd0, rq[0][11:0],
                     out_info.eof && dsc_item_last};

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      info_out       <= 4'd0;
      out_bytes_done <= 10'd0;
      out_descs_done <= 6'd0;
      out_hdr_done   <= 1'b0;
      upper_valid    <= 1'b0;
    end else if (packet_finish) begin
      info_out       <= info_out + 4'd1;
      out_bytes_done <= 10'd0;
      out_descs_done <= 6'd0;
      out_hdr_done   <= 1'b0;
      upper_valid    <= 1'b0;
    end else begin
      if (upper_take)
        upper_valid <= 1'b1;
      if (hdr_push) begin
        upper_valid    <= 1'b0;
        out_bytes_done <= out_bytes_done + 10'd8;
        if (hdr_word_last)
          out_hdr_done <= 1'b1;
      end
      if (dsc_push)
        out_descs_done <= out_descs_done + 6'd1;
    end

  logic upper_clk;

  clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (upper_take),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge upper_clk)
    upper_word <= rq[0];

  // OUTPUT REGISTERS
  // Each stream has a pin register and a skid register, and the ready seen by
  // the assembly above is registered. The pin registers take turns: the
  // descriptors of a packet are offered only once its last header word has
  // been taken, and the next header only once the last descriptor has.
  logic        turn_dsc;
  logic        turn_dsc_next;
  logic        hdr_take;
  logic        dsc_take;
  logic        hdr_load;
  logic        dsc_load;
  logic        hdr_skid_valid;
  logic        dsc_skid_valid;
  logic [75:0] hdr_skid;
  logic [52:0] dsc_skid;
  logic        dsc_eof;
  logic        hdr_pin_clk;
  logic        dsc_pin_clk;
  logic        hdr_skid_clk;
  logic        dsc_skid_clk;

  assign hdr_take      = hdr_valid && hdr_ready;
  assign dsc_take      = dsc_valid && dsc_ready;
  assign turn_dsc_next = turn_dsc ? !(dsc_take && dsc_data[51]) : (hdr_take && hdr_last && (hdr_count != 6'd0));
  assign hdr_load      = !turn_dsc_next && (!hdr_valid || hdr_take);
  assign dsc_load      = turn_dsc_next && (!dsc_valid || dsc_take);
  assign hdr_in_ready  = !hdr_skid_valid;
  assign dsc_in_ready  = !dsc_skid_valid;

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      turn_dsc       <= 1'b0;
      hdr_valid      <= 1'b0;
      dsc_valid      <= 1'b0;
      hdr_skid_valid <= 1'b0;
      dsc_skid_valid <= 1'b0;
    end else begin
      turn_dsc <= turn_dsc_next;
      if (hdr_load)
        hdr_valid <= hdr_skid_valid || hdr_push;
      else if (hdr_take)
        hdr_valid <= 1'b0;
      if (dsc_load)
        dsc_valid <= dsc_skid_valid || dsc_push;
      else if (dsc_take)
        dsc_valid <= 1'b0;
      hdr_skid_valid <= hdr_push ? !(hdr_load && !hdr_skid_valid) : (hdr_skid_valid && !hdr_load);
      dsc_skid_valid <= dsc_push ? !(dsc_load && !dsc_skid_valid) : (dsc_skid_valid && !dsc_load);
    end

  clock_gate u_hdr_pin_gate (
    .clk         (clk),
    .enable      (hdr_load && (hdr_skid_valid || hdr_push)),
    .test_enable (scan_en),
    .gated_clk   (hdr_pin_clk)
  );

  clock_gate u_dsc_pin_gate (
    .clk         (clk),
    .enable      (dsc_load && (dsc_skid_valid || dsc_push)),
    .test_enable (scan_en),
    .gated_clk   (dsc_pin_clk)
  );

  clock_gate u_hdr_skid_gate (
    .clk         (clk),
    .enable      (hdr_push),
    .test_enable (scan_en),
    .gated_clk   (hdr_skid_clk)
  );

  clock_gate u_dsc_skid_gate (
    .clk         (clk),
    .enable      (dsc_push),
    .test_enable (scan_en),
    .gated_clk   (dsc_skid_clk)
  );

  // The sideband and the last and end-of-frame flags have a reset, so no
  // control pin is unknown before the first word. The data bits go without.
  logic [75:0] hdr_pin_next;
  logic [52:0] dsc_pin_next;
  logic        dsc_last;
  logic [50:0] dsc_fields;          // layer, code-block, offset, bytes

  assign hdr_pin_next = hdr_skid_valid ? hdr_skid : hdr_item;
  assign dsc_pin_next = dsc_skid_valid ? dsc_skid : dsc_item;

  always_ff @(posedge hdr_pin_clk)
    hdr_data <= hdr_pin_next[75:12];

  always_ff @(posedge hdr_pin_clk or negedge rst_n)
    if (!rst_n)
      {hdr_bytes, hdr_last, hdr_count, hdr_eof} <= 12'd0;
    else
      {hdr_bytes, hdr_last, hdr_count, hdr_eof} <= hdr_pin_next[11:0];

  always_ff @(posedge dsc_pin_clk)
    dsc_fields <= dsc_pin_next[51:1];

  always_ff @(posedge dsc_pin_clk or negedge rst_n)
    if (!rst_n)
      {dsc_last, dsc_eof} <= 2'b00;
    else
      {dsc_last, dsc_eof} <= {dsc_pin_next[52], dsc_pin_next[0]};

  assign dsc_data = {dsc_last, dsc_fields};

  always_ff @(posedge hdr_skid_clk)
    hdr_skid <= hdr_item;

  always_ff @(posedge dsc_skid_clk)
    dsc_skid <= dsc_item;

  // FRAME STATUS
  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      fq_pop        <= 1'b0;
      frames_packed <= 8'd0;
    end else begin
      fq_pop <= (hdr_take && hdr_eof && (hdr_count == 6'd0)) || (dsc_take && dsc_eof && dsc_data[51]);
      if (fq_pop)
        frames_packed <= frames_packed + 8'd1;
    end

  assign busy = word_valid || desc_valid || sg_wr_en || wr_last || out_have || rd_loaded || rd_pipe1 || rd_pipe2 ||
                (rq_count != 3'd0) || hdr_valid || dsc_valid || hdr_skid_valid || dsc_skid_valid || fq_pop ||
                (info_alloc != info_commit);

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

endmodule
