// Convex hull of one code-block in log-slope form, emitted as spill beats and histogram updates.
module hull_builder
  import foyer_t2_pkg::*;
#(
  parameter int HULL_POINTS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        frame_start,
  output logic        finished,     // frame-end record taken and all output drained

  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [1:0]  rec_kind,
  input  logic [14:0] rec_cb,
  input  logic [5:0]  rec_pass,
  input  logic [4:0]  rec_zbp,
  input  logic [11:0] rec_length,
  input  logic [31:0] rec_distortion,

  output logic        spill_valid,
  input  logic        spill_ready,
  output logic [14:0] spill_cb,
  output logic [63:0] spill_data,
  output logic        spill_last,

  output logic        upd_valid,
  input  logic        upd_ready,
  output logic [8:0]  upd_bin,
  output logic [12:0] upd_weight
);

  localparam int BEATS      = (HULL_POINTS <= 16) ? 8 : 16;
  localparam int WORDS      = 2 * BEATS;
  localparam int INDEX_BITS = $clog2(WORDS);
  localparam int COUNT_BITS = $clog2(HULL_POINTS + 1);

  typedef enum logic [3:0] {
    IDLE,
    SUBTRACT,
    DETECT,
    NORMALIZE,
    SLOPE,
    COMPARE,
    LOAD,
    PUSH,
    EMIT
  } state_t;

  typedef struct packed {
    logic [8:0]  slope;
    logic [5:0]  passes;
    logic [11:0] length;
    logic [31:0] distortion;
  } point_t;

  // Round(16 * log2(1 + f/16)), the fraction part of lg().
  function automatic logic [3:0] log_fraction(input logic [3:0] fraction);
    case (fraction)
      4'd0:    log_fraction = 4'd0;
      4'd1:    log_fraction = 4'd1;
      4'd2:    log_fraction = 4'd3;
      4'd3:    log_fraction = 4'd4;
      4'd4:    log_fraction = 4'd5;
      4'd5:    log_fraction = 4'd6;
      4'd6:    log_fraction = 4'd7;
      4'd7:    log_fraction = 4'd8;
      4'd8:    log_fraction = 4'd9;
      4'd9:    log_fraction = 4'd10;
      4'd10:   log_fraction = 4'd11;
      4'd11:   log_fraction = 4'd12;
      4'd12:   log_fraction = 4'd13;
      4'd13:   log_fraction = 4'd14;
      default: log_fraction = 4'd15;
    endcase
  endfunction

  state_t                state;
  logic [COUNT_BITS-1:0] count;
  logic [INDEX_BITS-1:0] read_index;
  logic                  frame_done;
  logic                  accept;
  logic                  stack_empty;
  logic                  stack_full;
  logic                  control_clk;

  // record being placed
  logic [11:0] record_length;
  logic [31:0] record_distortion;
  logic [5:0]  record_passes;
  logic        record_last;
  logic [14:0] block;
  logic [4:0]  zero_planes;

  // stack and its top
  point_t stack [HULL_POINTS];
  point_t stack_read;
  point_t new_point;
  point_t top;

  // slope pipeline
  logic [11:0] diff_length;
  logic [31:0] diff_distortion;
  logic        diff_negative;
  logic [31:0] distortion_difference;
  logic        no_borrow;
  logic [1:0]  msb_distortion_high;
  logic [1:0]  msb_length_high;
  logic [11:0] partial_distortion;
  logic [7:0]  partial_length;
  logic [8:0]  lg_distortion;
  logic [7:0]  lg_length;
  logic        drop;
  logic        length_zero;
  logic [8:0]  slope;
  logic        pop;

  // emission
  logic        issue_done;
  logic        read_fire;
  logic        read_valid;
  logic        read_point;
  logic        read_odd;
  logic        read_last;
  logic        read_first;
  logic [8:0]  read_slope;
  logic [5:0]  read_passes;
  logic [11:0] read_length;
  logic        read_move;
  logic        spill_free;
  logic        update_free;
  logic [31:0] point_word;
  logic [31:0] low_word;
  logic [11:0] previous_length;

  assign rec_ready   = (state == IDLE) & ~frame_done;
  assign accept      = rec_valid & rec_ready;
  assign stack_full  = (count == COUNT_BITS'(HULL_POINTS));
  assign finished    = frame_done & (state == IDLE) & ~spill_valid & ~upd_valid;

  // RECORD REGISTERS
  logic record_clk;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_length     <= rec_length;
    record_distortion <= rec_distortion;
    record_passes     <= rec_pass + 6'd1;
    record_last       <= (rec_kind == KIND_LAST_PASS);
    block             <= rec_cb;
    zero_planes       <= rec_zbp;
  end

  // SUBTRACT
  logic subtract_clk;

  prefix_adder #(.WIDTH(32)) u_distortion_subtract (
    .a         (record_distortion),
    .b         (~top.distortion),
    .carry_in  (1'b1),
    .sum       (distortion_difference),
    .carry_out (no_borrow)
  );

  clock_gate u_subtract_gate (
    .clk         (clk),
    .enable      (state == SUBTRACT),
    .test_enable (scan_en),
    .gated_clk   (subtract_clk)
  );

  always_ff @(posedge subtract_clk) begin
    diff_length     <= record_length - top.length;
    diff_distortion <= distortion_difference;
    diff_negative   <= ~no_borrow;
  end

  // LEADING-ONE DETECT, FIRST HALF
  // Normalizing shifts of 16 and 8 for the distortion step, 8 and 4 for the
  // length step. Only the bits that the later shifts can still bring under
  // the MSB are kept.
  logic        detect_clk;
  logic [31:0] distortion_shift16;
  logic [31:0] distortion_shift8;
  logic [15:0] length_shift8;
  logic [15:0] length_shift4;
  logic        distortion_zero16;
  logic        distortion_zero8;
  logic        length_zero8;
  logic        length_zero4;

  always_comb begin
    distortion_zero16  = ~|diff_distortion[31:16];
    distortion_shift16 = distortion_zero16 ? {diff_distortion[15:0], 16'd0} : diff_distortion;
    distortion_zero8   = ~|distortion_shift16[31:24];
    distortion_shift8  = distortion_zero8 ? {distortion_shift16[23:0], 8'd0} : distortion_shift16;

    length_zero8  = ~|diff_length[11:8];
    length_shift8 = length_zero8 ? {diff_length[7:0], 8'd0} : {4'd0, diff_length};
    length_zero4  = ~|length_shift8[15:12];
    length_shift4 = length_zero4 ? {length_shift8[11:0], 4'd0} : length_shift8;
  end

  clock_gate u_detect_gate (
    .clk         (clk),
    .enable      (state == DETECT),
    .test_enable (scan_en),
    .gated_clk   (detect_clk)
  );

  always_ff @(posedge detect_clk) begin
    msb_distortion_high <= {~distortion_zero16, ~distortion_zero8};
    msb_length_high     <= {~length_zero8, ~length_zero4};
    partial_distortion  <= distortion_shift8[31:20];
    partial_length      <= length_shift4[15:8];
  end

  // LEADING-ONE DETECT, SECOND HALF, AND TABLE
  logic        normalize_clk;
  logic [11:0] distortion_shift4;
  logic [11:0] distortion_shift2;
  logic [11:0] distortion_shift1;
  logic [7:0]  length_shift2;
  logic [7:0]  length_shift1;
  logic        distortion_zero4;
  logic        distortion_zero2;
  logic        distortion_zero1;
  logic        length_zero2;
  logic        length_zero1;

  always_comb begin
    distortion_zero4  = ~|partial_distortion[11:8];
    distortion_shift4 = distortion_zero4 ? {partial_distortion[7:0], 4'd0} : partial_distortion;
    distortion_zero2  = ~|distortion_shift4[11:10];
    distortion_shift2 = distortion_zero2 ? {distortion_shift4[9:0], 2'd0} : distortion_shift4;
    distortion_zero1  = ~distortion_shift2[11];
    distortion_shift1 = distortion_zero1 ? {distortion_shift2[10:0], 1'b0} : distortion_shift2;

    length_zero2  = ~|partial_length[7:6];
    length_shift2 = length_zero2 ? {partial_length[5:0], 2'd0} : partial_length;
    length_zero1  = ~length_shift2[7];
    length_shift1 = length_zero1 ? {length_shift2[6:0], 1'b0} : length_shift2;
  end

  clock_gate u_normalize_gate (
    .clk         (clk),
    .enable      (state == NORMALIZE),
    .test_enable (scan_en),
    .gated_clk   (normalize_clk)
  );

  always_ff @(posedge normalize_clk) begin
    lg_distortion <= {msb_distortion_high, ~distortion_zero4, ~distortion_zero2, ~distortion_zero1,
                      log_fraction(distortion_shift1[10:7])};
    lg_length     <= {msb_length_high, ~length_zero2, ~length_zero1, log_fraction(length_shift1[6:3])};
    drop          <= diff_negative | ~distortion_shift1[11];
    length_zero   <= ~length_shift1[7];
  end

  // SLOPE
  logic        slope_clk;
  logic [10:0] slope_raw;

  assign slope_raw = {2'd0, lg_distortion} + 11'd128 - {3'd0, lg_length};

  clock_gate u_slope_gate (
    .clk         (clk),
    .enable      (state == SLOPE),
    .test_enable (scan_en),
    .gated_clk   (slope_clk)
  );

  always_ff @(posedge slope_clk)
    if (length_zero || (!slope_raw[10] && slope_raw[9]))
      slope <= 9'd511;
    else if (slope_raw[10])
      slope <= 9'd0;
    else
      slope <= slope_raw[8:0];

  // STACK
  // Pop while the new slope is at least the top's, and pop a full stack anyway.
  assign pop = (~stack_empty & (slope >= top.slope)) | stack_full;

  assign new_point.slope      = slope;
  assign new_point.passes     = record_passes;
  assign new_point.length     = record_length;
  assign new_point.distortion = record_distortion;

  for (genvar k = 0; k < HULL_POINTS; k++) begin : g_point
    logic   point_clk;
    point_t stored;

    clock_gate u_point_gate (
      .clk         (clk),
      .enable      ((state == PUSH) & (count == COUNT_BITS'(k))),
      .test_enable (scan_en),
      .gated_clk   (point_clk)
    );

    always_ff @(posedge point_clk)
      stored <= new_point;

    assign stack[k] = stored;
  end

  assign stack_read = (int'(read_index) < HULL_POINTS) ? stack[read_index] : '0;

  // The top is the origin (zero) whenever the stack is empty, so the subtract
  // needs no mask. Frame start clears it before the first record after reset.
  logic top_clk;
  logic top_clear;

  assign top_clear = frame_start
                   | (accept & ((rec_kind == KIND_EMPTY) | (rec_kind == KIND_FRAME_END)))
                   | (read_move & read_last);

  clock_gate u_top_gate (
    .clk         (clk),
    .enable      ((state == LOAD) | (state == PUSH) | top_clear),
    .test_enable (scan_en),
    .gated_clk   (top_clk)
  );

  always_ff @(posedge top_clk)
    if (state == PUSH)
      top <= new_point;
    else if (state == LOAD && !stack_empty)
      top <= stack_read;
    else
      top <= '0;

  // EMISSION READ STAGE
  assign spill_free  = ~spill_valid | spill_ready;
  assign update_free = ~upd_valid | upd_ready;
  assign read_move   = read_valid & (~read_odd | spill_free) & (~read_point | update_free);
  assign read_fire   = (state == EMIT) & ~issue_done & (~read_valid | read_move);

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_fire),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_slope  <= stack_read.slope;
    read_passes <= stack_read.passes;
    read_length <= stack_read.length;
    read_point  <= (int'(read_index) < int'(count));
    read_odd    <= read_index[0];
    read_last   <= (read_index == INDEX_BITS'(WORDS - 1));
    read_first  <= (read_index == '0);
  end

  assign point_word = read_point ? {read_slope, read_passes, zero_planes, read_length} : 32'd0;

  // SPILL BEAT
  logic low_clk;
  logic beat_clk;

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (read_move & ~read_odd),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk)
    low_word <= point_word;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (read_move & read_odd),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    spill_data <= {point_word, low_word};
    spill_last <= read_last;
    spill_cb   <= block;
  end

  // HISTOGRAM UPDATE
  // Weight is the point's length step plus the header bound per point.
  logic update_clk;

  clock_gate u_update_gate (
    .clk         (clk),
    .enable      (read_move & read_point),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    upd_bin         <= read_slope;
    upd_weight      <= {1'b0, read_length} - {1'b0, read_first ? 12'd0 : previous_length}
                       + 13'(POINT_HEADER_BYTES);
    previous_length <= read_length;
  end

  // CONTROL
  clock_gate u_control_gate (
    .clk         (clk),
    .enable      ((state != IDLE) | rec_valid | frame_start | spill_valid | upd_valid),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n)
    if (!rst_n) begin
      state       <= IDLE;
      count       <= '0;
      stack_empty <= 1'b1;
      read_index  <= '0;
      frame_done  <= 1'b0;
      issue_done  <= 1'b0;
      read_valid  <= 1'b0;
      spill_valid <= 1'b0;
      upd_valid   <= 1'b0;
    end else begin
      if (frame_start)
        frame_done <= 1'b0;

      case (state)
        IDLE:
          if (accept) begin
            case (rec_kind)
              KIND_EMPTY: begin
                count       <= '0;
                stack_empty <= 1'b1;
                read_index  <= '0;
                issue_done  <= 1'b0;
                state       <= EMIT;
              end
              KIND_FRAME_END: begin
                count       <= '0;
                stack_empty <= 1'b1;
                frame_done  <= 1'b1;
              end
              default:
                state <= SUBTRACT;
            endcase
          end
        SUBTRACT:
          state <= DETECT;
        DETECT:
          state <= NORMALIZE;
        NORMALIZE:
          state <= SLOPE;
        SLOPE:
          state <= COMPARE;
        COMPARE:
          if (drop) begin
            read_index <= '0;
            issue_done <= 1'b0;
            if (record_last)
              state <= EMIT;
            else
              state <= IDLE;
          end else if (pop) begin
            count       <= count - 1'b1;
            stack_empty <= (count == COUNT_BITS'(1));
            read_index  <= INDEX_BITS'(count - 2'd2);
            state       <= LOAD;
          end else begin
            state <= PUSH;
          end
        LOAD:
          state <= SUBTRACT;
        PUSH: begin
          count       <= count + 1'b1;
          stack_empty <= 1'b0;
          read_index  <= '0;
          issue_done  <= 1'b0;
          if (record_last)
            state <= EMIT;
          else
            state <= IDLE;
        end
        EMIT: begin
          if (read_fire) begin
            read_index <= read_index + 1'b1;
            if (read_index == INDEX_BITS'(WORDS - 1))
              issue_done <= 1'b1;
          end
          if (read_move && read_last) begin
            count       <= '0;
            stack_empty <= 1'b1;
            state       <= IDLE;
          end
        end
        default:
          state <= IDLE;
      endcase

      if (read_fire)
        read_valid <= 1'b1;
      else if (read_move)
        read_valid <= 1'b0;

      if (read_move && read_odd)
        spill_valid <= 1'b1;
      else if (spill_ready)
        spill_valid <= 1'b0;

      if (read_move && read_point)
        upd_valid <= 1'b1;
      else if (upd_ready)
        upd_valid <= 1'b0;
    end

endmodule
