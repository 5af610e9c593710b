`timescale 1ns / 1ps

module ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        release_next,          // ring_rst_n rises just after this edge
  input  logic        checking,
  input  int          gap_percent,           // idle cycles between words
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data,
  output int          failures,
  output logic        idle
);

  localparam logic [5:0] NODE = 6'h11;
  localparam int LATENCY_LIMIT = 4;            // ring_clk cycles from drive to return
  localparam realtime DRIVE_SKEW = 1.0;

  // WORDS WAITING TO BE SENT
  logic [15:0] send_word [$];
  logic [15:0] send_expect [$];
  logic [15:0] send_mask [$];
  int          send_pair [$];
  bit          send_is_data [$];
  bit          send_optional [$];

  // WORDS SENT AND NOT YET BACK
  logic [15:0] flight_expect [$];
  logic [15:0] flight_mask [$];
  int          flight_pair [$];
  bit          flight_is_data [$];
  bit          flight_optional [$];
  longint      flight_cycle [$];

  // PAIR RESULTS
  logic [15:0] reply_data [int];
  bit          reply_done [int];
  bit          reply_lost [int];

  longint      drive_cycle [int];             // data word of each pair, when it went out
  int          next_pair = 0;
  longint      cycle = 0;
  int          failure_count = 0;
  int          latency_low = 1000;
  int          latency_high = 0;

  logic        valid_next = 1'b0;
  logic [15:0] data_next = '0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  assign failures = failure_count;
  assign idle = send_word.size() == 0 && flight_expect.size() == 0;

  function automatic void fail(input string text);
    failure_count++;
    $display("BENCH FAIL ring_master ring cycle %0d: %s", cycle, text);
  endfunction

  function automatic void finish_pair(input int pair, input bit lost);
    reply_done[pair] = 1'b1;
    reply_lost[pair] = lost;
  endfunction

  // QUEUE ONE PAIR
  // Returned pair: the response bit is set when the command addresses this
  // node, and a read's data word is checked only under data_mask.
  function automatic int queue_pair(input logic [15:0] command, input logic [15:0] data,
                                    input logic [15:0] read_expect, input logic [15:0] read_mask,
                                    input bit optional);
    int pair = next_pair++;
    bit ours = command[13:8] == NODE && !command[14];
    send_word.push_back(command);
    send_expect.push_back(ours ? (command | 16'h4000) : command);
    send_mask.push_back(16'hFFFF);
    send_pair.push_back(pair);
    send_is_data.push_back(1'b0);
    send_optional.push_back(optional);
    send_word.push_back(data);
    send_expect.push_back(ours && command[15] ? read_expect : data);
    send_mask.push_back(ours && command[15] ? read_mask : 16'hFFFF);
    send_pair.push_back(pair);
    send_is_data.push_back(1'b1);
    send_optional.push_back(optional);
    reply_done[pair] = 1'b0;
    reply_lost[pair] = 1'b0;
    return pair;
  endfunction

  task automatic wait_pair(input int pair, output logic [15:0] data, output bit lost);
    while (!reply_done[pair]) @(posedge ring_clk);
    data = reply_data.exists(pair) ? reply_data[pair] : 16'h0;
    lost = reply_lost[pair];
    reply_done.delete(pair);
    reply_lost.delete(pair);
    reply_data.delete(pair);
    drive_cycle.delete(pair);
  endtask

  task automatic write(input logic [7:0] address, input logic [15:0] value, output bit lost);
    logic [15:0] data;
    int pair = queue_pair({2'b00, NODE, address}, value, 16'h0, 16'h0, 1'b0);
    wait_pair(pair, data, lost);
  endtask

  task automatic read(input logic [7:0] address, input logic [15:0] expected, input logic [15:0] mask,
                      output logic [15:0] value, output bit lost);
    int pair = queue_pair({2'b10, NODE, address}, 16'($urandom), expected, mask, 1'b0);
    wait_pair(pair, value, lost);
  endtask

  // A pair for another node must come back unchanged.
  task automatic pass_through(input logic [5:0] node, output bit lost);
    logic [15:0] data;
    int pair = queue_pair({1'b1, 1'b0, node, 8'($urandom)}, 16'($urandom), 16'h0, 16'h0, 1'b0);
    wait_pair(pair, data, lost);
  endtask

  // RETURN SIDE
  function automatic void receive(input logic [15:0] word);
    int latency;
    if (flight_expect.size() == 0) begin
      fail($sformatf("word 0x%04h on ring_out that was never sent", word));
      return;
    end
    latency = int'(cycle - flight_cycle[0]);
    if (latency < latency_low) latency_low = latency;
    if (latency > latency_high) latency_high = latency;
    if ((word & flight_mask[0]) != (flight_expect[0] & flight_mask[0]))
      fail($sformatf("pair %0d %s word: expected 0x%04h (mask 0x%04h), got 0x%04h", flight_pair[0],
                     flight_is_data[0] ? "data" : "command", flight_expect[0], flight_mask[0], word));
    if (flight_is_data[0]) begin
      reply_data[flight_pair[0]] = word;
      finish_pair(flight_pair[0], 1'b0);
    end else if (flight_optional[0] && flight_expect.size() > 1) begin
      flight_optional[1] = 1'b0;                // half a pair back is a fault
    end
    void'(flight_expect.pop_front());
    void'(flight_mask.pop_front());
    void'(flight_pair.pop_front());
    void'(flight_is_data.pop_front());
    void'(flight_optional.pop_front());
    void'(flight_cycle.pop_front());
  endfunction

  function automatic void expire();
    while (flight_expect.size() > 0 && cycle - flight_cycle[0] > LATENCY_LIMIT) begin
      if (!flight_optional[0])
        fail($sformatf("pair %0d %s word 0x%04h did not come back within %0d ring_clk cycles", flight_pair[0],
                       flight_is_data[0] ? "data" : "command", flight_expect[0], LATENCY_LIMIT));
      if (flight_is_data[0] || flight_optional[0]) finish_pair(flight_pair[0], 1'b1);
      void'(flight_expect.pop_front());
      void'(flight_mask.pop_front());
      void'(flight_pair.pop_front());
      void'(flight_is_data.pop_front());
      void'(flight_optional.pop_front());
      void'(flight_cycle.pop_front());
    end
  endfunction

  // Words in flight are lost in a ring reset, and so is the rest of a pair
  // whose command word already went out.
  function automatic void flush();
    while (flight_expect.size() > 0) begin
      finish_pair(flight_pair[0], 1'b1);
      void'(flight_expect.pop_front());
      void'(flight_mask.pop_front());
      void'(flight_pair.pop_front());
      void'(flight_is_data.pop_front());
      void'(flight_optional.pop_front());
      void'(flight_cycle.pop_front());
    end
    while (send_word.size() > 0 && send_is_data[0]) begin
      finish_pair(send_pair[0], 1'b1);
      void'(send_word.pop_front());
      void'(send_expect.pop_front());
      void'(send_mask.pop_front());
      void'(send_pair.pop_front());
      void'(send_is_data.pop_front());
      void'(send_optional.pop_front());
    end
  endfunction

  always @(posedge ring_clk) begin
    cycle++;
    if (!ring_rst_n) begin
      if (checking && ring_out_valid) fail("ring_out_valid is high during ring_rst_n");
      flush();
    end else if (ring_out_valid && checking) begin
      receive(ring_out_data);
    end
    expire();

    valid_next = 1'b0;
    data_next = 16'($urandom);
    // The pair offered right after ring_rst_n goes out back to back, so the
    // node's reset release drops it whole or takes it whole.
    if ((ring_rst_n || release_next) && send_word.size() > 0
        && (send_optional[0] || gap_percent == 0 || int'($urandom % 100) >= gap_percent)) begin
      valid_next = 1'b1;
      data_next = send_word[0];
      flight_expect.push_back(send_expect[0]);
      flight_mask.push_back(send_mask[0]);
      flight_pair.push_back(send_pair[0]);
      flight_is_data.push_back(send_is_data[0]);
      flight_optional.push_back(send_optional[0]);
      flight_cycle.push_back(cycle);
      if (send_is_data[0]) drive_cycle[send_pair[0]] = cycle;
      void'(send_word.pop_front());
      void'(send_expect.pop_front());
      void'(send_mask.pop_front());
      void'(send_pair.pop_front());
      void'(send_is_data.pop_front());
      void'(send_optional.pop_front());
    end
  end

  always begin
    @(posedge ring_clk);
    #(DRIVE_SKEW);
    ring_in_valid = valid_next;
    ring_in_data = data_next;
  end

endmodule
