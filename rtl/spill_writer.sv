// Spill writer: hull-point slots from the four hull builders to the AXI write channel.
module spill_writer #(
  parameter int HULL_POINTS = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // SLOTS FROM THE HULL BUILDERS
  input  logic [3:0]       spill_valid,
  output logic [3:0]       spill_ready,
  input  logic [3:0][14:0] spill_cb,
  input  logic [3:0][63:0] spill_data,
  input  logic [3:0]       spill_last,
  input  logic [31:0]      spill_base,
  input  logic             spill_parity,

  // SPILL MEMORY
  output logic             sp_wr_en,
  output logic [8:0]       sp_wr_addr,
  output logic [31:0]      sp_wr_data,
  output logic             sp_rd_en,
  output logic [8:0]       sp_rd_addr,
  input  logic [31:0]      sp_rd_data,

`ifdef FOYER_T2_ARCHIVE
  // PLT BURSTS
  input  logic             plt_aw_valid,
  output logic             plt_aw_ready,
  input  logic [31:0]      plt_aw_addr,
  input  logic [7:0]       plt_aw_len,
  input  logic             plt_w_valid,
  output logic             plt_w_ready,
  input  logic [63:0]      plt_w_data,
  input  logic             plt_w_last,
`endif

  // BURSTS TO THE AXI MASTER
  output logic             aw_valid,
  input  logic             aw_ready,
  output logic [31:0]      aw_addr,
`ifdef FOYER_T2_ARCHIVE
  output logic [7:0]       aw_len,
  output logic             aw_plt,
`endif
  output logic             w_valid,
  input  logic             w_ready,
  output logic [63:0]      w_data,
  output logic             w_last,
  input  logic             write_response,   // one pulse per spill burst answered

  // SPILL AREA STATUS, PER PARITY
  output logic [1:0]       area_idle
);

  localparam int BEATS       = (HULL_POINTS > 16) ? 16 : 8;
  localparam int SLOT_SHIFT  = (HULL_POINTS > 16) ? 7 : 6;
  localparam int PAGE_SHIFT  = 12 - SLOT_SHIFT;   // code-block bits inside one 4 KB page
  localparam int BEAT_BITS   = $clog2(BEATS);
  localparam int FIFO_WORDS  = 512;

  logic unit_clk;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // SLOT ARBITRATION
  // Builders are served round robin, one whole slot at a time.
  logic [1:0] owner;
  logic       slot_open;
  logic       first_beat;
  logic [3:0] take;
  logic       beat_taken;
  logic       last_taken;
  logic [3:0] candidates;
  logic       pick_found;
  logic [1:0] pick;
  logic [1:0] probe;

`ifdef FOYER_T2_ARCHIVE
  // PLT bursts are a fifth source. A PLT slot takes the burst's address first and then its
  // beats up to plt_w_last. A PLT burst and a builder that both wait alternate at slot ends.
  logic plt_slot;            // open or last slot is a PLT burst
  logic plt_address_taken;
  logic plt_beat_taken;
  logic plt_room;
  logic address_free;
  logic plt_turn;
  logic plt_wins;
  logic spill_wins;

  assign plt_address_taken = plt_aw_valid && plt_aw_ready;
  assign plt_beat_taken    = plt_w_valid && plt_w_ready;
`endif

  assign take       = spill_valid & spill_ready;
`ifdef FOYER_T2_ARCHIVE
  assign beat_taken = (|take) || plt_beat_taken;
  assign last_taken = (|(take & spill_last)) || (plt_beat_taken && plt_w_last);
`else
  assign beat_taken = |take;
  assign last_taken = |(take & spill_last);
`endif

  always_comb begin
    candidates = 4'b0000;
    if (!slot_open)
      candidates = spill_valid;
`ifdef FOYER_T2_ARCHIVE
    else if (last_taken && plt_slot)
      candidates = spill_valid;
