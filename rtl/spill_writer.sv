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

  // BURSTS TO THE AXI MASTER
  output logic             aw_valid,
  input  logic             aw_ready,
  output logic [31:0]      aw_addr,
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

  assign take       = spill_valid & spill_ready;
  assign beat_taken = |take;
  assign last_taken = |(take & spill_last);

  always_comb begin
    candidates = 4'b0000;
    if (!slot_open)
      candidates = spill_valid;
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

  assign slot_open_next  = (slot_open && !last_taken) || pick_found;
  assign owner_next      = pick_found ? pick : owner;
  assign first_beat_next = pick_found || (first_beat && !beat_taken);

  // WRITE ADDRESS REQUEST
  // Bases are 4 KB aligned, so only the page number takes part in the add.
  logic        aw_load;
  logic        aw_valid_next;
  logic [14:0] cb_selected;
  logic [19:0] page;
  logic        address_clk;

  assign aw_load       = beat_taken && first_beat;
  assign aw_valid_next = aw_load || (aw_valid && !aw_ready);
  assign cb_selected   = spill_cb[owner];
  assign page          = spill_base[31:12] + 20'(cb_selected[14:PAGE_SHIFT]);

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (aw_load),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk)
    aw_addr <= {page, cb_selected[PAGE_SHIFT-1:0], SLOT_SHIFT'(0)};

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

  always_ff @(posedge beat_clk)
    beat_data <= spill_data[owner];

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
  assign ready_next     = slot_open_next && beat_free_next && !(first_beat_next && aw_valid_next);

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
      out_beat         <= out_beat + BEAT_BITS'(pop);
      for (int entry = 0; entry < 2; entry++)
        queue_full[entry] <= (queue_full[entry] && !(pop && head_pointer == 1'(entry)))
                             || (direct && allocate_pointer == 1'(entry))
                             || (fill_high && fill_pointer == 1'(entry));
    end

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
  assign w_last = (out_beat == BEAT_BITS'(BEATS - 1));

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
