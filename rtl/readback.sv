// Readback and layer assignment: slot reads, per-beat threshold compares and layer-end records.
module readback
  import foyer_t2_pkg::*;
#(
  parameter int HULL_POINTS = 16
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // FRAME QUEUE HEAD
  input  logic            fq_valid,
  input  frame_job_t      fq_job,
  input  logic            fq_parity,
  input  logic [1:0]      area_idle,

  // PRECINCT FETCH
  input  logic            fetch_valid,
  output logic            fetch_ready,
  input  logic [14:0]     fetch_cb_first,
  input  logic [5:0]      fetch_count,
  input  logic [1:0]      fetch_context,
  output logic            fetch_done,

  // RING RELEASE
  input  logic            ring_release,
  input  logic [5:0]      ring_release_count,

  // SET-UP WORDS
  output logic            setup_valid,
  input  logic            setup_ready,
  output logic [1:0]      setup_context,
  output logic [6:0]      setup_position,
  output logic [5:0]      setup_index,
  output logic [3:0]      setup_incl,
  output logic [4:0]      setup_zbp,

  // READBACK MEMORY WRITE PORT
  output logic            rb_wr_en,
  output logic [8:0]      rb_wr_addr,
  output logic [31:0]     rb_wr_data,

  // SLOT READS
  output logic            read_valid,
  input  logic            read_ready,
  output logic [31:0]     read_addr,
  input  logic            beat_valid,
  input  logic [63:0]     beat_data,
  input  logic            beat_error,
  input  logic            beat_last
);

  localparam int SLOT_SHIFT = (HULL_POINTS > 16) ? 7 : 6;
  localparam int PAGE_SHIFT = 12 - SLOT_SHIFT;
  localparam int SLOTS      = 8;   // slots from read issue until their set-up word is taken
  localparam int TAG_BITS   = $clog2(SLOTS);

  logic unit_clk;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // FETCH COMMAND
  // A command is taken as soon as the previous one has issued its last read, so the reads
  // of several precincts can be in flight together.
  logic                command_active;
  logic [14:0]         command_cb;
  logic [5:0]          command_left;
  logic [1:0]          command_context;
  logic [5:0]          command_index;
  logic [TAG_BITS:0]   used;
  logic                accept;
  logic                issue;
  logic                issue_last;
  logic                command_active_next;
  logic                command_clk;

  // RECORD POSITIONS
  // Slots take the readback memory's 96 record positions in turn. A read is issued only
  // when its position is free, and the precinct engine gives positions back once their
  // precinct is coded.
  logic [6:0]          position;
  logic [6:0]          space;

  assign accept              = fetch_valid && fetch_ready;
  assign issue               = command_active && (!read_valid || read_ready) && (used != (TAG_BITS+1)'(SLOTS))
                               && (space != 7'd0) && fq_valid && area_idle[fq_parity];
  assign issue_last          = issue && (command_left == 6'd1);
  assign command_active_next = accept || (command_active && !issue_last);

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (accept || issue),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk)
    if (accept) begin
      command_cb    <= fetch_cb_first;
      command_left  <= fetch_count;
      command_context <= fetch_context;
      command_index <= 6'd0;
    end else begin
      command_cb    <= command_cb + 15'd1;
      command_left  <= command_left - 6'd1;
      command_index <= command_index + 6'd1;
    end

  // READ ADDRESS
  // Spill bases are 4 KB aligned, so only the page number takes part in the add.
  logic [19:0] page;
  logic        address_clk;

  assign page = fq_job.spill_base + 20'(command_cb[14:PAGE_SHIFT]);

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk)
    read_addr <= {page, command_cb[PAGE_SHIFT-1:0], SLOT_SHIFT'(0)};

  // SLOT TAGS
  // One entry per slot in flight: written at read issue, completed after the record is
  // written and released when its set-up word is taken. R beats cannot be stalled, so a
  // read is issued only when its entry is free.
  logic [SLOTS-1:0][1:0] tag_context;
  logic [SLOTS-1:0][6:0] tag_position;
  logic [SLOTS-1:0][5:0] tag_index;
  logic [SLOTS-1:0]      tag_last;
  logic [SLOTS-1:0][3:0] tag_incl;
  logic [SLOTS-1:0][4:0] tag_zbp;
  logic [SLOTS-1:0]      tag_filled;
  logic [TAG_BITS-1:0]   allocate_pointer;
  logic [TAG_BITS-1:0]   fill_pointer;
  logic [TAG_BITS-1:0]   release_pointer;
  logic                  fill;
  logic                  release_slot;
  logic [3:0]            write_incl;
  logic [4:0]            write_zbp;

  for (genvar entry = 0; entry < SLOTS; entry++) begin : g_tag
    logic       issue_clk;
    logic       fill_clk;
    logic [1:0] context_id;
    logic [6:0] record_position;
    logic [5:0] index;
    logic       last;
    logic [3:0] incl;
    logic [4:0] zero_planes;

    clock_gate u_issue_gate (
      .clk         (clk),
      .enable      (issue && allocate_pointer == TAG_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (issue_clk)
    );

    clock_gate u_fill_gate (
      .clk         (clk),
      .enable      (fill && fill_pointer == TAG_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (fill_clk)
    );

    always_ff @(posedge issue_clk) begin
      context_id         <= command_context;
      record_position <= position;
      index           <= command_index;
      last            <= (command_left == 6'd1);
    end

    always_ff @(posedge fill_clk) begin
      incl        <= write_incl;
      zero_planes <= write_zbp;
    end

    assign tag_context[entry]  = context_id;
    assign tag_position[entry] = record_position;
    assign tag_index[entry] = index;
    assign tag_last[entry]  = last;
    assign tag_incl[entry]  = incl;
    assign tag_zbp[entry]   = zero_planes;
  end

  // LAYER ENDS
  // Each beat carries two points. A point with zero passes is padding. The layer end is
  // the last point whose slope reaches the layer threshold.
  logic [31:0]      point0;
  logic [31:0]      point1;
  logic             present0;
  logic             present1;
  logic             beat_first;
  logic [7:0][17:0] ends;
  logic [4:0]       zbp;
  logic             zbp_found;
  logic             slot_error;
  logic             beat_clk;

  assign point0   = beat_data[31:0];
  assign point1   = beat_data[63:32];
  assign present0 = (point0[22:17] != 6'd0);
  assign present1 = (point1[22:17] != 6'd0);

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  for (genvar layer = 0; layer < 8; layer++) begin : g_end
    logic [17:0] layer_end;

    always_ff @(posedge beat_clk)
      if (present1 && ({1'b0, point1[31:23]} >= fq_job.thresholds[layer]))
        layer_end <= {point1[22:17], point1[11:0]};
      else if (present0 && ({1'b0, point0[31:23]} >= fq_job.thresholds[layer]))
        layer_end <= {point0[22:17], point0[11:0]};
      else if (beat_first)
        layer_end <= 18'd0;

    assign ends[layer] = layer_end;
  end

  always_ff @(posedge beat_clk) begin
    if (beat_first || !zbp_found) begin
      if (present0)
        zbp <= point0[16:12];
      else if (present1)
        zbp <= point1[16:12];
      else
        zbp <= 5'd0;
    end
    zbp_found  <= (zbp_found && !beat_first) || present0 || present1;
    slot_error <= (slot_error && !beat_first) || beat_error;
  end

  // RECORD
  // Layers from fq_job.layers up are zero, and a slot with an error beat is empty.
  logic [143:0] record;
  logic [7:0]   included;
  logic [3:0]   first_layer;
  logic         record_load;

  for (genvar layer = 0; layer < 8; layer++) begin : g_record
    logic kept;

    assign kept                   = (fq_job.layers > 4'(layer)) && !slot_error;
    assign record[18*layer +: 18] = kept ? ends[layer] : 18'd0;
    assign included[layer]        = kept && (ends[layer][17:12] != 6'd0);
  end

  always_comb begin
    first_layer = 4'd15;
    for (int layer = 7; layer >= 0; layer--)
      if (included[layer])
        first_layer = 4'(layer);
  end

  // RECORD WRITE
  // Five words at five times the record position, low word first. The next slot's last beat is at
  // least eight cycles later, so one shift register is enough.
  logic [143:0] write_shift;
  logic [8:0]   write_address;
  logic [2:0]   word_count;
  logic         writing;
  logic         write_clk;
  logic         result_clk;
  logic [8:0]   record_address;

  assign record_address = {tag_position[fill_pointer], 2'b00} + {2'b00, tag_position[fill_pointer]};

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (record_load || writing),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (record_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge write_clk)
    if (record_load) begin
      write_shift   <= record;
      write_address <= record_address;
    end else begin
      write_shift   <= write_shift >> 32;
      write_address <= write_address + 9'd1;
    end

  always_ff @(posedge result_clk) begin
    write_incl <= first_layer;
    write_zbp  <= slot_error ? 5'd0 : zbp;
  end

  assign fill       = writing && (word_count == 3'd4);
  assign rb_wr_en   = writing;
  assign rb_wr_addr = write_address;
  assign rb_wr_data = write_shift[31:0];

  // SET-UP WORDS
  assign setup_valid  = tag_filled[release_pointer];
  assign setup_context  = tag_context[release_pointer];
  assign setup_position = tag_position[release_pointer];
  assign setup_index  = tag_index[release_pointer];
  assign setup_incl   = tag_incl[release_pointer];
  assign setup_zbp    = tag_zbp[release_pointer];
  assign release_slot = setup_valid && setup_ready;

  // CONTROL
  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      command_active   <= 1'b0;
      fetch_ready      <= 1'b0;
      read_valid       <= 1'b0;
      used             <= '0;
      allocate_pointer <= '0;
      fill_pointer     <= '0;
      release_pointer  <= '0;
      tag_filled       <= '0;
      beat_first       <= 1'b1;
      record_load      <= 1'b0;
      writing          <= 1'b0;
      word_count       <= 3'd0;
      fetch_done       <= 1'b0;
      position         <= 7'd0;
      space            <= 7'd96;
    end else begin
      command_active   <= command_active_next;
      fetch_ready      <= !command_active_next;
      read_valid       <= issue || (read_valid && !read_ready);
      used             <= used + (TAG_BITS+1)'(issue) - (TAG_BITS+1)'(release_slot);
      allocate_pointer <= allocate_pointer + TAG_BITS'(issue);
      fill_pointer     <= fill_pointer + TAG_BITS'(fill);
      release_pointer  <= release_pointer + TAG_BITS'(release_slot);
      for (int entry = 0; entry < SLOTS; entry++)
        tag_filled[entry] <= (tag_filled[entry] && !(release_slot && release_pointer == TAG_BITS'(entry)))
                             || (fill && fill_pointer == TAG_BITS'(entry));
      if (beat_valid)
        beat_first <= beat_last;
      record_load      <= beat_valid && beat_last;
      writing          <= record_load || (writing && word_count != 3'd4);
      word_count       <= writing ? word_count + 3'd1 : 3'd0;
      fetch_done       <= release_slot && tag_last[release_pointer];
      if (issue)
        position <= (position == 7'd95) ? 7'd0 : position + 7'd1;
      space <= space - 7'(issue) + (ring_release ? {1'b0, ring_release_count} : 7'd0);
    end

endmodule