`endif
    else if (last_taken)
      candidates = spill_valid & ~(4'b0001 << owner);

    pick_found = 1'b0;
    pick       = owner;
    probe      = owner;
    for (int step = 0; step < 4; step++) begin
      probe = probe + 2'd1;
      if (!pick_found && candidates[probe]) begin
        pick_found = 1'b1;
        pick       = probe;
      end
    end
  end

  logic       slot_open_next;
  logic [1:0] owner_next;
  logic       first_beat_next;

`ifdef FOYER_T2_ARCHIVE
  logic plt_slot_next;

  // A slot is given only once the previous address has left, so that a PLT burst arriving
  // behind a held address still wins the next slot. A spill slot's first beat waits for that
  // anyway, so builders lose no cycle.
  assign address_free    = !(aw_valid && !aw_ready);
  assign plt_turn        = plt_aw_valid && (!pick_found || !plt_slot);

  // A PLT burst whose turn finds the record full gets no slot, and the builders get none
  // either until the oldest recorded burst has left. Otherwise spill slots would pass it.
  assign plt_wins        = (!slot_open || last_taken) && address_free && plt_turn && plt_room;
  assign spill_wins      = pick_found && address_free && !plt_turn;
  assign slot_open_next  = (slot_open && !last_taken) || spill_wins || plt_wins;
  assign owner_next      = spill_wins ? pick : owner;
  assign plt_slot_next   = (spill_wins || plt_wins) ? plt_wins : plt_slot;
  assign first_beat_next = spill_wins || plt_wins || (first_beat && !beat_taken && !plt_address_taken);
`else
  assign slot_open_next  = (slot_open && !last_taken) || pick_found;
  assign owner_next      = pick_found ? pick : owner;
  assign first_beat_next = pick_found || (first_beat && !beat_taken);
`endif

  // WRITE ADDRESS REQUEST
  // Bases are 4 KB aligned, so only the page number takes part in the add.
  logic        aw_load;
  logic        aw_valid_next;
  logic [14:0] cb_selected;
  logic [19:0] page;
  logic        address_clk;

  assign aw_load       = beat_taken && first_beat;
`ifdef FOYER_T2_ARCHIVE
  // A PLT slot takes its beats only after its address, so aw_load stays a spill slot's own.
  logic address_load;

  assign address_load  = aw_load || plt_address_taken;
  assign aw_valid_next = address_load || (aw_valid && !aw_ready);
`else
  assign aw_valid_next = aw_load || (aw_valid && !aw_ready);
`endif
  assign cb_selected   = spill_cb[owner];
  assign page          = spill_base[31:12] + 20'(cb_selected[14:PAGE_SHIFT]);

`ifdef FOYER_T2_ARCHIVE
  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_load),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    aw_addr <= plt_address_taken ? plt_aw_addr : {page, cb_selected[PAGE_SHIFT-1:0], SLOT_SHIFT'(0)};
    aw_len  <= plt_address_taken ? plt_aw_len : 8'(BEATS - 1);
    aw_plt  <= plt_address_taken;
  end
`else
  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (aw_load),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk)
    aw_addr <= {page, cb_selected[PAGE_SHIFT-1:0], SLOT_SHIFT'(0)};
`endif

  // INPUT BEAT
  logic [63:0] beat_data;
  logic        beat_valid;
  logic        beat_phase;   // high word of a beat being written to the FIFO
  logic        beat_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_taken),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

`ifdef FOYER_T2_ARCHIVE
  always_ff @(posedge beat_clk)
    beat_data <= plt_slot ? plt_w_data : spill_data[owner];
`else
  always_ff @(posedge beat_clk)
    beat_data <= spill_data[owner];
