`timescale 1ns/1ps
// Bit packer against a bit-serial stuffing reference, with mostly-one fields and random stalls.
module tb_bit_packer;

  localparam int PACKETS = 3000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #6 clk = !clk;

  logic        field_valid;
  logic [47:0] field_data;
  logic [5:0]  field_len;
  logic        field_end;
  logic [24:0] field_info;
  logic        field_accept;
  logic        word_valid;
  logic [31:0] word_data;
  logic [2:0]  word_bytes;
  logic        word_last;
  logic [24:0] word_info;
  logic        word_grant;

  bit_packer u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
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

  // REFERENCE
  // Bytes as OpenJPEG's bio writes them: a byte after 0xFF holds seven bits
  // below a stuffed zero, the last byte is padded with zeros, and 0x00
  // follows a final 0xFF.
  typedef byte unsigned byte_q_t [$];

  function automatic byte_q_t stuff(input bit bits [$]);
    byte_q_t out;
    int room;
    byte unsigned current;
    room = 8;
    current = 8'h00;
    foreach (bits[i]) begin
      if (room == 0) begin
        out.push_back(current);
        room = (current == 8'hFF) ? 7 : 8;
        current = 8'h00;
      end
      room--;
      current = current | (8'(bits[i]) << room);
    end
    out.push_back(current);
    if (current == 8'hFF)
      out.push_back(8'h00);
    return out;
  endfunction

  bit            packet_bits [$];
  byte_q_t       expected [$];
  logic [24:0]   expected_info [$];
  byte unsigned  got [$];
  int            packets_sent;
  int            packets_checked;
  int            errors;
  int            ones_percent;
  int            seed;
  int            ff_bytes;
  int            stuffed_zero_ends;
  int            empty_word_ends;
  bit            field_taken;

  // FIELDS
  always @(negedge clk) begin
    if (!rst_n || packets_sent >= PACKETS) begin
      field_valid = 1'b0;
    end else if (!field_valid || field_taken) begin
      field_valid = ($urandom_range(99) < 80);
      field_len   = ($urandom_range(9) == 0) ? 6'd48 : 6'($urandom_range(48));
      if (packet_bits.size() < 32 && $urandom_range(99) < 10)
        field_len = 6'(32 - packet_bits.size());
      // every packet opens with a 1, as the header coder's first bit
      if (packet_bits.size() == 0 && field_len == 6'd0)
        field_len = 6'd1;
      for (int i = 0; i < 48; i++)
        field_data[47 - i] = (i < int'(field_len)) && ($urandom_range(99) < ones_percent);
      if (packet_bits.size() == 0)
        field_data[47] = 1'b1;
      field_end  = ($urandom_range(99) < 12);
      // a packet whose bits fill whole words, closed by an empty field
      if (packet_bits.size() != 0 && packet_bits.size() % 32 == 0 && $urandom_range(99) < 30) begin
        field_len  = 6'd0;
        field_data = 48'd0;
        field_end  = 1'b1;
      end
      field_info = 25'($urandom);
    end
    word_grant = ($urandom_range(99) < 75);
    #1;
    field_taken = field_valid && field_accept;
    if (field_taken) begin
      for (int i = 0; i < int'(field_len); i++)
        packet_bits.push_back(field_data[47 - i]);
      if (field_end) begin
        if (field_len == 6'd0 && packet_bits.size() % 32 == 0)
          empty_word_ends++;
        expected.push_back(stuff(packet_bits));
        expected_info.push_back(field_info);
        packet_bits.delete();
        packets_sent++;
      end
    end
    if (word_valid && word_grant) begin
      if (word_bytes == 3'd0 || word_bytes > 3'd4 || (!word_last && word_bytes != 3'd4)) begin
        $display("ERROR word with %0d bytes, last %b", word_bytes, word_last);
        errors++;
      end
      for (int k = 0; k < 4; k++)
        if (k < int'(word_bytes))
          got.push_back(word_data[31 - 8 * k -: 8]);
        else if (word_data[31 - 8 * k -: 8] != 8'h00) begin
          $display("ERROR unused byte %0d of the last word is %02h", k, word_data[31 - 8 * k -: 8]);
          errors++;
        end
      if (word_last) begin
        if (expected.size() == 0) begin
          $display("ERROR packet end without an expected packet");
          errors++;
        end else begin
          byte_q_t want;
          want = expected.pop_front();
          if (got != want) begin
            $display("ERROR packet %0d: %0d bytes, expected %0d", packets_checked, got.size(), want.size());
            for (int i = 0; i < want.size() || i < got.size(); i++)
              $display("  %0d: got %02h expected %02h", i, i < got.size() ? got[i] : 8'h00, i < want.size() ? want[i] : 8'h00);
            errors++;
          end
          if (word_info != expected_info.pop_front()) begin
            $display("ERROR packet %0d: information not carried to the last word", packets_checked);
            errors++;
          end
          foreach (want[i])
            if (want[i] == 8'hFF)
              ff_bytes++;
          if (want.size() > 1 && want[want.size() - 1] == 8'h00 && want[want.size() - 2] == 8'hFF)
            stuffed_zero_ends++;
        end
        got.delete();
        packets_checked++;
      end
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("ones=%d", ones_percent))
      ones_percent = 90;
    errors            = 0;
    packets_sent      = 0;
    packets_checked   = 0;
    ff_bytes          = 0;
    stuffed_zero_ends = 0;
    empty_word_ends   = 0;
    field_valid       = 1'b0;
    field_taken       = 1'b0;
    word_grant        = 1'b0;
    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    fork
      wait (packets_checked == PACKETS);
      begin
        repeat (200000) @(posedge clk);
        $display("ERROR time-out after %0d packets", packets_checked);
        errors++;
      end
    join_any
    if (stuffed_zero_ends == 0) begin
      $display("ERROR no packet ended on 0xFF 0x00");
      errors++;
    end
    if (empty_word_ends == 0) begin
      $display("ERROR no packet closed by an empty field after whole words");
      errors++;
    end
    if (errors == 0)
      $display("PASS bit_packer seed %0d, %0d%% ones: %0d packets, %0d 0xFF bytes, %0d closing 0x00 after 0xFF, %0d empty closing fields after whole words",
               seed, ones_percent, packets_checked, ff_bytes, stuffed_zero_ends, empty_word_ends);
    else
      $display("FAIL bit_packer seed %0d: %0d errors", seed, errors);
    $finish;
  end

endmodule
