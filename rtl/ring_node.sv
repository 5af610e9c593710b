// Register ring node 0x11 with the shadow registers, COMMIT, STATUS and ID.
module ring_node
  import foyer_t2_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output frame_cfg_t  shadow,
  output logic        commit_request,     // COMMIT on ring_in now, or held
  output logic        commit_copy,        // that commit also copies the shadows
  input  logic        commit_take,
  input  logic        handshake_busy,
  input  logic        status_load,
  input  logic [11:0] status_return       // frames packed, committed, copy received, read error, write error
);

  // ADDRESS MAP
  localparam logic [5:0]  NODE_ID           = 6'h11;
  localparam logic [15:0] ID_VALUE          = 16'hF072;
  localparam logic [7:0]  ADDR_BASE0_LOW    = 8'h10;
  localparam logic [7:0]  ADDR_BASE0_HIGH   = 8'h11;
  localparam logic [7:0]  ADDR_BASE1_LOW    = 8'h12;
  localparam logic [7:0]  ADDR_BASE1_HIGH   = 8'h13;
  localparam logic [7:0]  ADDR_FRAME        = 8'h14;
  localparam logic [7:0]  ADDR_PRECINCTS    = 8'h15;
  localparam logic [7:0]  ADDR_GRID_LOW     = 8'h16;
  localparam logic [7:0]  ADDR_GRID_HIGH    = 8'h17;
  localparam logic [7:0]  ADDR_PLT_LOW      = 8'h18;
  localparam logic [7:0]  ADDR_PLT_HIGH     = 8'h19;
  localparam logic [7:0]  ADDR_COMMIT       = 8'h1E;
  localparam logic [7:0]  ADDR_STATUS       = 8'h1F;
  localparam logic [7:0]  ADDR_ID           = 8'h20;

  // PROTOCOL STATE
  logic        node_clk;
  logic        word_clk;
  logic        command_clk;
  logic        expect_data;
  logic        pair_hit;
  logic        pair_read;
  logic [7:0]  pair_address;
  logic        write_pending;              // data word of a write pair sits in ring_out_data
  logic        command_hit;
  logic        read_reply;
  logic [15:0] read_value;

  clock_gate u_node_gate (
    .clk         (ring_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (node_clk)
  );

  clock_gate u_word_gate (
    .clk         (ring_clk),
    .enable      (ring_in_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  clock_gate u_command_gate (
    .clk         (ring_clk),
    .enable      (ring_in_valid & ~expect_data),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  assign command_hit = ~expect_data & (ring_in_data[13:8] == NODE_ID) & ~ring_in_data[14];
  assign read_reply  = expect_data & pair_hit & pair_read;

  always_ff @(posedge node_clk or negedge ring_rst_n)
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      write_pending  <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
      write_pending  <= ring_in_valid & expect_data & pair_hit & ~pair_read;
    end

  always_ff @(posedge word_clk or negedge ring_rst_n)
    if (!ring_rst_n)
      expect_data <= 1'b0;
    else
      expect_data <= ~expect_data;

  // The ring allows one cycle per node, so the output register is also the input register.
  always_ff @(posedge word_clk)
    if (read_reply)
      ring_out_data <= read_value;
    else
      ring_out_data <= {ring_in_data[15], ring_in_data[14] | command_hit, ring_in_data[13:0]};

  always_ff @(posedge command_clk or negedge ring_rst_n)
    if (!ring_rst_n) begin
      pair_hit     <= 1'b0;
      pair_read    <= 1'b0;
      pair_address <= 8'h00;
    end else begin
      pair_hit     <= command_hit;
      pair_read    <= ring_in_data[15];
      pair_address <= ring_in_data[7:0];
    end

  // SHADOW REGISTERS
  // Written one cycle after the data word, from the output register, so they load from flip-flops.
  logic [15:0][15:0] budget_word;
  logic [3:0]        base0_low;
  logic [15:0]       base0_high;
  logic [3:0]        base1_low;
  logic [15:0]       base1_high;
  logic [3:0]        layers;
  logic [1:0]        order;
  logic [1:0]        components;
  logic [2:0]        resolutions;
  logic [11:0]       precincts;
  logic [15:0]       grid_low;
  logic [7:0]        grid_high;
  logic [15:0]       plt_low;
  logic [15:0]       plt_high;

  for (genvar word = 0; word < 16; word++) begin : g_budget
    logic        budget_clk;
    logic [15:0] value;

    clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (write_pending & (pair_address == 8'(word))),
      .test_enable (scan_en),
      .gated_clk   (budget_clk)
    );

    always_ff @(posedge budget_clk or negedge ring_rst_n)
      if (!ring_rst_n)
        value <= 16'hFFFF;
      else
        value <= ring_out_data;

    assign budget_word[word] = value;
  end

  logic base0_low_clk;
  logic base0_high_clk;
  logic base1_low_clk;
  logic base1_high_clk;
  logic frame_clk;
  logic precincts_clk;
  logic grid_low_clk;
  logic grid_high_clk;
  logic plt_low_clk;
  logic plt_high_clk;

  clock_gate u_base0_low_gate (
    .clk         (ring_clk),
    .enable      (write_pending & (pair_address == ADDR_BASE0_LOW)),
    .test_enable (scan_en),
    .gated_clk   (base0_low_clk)
  );

  clock_gate u_base0_high_gate (
    .clk         (ring_clk),
    .enable      (write_pending & (pair_address == ADDR_BASE0_HIGH)),
    .test_enable (scan_en),
    .gated_clk   (base0_high_clk)
  );

  clock_gate u_base1_low_gate (
    .clk         (ring_clk),
    .enable      (write_pending & (pair_address == ADDR_BASE1_LOW)),
    .test_enable (scan_en),
    .gated_clk   (base1_low_clk)
  );

  clock_gate u_base1_high_gate (
    .clk         (ring_clk),
    .enable      (write_pending & (pair_address == ADDR_BASE1_HIGH)),
    .test_enable (scan_en),
    .gated_clk   (base1_high_clk)
  );

  clock_gate u_frame_gate (
    .clk         (ring_clk),
    .enable      (write_pending & (pair_address == ADDR_FRAME)),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  clock_gate u_precincts_gate (
    .clk         (ring_clk),
    .enable      (write_pending & (pair_address == ADDR_PRECINCTS)),
    .test_enable (scan_en),
    .gated_clk   (precincts_clk)
  );

  clock_gate u_grid_low_gate (
    .clk         (ring_clk),
    .enable      (write_pending & (pair_address == ADDR_GRID_LOW)),
    .test_enable (scan_en),
    .gated_clk   (grid_low_clk)
  );

  clock_gate u_grid_high_gate (
    .clk         (ring_clk),
    .enable      (write_pending & (pair_address == ADDR_GRID_HIGH)),
    .test_enable (scan_en),
    .gated_clk   (grid_high_clk)
  );

  clock_gate u_plt_low_gate (
    .clk         (ring_clk),
    .enable      (write_pending & (pair_address == ADDR_PLT_LOW)),
    .test_enable (scan_en),
    .gated_clk   (plt_low_clk)
  );

  clock_gate u_plt_high_gate (
    .clk         (ring_clk),
    .enable      (write_pending & (pair_address == ADDR_PLT_HIGH)),
    .test_enable (scan_en),
    .gated_clk   (plt_high_clk)
  );

  always_ff @(posedge base0_low_clk or negedge ring_rst_n)
    if (!ring_rst_n)
      base0_low <= 4'h0;
    else
      base0_low <= ring_out_data[15:12];

  always_ff @(posedge base0_high_clk or negedge ring_rst_n)
    if (!ring_rst_n)
      base0_high <= 16'h0000;
    else
      base0_high <= ring_out_data;

  always_ff @(posedge base1_low_clk or negedge ring_rst_n)
    if (!ring_rst_n)
      base1_low <= 4'h0;
    else
      base1_low <= ring_out_data[15:12];

  always_ff @(posedge base1_high_clk or negedge ring_rst_n)
    if (!ring_rst_n)
      base1_high <= 16'h0040;
    else
      base1_high <= ring_out_data;

  always_ff @(posedge frame_clk or negedge ring_rst_n)
    if (!ring_rst_n) begin
      layers      <= 4'd1;
      order       <= 2'd0;
      components  <= 2'd0;
      resolutions <= 3'd0;
    end else begin
      layers      <= ring_out_data[3:0];
      order       <= ring_out_data[5:4];
      components  <= ring_out_data[9:8];
      resolutions <= ring_out_data[14:12];
    end

  always_ff @(posedge precincts_clk or negedge ring_rst_n)
    if (!ring_rst_n)
      precincts <= 12'd1;
    else
      precincts <= ring_out_data[11:0];

  always_ff @(posedge grid_low_clk or negedge ring_rst_n)
    if (!ring_rst_n)
      grid_low <= 16'h0000;
    else
      grid_low <= ring_out_data;

  always_ff @(posedge grid_high_clk or negedge ring_rst_n)
    if (!ring_rst_n)
      grid_high <= 8'h00;
    else
      grid_high <= ring_out_data[7:0];

  always_ff @(posedge plt_low_clk or negedge ring_rst_n)
    if (!ring_rst_n)
      plt_low <= 16'h0000;
    else
      plt_low <= ring_out_data;

  always_ff @(posedge plt_high_clk or negedge ring_rst_n)
    if (!ring_rst_n)
      plt_high <= 16'h0000;
    else
      plt_high <= ring_out_data;

  // Word 2l is the low half of budget l, so the word array already has the budget layout
  assign shadow.budgets     = budget_word;
  assign shadow.spill_base0 = {base0_high, base0_low, 12'h000};
  assign shadow.spill_base1 = {base1_high, base1_low, 12'h000};
  assign shadow.plt_base    = {plt_high, plt_low};
  assign shadow.layers      = layers;
  assign shadow.order       = order;
  assign shadow.components  = components;
  assign shadow.resolutions = resolutions;
  assign shadow.precincts   = precincts;
  assign shadow.grid        = {grid_high, grid_low};

  // COMMIT REQUEST
  // A COMMIT is decoded from ring_in, so that the crossing takes it on the edge that puts its
  // data word on ring_out with the response bit. A ring reset after that edge then finds the
  // handshake already started. Only a COMMIT that meets a busy handshake waits in commit_held.
  logic commit_clk;
  logic commit_now;
  logic commit_held;
  logic commit_held_copy;

  assign commit_now     = ring_in_valid & expect_data & pair_hit & ~pair_read & (pair_address == ADDR_COMMIT);
  assign commit_request = commit_now | commit_held;
  assign commit_copy    = (commit_now & ring_in_data[0]) | commit_held_copy;

  clock_gate u_commit_gate (
    .clk         (ring_clk),
    .enable      (commit_now | commit_take),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk or negedge ring_rst_n)
    if (!ring_rst_n) begin
      commit_held      <= 1'b0;
      commit_held_copy <= 1'b0;
    end else begin
      commit_held      <= commit_request & ~commit_take;
      commit_held_copy <= commit_copy & ~commit_take;
    end

  // STATUS
  logic        status_clk;
  logic [11:0] status_word;

  clock_gate u_status_gate (
    .clk         (ring_clk),
    .enable      (status_load),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge ring_rst_n)
    if (!ring_rst_n)
      status_word <= 12'h000;
    else
      status_word <= status_return;

  // READ DATA
  always_comb
    if (pair_address < 8'h10)
      read_value = budget_word[pair_address[3:0]];
    else
      case (pair_address)
        ADDR_BASE0_LOW:  read_value = {base0_low, 12'h000};
        ADDR_BASE0_HIGH: read_value = base0_high;
        ADDR_BASE1_LOW:  read_value = {base1_low, 12'h000};
        ADDR_BASE1_HIGH: read_value = base1_high;
        ADDR_FRAME:      read_value = {1'b0, resolutions, 2'b00, components, 2'b00, order, layers};
        ADDR_PRECINCTS:  read_value = {4'h0, precincts};
        ADDR_GRID_LOW:   read_value = grid_low;
        ADDR_GRID_HIGH:  read_value = {8'h00, grid_high};
        ADDR_PLT_LOW:    read_value = plt_low;
        ADDR_PLT_HIGH:   read_value = plt_high;
        ADDR_STATUS:     read_value = {status_word[11:4], 3'h0, status_word[3:0], commit_held | handshake_busy};
        ADDR_ID:         read_value = ID_VALUE;
        default:         read_value = 16'h0000;
      endcase

endmodule