`endif

  // FIFO AND OUTPUT QUEUE CONTROL
  // The output queue holds two beats, filled either straight from the input beat or from
  // the spill memory. An input beat goes to the memory only after the write channel has
  // refused a full queue, and while the memory holds beats every later beat follows them.
  logic [8:0]           write_pointer;
  logic [8:0]           read_pointer;
  logic [9:0]           words;
  logic                 read_phase;
  logic [1:0]           arrival;        // read in flight, one and two cycles old
  logic [1:0]           arrival_high;
  logic [1:0]           queue_full;
  logic [1:0]           allocated;
  logic                 allocate_pointer;
  logic                 fill_pointer;
  logic                 head_pointer;
  logic                 stall_seen;
  logic [BEAT_BITS-1:0] out_beat;
`ifdef FOYER_T2_ARCHIVE
  logic                 head_plt;       // queue head belongs to a PLT burst
`endif

  logic                 pop;
  logic                 queue_room;
  logic                 reading;
  logic                 fifo_empty;
  logic                 direct;
  logic                 to_fifo;
  logic                 read_low;
  logic                 fill_low;
  logic                 fill_high;

  assign w_valid    = queue_full[head_pointer];
  assign pop        = w_valid && w_ready;
  assign queue_room = (allocated != 2'd2) || pop;
  assign reading    = read_phase || (|arrival);
  assign fifo_empty = (words == '0) && !reading;

  // The FIFO write is decided from registers alone, so a beat that meets a full queue
  // after a stall goes to the FIFO even if the queue drains in that cycle.
  assign to_fifo    = beat_valid && !beat_phase && stall_seen && !(fifo_empty && allocated != 2'd2)
                      && (words <= 10'(FIFO_WORDS - 2));
  assign direct     = beat_valid && !beat_phase && fifo_empty && queue_room && !to_fifo;
  assign read_low   = !read_phase && (words != '0) && queue_room;
  assign fill_low   = arrival[1] && !arrival_high[1];
  assign fill_high  = arrival[1] && arrival_high[1];

  assign sp_wr_en   = to_fifo || beat_phase;
  assign sp_wr_addr = write_pointer;
  assign sp_wr_data = beat_phase ? beat_data[63:32] : beat_data[31:0];
  assign sp_rd_en   = read_low || read_phase;
  assign sp_rd_addr = read_pointer;

  // Next state, also used to decide the registered ready
  logic       beat_valid_next;
  logic       beat_phase_next;
  logic [9:0] words_next;
  logic       empty_next;
  logic       reading_next;
  logic [1:0] allocated_next;
  logic       beat_free_next;
  logic       ready_next;

  assign beat_valid_next = beat_taken || (beat_valid && !direct && !beat_phase);
  assign beat_phase_next = to_fifo;
  assign words_next      = words + 10'(sp_wr_en) - 10'(sp_rd_en);
  assign empty_next      = ((words == 10'd0) && (sp_wr_en == sp_rd_en))
                           || ((words == 10'd1) && sp_rd_en && !sp_wr_en);
  assign reading_next    = read_low || sp_rd_en || arrival[0];
  assign allocated_next  = allocated + 2'(direct || read_low) - 2'(pop);

  // A new beat can be taken when the input register will be empty, will finish its FIFO
  // write, or will surely move to the queue in the next cycle.
  assign beat_free_next = !beat_valid_next || beat_phase_next
                          || (empty_next && !reading_next && (allocated_next != 2'd2));
`ifdef FOYER_T2_ARCHIVE
  logic plt_aw_ready_next;
  logic plt_w_ready_next;

  assign ready_next        = slot_open_next && !plt_slot_next && beat_free_next && !(first_beat_next && aw_valid_next);
  assign plt_aw_ready_next = slot_open_next && plt_slot_next && first_beat_next && !aw_valid_next;
  assign plt_w_ready_next  = slot_open_next && plt_slot_next && !first_beat_next && beat_free_next;
