`timescale 1ns/1ps
module tb_header_output;

  localparam int INFO_DEPTH     = 8;     // packets between the intake and the assembly
  localparam int PACKETS        = 60;
  localparam int HOLD_CYCLES    = 300;
  localparam int SECOND_HOLD_AT = 30;    // packets taken at the pins before the second hold

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #6 clk = !clk;

  // DUT SIGNALS
  logic        word_valid;
  logic [31:0] word_data;
  logic [2:0]  word_bytes;
  logic        word_last;
  logic [24:0] word_info;
  logic        word_grant;
  logic        desc_valid;
  logic [29:0] desc_data;
  logic        desc_grant;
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
  logic        fq_pop;
  logic [7:0]  frames_packed;

  header_output u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .word_valid    (word_valid),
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

  sram_512x32 u_staging_ram (
    .clk (clk), .rst_n (rst_n), .test_enable (1'b0),
    .wr_en (sg_wr_en), .wr_addr (sg_wr_addr), .wr_data (sg_wr_data),
    .rd_en (sg_rd_en), .rd_addr (sg_rd_addr), .rd_data (sg_rd_data)
  );

  // PACKETS
  // The first packets of the hold have 24 header bytes and no descriptor, so the first
  // one cannot leave the assembly while the pins are held and none of the packet queue
  // is freed.
  typedef struct {
    int          bytes;
    int          count;
    int          layer;
    int          cb_first;
    bit          eof;
    logic [31:0] words [$];
    logic [29:0] descs [$];
  } packet_t;

  packet_t packets [PACKETS];

  function automatic packet_t make_packet(input int number);
    packet_t p;
    int      word_count;
    p.bytes    = (number <= INFO_DEPTH) ? 24 : $urandom_range(40, 1);
    p.count    = (number <= INFO_DEPTH) ? 0 : $urandom_range(3);
    p.layer    = number % 8;
    p.cb_first = 100 * number;
    p.eof      = (number == PACKETS / 2 - 1) || (number == PACKETS - 1);
    word_count = (p.bytes + 3) / 4;
    for (int w = 0; w < word_count; w++)
      p.words.push_back({8'(number), 8'(w), 16'($urandom)});
    for (int d = 0; d < p.count; d++)
      p.descs.push_back({6'(d), 12'($urandom), 12'($urandom)});
    return p;
  endfunction

  // CHECK STATE
  int errors;
  int cycle;
  bit pins_held;
  int packets_granted;       // last header words taken
  int packets_out;           // last header item or last descriptor taken at the pins
  int held_waits;            // cycles in which a last word waited during the first hold
  int peak_after_wrap;

  // SOURCES
  // Inputs change on the falling edge and the grants are sampled just after, once
  // they have settled for the coming rising edge.
  int word_packet;
  int word_index;
  int desc_packet;
  int desc_index;
  bit word_taken;
  bit desc_taken;

  always @(negedge clk) begin
    if (word_taken) begin
      if (word_index == packets[word_packet].words.size() - 1) begin
        word_packet++;
        word_index = 0;
        packets_granted++;
      end else begin
        word_index++;
      end
    end
    if (desc_taken) begin
      if (desc_index == packets[desc_packet].count - 1) begin
        desc_packet++;
        desc_index = 0;
      end else begin
        desc_index++;
      end
    end
    while (desc_packet < PACKETS && packets[desc_packet].count == 0)
      desc_packet++;

    word_valid = rst_n && (word_packet < PACKETS) && (pins_held || $urandom_range(99) < 80);
    if (word_packet < PACKETS) begin
      packet_t p;
      p          = packets[word_packet];
      word_data  = p.words[word_index];
      word_last  = (word_index == p.words.size() - 1);
      word_bytes = word_last ? 3'(p.bytes - 4 * word_index) : 3'd4;
      word_info  = {6'(p.count), 3'(p.layer), 15'(p.cb_first), p.eof};
    end
    desc_valid = rst_n && (desc_packet < PACKETS) && ($urandom_range(99) < 60);
    if (desc_packet < PACKETS)
      desc_data = packets[desc_packet].descs[desc_index];

    #1;
    word_taken = word_valid && word_grant;
    desc_taken = desc_valid && desc_grant;
    if (pins_held && (packets_out == 0) && word_valid && word_last && !word_grant)
      held_waits++;
  end

  // STREAM CHECKS
  int hdr_packet;
  int hdr_item;
  int dsc_packet;
  int dsc_item;

  function automatic logic [75:0] expected_header(input int number, input int item);
    packet_t     p;
    int          remaining;
    logic [31:0] second;
    p         = packets[number];
    remaining = p.bytes - 8 * item;
    second    = (remaining > 4) ? p.words[2 * item + 1] : 32'd0;
    return {p.words[2 * item], second, (remaining <= 8) ? 4'(remaining) : 4'd8, remaining <= 8, 6'(p.count),
            p.eof && (remaining <= 8)};
  endfunction

  function automatic logic [51:0] expected_descriptor(input int number, input int item);
    packet_t     p;
    logic [29:0] desc;
    p    = packets[number];
    desc = p.descs[item];
    return {item == p.count - 1, 3'(p.layer), 15'(p.cb_first) + {9'd0, desc[29:24]}, 5'd0, desc[23:12], 4'd0,
            desc[11:0]};
  endfunction

  always @(negedge clk) begin
    cycle++;
    hdr_ready = !pins_held && ($urandom_range(99) < 70);
    dsc_ready = !pins_held && ($urandom_range(99) < 70);
    if (rst_n) begin
      if (hdr_valid && hdr_ready) begin
        logic [75:0] expected;
        expected = (hdr_packet < PACKETS) ? expected_header(hdr_packet, hdr_item) : 'x;
        if ({hdr_data, hdr_bytes, hdr_last, hdr_count, hdr_eof} !== expected) begin
          $display("ERROR packet %0d header item %0d: got %019h expected %019h", hdr_packet, hdr_item,
                   {hdr_data, hdr_bytes, hdr_last, hdr_count, hdr_eof}, expected);
          errors++;
        end
        if (hdr_last) begin
          hdr_item = 0;
          if (hdr_count == 6'd0) begin
            hdr_packet++;
            packets_out++;
          end
        end else begin
          hdr_item++;
        end
      end
      if (dsc_valid && dsc_ready) begin
        logic [51:0] expected;
        expected = (hdr_packet < PACKETS && dsc_item < packets[hdr_packet].count) ?
                   expected_descriptor(hdr_packet, dsc_item) : 'x;
        if (dsc_data !== expected) begin
          $display("ERROR packet %0d descriptor %0d: got %013h expected %013h", hdr_packet, dsc_item, dsc_data,
                   expected);
          errors++;
        end
        if (dsc_data[51]) begin
          dsc_item = 0;
          hdr_packet++;
          packets_out++;
        end else begin
          dsc_item++;
        end
      end
      // A packet leaves the queue when its last item enters the output registers, which
      // hold at most two packets.
      if (packets_granted - packets_out > INFO_DEPTH + 2) begin
        $display("ERROR %0d packets granted and not out at the pins", packets_granted - packets_out);
        errors++;
      end
      if (packets_granted > 2 * INFO_DEPTH && packets_granted - packets_out > peak_after_wrap)
        peak_after_wrap = packets_granted - packets_out;
    end
  end

  // RUN
  initial begin
    errors          = 0;
    cycle           = 0;
    pins_held       = 1'b1;
    packets_granted = 0;
    packets_out     = 0;
    held_waits      = 0;
    peak_after_wrap = 0;
    word_packet     = 0;
    word_index      = 0;
    desc_packet     = 0;
    desc_index      = 0;
    word_taken      = 1'b0;
    desc_taken      = 1'b0;
    hdr_packet      = 0;
    hdr_item        = 0;
    dsc_item        = 0;
    word_valid      = 1'b0;
    desc_valid      = 1'b0;
    for (int n = 0; n < PACKETS; n++)
      packets[n] = make_packet(n);
    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    // FIRST HOLD
    repeat (HOLD_CYCLES) @(negedge clk);
    if (packets_granted != INFO_DEPTH || held_waits == 0) begin
      $display("ERROR %0d packets granted with the pins held, expected %0d and the next one waiting (%0d cycles waited)",
               packets_granted, INFO_DEPTH, held_waits);
      errors++;
    end
    pins_held = 1'b0;

    // SECOND HOLD
    // After the pointers have wrapped, so the queue fills from another entry.
    wait (packets_out >= SECOND_HOLD_AT);
    @(negedge clk);
    pins_held = 1'b1;
    repeat (HOLD_CYCLES) @(negedge clk);
    pins_held = 1'b0;

    fork
      wait (packets_out == PACKETS);
      begin
        repeat (20000) @(negedge clk);
        $display("ERROR time-out with %0d of %0d packets out", packets_out, PACKETS);
        errors++;
      end
    join_any
    disable fork;
    repeat (10) @(negedge clk);
    if (frames_packed != 8'd2) begin
      $display("ERROR frames_packed %0d, expected 2", frames_packed);
      errors++;
    end
    if (peak_after_wrap < INFO_DEPTH) begin
      $display("ERROR at most %0d packets in flight after the pointers wrapped, expected %0d", peak_after_wrap,
               INFO_DEPTH);
      errors++;
    end
    if (errors == 0)
      $display("PASS header_output: %0d packets in order, %0d granted with the pins held and the next waiting %0d cycles, up to %0d in flight after the pointers wrapped",
               PACKETS, INFO_DEPTH, held_waits, peak_after_wrap);
    else
      $display("FAIL header_output: %0d errors", errors);
    $finish;
  end

endmodule
