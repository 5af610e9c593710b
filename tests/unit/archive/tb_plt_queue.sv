`timescale 1ns / 1ps

module tb_plt_queue;

  localparam int QUEUE_DEPTH   = 12;
  localparam int PACKETS       = 1200;
  localparam int FRAME_PACKETS = 37;
  localparam int FILL_CYCLES   = 300;
  localparam int HOLD_PERIOD   = 200;
  localparam int HOLD_CYCLES   = 60;    // code_ready low at the start of each period

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6 clk = ~clk;

  // DUT SIGNALS
  logic        hdr_take = 1'b0;
  logic [3:0]  hdr_bytes = '0;
  logic        hdr_last = 1'b0;
  logic [5:0]  hdr_count = '0;
  logic        hdr_eof = 1'b0;
  logic        dsc_take = 1'b0;
  logic [15:0] dsc_bytes = '0;
  logic        dsc_last = 1'b0;
  logic [31:3] frame_base;
  logic        packet_granted = 1'b0;
  logic        queue_hold;
  logic        code_valid;
  logic        code_ready = 1'b0;
  logic [23:0] code_data;
  logic [1:0]  code_count;
  logic        code_last;

  plt_coder dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .hdr_take       (hdr_take),
    .hdr_bytes      (hdr_bytes),
    .hdr_last       (hdr_last),
    .hdr_count      (hdr_count),
    .hdr_eof        (hdr_eof),
    .dsc_take       (dsc_take),
    .dsc_bytes      (dsc_bytes),
    .dsc_last       (dsc_last),
    .plt_base       (29'h0400_0000),
    .frame_base     (frame_base),
    .packet_granted (packet_granted),
    .queue_hold     (queue_hold),
    .code_valid     (code_valid),
    .code_ready     (code_ready),
    .code_data      (code_data),
    .code_count     (code_count),
    .code_last      (code_last)
  );

  // PACKETS
  typedef struct {
    int header [$];            // bytes of each 64-bit header item
    int descs [$];             // body bytes of each descriptor
    bit frame_end;
  } packet_t;

  function automatic packet_t make_packet(input int number);
    packet_t p;
    int      items;
    items = $urandom_range(3, 1);
    for (int i = 0; i < items - 1; i++)
      p.header.push_back(8);
    p.header.push_back($urandom_range(8, 1));
    repeat ($urandom_range(8)) p.descs.push_back($urandom_range(4095));
    p.frame_end = (number % FRAME_PACKETS == FRAME_PACKETS - 1) || (number == PACKETS - 1);
    return p;
  endfunction

  function automatic int length_of(input packet_t p);
    int length;
    length = 0;
    foreach (p.header[i])
      length += p.header[i];
    foreach (p.descs[i])
      length += p.descs[i];
    return length;
  endfunction

  // Iplt: groups of 7 bits from the most significant one that is not zero, bit 7 set on
  // every byte but the last. The first byte goes out in code_data[23:16].
  function automatic logic [26:0] code_of(input int length, input bit frame_end);
    logic [7:0] bytes [$];
    logic [23:0] data;
    int          rest;
    rest = length;
    bytes.push_front({1'b0, 7'(rest)});
    rest = rest >> 7;
    while (rest != 0) begin
      bytes.push_front({1'b1, 7'(rest)});
      rest = rest >> 7;
    end
    data = '0;
    foreach (bytes[i])
      data[23 - 8 * i -: 8] = bytes[i];
    return {data, 2'(bytes.size()), frame_end};
  endfunction

  // CHECK STATE
  packet_t     to_send [$];        // granted, not yet through the pins
  logic [26:0] expected [$];       // codes in packet order
  int          errors;
  int          cycle;
  bit          filling;
  int          granted;
  int          taken;
  int          codes_out;
  int          hold_rises;
  int          hold_rises_wrapped;  // after the first QUEUE_DEPTH codes have left
  int          code_sizes [4];
  bit          hold_before;
  int          item;               // next item of to_send[0], header first

  // STIMULUS AND CHECKS
  // Inputs change on the falling edge. The checks first judge the state left by the last
  // rising edge, then choose the transfers of the next one.
  always @(negedge clk)
    if (rst_n) begin
      int pending;
      cycle++;

      pending = granted - taken - int'(code_valid);
      if (queue_hold !== (pending >= QUEUE_DEPTH)) begin
        if (errors < 20)
          $display("ERROR cycle %0d: queue_hold %b with %0d packets pending", cycle, queue_hold, pending);
        errors++;
      end
      if (queue_hold && !hold_before) begin
        hold_rises++;
        if (codes_out >= QUEUE_DEPTH)
          hold_rises_wrapped++;
      end
      hold_before = queue_hold;

      // Pins
      hdr_take = 1'b0;
      dsc_take = 1'b0;
      if (to_send.size() != 0 && (filling || $urandom_range(99) < 60)) begin
        packet_t p;
        int      header_items;
        p            = to_send[0];
        header_items = p.header.size();
        if (item < header_items) begin
          hdr_take  = 1'b1;
          hdr_bytes = 4'(p.header[item]);
          hdr_last  = (item == header_items - 1);
          hdr_count = 6'(p.descs.size());
          hdr_eof   = hdr_last && p.frame_end;
        end else begin
          dsc_take  = 1'b1;
          dsc_bytes = 16'(p.descs[item - header_items]);
          dsc_last  = (item == header_items + p.descs.size() - 1);
        end
        if (item == header_items + p.descs.size() - 1) begin
          void'(to_send.pop_front());
          item = 0;
        end else begin
          item++;
        end
      end

      // Intake
      packet_granted = 1'b0;
      if (!queue_hold && granted < PACKETS && (filling || $urandom_range(99) < 50)) begin
        packet_t p;
        p = make_packet(granted);
        to_send.push_back(p);
        expected.push_back(code_of(length_of(p), p.frame_end));
        packet_granted = 1'b1;
        granted++;
      end

      // Codes
      code_ready = !filling && (cycle % HOLD_PERIOD >= HOLD_CYCLES) && ($urandom_range(99) < 50);
      if (code_valid && code_ready) begin
        if (expected.size() == 0) begin
          $display("ERROR cycle %0d: code %06h with no packet left", cycle, code_data);
          errors++;
        end else begin
          logic [26:0] want;
          want = expected.pop_front();
          if ({code_data, code_count, code_last} !== want) begin
            $display("ERROR packet %0d: code %06h count %0d last %b, expected %06h count %0d last %b", codes_out,
                     code_data, code_count, code_last, want[26:3], want[2:1], want[0]);
            errors++;
          end
          code_sizes[want[2:1]]++;
        end
        taken++;
        codes_out++;
      end
    end

  // RUN
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    errors             = 0;
    cycle              = 0;
    filling            = 1'b1;
    granted            = 0;
    taken              = 0;
    codes_out          = 0;
    hold_rises         = 0;
    hold_rises_wrapped = 0;
    hold_before        = 1'b0;
    item               = 0;
    code_sizes         = '{0, 0, 0, 0};
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // FILL
    // code_ready stays low, so the queue fills behind one code in the output register.
    repeat (FILL_CYCLES) @(negedge clk);
    if (granted - int'(code_valid) != QUEUE_DEPTH || !queue_hold) begin
      $display("ERROR %0d packets pending with code_ready low (queue_hold %b), expected %0d and the hold",
               granted - int'(code_valid), queue_hold, QUEUE_DEPTH);
      errors++;
    end
    filling = 1'b0;

    fork
      wait (codes_out == PACKETS);
      begin
        repeat (200000) @(negedge clk);
        $display("ERROR time-out with %0d of %0d codes out", codes_out, PACKETS);
        errors++;
      end
    join_any
    disable fork;
    repeat (20) @(negedge clk);
    if (code_valid || expected.size() != 0 || to_send.size() != 0) begin
      $display("ERROR %0d codes and %0d packets left at the end", expected.size(), to_send.size());
      errors++;
    end
    if (hold_rises_wrapped < 10 || code_sizes[1] == 0 || code_sizes[2] == 0 || code_sizes[3] == 0) begin
      $display("ERROR coverage: %0d holds after the first %0d codes, codes of 1/2/3 bytes %0d/%0d/%0d",
               hold_rises_wrapped, QUEUE_DEPTH, code_sizes[1], code_sizes[2], code_sizes[3]);
      errors++;
    end
    $display("plt_queue: %0d codes checked, queue_hold rose %0d times (%0d after the first %0d codes), codes of 1/2/3 bytes %0d/%0d/%0d, %0d errors",
             codes_out, hold_rises, hold_rises_wrapped, QUEUE_DEPTH, code_sizes[1], code_sizes[2], code_sizes[3],
             errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
