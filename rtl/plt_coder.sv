// PLT coder: measures each packet at the stream pins and codes its length in 7-bit groups.
module plt_coder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // STREAM TRANSFERS AT THE PINS
  input  logic        hdr_take,
  input  logic [3:0]  hdr_bytes,
  input  logic        hdr_last,
  input  logic [5:0]  hdr_count,
  input  logic        hdr_eof,
  input  logic        dsc_take,
  input  logic [15:0] dsc_bytes,
  input  logic        dsc_last,

  // TABLE BASE OF THE FRAME AT THE PINS
  input  logic [31:3] plt_base,          // frame queue head
  output logic [31:3] frame_base,

  // HEADER OUTPUT INTAKE
  input  logic        packet_granted,    // last header word of a packet taken into staging
  output logic        queue_hold,

  // CODED PACKETS
  output logic        code_valid,
  input  logic        code_ready,
  output logic [23:0] code_data,         // first byte in 23:16
  output logic [1:0]  code_count,        // 1 to 3 bytes
  output logic        code_last          // last packet of the frame
);

  localparam int QUEUE_DEPTH = 12;      // header_output's 8 packets, its 2 output registers, our 2 stages
  localparam int LENGTH_BITS = 18;       // 48 code-blocks of 4,095 bytes and a header under 1 KB

  logic unit_clk;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // TRANSFER REGISTER
  logic        take;
  logic [15:0] take_bytes_in;
  logic        take_end_in;
  logic        take_frame_end_in;
  logic        in_frame;
  logic        eof_seen;
  logic        take_valid;
  logic        take_start;
  logic        take_end;
  logic        take_frame_end;
  logic [15:0] take_bytes;
  logic        take_clk;

  assign take              = hdr_take || dsc_take;
  assign take_bytes_in     = hdr_take ? {12'd0, hdr_bytes} : dsc_bytes;
  assign take_end_in       = hdr_take ? (hdr_last && (hdr_count == 6'd0)) : dsc_last;
  assign take_frame_end_in = take_end_in && (hdr_take ? hdr_eof : eof_seen);

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      in_frame       <= 1'b0;
      eof_seen       <= 1'b0;
      take_valid     <= 1'b0;
      take_start     <= 1'b0;
      take_end       <= 1'b0;
      take_frame_end <= 1'b0;
    end else begin
      take_valid     <= take;
      take_start     <= take && !in_frame;
      take_end       <= take && take_end_in;
      take_frame_end <= take && take_frame_end_in;
      if (take) begin
        in_frame <= !take_frame_end_in;
        eof_seen <= !take_frame_end_in && (eof_seen || (hdr_take && hdr_eof));
      end
    end

  clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk)
    take_bytes <= take_bytes_in;

  // The head of the frame queue moves on one cycle after the previous frame's last
  // transfer, so the base is taken from the registered first transfer, not the pins.
  logic base_clk;

  clock_gate u_base_gate (
    .clk         (clk),
    .enable      (take_start),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk)
    frame_base <= plt_base;

  // PACKET LENGTH
  logic [LENGTH_BITS-1:0] packet_bytes;
  logic [LENGTH_BITS-1:0] packet_length;

  assign packet_length = packet_bytes + LENGTH_BITS'(take_bytes);

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n)
      packet_bytes <= '0;
    else if (take_valid)
      packet_bytes <= take_end ? '0 : packet_length;

  // LENGTH QUEUE
  logic [LENGTH_BITS:0] queue [QUEUE_DEPTH];
  logic [3:0]           write_pointer;
  logic [3:0]           read_pointer;
  logic [3:0]           queue_count;
  logic [3:0]           pending;         // granted at the intake, not yet coded
  logic                 push;
  logic                 load;

  assign push = take_valid && take_end;
  assign load = (queue_count != 4'd0) && (!code_valid || code_ready);

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == 4'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [LENGTH_BITS:0] stored;

    always_ff @(posedge entry_clk)
      stored <= {take_frame_end, packet_length};

    assign queue[entry] = stored;
  end

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      queue_count   <= 4'd0;
      pending       <= 4'd0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
      if (load)
        read_pointer <= (read_pointer == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
      queue_count <= queue_count + 4'(push) - 4'(load);
      pending     <= pending + 4'(packet_granted) - 4'(load);
    end

  // Every packet granted at the intake ends up in the queue unless the writer takes it,
  // so the intake stops while the queue could not hold one more.
  assign queue_hold = (pending >= 4'(QUEUE_DEPTH));

  // CODING
  // ISO/IEC 15444-1 Iplt: 7-bit groups, most significant first, bit 7 set on all but the last.
  logic [LENGTH_BITS:0] head;
  logic [LENGTH_BITS-1:0] head_length;
  logic [3:0]  group_high;
  logic [6:0]  group_middle;
  logic [6:0]  group_low;
  logic [23:0] coded;
  logic [1:0]  coded_count;

  assign head         = queue[read_pointer];
  assign head_length  = head[LENGTH_BITS-1:0];
  assign group_high   = head_length[17:14];
  assign group_middle = head_length[13:7];
  assign group_low    = head_length[6:0];

  always_comb
    if (group_high != 4'd0) begin
      coded       = {4'b1000, group_high, 1'b1, group_middle, 1'b0, group_low};
      coded_count = 2'd3;
    end else if (group_middle != 7'd0) begin
      coded       = {1'b1, group_middle, 1'b0, group_low, 8'h00};
      coded_count = 2'd2;
    end else begin
      coded       = {1'b0, group_low, 16'h0000};
      coded_count = 2'd1;
    end

  // OUTPUT REGISTER
  logic code_clk;

  clock_gate u_code_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (code_clk)
  );

  always_ff @(posedge code_clk)
    code_data <= coded;

  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      code_valid <= 1'b0;
      code_count <= 2'd1;
      code_last  <= 1'b0;
    end else if (load) begin
      code_valid <= 1'b1;
      code_count <= coded_count;
      code_last  <= head[LENGTH_BITS];
    end else if (code_ready) begin
      code_valid <= 1'b0;
    end

endmodule
