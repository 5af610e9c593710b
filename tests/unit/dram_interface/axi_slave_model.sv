// AXI4 slave with a sparse memory, random stalls and latencies, and protocol checks.
module axi_slave_model #(
  parameter int BEATS      = 8,
  parameter int READ_BEATS = BEATS
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  awid,
  input  logic [31:0] awaddr,
  input  logic [7:0]  awlen,
  input  logic [2:0]  awsize,
  input  logic [1:0]  awburst,
  input  logic        awvalid,
  output logic        awready,
  input  logic [63:0] wdata,
  input  logic [7:0]  wstrb,
  input  logic        wlast,
  input  logic        wvalid,
  output logic        wready,
  output logic [3:0]  bid,
  output logic [1:0]  bresp,
  output logic        bvalid,
  input  logic        bready,
  input  logic [3:0]  arid,
  input  logic [31:0] araddr,
  input  logic [7:0]  arlen,
  input  logic [2:0]  arsize,
  input  logic [1:0]  arburst,
  input  logic        arvalid,
  output logic        arready,
  output logic [3:0]  rid,
  output logic [63:0] rdata,
  output logic [1:0]  rresp,
  output logic        rlast,
  output logic        rvalid,
  input  logic        rready
);

  // KNOBS, SET BY THE TESTBENCH
  int aw_ready_percent  = 100;
  int w_ready_percent   = 100;
  int ar_ready_percent  = 100;
  int r_valid_percent   = 100;
  int b_valid_percent   = 100;
  int read_latency_min  = 4;
  int read_latency_max  = 4;
  int write_latency_min = 2;
  int write_latency_max = 2;
  int w_stall_period    = 0;   // wready is held low for w_stall_length cycles of every period
  int w_stall_length    = 0;

  // MEMORY AND ERROR INJECTION
  logic [63:0] memory [logic [31:0]];
  bit          write_error [logic [31:0]];   // burst start addresses answered with SLVERR
  bit          read_error [logic [31:0]];

  // RESULTS
  int     errors;
  int     write_bursts;
  int     read_bursts;
  longint cycle;

  typedef struct {
    logic [3:0]  id;
    logic [31:0] addr;
    int          len;
  } burst_t;

  typedef struct {
    logic [3:0] id;
    logic [1:0] resp;
    longint     due;
  } response_t;

  typedef struct {
    logic [31:0] addr;
    int          len;
    longint      due;
  } read_t;

  burst_t      aw_queue[$];
  logic [63:0] w_data_queue[$];
  bit          w_last_queue[$];
  response_t   b_queue_0[$];
  response_t   b_queue_1[$];
  read_t       ar_queue[$];
  int          r_beat;

  function automatic int random_between(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic void report(string message);
    errors++;
    if (errors <= 20)
      $display("%0t axi_slave_model: %s", $time, message);
  endfunction

  function automatic void check_burst(string channel, logic [31:0] addr, logic [7:0] len,
                                      logic [2:0] size, logic [1:0] burst);
    if (size != 3'd3)
      report($sformatf("%s size %0d", channel, size));
    if (burst != 2'b01)
      report($sformatf("%s burst type %0d", channel, burst));
    if (addr[2:0] != 3'd0)
      report($sformatf("%s address %08x not aligned to 8 bytes", channel, addr));
    if (32'(addr[11:0]) + (32'(len) + 1) * 8 > 4096)
      report($sformatf("%s burst at %08x, %0d beats, crosses 4 KB", channel, addr, len + 1));
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      awready      <= 1'b0;
      wready       <= 1'b0;
      arready      <= 1'b0;
      bvalid       <= 1'b0;
      rvalid       <= 1'b0;
      rlast        <= 1'b0;
      aw_queue.delete();
      w_data_queue.delete();
      w_last_queue.delete();
      b_queue_0.delete();
      b_queue_1.delete();
      ar_queue.delete();
      r_beat = 0;
    end else begin
      cycle++;

      // WRITE ADDRESS
      if (awvalid && awready) begin
        check_burst("AW", awaddr, awlen, awsize, awburst);
        if (awid > 4'd1)
          report($sformatf("AW id %0d", awid));
        if (awid == 4'd0 && awlen != 8'(BEATS - 1))
          report($sformatf("spill burst length %0d", awlen + 1));
        if (awid == 4'd0 && (awaddr % (BEATS * 8)) != 0)
          report($sformatf("spill burst at %08x not slot aligned", awaddr));
        aw_queue.push_back('{awid, awaddr, int'(awlen)});
      end
      awready <= ($urandom_range(99) < aw_ready_percent);

      // WRITE DATA
      if (wvalid && wready) begin
        if (wstrb != 8'hff)
          report($sformatf("wstrb %02x", wstrb));
        w_data_queue.push_back(wdata);
        w_last_queue.push_back(wlast);
      end
      while (aw_queue.size() > 0 && w_data_queue.size() > aw_queue[0].len) begin
        burst_t    burst;
        response_t response;
        burst = aw_queue.pop_front();
        for (int beat = 0; beat <= burst.len; beat++) begin
          logic [63:0] data;
          bit          last;
          data = w_data_queue.pop_front();
          last = w_last_queue.pop_front();
          if (last != (beat == burst.len))
            report($sformatf("wlast %0d on beat %0d of burst at %08x", last, beat, burst.addr));
          memory[burst.addr + 32'(8 * beat)] = data;
        end
        response.id   = burst.id;
        response.resp = write_error.exists(burst.addr) ? 2'b10 : 2'b00;
        response.due  = cycle + longint'(random_between(write_latency_min, write_latency_max));
        if (burst.id == 4'd0)
          b_queue_0.push_back(response);
        else
          b_queue_1.push_back(response);
        write_bursts++;
      end
      if (w_stall_period > 0 && (cycle % longint'(w_stall_period)) < longint'(w_stall_length))
        wready <= 1'b0;
      else
        wready <= ($urandom_range(99) < w_ready_percent);

      // WRITE RESPONSE, IN ORDER PER ID AND RANDOMLY INTERLEAVED BETWEEN IDS
      if (bvalid && !bready)
        report("bvalid not taken");
      if (!bvalid || bready) begin
        bit ready_0;
        bit ready_1;
        ready_0 = b_queue_0.size() > 0 && b_queue_0[0].due <= cycle;
        ready_1 = b_queue_1.size() > 0 && b_queue_1[0].due <= cycle;
        if ((ready_0 || ready_1) && $urandom_range(99) < b_valid_percent) begin
          response_t response;
          if (ready_0 && (!ready_1 || $urandom_range(1) == 0))
            response = b_queue_0.pop_front();
          else
            response = b_queue_1.pop_front();
          bvalid <= 1'b1;
          bid    <= response.id;
          bresp  <= response.resp;
        end else
          bvalid <= 1'b0;
      end

      // READ ADDRESS
      if (arvalid && arready) begin
        check_burst("AR", araddr, arlen, arsize, arburst);
        if (arid != 4'd0)
          report($sformatf("AR id %0d", arid));
        if (arlen != 8'(READ_BEATS - 1))
          report($sformatf("read burst length %0d", arlen + 1));
        ar_queue.push_back('{araddr, int'(arlen), cycle + longint'(random_between(read_latency_min, read_latency_max))});
        read_bursts++;
      end
      arready <= ($urandom_range(99) < ar_ready_percent);

      // READ DATA
      if (rvalid && !rready)
        report("rvalid not taken");
      if (rvalid && rready) begin
        if (r_beat == ar_queue[0].len) begin
          void'(ar_queue.pop_front());
          r_beat = 0;
        end else
          r_beat++;
      end
      if (!rvalid || rready) begin
        if (ar_queue.size() > 0 && ar_queue[0].due <= cycle && $urandom_range(99) < r_valid_percent) begin
          logic [31:0] addr;
          addr = ar_queue[0].addr + 32'(8 * r_beat);
          rvalid <= 1'b1;
          rid    <= 4'd0;
          rdata  <= memory.exists(addr) ? memory[addr] : 64'd0;
          rresp  <= (read_error.exists(ar_queue[0].addr) && r_beat == int'(ar_queue[0].addr[8:6]) % (ar_queue[0].len + 1))
                    ? 2'b10 : 2'b00;
          rlast  <= (r_beat == ar_queue[0].len);
        end else
          rvalid <= 1'b0;
      end
    end
  end

endmodule
