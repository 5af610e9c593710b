`timescale 1ns / 1ps

module tb_archive_write;

  localparam int          HULL_POINTS = 12;
  localparam int          SLOT_BEATS  = 8;
  localparam logic [31:0] SPILL_BASE  = 32'h1000_0000;
  localparam logic [31:0] PLT_BASE    = 32'h2000_0000;
  localparam int          DRAIN_LIMIT = 20000;
  localparam int          BOUND       = 2;   // spill bursts at the pins ahead of a waiting PLT burst

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6 clk = ~clk;

  // BUILDERS
  logic [3:0]       spill_valid = '0;
  logic [3:0]       spill_ready;
  logic [3:0][14:0] spill_cb = '0;
  logic [3:0][63:0] spill_data;
  logic [3:0]       spill_last;
  logic [3:0][2:0]  builder_beat = '0;

  // PLT SOURCE
  logic        plt_aw_valid;
  logic        plt_aw_ready;
  logic [31:0] plt_aw_addr;
  logic [7:0]  plt_aw_len;
  logic        plt_w_valid;
  logic        plt_w_ready;
  logic [63:0] plt_w_data;
  logic        plt_w_last;

  // SPILL WRITER TO MASTER
  logic        spill_aw_valid;
  logic        spill_aw_ready;
  logic [31:0] spill_aw_addr;
  logic [7:0]  spill_aw_len;
  logic        spill_aw_plt;
  logic        spill_w_valid;
  logic        spill_w_ready;
  logic [63:0] spill_w_data;
  logic        spill_w_last;
  logic        spill_response;
  logic [1:0]  area_idle;

  // SPILL MEMORY
  logic        sp_wr_en;
  logic [8:0]  sp_wr_addr;
  logic [31:0] sp_wr_data;
  logic        sp_rd_en;
  logic [8:0]  sp_rd_addr;
  logic [31:0] sp_rd_data;

  // PINS
  logic [3:0]  axi_awid;
  logic [31:0] axi_awaddr;
  logic [7:0]  axi_awlen;
  logic [2:0]  axi_awsize;
  logic [1:0]  axi_awburst;
  logic        axi_awvalid;
  logic        axi_awready = 1'b0;
  logic [63:0] axi_wdata;
  logic [7:0]  axi_wstrb;
  logic        axi_wlast;
  logic        axi_wvalid;
  logic        axi_wready = 1'b0;
  logic [3:0]  axi_bid = '0;
  logic        axi_bvalid = 1'b0;
  logic        axi_bready;
  logic [3:0]  axi_arid;
  logic [31:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic        axi_arvalid;
  logic        axi_rready;
  logic        read_ready;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_error;
  logic        beat_last;
  logic        axi_wr_error;
  logic        axi_rd_error;

  spill_writer #(.HULL_POINTS (HULL_POINTS)) u_spill_writer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .spill_valid    (spill_valid),
    .spill_ready    (spill_ready),
    .spill_cb       (spill_cb),
    .spill_data     (spill_data),
    .spill_last     (spill_last),
    .spill_base     (SPILL_BASE),
    .spill_parity   (1'b0),
    .sp_wr_en       (sp_wr_en),
    .sp_wr_addr     (sp_wr_addr),
    .sp_wr_data     (sp_wr_data),
    .sp_rd_en       (sp_rd_en),
    .sp_rd_addr     (sp_rd_addr),
    .sp_rd_data     (sp_rd_data),
    .plt_aw_valid   (plt_aw_valid),
    .plt_aw_ready   (plt_aw_ready),
    .plt_aw_addr    (plt_aw_addr),
    .plt_aw_len     (plt_aw_len),
    .plt_w_valid    (plt_w_valid),
    .plt_w_ready    (plt_w_ready),
    .plt_w_data     (plt_w_data),
    .plt_w_last     (plt_w_last),
    .aw_valid       (spill_aw_valid),
    .aw_ready       (spill_aw_ready),
    .aw_addr        (spill_aw_addr),
    .aw_len         (spill_aw_len),
    .aw_plt         (spill_aw_plt),
    .w_valid        (spill_w_valid),
    .w_ready        (spill_w_ready),
    .w_data         (spill_w_data),
    .w_last         (spill_w_last),
    .write_response (spill_response),
    .area_idle      (area_idle)
  );

  sram_512x32 u_spill_memory (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .wr_en       (sp_wr_en),
    .wr_addr     (sp_wr_addr),
    .wr_data     (sp_wr_data),
    .rd_en       (sp_rd_en),
    .rd_addr     (sp_rd_addr),
    .rd_data     (sp_rd_data)
  );

  axi_master #(.HULL_POINTS (HULL_POINTS)) u_axi_master (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .spill_aw_valid (spill_aw_valid),
    .spill_aw_ready (spill_aw_ready),
    .spill_aw_addr  (spill_aw_addr),
    .spill_aw_len   (spill_aw_len),
    .spill_aw_plt   (spill_aw_plt),
    .spill_w_valid  (spill_w_valid),
    .spill_w_ready  (spill_w_ready),
    .spill_w_data   (spill_w_data),
    .spill_w_last   (spill_w_last),
    .spill_response (spill_response),
    .read_valid     (1'b0),
    .read_ready     (read_ready),
    .read_addr      (32'd0),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_error     (beat_error),
    .beat_last      (beat_last),
    .axi_wr_error   (axi_wr_error),
    .axi_rd_error   (axi_rd_error),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bid        (axi_bid),
    .axi_bresp      (2'b00),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (1'b0),
    .axi_rid        (4'd0),
    .axi_rdata      (64'd0),
    .axi_rresp      (2'b00),
    .axi_rlast      (1'b0),
    .axi_rvalid     (1'b0),
    .axi_rready     (axi_rready)
  );

  // BEAT CONTENTS
  // Every beat names its burst and its place in it, so a beat that is lost, repeated, split
  // from its burst or taken from the wrong source shows at the pins.
  function automatic logic [63:0] spill_word(int cb, int beat);
    return {8'h5A, 1'b0, 15'(cb), 8'(beat), (32'(cb) * 32'h9E37_79B1) ^ 32'(beat)};
  endfunction

  function automatic logic [63:0] plt_word(int number, int beat);
    return {8'hC3, 16'(number), 8'(beat), (32'(number) * 32'h85EB_CA6B) ^ 32'(beat)};
  endfunction

  // A PLT burst of n beats ends at a 32-byte boundary, as the PLT writer's do.
  function automatic logic [31:0] plt_address(int number, int beats);
    return PLT_BASE + 32'(32 * number) + 32'(8 * (4 - beats));
  endfunction

  for (genvar builder = 0; builder < 4; builder++) begin : g_builder
    assign spill_data[builder] = spill_word(int'(spill_cb[builder]), int'(builder_beat[builder]));
    assign spill_last[builder] = (builder_beat[builder] == 3'(SLOT_BEATS - 1));
  end

  // PLT BURSTS READY, AND THEIR BEATS
  int plt_address_numbers [$];
  int plt_address_beats [$];
  int plt_data_numbers [$];
  int plt_data_beats [$];
  int plt_next_beat = 0;
  int plt_created = 0;

  assign plt_aw_valid = (plt_address_numbers.size() > 0);
  assign plt_aw_addr  = plt_aw_valid ? plt_address(plt_address_numbers[0], plt_address_beats[0]) : 32'd0;
  assign plt_aw_len   = plt_aw_valid ? 8'(plt_address_beats[0] - 1) : 8'd0;
  assign plt_w_valid  = (plt_data_numbers.size() > 0);
  assign plt_w_data   = plt_w_valid ? plt_word(plt_data_numbers[0], plt_next_beat) : 64'd0;
  assign plt_w_last   = plt_w_valid && (plt_next_beat == plt_data_beats[0] - 1);

  task automatic add_plt_burst();
    int beats;
    beats = 1 + int'($urandom_range(3));
    plt_address_numbers.push_back(plt_created);
    plt_address_beats.push_back(beats);
    plt_data_numbers.push_back(plt_created);
    plt_data_beats.push_back(beats);
    plt_created++;
  endtask

  // TEST SETTINGS
  string test_name = "alternation";
  int    run_cycles = 40000;
  int    aw_random_percent = 0;
  int    aw_hold_every = 0;
  int    aw_hold_min = 0;
  int    aw_hold_max = 0;
  int    w_random_percent = 0;
  int    w_hold_every = 0;
  int    w_hold_min = 0;
  int    w_hold_max = 0;
  int    b_delay_max = 16;
  int    b_random_percent = 20;
  int    gap_percent = 0;          // builder beat gaps inside a slot
  int    plt_single_rate = 0;      // in 1,000 cycles with no PLT burst ready
  int    plt_group_rate = 0;       // two or three bursts at once, likewise
  int    plt_period = 0;           // one burst every so many cycles
  int    plt_spill_gap_min = 0;    // spill slots between PLT bursts
  int    plt_spill_gap_max = 0;
  int    plt_hold_first = -1;      // PLT burst this many cycles into a wready hold,
  int    plt_hold_step = 0;        // later by a step in each hold, over that many holds
  int    plt_hold_count = 1;
  int    pause_every = 0;          // builders offer no slot for a while
  int    pause_length = 0;

  // RUN STATE
  int  cycle = 0;
  bit  running = 1'b0;
  bit  draining = 1'b0;
  int  failures = 0;
  int  aw_hold_left = 0;
  int  w_hold_left = 0;
  int  w_hold_cycle = -1;
  int  next_cb = 0;
  int  spill_gap_target = 0;
  int  spills_since_plt = 0;

  // Slots in the order the spill writer took them, which must be the address and data order
  bit          slot_plt [$];
  int          slot_number [$];
  int          slot_beats [$];
  logic [31:0] slot_address [$];
  int          aw_cursor = 0;
  int          w_cursor = 0;
  int          w_beat = 0;

  // Open slot at the spill writer's input: -1 none, 0 to 3 a builder, 4 a PLT burst
  int  open_slot = -1;
  bit  last_slot_plt = 1'b0;
  bit  builder_waited_at_end = 1'b0;
  bit  plt_waited_at_end = 1'b0;
  bit  any_slot_ended = 1'b0;

  // PLT bursts waiting, by number
  int  plt_seen = 0;                // bursts whose readiness has been noted
  int  plt_waiting [$];
  int  plt_spill_ahead [int];
  bit  plt_builders_waited [int];
  bit  plt_aw_held [int];
  bit  plt_w_held [int];
  int  plt_taken = 0;
  int  plt_done_at_pins = 0;

  // Write responses
  int  response_burst = 0;
  int  response_due [$];
  int  response_id [$];
  int  spill_bursts_answered = 0;
  int  spill_responses_seen = 0;

  // Handshake stability
  bit          aw_was_held = 1'b0;
  logic [3:0]  held_awid;
  logic [31:0] held_awaddr;
  logic [7:0]  held_awlen;
  bit          w_was_held = 1'b0;
  logic [63:0] held_wdata;
  logic        held_wlast;

  // FIGURES
  int  spill_slots = 0;
  int  spill_done_at_pins = 0;
  int  plt_judged = 0;
  int  plt_judged_aw_hold = 0;
  int  plt_judged_w_hold = 0;
  int  plt_at_bound = 0;
  int  plt_after_spill = 0;
  int  spill_after_plt = 0;
  int  plt_lengths [4] = '{0, 0, 0, 0};
  int  spills_between = 0;
  int  gaps_over_64 = 0;
  int  longest_gap = 0;
  int  memory_words = 0;
  int  memory_peak = 0;
  int  plt_through_memory = 0;
  int  in_flight_peak = 0;
  int  record_peak = 0;
  int  holds_started = 0;

  int check_failures [string];

  task automatic fail(string check, string message);
    failures++;
    if (check_failures.exists(check)) check_failures[check]++;
    else check_failures[check] = 1;
    if (failures <= 20)
      $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  function automatic string slot_name(int index);
    return slot_plt[index] ? $sformatf("PLT burst %0d", slot_number[index])
                           : $sformatf("spill slot of code-block %0d", slot_number[index]);
  endfunction

  // A new slot at the spill writer's input must follow the alternation rule: a PLT slot
  // after a spill slot at whose end a PLT burst waited, and a spill slot after a PLT slot
  // at whose end a builder waited.
  task automatic start_slot(bit plt, int number, int beats, logic [31:0] address);
    if (open_slot != -1)
      fail("input", $sformatf("%s starts while slot %0d is open", plt ? "PLT burst" : "spill slot", open_slot));
    if (any_slot_ended && !last_slot_plt && plt_waited_at_end && !plt)
      fail("alternation", $sformatf("spill slot after a spill slot although a PLT burst waited at its end (%0d PLT bursts not yet at the pins)",
                     plt_taken - plt_done_at_pins));
    if (any_slot_ended && last_slot_plt && builder_waited_at_end && plt)
      fail("alternation", "PLT burst after a PLT burst although a builder waited at its end");
    slot_plt.push_back(plt);
    slot_number.push_back(number);
    slot_beats.push_back(beats);
    slot_address.push_back(address);
  endtask

  task automatic end_slot(bit plt);
    any_slot_ended        = 1'b1;
    last_slot_plt         = plt;
    builder_waited_at_end = plt && (spill_valid != 4'b0000);
    plt_waited_at_end     = !plt && plt_aw_valid;
    if (builder_waited_at_end && plt_aw_valid)
      spill_after_plt++;
    if (plt_waited_at_end)
      plt_after_spill++;
    open_slot = -1;
  endtask

  // SAMPLE, CHECK, THEN DRIVE
  // Handshakes are sampled at the edge and every input moves 1 ns later.
  always @(posedge clk) begin
    bit          spill_take [4];
    bit          plt_address_take;
    bit          plt_beat_take;
    bit          aw_take;
    bit          w_take;
    bit          b_take;
    bit          start_new [4];
    bit          finish [4];
    logic [63:0] expected;
    int          index;
    int          number;

    for (int builder = 0; builder < 4; builder++) begin
      spill_take[builder] = rst_n && spill_valid[builder] && spill_ready[builder];
      start_new[builder] = 1'b0;
      finish[builder] = 1'b0;
    end
    plt_address_take = rst_n && plt_aw_valid && plt_aw_ready;
    plt_beat_take    = rst_n && plt_w_valid && plt_w_ready;
    aw_take          = rst_n && axi_awvalid && axi_awready;
    w_take           = rst_n && axi_wvalid && axi_wready;
    b_take           = rst_n && axi_bvalid && axi_bready;

    if (running) begin
      cycle++;

      // PLT BURSTS BECOMING READY
      if (plt_aw_valid && plt_address_numbers[0] == plt_seen) begin
        plt_waiting.push_back(plt_seen);
        plt_spill_ahead[plt_seen] = 0;
        plt_builders_waited[plt_seen] = (spill_valid != 4'b0000);
        plt_aw_held[plt_seen] = 1'b0;
        plt_w_held[plt_seen] = 1'b0;
        plt_seen++;
      end
      foreach (plt_waiting[entry]) begin
        if (!axi_awready) plt_aw_held[plt_waiting[entry]] = 1'b1;
        if (!axi_wready) plt_w_held[plt_waiting[entry]] = 1'b1;
      end

      // SPILL WRITER INPUT
      if ($countones({spill_take[0], spill_take[1], spill_take[2], spill_take[3], plt_address_take, plt_beat_take}) > 1)
        fail("input", "more than one beat or address taken at the spill writer's input in one cycle");
      for (int builder = 0; builder < 4; builder++)
        if (spill_take[builder]) begin
          if (builder_beat[builder] == 3'd0) begin
            start_slot(1'b0, int'(spill_cb[builder]), SLOT_BEATS, SPILL_BASE + 32'(64 * int'(spill_cb[builder])));
            open_slot = builder;
            spill_slots++;
            spills_since_plt++;
          end else if (open_slot != builder)
            fail("input", $sformatf("beat of builder %0d taken inside slot %0d", builder, open_slot));
          if (spill_last[builder]) begin
            end_slot(1'b0);
            finish[builder] = 1'b1;
          end
        end
      if (plt_address_take) begin
        number = plt_address_numbers[0];
        start_slot(1'b1, number, plt_address_beats[0], plt_aw_addr);
        open_slot = 4;
        plt_taken++;
        plt_lengths[plt_address_beats[0] - 1]++;
        in_flight_peak = (spill_slots - spill_done_at_pins > in_flight_peak) ? spill_slots - spill_done_at_pins
                                                                              : in_flight_peak;
        record_peak = (plt_taken - plt_done_at_pins > record_peak) ? plt_taken - plt_done_at_pins : record_peak;
        if (spills_since_plt > longest_gap) longest_gap = spills_since_plt;
        if (spills_since_plt > 64) gaps_over_64++;
        spills_since_plt = 0;
      end
      if (plt_beat_take) begin
        if (open_slot != 4)
          fail("input", "PLT beat taken outside a PLT slot");
        if (plt_next_beat == 0 && memory_words > 0)
          plt_through_memory++;
        if (plt_w_last)
          end_slot(1'b1);
      end

      // SPILL MEMORY OCCUPANCY, IN 32-BIT WORDS
      memory_words += int'(sp_wr_en) - int'(sp_rd_en);
      if (memory_words > memory_peak) memory_peak = memory_words;

      // AW AT THE PINS
      if (aw_was_held && (!axi_awvalid || axi_awid != held_awid || axi_awaddr != held_awaddr || axi_awlen != held_awlen))
        fail("handshake", "AW dropped or changed before it was taken");
      if (aw_take) begin
        if (aw_cursor >= slot_plt.size())
          fail("address", $sformatf("address 0x%08h at the pins with no slot taken for it", axi_awaddr));
        else begin
          index = aw_cursor;
          if (axi_awid != (slot_plt[index] ? 4'd1 : 4'd0) || axi_awaddr != slot_address[index]
              || axi_awlen != 8'(slot_beats[index] - 1))
            fail("address", $sformatf("AW awid %0d addr 0x%08h awlen %0d where the %s has awid %0d addr 0x%08h awlen %0d",
                           axi_awid, axi_awaddr, axi_awlen, slot_name(index), slot_plt[index],
                           slot_address[index], slot_beats[index] - 1));
          if (axi_awsize != 3'd3 || axi_awburst != 2'b01)
            fail("address", $sformatf("awsize %0d awburst %0d", axi_awsize, axi_awburst));
          if (slot_plt[index]) begin
            number = slot_number[index];
            if (plt_waiting.size() == 0 || plt_waiting[0] != number)
              fail("bound", $sformatf("PLT burst %0d at the pins was never seen waiting", number));
            else begin
              void'(plt_waiting.pop_front());
              if (plt_spill_ahead[number] > BOUND)
                fail("bound", $sformatf("%0d spill bursts at the pins ahead of waiting PLT burst %0d", plt_spill_ahead[number],
                               number));
              if (plt_builders_waited[number]) begin
                plt_judged++;
                if (plt_aw_held[number]) plt_judged_aw_hold++;
                if (plt_w_held[number]) plt_judged_w_hold++;
                if (plt_spill_ahead[number] == BOUND) plt_at_bound++;
              end
              plt_spill_ahead.delete(number);
              plt_builders_waited.delete(number);
              plt_aw_held.delete(number);
              plt_w_held.delete(number);
            end
          end else begin
            foreach (plt_waiting[entry])
              plt_spill_ahead[plt_waiting[entry]]++;
          end
          aw_cursor++;
        end
      end
      aw_was_held = axi_awvalid && !axi_awready;
      held_awid   = axi_awid;
      held_awaddr = axi_awaddr;
      held_awlen  = axi_awlen;

      // W AT THE PINS
      if (w_was_held && (!axi_wvalid || axi_wdata != held_wdata || axi_wlast != held_wlast))
        fail("handshake", "W dropped or changed before it was taken");
      if (w_take) begin
        if (w_cursor >= slot_plt.size())
          fail("data", $sformatf("beat 0x%016h at the pins with no slot taken for it", axi_wdata));
        else begin
          index = w_cursor;
          expected = slot_plt[index] ? plt_word(slot_number[index], w_beat) : spill_word(slot_number[index], w_beat);
          if (axi_wdata != expected)
            fail("data", $sformatf("beat %0d of the %s is 0x%016h, expected 0x%016h", w_beat, slot_name(index), axi_wdata,
                           expected));
          if (axi_wlast != (w_beat == slot_beats[index] - 1))
            fail("wlast", $sformatf("wlast %0d on beat %0d of the %s, whose AW has awlen %0d", axi_wlast, w_beat,
                           slot_name(index), slot_beats[index] - 1));
          if (axi_wstrb != 8'hFF)
            fail("data", $sformatf("wstrb 0x%02h", axi_wstrb));
          w_beat++;
          if (w_beat == slot_beats[index]) begin
            if (slot_plt[index]) plt_done_at_pins++;
            else spill_done_at_pins++;
            w_beat = 0;
            w_cursor++;
          end
        end
      end
      w_was_held = axi_wvalid && !axi_wready;
      held_wdata = axi_wdata;
      held_wlast = axi_wlast;

      // WRITE RESPONSES
      if (b_take) begin
        if (axi_bid == 4'd0) spill_bursts_answered++;
        void'(response_due.pop_front());
        void'(response_id.pop_front());
      end
      if (spill_response) spill_responses_seen++;
      if (cycle > 3 && !axi_bready)
        fail("response", "bready low out of reset");
      while (response_burst < aw_cursor && response_burst < w_cursor) begin
        response_due.push_back(cycle + int'($urandom_range(b_delay_max)));
        response_id.push_back(slot_plt[response_burst] ? 1 : 0);
        response_burst++;
      end
    end

    #1;
    if (running) begin
      // BUILDERS
      for (int builder = 0; builder < 4; builder++) begin
        if (spill_take[builder])
          builder_beat[builder] <= finish[builder] ? 3'd0 : builder_beat[builder] + 3'd1;
        if (finish[builder] || (!spill_valid[builder] && builder_beat[builder] == 3'd0)) begin
          start_new[builder] = !draining && !(pause_every > 0 && (cycle % pause_every) < pause_length);
          if (start_new[builder]) begin
            spill_cb[builder] <= 15'(next_cb);
            next_cb++;
          end
          spill_valid[builder] <= start_new[builder];
        end else if (spill_take[builder])
          spill_valid[builder] <= (gap_percent == 0) || (int'($urandom_range(99)) >= gap_percent);
        else if (!spill_valid[builder])
          spill_valid[builder] <= 1'b1;
      end

      // PLT SOURCE
      if (plt_address_take) begin
        void'(plt_address_numbers.pop_front());
        void'(plt_address_beats.pop_front());
      end
      if (plt_beat_take) begin
        if (plt_w_last) begin
          void'(plt_data_numbers.pop_front());
          void'(plt_data_beats.pop_front());
          plt_next_beat = 0;
        end else
          plt_next_beat++;
      end
      if (!draining) begin
        if (plt_period > 0 && cycle % plt_period == 0)
          add_plt_burst();
        if (plt_address_numbers.size() == 0 && int'($urandom_range(999)) < plt_single_rate)
          add_plt_burst();
        if (plt_address_numbers.size() == 0 && int'($urandom_range(999)) < plt_group_rate)
          repeat (2 + int'($urandom_range(1))) add_plt_burst();
        if (plt_spill_gap_max > 0 && spills_since_plt >= spill_gap_target && plt_address_numbers.size() == 0) begin
          add_plt_burst();
          spill_gap_target = plt_spill_gap_min + int'($urandom_range(plt_spill_gap_max - plt_spill_gap_min));
        end
        if (plt_hold_first >= 0 && w_hold_cycle == plt_hold_first + plt_hold_step * (holds_started % plt_hold_count))
          add_plt_burst();
      end

      // SLAVE HOLDS
      if (aw_hold_left > 0)
        aw_hold_left--;
      else if (!draining && aw_hold_every > 0 && cycle % aw_hold_every == aw_hold_every / 2)
        aw_hold_left = aw_hold_min + int'($urandom_range(aw_hold_max - aw_hold_min));
      if (w_hold_left > 0) begin
        w_hold_left--;
        w_hold_cycle++;
      end else if (!draining && w_hold_every > 0 && cycle % w_hold_every == w_hold_every / 2) begin
        w_hold_left = w_hold_min + int'($urandom_range(w_hold_max - w_hold_min));
        w_hold_cycle = 0;
        holds_started++;
      end else
        w_hold_cycle = -1;
      axi_awready <= !(aw_hold_left > 0 || (!draining && int'($urandom_range(99)) < aw_random_percent));
      axi_wready  <= !(w_hold_left > 0 || (!draining && int'($urandom_range(99)) < w_random_percent));

      // B CHANNEL
      if (response_due.size() > 0 && response_due[0] <= cycle && int'($urandom_range(99)) >= b_random_percent) begin
        axi_bvalid <= 1'b1;
        axi_bid    <= 4'(response_id[0]);
      end else if (b_take || !axi_bvalid)
        axi_bvalid <= 1'b0;
    end
  end

  // SEQUENCE
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      // Builders always wait, PLT bursts come alone and in groups, and both channels hold.
      "alternation": begin
        run_cycles         = 40000;
        aw_random_percent  = 35;
        aw_hold_every      = 900;
        aw_hold_min        = 50;
        aw_hold_max        = 300;
        w_random_percent   = 15;
        w_hold_every       = 1300;
        w_hold_min         = 30;
        w_hold_max         = 60;
        gap_percent        = 5;
        plt_single_rate = 40;
        plt_group_rate  = 10;
        pause_every        = 4000;
        pause_length       = 300;
      end
      // More than 64 spill slots between two PLT bursts, past the modulo-64 counts.
      "long_run": begin
        run_cycles        = 30000;
        aw_random_percent = 30;
        w_random_percent  = 20;
        w_hold_every      = 2000;
        w_hold_min        = 200;
        w_hold_max        = 400;
        plt_spill_gap_min = 65;
        plt_spill_gap_max = 140;
      end
      // wready holds long enough to fill the spill memory. One PLT burst in each hold becomes
      // ready near the end of the fill, a little later in every hold, so that some PLT address
      // is taken with 32 or more spill bursts between the address register and the output.
      "spill_memory": begin
        run_cycles        = 24000;
        aw_random_percent = 10;
        w_hold_every      = 1400;
        w_hold_min        = 560;
        w_hold_max        = 560;
        plt_hold_first    = 486;
        plt_hold_step     = 2;
        plt_hold_count    = 16;
      end
      // wready low for 600 cycles, awready high, builders waiting and a PLT burst ready
      // every 100 cycles, which fills the spill writer's four-entry PLT record.
      "record_full": begin
        run_cycles   = 10000;
        w_hold_every = 1500;
        w_hold_min   = 600;
        w_hold_max   = 600;
        plt_period   = 100;
      end
      default: begin
        $display("FAIL unknown test %s", test_name);
        $finish;
      end
    endcase

    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    running = 1'b1;
    spill_gap_target = plt_spill_gap_min;

    wait (cycle >= run_cycles);
    @(posedge clk);
    #2;
    draining = 1'b1;
    while (cycle < run_cycles + DRAIN_LIMIT
           && (spill_valid != 4'b0000 || plt_address_numbers.size() > 0 || plt_data_numbers.size() > 0
               || aw_cursor < slot_plt.size() || w_cursor < slot_plt.size() || response_due.size() > 0
               || axi_bvalid || spill_responses_seen < spill_bursts_answered || area_idle != 2'b11))
      @(posedge clk);
    repeat (4) @(posedge clk);

    // END CHECKS
    if (spill_valid != 4'b0000 || plt_address_numbers.size() > 0 || plt_data_numbers.size() > 0)
      fail("drain", "sources still waiting after the drain");
    if (aw_cursor != slot_plt.size() || w_cursor != slot_plt.size())
      fail("drain", $sformatf("%0d slots taken, %0d addresses and %0d bursts of beats at the pins", slot_plt.size(), aw_cursor,
                     w_cursor));
    if (spill_responses_seen != spill_slots || spill_bursts_answered != spill_slots)
      fail("response", $sformatf("%0d spill bursts, %0d answered, %0d spill responses passed on", spill_slots, spill_bursts_answered,
                     spill_responses_seen));
    if (area_idle != 2'b11)
      fail("response", $sformatf("area_idle %b after every response", area_idle));
    if (memory_words != 0)
      fail("drain", $sformatf("%0d words left in the spill memory", memory_words));

    // COVERAGE FLOORS
    case (test_name)
      "alternation": begin
        if (plt_judged < 300) fail("coverage", $sformatf("only %0d PLT bursts judged with builders waiting", plt_judged));
        if (plt_judged_aw_hold < 50) fail("coverage", $sformatf("only %0d judged during an awready hold", plt_judged_aw_hold));
        if (plt_at_bound < 10) fail("coverage", $sformatf("only %0d PLT bursts had two spill bursts ahead", plt_at_bound));
        if (plt_after_spill < 300) fail("coverage", $sformatf("only %0d spill slot ends with a PLT burst waiting", plt_after_spill));
        if (spill_after_plt < 20) fail("coverage", $sformatf("only %0d PLT slot ends with a builder and a PLT burst waiting", spill_after_plt));
        foreach (plt_lengths[length])
          if (plt_lengths[length] < 50) fail("coverage", $sformatf("only %0d PLT bursts of %0d beats", plt_lengths[length], length + 1));
      end
      "long_run":
        if (gaps_over_64 < 4) fail("coverage", $sformatf("only %0d runs of more than 64 spill slots between PLT bursts", gaps_over_64));
      "spill_memory": begin
        if (memory_peak < 2 * 248) fail("coverage", $sformatf("spill memory peaked at %0d beats", memory_peak / 2));
        if (plt_through_memory < 8) fail("coverage", $sformatf("only %0d PLT bursts went through the spill memory", plt_through_memory));
        if (in_flight_peak < 33) fail("coverage", $sformatf("at most %0d spill bursts in flight at a PLT address", in_flight_peak));
      end
      "record_full": begin
        if (holds_started < 5) fail("coverage", $sformatf("only %0d wready holds", holds_started));
        if (record_peak < 4) fail("coverage", $sformatf("at most %0d PLT bursts between input and pins", record_peak));
        if (plt_judged_w_hold < 20) fail("coverage", $sformatf("only %0d PLT bursts judged during a wready hold", plt_judged_w_hold));
      end
      default: ;
    endcase

    $display("archive_write %s: %0d spill and %0d PLT bursts checked at the pins, %0d PLT judged (%0d in awready holds, %0d in wready holds, %0d at the bound), PLT lengths %0d/%0d/%0d/%0d, alternation cases %0d and %0d, longest spill run %0d (%0d over 64), spill memory peak %0d beats, %0d PLT bursts through it, up to %0d spill and %0d PLT bursts in flight at a PLT address, %0d failures",
             test_name, spill_done_at_pins, plt_done_at_pins, plt_judged, plt_judged_aw_hold, plt_judged_w_hold,
             plt_at_bound, plt_lengths[0], plt_lengths[1], plt_lengths[2], plt_lengths[3], plt_after_spill,
             spill_after_plt, longest_gap, gaps_over_64, memory_peak / 2, plt_through_memory, in_flight_peak,
             record_peak, failures);
    foreach (check_failures[check])
      $display("failed check %s: %0d", check, check_failures[check]);
    if (failures == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
