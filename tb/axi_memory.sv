`timescale 1ns / 1ps

module axi_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        checking,              // judge the master only after the first reset
  input  int          ready_percent,         // AW, W and AR acceptance per cycle
  input  int          read_latency_min,      // R latency, min to max cycles
  input  int          read_latency_max,
  input  int          write_latency_min,     // B latency, min to max cycles
  input  int          write_latency_max,
  input  int          write_backlog,         // bursts kept waiting for their response, 0 for none
  input  logic        w_hold,                // axi_wready held low
  input  logic        aw_hold,               // axi_awready held low
  input  logic [31:0] error_address [64],
  input  logic [1:0]  error_kind [64],       // 1 read error, 2 write error, 0 none

  input  logic [3:0]  axi_awid,
  input  logic [31:0] axi_awaddr,
  input  logic [7:0]  axi_awlen,
  input  logic [2:0]  axi_awsize,
  input  logic [1:0]  axi_awburst,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [63:0] axi_wdata,
  input  logic [7:0]  axi_wstrb,
  input  logic        axi_wlast,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [3:0]  axi_bid,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [3:0]  axi_arid,
  input  logic [31:0] axi_araddr,
  input  logic [7:0]  axi_arlen,
  input  logic [2:0]  axi_arsize,
  input  logic [1:0]  axi_arburst,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [3:0]  axi_rid,
  output logic [63:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rlast,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  output int          failures,
  output logic        idle
);

  localparam int ERROR_SLOTS = 64;
  localparam int W_BUFFER = 64;                // beats taken ahead of their address
  localparam realtime DRIVE_SKEW = 1.0;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // STORAGE
  logic [63:0] words [logic [28:0]];

  // BURST QUEUES
  logic [31:0] aw_addr [$];
  logic [7:0]  aw_len [$];
  logic [2:0]  aw_size [$];
  logic [3:0]  aw_id [$];
  logic [1:0]  aw_resp [$];
  int          aw_beat = 0;                    // beats of the head burst already written

  logic [63:0] w_data [$];
  logic [7:0]  w_strb [$];
  logic        w_last [$];

  logic [3:0]  b_id [$];
  logic [1:0]  b_resp [$];
  longint      b_due [$];

  logic [31:0] pending_start [$];              // writes accepted and not yet answered
  logic [31:0] pending_end [$];

  logic [31:0] ar_addr [$];
  logic [7:0]  ar_len [$];
  logic [2:0]  ar_size [$];
  logic [3:0]  ar_id [$];
  int          ar_error_beat [$];              // -1 for none
  longint      ar_due [$];
  int          r_beat = 0;
  int          r_pause = 0;

  localparam int BACKLOG_DRAIN = 1000;        // cycles without a write address before a backlog drains

  longint      cycle = 0;
  longint      last_write_address = 0;
  int          failure_count = 0;

  // NEXT OUTPUT VALUES
  logic        awready_next = 1'b0;
  logic        wready_next = 1'b0;
  logic        arready_next = 1'b0;
  logic        bvalid_next = 1'b0;
  logic [3:0]  bid_next = '0;
  logic [1:0]  bresp_next = '0;
  logic        rvalid_next = 1'b0;
  logic [3:0]  rid_next = '0;
  logic [63:0] rdata_next = '0;
  logic [1:0]  rresp_next = '0;
  logic        rlast_next = 1'b0;

  initial begin
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_arready = 1'b0;
    axi_bvalid = 1'b0;
    axi_bid = '0;
    axi_bresp = '0;
    axi_rvalid = 1'b0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
  end

  assign failures = failure_count;
  assign idle = aw_addr.size() == 0 && w_data.size() == 0 && b_id.size() == 0 && ar_addr.size() == 0;

  function automatic void fail(input string text);
    failure_count++;
    $display("BENCH FAIL axi_memory cycle %0d: %s", cycle, text);
  endfunction

  function automatic bit chance(input int percent);
    return percent >= 100 || int'($urandom % 100) < percent;
  endfunction

  function automatic int latency(input int low, input int high);
    return high > low ? low + int'($urandom % (high - low + 1)) : low;
  endfunction

  function automatic bit crosses_4k(input logic [31:0] addr, input logic [7:0] len, input logic [2:0] size);
    longint last_byte = longint'(addr) + (longint'(len) + 1) * (longint'(1) << size) - 1;
    return (last_byte >> 12) != (longint'(addr) >> 12);
  endfunction

  function automatic void clear();
    aw_addr.delete();
    aw_len.delete();
    aw_size.delete();
    aw_id.delete();
    aw_resp.delete();
    aw_beat = 0;
    w_data.delete();
    w_strb.delete();
    w_last.delete();
    b_id.delete();
    b_resp.delete();
    b_due.delete();
    pending_start.delete();
    pending_end.delete();
    ar_addr.delete();
    ar_len.delete();
    ar_size.delete();
    ar_id.delete();
    ar_error_beat.delete();
    ar_due.delete();
    r_beat = 0;
    r_pause = 0;
  endfunction

  // WRITE ADDRESS
  function automatic void take_write_address();
    logic [1:0] resp = OKAY;
    longint bytes = (longint'(axi_awlen) + 1) << axi_awsize;
    if (crosses_4k(axi_awaddr, axi_awlen, axi_awsize))
      fail($sformatf("write burst at 0x%08h, awlen %0d, awsize %0d crosses a 4 KB boundary", axi_awaddr, axi_awlen, axi_awsize));
    for (int e = 0; e < ERROR_SLOTS; e++)
      if (error_kind[e] == 2'd2 && error_address[e] == axi_awaddr) resp = SLVERR;
    aw_addr.push_back(axi_awaddr);
    aw_len.push_back(axi_awlen);
    aw_size.push_back(axi_awsize);
    aw_id.push_back(axi_awid);
    aw_resp.push_back(resp);
    last_write_address = cycle;
    pending_start.push_back(axi_awaddr);
    pending_end.push_back(axi_awaddr + 32'(bytes));
  endfunction

  // WRITE DATA AGAINST ITS ADDRESS
  function automatic void write_beats();
    while (aw_addr.size() > 0 && w_data.size() > 0) begin
      logic [31:0] addr = aw_addr[0] + 32'(aw_beat << aw_size[0]);
      logic [63:0] word = words.exists(addr[31:3]) ? words[addr[31:3]] : 64'h0;
      bit final_beat = aw_beat == int'(aw_len[0]);
      for (int b = 0; b < 8; b++)
        if (w_strb[0][b]) word[8*b +: 8] = w_data[0][8*b +: 8];
      words[addr[31:3]] = word;
      if (w_last[0] != final_beat)
        fail($sformatf("WLAST is %0d on beat %0d of the write burst at 0x%08h with awlen %0d", w_last[0], aw_beat, aw_addr[0], aw_len[0]));
      void'(w_data.pop_front());
      void'(w_strb.pop_front());
      void'(w_last.pop_front());
      aw_beat++;
      if (final_beat) begin
        b_id.push_back(aw_id[0]);
        b_resp.push_back(aw_resp[0]);
        b_due.push_back(cycle + longint'(latency(write_latency_min, write_latency_max)));
        void'(aw_addr.pop_front());
        void'(aw_len.pop_front());
        void'(aw_size.pop_front());
        void'(aw_id.pop_front());
        void'(aw_resp.pop_front());
        aw_beat = 0;
      end
    end
  endfunction

  // READ ADDRESS
  function automatic void take_read_address();
    int error_beat = -1;
    int beats = int'(axi_arlen) + 1;
    longint bytes = longint'(beats) << axi_arsize;
    if (crosses_4k(axi_araddr, axi_arlen, axi_arsize))
      fail($sformatf("read burst at 0x%08h, arlen %0d, arsize %0d crosses a 4 KB boundary", axi_araddr, axi_arlen, axi_arsize));
    for (int p = 0; p < pending_start.size(); p++)
      if (longint'(axi_araddr) < longint'(pending_end[p]) && longint'(axi_araddr) + bytes > longint'(pending_start[p]))
        fail($sformatf("read at 0x%08h of a slot whose write at 0x%08h has no response yet", axi_araddr, pending_start[p]));
    for (int k = 0; k < beats; k++) begin
      logic [31:0] addr = axi_araddr + 32'(k << axi_arsize);
      if (!words.exists(addr[31:3])) begin
        fail($sformatf("read at 0x%08h of memory that was never written", addr));
        break;
      end
    end
    for (int e = 0; e < ERROR_SLOTS; e++)
      if (error_kind[e] == 2'd1 && error_address[e] == axi_araddr)
        error_beat = int'((axi_araddr >> 3) / 32'(beats)) % beats;
    ar_addr.push_back(axi_araddr);
    ar_len.push_back(axi_arlen);
    ar_size.push_back(axi_arsize);
    ar_id.push_back(axi_arid);
    ar_error_beat.push_back(error_beat);
    ar_due.push_back(cycle + longint'(latency(read_latency_min, read_latency_max)));
  endfunction

  // READ DATA FOR THE HEAD BURST
  function automatic void offer_read_beat();
    logic [31:0] addr = ar_addr[0] + 32'(r_beat << ar_size[0]);
    rvalid_next = 1'b1;
    rid_next = ar_id[0];
    rdata_next = words.exists(addr[31:3]) ? words[addr[31:3]] : 64'h0;
    rresp_next = r_beat == ar_error_beat[0] ? SLVERR : OKAY;
    rlast_next = r_beat == int'(ar_len[0]);
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      clear();
      awready_next = 1'b0;
      wready_next = 1'b0;
      arready_next = 1'b0;
      bvalid_next = 1'b0;
      rvalid_next = 1'b0;
    end else begin
      if (axi_awvalid && axi_awready && checking) take_write_address();
      if (axi_wvalid && axi_wready && checking) begin
        w_data.push_back(axi_wdata);
        w_strb.push_back(axi_wstrb);
        w_last.push_back(axi_wlast);
      end
      write_beats();
      if (axi_arvalid && axi_arready && checking) take_read_address();

      // write response, in order
      if (axi_bvalid && axi_bready) begin
        void'(b_id.pop_front());
        void'(b_resp.pop_front());
        void'(b_due.pop_front());
        void'(pending_start.pop_front());
        void'(pending_end.pop_front());
        bvalid_next = 1'b0;
      end
      // A backlog keeps that many bursts unanswered while writes keep
      // coming, and drains once they stop.
      if (!bvalid_next && b_id.size() > 0 && b_due[0] <= cycle
          && (write_backlog == 0 || pending_start.size() > write_backlog || cycle - last_write_address >= BACKLOG_DRAIN)) begin
        bvalid_next = 1'b1;
        bid_next = b_id[0];
        bresp_next = b_resp[0];
      end

      // read data, in order, with pauses between beats when stalling
      if (axi_rvalid && axi_rready) begin
        rvalid_next = 1'b0;
        if (axi_rlast) begin
          void'(ar_addr.pop_front());
          void'(ar_len.pop_front());
          void'(ar_size.pop_front());
          void'(ar_id.pop_front());
          void'(ar_error_beat.pop_front());
          void'(ar_due.pop_front());
          r_beat = 0;
        end else begin
          r_beat++;
        end
        if (!chance(ready_percent)) r_pause = 1 + int'($urandom % 3);
      end
      if (r_pause > 0) begin
        r_pause--;
      end else if (!rvalid_next && ar_addr.size() > 0 && ar_due[0] <= cycle) begin
        offer_read_beat();
      end

      awready_next = checking && !aw_hold && chance(ready_percent);
      wready_next = checking && !w_hold && w_data.size() < W_BUFFER && chance(ready_percent);
      arready_next = checking && chance(ready_percent);
    end
  end

  // OUTPUTS, DRIVEN AFTER THE EDGE
  always begin
    @(posedge clk);
    #(DRIVE_SKEW);
    axi_awready = awready_next;
    axi_wready = wready_next;
    axi_arready = arready_next;
    axi_bvalid = bvalid_next;
    axi_bid = bid_next;
    axi_bresp = bresp_next;
    axi_rvalid = rvalid_next;
    axi_rid = rid_next;
    axi_rdata = rdata_next;
    axi_rresp = rresp_next;
    axi_rlast = rlast_next;
  end

endmodule
