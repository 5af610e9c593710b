// PLT writer: packs coded packet lengths into 64-bit beats and writes each frame's table over AXI4.
module plt_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // CODED PACKETS
  input  logic        code_valid,
  output logic        code_ready,
  input  logic [23:0] code_data,
  input  logic [1:0]  code_count,
  input  logic        code_last,
  input  logic [31:3] frame_base,
  output logic        frame_done,        // the count beat has been sent

  // PLT WRITE SOURCE
  output logic        plt_aw_valid,
  input  logic        plt_aw_ready,
  output logic [31:0] plt_aw_addr,
  output logic [7:0]  plt_aw_len,
  output logic        plt_w_valid,
  input  logic        plt_w_ready,
  output logic [63:0] plt_w_data,
  output logic        plt_w_last
);

  localparam int DEPTH       = 8;        // beats
  localparam int BLOCK_BEATS = 4;        // bursts never cross a 32-byte boundary
  localparam int COUNT_BITS  = 21;       // 3 bytes for each of at most 589,680 packets

  logic unit_clk;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // FRAME STATE
  logic                  frame_open;
  logic                  closing;        // the frame's last packet was packed last cycle
  logic                  data_complete;
  logic [COUNT_BITS-1:0] byte_count;
  logic [3:0]            fifo_count;
  logic                  pop;
  logic                  push;
  logic [63:0]           push_beat;

  // A packet pushes at most one beat and the frame's last one a padded beat after it.
  assign code_ready = !closing && !data_complete && (fifo_count <= 4'(DEPTH - 2));
  assign pop        = code_valid && code_ready;

  // BYTE PACKING
  // Table byte k sits in lane k mod 8, so fill is also the lane of the next byte.
  logic [2:0]      fill;
  logic [7:0][7:0] assembly;
  logic [7:0][7:0] assembly_next;
  logic [7:0][7:0] packed_beat;
  logic [2:0][7:0] code_bytes;
  logic            wrap;
  logic            assembly_clk;

  assign code_bytes = {code_data[7:0], code_data[15:8], code_data[23:16]};
  assign wrap       = ({1'b0, fill} + {2'b00, code_count}) >= 4'd8;

  always_comb
    for (int lane = 0; lane < 8; lane++) begin
      logic [2:0] offset;
      logic       written;
      logic [7:0] incoming;
      offset   = 3'(lane) - fill;
      written  = offset < {1'b0, code_count};
      case (offset[1:0])
        2'd0:    incoming = code_bytes[0];
        2'd1:    incoming = code_bytes[1];
        default: incoming = code_bytes[2];
      endcase
      packed_beat[lane] = (3'(lane) >= fill) ? incoming : assembly[lane];
      if (written && !(wrap && 3'(lane) >= fill))
        assembly_next[lane] = incoming;
      else if (!wrap && 3'(lane) < fill)
        assembly_next[lane] = assembly[lane];
      else
        assembly_next[lane] = 8'h00;
    end

  clock_gate u_assembly_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (assembly_clk)
  );

  always_ff @(posedge assembly_clk)
    assembly <= assembly_next;

  // The closing cycle pushes the partial beat, whose unused lanes are already zero.
  assign push      = (pop && wrap) || (closing && (fill != 3'd0));
  assign push_beat = closing ? assembly : packed_beat;

  // BEAT FIFO
  logic [63:0] entries [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  unclaimed;            // beats without a burst address yet
  logic        w_take;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == 3'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [63:0] stored;

    always_ff @(posedge entry_clk)
      stored <= push_beat;

    assign entries[entry] = stored;
  end

  // BURST REQUESTS
  // Data bursts run to the next 32-byte boundary once their beats are packed. The
  // count beat at the base goes last, after every data burst of the frame.
  logic [31:3] burst_address;        // next data beat without a burst
  logic [2:0]  block_left;
  logic [2:0]  burst_beats;
  logic        block_full;
  logic        data_request;
  logic        count_request;
  logic        count_asked;
  logic        count_granted;
  logic        aw_is_count;
  logic        aw_free;
  logic        aw_load;
  logic        aw_clk;
  logic        address_clk;
  logic [31:3] address_next;

  assign block_left    = 3'(BLOCK_BEATS) - {1'b0, burst_address[4:3]};
  assign block_full    = unclaimed >= {1'b0, block_left};
  assign burst_beats   = block_full ? block_left : unclaimed[2:0];
  assign data_request  = block_full || (data_complete && (unclaimed != 4'd0));
  assign count_request = data_complete && (unclaimed == 4'd0) && !count_asked;
  assign aw_free       = !plt_aw_valid || plt_aw_ready;
  assign aw_load       = aw_free && (data_request || count_request);

  // The table's first data beat follows the count beat at the base.
  assign address_next  = frame_open ? burst_address + 29'(burst_beats) : frame_base + 29'd1;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      ((pop && !frame_open) || (aw_load && data_request)),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk)
    burst_address <= address_next;

  clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (aw_load),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk)
    plt_aw_addr <= data_request ? {burst_address, 3'b000} : {frame_base, 3'b000};

  always_ff @(posedge aw_clk or negedge rst_n)
    if (!rst_n) begin
      plt_aw_len  <= 8'd0;
      aw_is_count <= 1'b0;
    end else begin
      plt_aw_len  <= data_request ? 8'(burst_beats - 3'd1) : 8'd0;
      aw_is_count <= !data_request;
    end

  // WRITE DATA
  logic sending_count;
  logic w_address_clk;
  logic [1:0] w_address;             // bits 4:3 of the next data beat's address

  assign sending_count = (fifo_count == 4'd0) && count_granted;
  assign plt_w_valid   = (fifo_count != 4'd0) || count_granted;
  assign plt_w_data    = sending_count ? 64'(byte_count) : entries[read_pointer];
  assign plt_w_last    = sending_count || (w_address == 2'b11) || (data_complete && (fifo_count == 4'd1));
  assign w_take        = plt_w_valid && plt_w_ready && !sending_count;
  assign frame_done    = plt_w_valid && plt_w_ready && sending_count;

  clock_gate u_w_address_gate (
    .clk         (clk),
    .enable      (w_take || (pop && !frame_open)),
    .test_enable (scan_en),
    .gated_clk   (w_address_clk)
  );

  always_ff @(posedge w_address_clk)
    w_address <= frame_open ? w_address + 2'd1 : frame_base[4:3] + 2'd1;

  // CONTROL
  always_ff @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      frame_open    <= 1'b0;
      closing       <= 1'b0;
      data_complete <= 1'b0;
      byte_count    <= '0;
      fill          <= 3'd0;
      fifo_count    <= 4'd0;
      unclaimed     <= 4'd0;
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      plt_aw_valid  <= 1'b0;
      count_asked   <= 1'b0;
      count_granted <= 1'b0;
    end else begin
      closing    <= pop && code_last;
      fifo_count <= fifo_count + 4'(push) - 4'(w_take);
      unclaimed  <= unclaimed + 4'(push) - ((aw_load && data_request) ? {1'b0, burst_beats} : 4'd0);
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (w_take)
        read_pointer <= read_pointer + 3'd1;
      if (pop) begin
        frame_open <= 1'b1;
        fill       <= fill + 3'(code_count);
        byte_count <= byte_count + COUNT_BITS'(code_count);
      end
      if (closing) begin
        fill          <= 3'd0;
        data_complete <= 1'b1;
      end
      if (aw_load)
        plt_aw_valid <= 1'b1;
      else if (plt_aw_ready)
        plt_aw_valid <= 1'b0;
      if (aw_load && !data_request)
        count_asked <= 1'b1;
      if (plt_aw_valid && plt_aw_ready && aw_is_count)
        count_granted <= 1'b1;
      if (frame_done) begin
        frame_open    <= 1'b0;
        data_complete <= 1'b0;
        byte_count    <= '0;
        count_asked   <= 1'b0;
        count_granted <= 1'b0;
      end
    end

endmodule
