// Header bit accumulator with 0xFF bit stuffing and packet flush, four bytes per cycle.
module bit_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // FIELDS FROM THE HEADER CODER
  input  logic        field_valid,
  input  logic [47:0] field_data,      // left-aligned, unused bits zero
  input  logic [5:0]  field_len,
  input  logic        field_end,
  input  logic [24:0] field_info,
  output logic        field_accept,

  // HEADER WORDS TO THE HEADER OUTPUT
  output logic        word_valid,
  output logic [31:0] word_data,       // first byte in bits 31:24
  output logic [2:0]  word_bytes,
  output logic        word_last,
  output logic [24:0] word_info,
  input  logic        word_grant
);

  // ACCUMULATOR
  // Bits of the current packet, oldest at bit 95. Bits beyond count are
  // always zero, so a flush reads its padding straight from acc.
  logic [95:0] acc;
  logic [6:0]  count;
  logic        prev_ff;          // last emitted byte was 0xFF
  logic        end_pending;      // the packet's last field is in acc
  logic [24:0] end_info;

  // STUFFING CHAIN
  // Byte k starts at 8k - d_k, where d_k counts the 7-bit bytes before it.
  // The all-ones test is made for every start in parallel and the chain only
  // selects, which keeps the loop to a few gate levels.
  logic [31:0] window;
  logic        all_ones [4][3];
  logic        seven    [5];     // byte k carries 7 bits (previous byte 0xFF)
  logic [1:0]  drop     [5];     // d_k
  logic [5:0]  start    [5];
  logic [7:0]  byte_out [4];
  logic        emit     [4];
  logic [2:0]  end_bytes;
  logic        end_done;

  assign window = acc[95:64];

  always_comb begin
    for (int k = 0; k < 4; k++)
      for (int d = 0; d < 3; d++)
        if (8 * k - d >= 0)
          all_ones[k][d] = &window[31 - (8 * k - d) -: 8];
        else
          all_ones[k][d] = 1'b0;

    seven[0] = prev_ff;
    drop[0]  = 2'd0;
    for (int k = 0; k < 4; k++) begin
      start[k]    = 6'(8 * k) - {4'd0, drop[k]};
      seven[k+1]  = !seven[k] && all_ones[k][drop[k]];
      drop[k+1]   = drop[k] + {1'b0, seven[k]};
      byte_out[k] = 8'd0;
      for (int d = 0; d < 3; d++)
        if ((drop[k] == 2'(d)) && (8 * k - d >= 0))
          byte_out[k] = seven[k] ? {1'b0, window[31 - (8 * k - d) -: 7]}
                                 : window[31 - (8 * k - d) -: 8];
    end
    start[4] = 6'd32 - {4'd0, drop[4]};

    // A flush emits the bytes that hold the remaining bits, then 0x00 after a final 0xFF.
    end_bytes = 3'd0;
    for (int k = 0; k < 4; k++) begin
      emit[k] = ({1'b0, start[k]} < count) || (({1'b0, start[k]} == count) && seven[k]);
      end_bytes = end_bytes + {2'd0, emit[k]};
    end
    end_done = !(({1'b0, start[4]} < count) || (({1'b0, start[4]} == count) && seven[4]));
  end

  // HANDSHAKES
  // A word drains only while more than 32 bits wait, so acc never runs empty
  // before the packet's end and its last word always holds a byte. The
  // header output counts a packet's staging words from its byte count.
  // A field joins acc while at most 48 bits wait. During a flush, a field of
  // the next packet is taken only when at most 22 bits remain, because three
  // bytes then always hold them and the fourth covers a closing 0x00, so the
  // flush is sure to finish in this cycle and the field lands at the top.
  logic out_free;
  logic drain;
  logic accept_normal;
  logic accept_flush;

  assign out_free      = !word_valid || word_grant;
  assign drain         = out_free && (end_pending || (count > 7'd32));
  assign accept_normal = field_valid && !end_pending && (count <= 7'd48);
  assign accept_flush  = field_valid && end_pending && (count <= 7'd22) && out_free;
  assign field_accept  = accept_normal || accept_flush;

  // ACCUMULATOR UPDATE
  logic [95:0] merged;
  logic [6:0]  merged_count;
  logic [95:0] acc_next;
  logic [6:0]  count_next;
  logic        unit_clk;
  logic        busy;

  assign merged       = accept_normal ? (acc | ({field_data, 48'd0} >> count[5:0])) : acc;
  assign merged_count = count + (accept_normal ? {1'b0, field_len} : 7'd0);

  always_comb begin
    if (end_pending && drain && end_done) begin
      acc_next   = accept_flush ? {field_data, 48'd0} : 96'd0;
      count_next = accept_flush ? {1'b0, field_len} : 7'd0;
    end else if (drain) begin
      acc_next   = merged << start[4];
      count_next = merged_count - {1'b0, start[4]};
    end else begin
      acc_next   = merged;
      count_next = merged_count;
    end
  end

  assign busy = field_valid || (count != 7'd0) || end_pending || word_valid;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      acc         <= 96'd0;
      count       <= 7'd0;
      prev_ff     <= 1'b0;
      end_pending <= 1'b0;
    end else begin
      acc   <= acc_next;
      count <= count_next;
      if (drain)
        prev_ff <= (end_pending && end_done) ? 1'b0 : seven[4];
      if (end_pending)
        end_pending <= !(drain && end_done) || (accept_flush && field_end);
      else
        end_pending <= accept_normal && field_end;
    end

  logic info_clk;

  clock_gate u_info_gate (
    .clk         (clk),
    .enable      (field_accept && field_end),
    .test_enable (scan_en),
    .gated_clk   (info_clk)
  );

  always_ff @(posedge info_clk)
    end_info <= field_info;

  // WORD REGISTER
  logic word_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (drain),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data  <= {byte_out[0], byte_out[1], byte_out[2], byte_out[3]};
    word_bytes <= (end_pending && end_done) ? end_bytes : 3'd4;
    word_last  <= end_pending && end_done;
    word_info  <= end_info;
  end

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n)
      word_valid <= 1'b0;
    else if (drain)
      word_valid <= 1'b1;
    else if (word_grant)
      word_valid <= 1'b0;

endmodule