`else
  assign ready_next     = slot_open_next && beat_free_next && !(first_beat_next && aw_valid_next);
`endif

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      owner            <= 2'd3;
      slot_open        <= 1'b0;
      first_beat       <= 1'b0;
      spill_ready      <= 4'b0000;
      aw_valid         <= 1'b0;
      beat_valid       <= 1'b0;
      beat_phase       <= 1'b0;
      write_pointer    <= '0;
      read_pointer     <= '0;
      words            <= '0;
      read_phase       <= 1'b0;
      arrival          <= 2'b00;
      arrival_high     <= 2'b00;
      queue_full       <= 2'b00;
      allocated        <= 2'd0;
      allocate_pointer <= 1'b0;
      fill_pointer     <= 1'b0;
      head_pointer     <= 1'b0;
      stall_seen       <= 1'b0;
      out_beat         <= '0;
    end else begin
      owner            <= owner_next;
      slot_open        <= slot_open_next;
      first_beat       <= first_beat_next;
      spill_ready      <= ready_next ? (4'b0001 << owner_next) : 4'b0000;
      aw_valid         <= aw_valid_next;
      beat_valid       <= beat_valid_next;
      beat_phase       <= beat_phase_next;
      write_pointer    <= write_pointer + 9'(sp_wr_en);
      read_pointer     <= read_pointer + 9'(sp_rd_en);
      words            <= words_next;
      read_phase       <= read_low;
      arrival          <= {arrival[0], sp_rd_en};
      arrival_high     <= {arrival_high[0], read_phase};
      allocated        <= allocated_next;
      allocate_pointer <= allocate_pointer ^ (direct || read_low);
      fill_pointer     <= fill_pointer ^ (direct || fill_high);
      head_pointer     <= head_pointer ^ pop;
      stall_seen       <= w_valid && !w_ready && (allocated == 2'd2);
`ifdef FOYER_T2_ARCHIVE
      out_beat         <= out_beat + BEAT_BITS'(pop && !head_plt);
`else
      out_beat         <= out_beat + BEAT_BITS'(pop);
`endif
      for (int entry = 0; entry < 2; entry++)
        queue_full[entry] <= (queue_full[entry] && !(pop && head_pointer == 1'(entry)))
                             || (direct && allocate_pointer == 1'(entry))
                             || (fill_high && fill_pointer == 1'(entry));
    end

`ifdef FOYER_T2_ARCHIVE
  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      plt_slot     <= 1'b0;
      plt_aw_ready <= 1'b0;
      plt_w_ready  <= 1'b0;
    end else begin
      plt_slot     <= plt_slot_next;
      plt_aw_ready <= plt_aw_ready_next;
      plt_w_ready  <= plt_w_ready_next;
    end

`endif
  // OUTPUT QUEUE DATA
  // Each half of an entry has its own gate, loaded from the input beat or a memory word.
  logic [1:0][63:0] queue_data;

  for (genvar entry = 0; entry < 2; entry++) begin : g_queue
    logic        low_clk;
    logic        high_clk;
    logic        low_load;
    logic        high_load;
    logic [31:0] low_word;
    logic [31:0] high_word;

    assign low_load  = (direct && allocate_pointer == 1'(entry))
                       || (fill_low && fill_pointer == 1'(entry));
    assign high_load = (direct && allocate_pointer == 1'(entry))
                       || (fill_high && fill_pointer == 1'(entry));

    clock_gate u_low_gate (
      .clk         (clk),
      .enable      (low_load),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      (high_load),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk)
      low_word <= arrival[1] ? sp_rd_data : beat_data[31:0];

    always_ff @(posedge high_clk)
      high_word <= arrival[1] ? sp_rd_data : beat_data[63:32];

    assign queue_data[entry] = {high_word, low_word};
  end

  assign w_data = queue_data[head_pointer];
`ifdef FOYER_T2_ARCHIVE
  // PLT BURST ENDS
  // Memory words carry no marks, so a PLT burst is found at the output by its place in the
  // beat stream. Each PLT address leaves the number of spill bursts since the previous PLT
  // address and its own last beat, and the output counts finished spill bursts against that
  // number. Fewer than 64 spill bursts fit between the address and the output queue, so the
  // counts are kept modulo 64. A PLT burst has at most four beats (one 32-byte block).
  localparam int PLT_BURSTS = 4;   // PLT bursts between address and output

  logic [PLT_BURSTS-1:0][5:0] plt_run;
  logic [PLT_BURSTS-1:0][1:0] plt_end;
  logic [1:0]                 plt_tail;
  logic [1:0]                 plt_head;
  logic [2:0]                 plt_count;
  logic [5:0]                 spill_run;    // spill addresses since the last PLT address
  logic [5:0]                 spill_done;   // spill bursts sent since the last PLT burst
  logic [1:0]                 plt_beat;

  assign plt_room = (plt_count != 3'(PLT_BURSTS));
  assign head_plt = (plt_count != 3'd0) && (spill_done == plt_run[plt_head]);
  assign w_last   = head_plt ? (plt_beat == plt_end[plt_head]) : (out_beat == BEAT_BITS'(BEATS - 1));

  for (genvar entry = 0; entry < PLT_BURSTS; entry++) begin : g_plt_record
    logic       record_clk;
    logic [5:0] run;
    logic [1:0] last_beat;

    clock_gate u_record_gate (
      .clk         (clk),
      .enable      (plt_address_taken && plt_tail == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      run       <= spill_run;
      last_beat <= plt_aw_len[1:0];
    end

    assign plt_run[entry] = run;
    assign plt_end[entry] = last_beat;
  end

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      plt_tail   <= 2'd0;
      plt_head   <= 2'd0;
      plt_count  <= 3'd0;
      spill_run  <= 6'd0;
      spill_done <= 6'd0;
      plt_beat   <= 2'd0;
    end else begin
      plt_count <= plt_count + 3'(plt_address_taken) - 3'(pop && head_plt && w_last);
      if (plt_address_taken) begin
        plt_tail  <= plt_tail + 2'd1;
        spill_run <= 6'd0;
      end else if (aw_load)
        spill_run <= spill_run + 6'd1;
      if (pop && head_plt) begin
        plt_beat <= w_last ? 2'd0 : plt_beat + 2'd1;
        if (w_last) begin
          plt_head   <= plt_head + 2'd1;
          spill_done <= 6'd0;
        end
      end else if (pop && w_last)
        spill_done <= spill_done + 6'd1;
    end
`else
  assign w_last = (out_beat == BEAT_BITS'(BEATS - 1));
`endif

  // BURSTS IN FLIGHT PER PARITY
  // A burst counts from its first beat taken to its write response. Responses come in
  // order, and the outstanding bursts form at most two runs of one parity each (frame f+2
  // starts only after frame f has been read back), so the parity of the oldest run is kept.
  logic [1:0][15:0] bursts;
  logic             oldest_parity;
  logic             oldest_parity_next;
  logic             run_ends;
  logic             left_after_response;

  assign run_ends            = write_response && (bursts[oldest_parity] == 16'd1);
  assign left_after_response = (bursts[!oldest_parity] != '0)
                               || (bursts[oldest_parity] > 16'(write_response));

  always_comb begin
    oldest_parity_next = oldest_parity;
    if (aw_load && !left_after_response)
      oldest_parity_next = spill_parity;
    else if (run_ends)
      oldest_parity_next = !oldest_parity;
  end

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      bursts        <= '0;
      oldest_parity <= 1'b0;
      area_idle     <= 2'b11;
    end else begin
      oldest_parity <= oldest_parity_next;
      for (int parity = 0; parity < 2; parity++) begin
        case ({aw_load && spill_parity == 1'(parity), write_response && oldest_parity == 1'(parity)})
          2'b10:   bursts[parity] <= bursts[parity] + 16'd1;
          2'b01:   bursts[parity] <= bursts[parity] - 16'd1;
          default: bursts[parity] <= bursts[parity];
        endcase
        // A slot still waiting at a builder keeps its parity busy as well
        area_idle[parity] <= (bursts[parity] == '0) && !((|spill_valid) && spill_parity == 1'(parity));
      end
    end

endmodule
