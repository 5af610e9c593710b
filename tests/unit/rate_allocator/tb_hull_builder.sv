// Hull builder against hand-computed hulls and the reference model, at 12, 16 and 20 points.
module hull_bench
  import foyer_t2_pkg::*;
  import hull_reference::*;
#(
  parameter int HULL_POINTS = 16,
  parameter int SEED = 1
) (
  input  logic clk,
  output logic done,
  output int   errors
);

  localparam int WORDS = (HULL_POINTS <= 16) ? 16 : 32;

  logic        rst_n;
  logic        frame_start;
  logic        finished;
  logic        rec_valid;
  logic        rec_ready;
  logic [1:0]  rec_kind;
  logic [14:0] rec_cb;
  logic [5:0]  rec_pass;
  logic [4:0]  rec_zbp;
  logic [11:0] rec_length;
  logic [31:0] rec_distortion;
  logic        spill_valid;
  logic        spill_ready;
  logic [14:0] spill_cb;
  logic [63:0] spill_data;
  logic        spill_last;
  logic        upd_valid;
  logic        upd_ready;
  logic [8:0]  upd_bin;
  logic [12:0] upd_weight;

  hull_builder #(.HULL_POINTS(HULL_POINTS)) u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .frame_start    (frame_start),
    .finished       (finished),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_kind       (rec_kind),
    .rec_cb         (rec_cb),
    .rec_pass       (rec_pass),
    .rec_zbp        (rec_zbp),
    .rec_length     (rec_length),
    .rec_distortion (rec_distortion),
    .spill_valid    (spill_valid),
    .spill_ready    (spill_ready),
    .spill_cb       (spill_cb),
    .spill_data     (spill_data),
    .spill_last     (spill_last),
    .upd_valid      (upd_valid),
    .upd_ready      (upd_ready),
    .upd_bin        (upd_bin),
    .upd_weight     (upd_weight)
  );

  hull_model   model;
  logic [31:0] expected_words [$];
  logic [14:0] expected_blocks [$];
  logic [21:0] expected_updates [$];   // {bin, weight}
  logic [31:0] received [$];
  int          blocks;
  int          points;
  int          cycles_busy;
  logic        stalls;
  time         last_record_time;
  int          tail_full;
  int          tail_worst;

  // OUTPUT BACK-PRESSURE
  // Inputs change 1 ns after the rising edge and outputs are sampled at the
  // falling edge, so no bench process races the gated clocks.
  always @(posedge clk) begin
    #1;
    spill_ready = !stalls || ($urandom % 4) != 0;
    upd_ready   = !stalls || ($urandom % 3) != 0;
  end

  // SPILL CHECK
  always @(negedge clk)
    if (rst_n && spill_valid && spill_ready) begin
      received.push_back(spill_data[31:0]);
      received.push_back(spill_data[63:32]);
      if (spill_last != (received.size() == WORDS)) begin
        errors++;
        $display("ERROR HP%0d spill_last %b after %0d words", HULL_POINTS, spill_last, received.size());
      end
      if (spill_last && !stalls) begin
        if (int'(($time - last_record_time) / 20) > tail_worst)
          tail_worst = int'(($time - last_record_time) / 20);
        if (expected_words.size() >= WORDS && expected_words[HULL_POINTS - 1] != 0 &&
            int'(($time - last_record_time) / 20) > tail_full)
          tail_full = int'(($time - last_record_time) / 20);
      end
      if (spill_last) begin
        if (expected_blocks.size() == 0) begin
          errors++;
          $display("ERROR HP%0d unexpected slot for code-block %0d", HULL_POINTS, spill_cb);
        end else begin
          if (spill_cb != expected_blocks[0]) begin
            errors++;
            $display("ERROR HP%0d slot code-block %0d, expected %0d", HULL_POINTS, spill_cb, expected_blocks[0]);
          end
          void'(expected_blocks.pop_front());
          for (int i = 0; i < WORDS; i++) begin
            if (received[i] != expected_words[0]) begin
              errors++;
              if (errors < 20)
                $display("ERROR HP%0d code-block %0d word %0d: %h, expected %h", HULL_POINTS, spill_cb, i,
                         received[i], expected_words[0]);
            end
            void'(expected_words.pop_front());
          end
        end
        received.delete();
      end
    end

  // HISTOGRAM UPDATE CHECK
  always @(negedge clk)
    if (rst_n && upd_valid && upd_ready) begin
      if (expected_updates.size() == 0) begin
        errors++;
        $display("ERROR HP%0d unexpected update bin %0d weight %0d", HULL_POINTS, upd_bin, upd_weight);
      end else begin
        if ({upd_bin, upd_weight} != expected_updates[0]) begin
          errors++;
          if (errors < 20)
            $display("ERROR HP%0d update bin %0d weight %0d, expected bin %0d weight %0d", HULL_POINTS, upd_bin,
                     upd_weight, expected_updates[0][21:13], expected_updates[0][12:0]);
        end
        void'(expected_updates.pop_front());
      end
    end

  always @(negedge clk)
    if (rst_n && u_dut.state != 0)
      cycles_busy++;

  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic send(logic [1:0] kind, int block, int pass, int zero_planes, int length, longint distortion);
    repeat ($urandom % 3) next_cycle();
    rec_valid      = 1'b1;
    rec_kind       = kind;
    rec_cb         = 15'(block);
    rec_pass       = 6'(pass);
    rec_zbp        = 5'(zero_planes);
    rec_length     = 12'(length);
    rec_distortion = 32'(distortion);
    @(negedge clk);
    while (!rec_ready)
      @(negedge clk);
    next_cycle();
    last_record_time = $time;
    rec_valid = 1'b0;
  endtask

  // Expected output of the model's hull for one code-block
  task automatic expect_slot(int block, int zero_planes);
    expected_blocks.push_back(15'(block));
    for (int i = 0; i < WORDS; i++)
      expected_words.push_back(model.word(i, zero_planes));
    for (int i = 0; i < model.count; i++)
      expected_updates.push_back({9'(model.slope[i]), 13'(model.weight(i))});
    blocks++;
    points += model.count;
  endtask

  // Hand-computed hull: slope, passes, length per point
  task automatic check_hand(string name, int count, int slopes [], int passes [], int lengths []);
    if (HULL_POINTS != 16)
      return;
    if (model.count != count) begin
      errors++;
      $display("ERROR hand case %s: model has %0d points, hand %0d", name, model.count, count);
      return;
    end
    for (int i = 0; i < count; i++)
      if (model.slope[i] != slopes[i] || model.passes[i] != passes[i] || model.length[i] != lengths[i]) begin
        errors++;
        $display("ERROR hand case %s point %0d: model (%0d, %0d, %0d), hand (%0d, %0d, %0d)", name, i,
                 model.slope[i], model.passes[i], model.length[i], slopes[i], passes[i], lengths[i]);
      end
  endtask

  // Sends a code-block's pass records through both the DUT and the model
  task automatic block_records(int block, int zero_planes, int count, int lengths [], longint distortions []);
    model.clear();
    for (int i = 0; i < count; i++) begin
      model.add(i, lengths[i], distortions[i]);
      send((i == count - 1) ? KIND_LAST_PASS : KIND_PASS, block, i, zero_planes, lengths[i], distortions[i]);
    end
    expect_slot(block, zero_planes);
  endtask

  task automatic empty_block(int block);
    model.clear();
    send(KIND_EMPTY, block, 0, 0, 0, 0);
    expect_slot(block, 0);
  endtask

  task automatic random_block(int block);
    int     count;
    int     length;
    longint distortion;
    int     lengths [64];
    longint distortions [64];
    int     style;
    count      = 1 + $urandom % 40;
    style      = $urandom % 4;
    length     = 0;
    distortion = 0;
    for (int i = 0; i < count; i++) begin
      case (style)
        0: begin   // convex, fills the stack
          length     += 1 + $urandom % 8;
          distortion += (longint'(1) << (30 - (i * 3) / 4)) + $urandom % 1000;
        end
        1: begin   // arbitrary steps, zero length and distortion steps
          length     += ($urandom % 4 == 0) ? 0 : $urandom % 200;
          distortion += ($urandom % 5 == 0) ? 0 : $urandom % 100000;
        end
        2: begin   // large values near the limits
          length     += $urandom % 100;
          distortion += longint'($urandom % 32'h0800_0000);
        end
        default: begin
          length     += 1 + $urandom % 50;
          distortion += 1 + $urandom % 500;
        end
      endcase
      if (length > 4095)
        length = 4095;
      if (distortion > 64'hFFFF_FFFF)
        distortion = 64'hFFFF_FFFF;
      lengths[i]     = length;
      distortions[i] = distortion;
    end
    block_records(block, $urandom % 32, count, lengths, distortions);
  endtask

  initial begin
    int     lengths [64];
    longint distortions [64];
    longint sum;

    void'($urandom(SEED));
    model          = new(HULL_POINTS);
    errors         = 0;
    blocks         = 0;
    points         = 0;
    cycles_busy    = 0;
    stalls         = 1'b1;
    tail_full      = 0;
    tail_worst     = 0;
    done           = 1'b0;
    rst_n          = 1'b0;
    frame_start    = 1'b0;
    rec_valid      = 1'b0;
    rec_kind       = 2'd0;
    rec_cb         = 15'd0;
    rec_pass       = 6'd0;
    rec_zbp        = 5'd0;
    rec_length     = 12'd0;
    rec_distortion = 32'd0;
    repeat (3) next_cycle();
    rst_n = 1'b1;
    next_cycle();
    frame_start = 1'b1;
    next_cycle();
    frame_start = 1'b0;

    // HAND-COMPUTED CASES
    // A: three points, no pop
    block_records(100, 3, 3, '{10, 20, 40}, '{1000, 1500, 1600});
    check_hand("A", 3, '{234, 218, 165}, '{1, 2, 3}, '{10, 20, 40});

    // B: pops back to the origin twice, dL = 0 gives 511
    block_records(101, 0, 3, '{10, 20, 20}, '{100, 1000, 1100});
    check_hand("B", 1, '{220}, '{3}, '{20});

    // C: dD = 0 drops the first record
    block_records(102, 31, 2, '{5, 8}, '{0, 50});
    check_hand("C", 1, '{170}, '{2}, '{8});

    // D: slopes clamped to 0 and to 511
    block_records(103, 1, 2, '{4000, 4000}, '{1, 2});
    check_hand("D", 1, '{0}, '{2}, '{4000});
    block_records(104, 2, 1, '{1}, '{64'hFFFF_FFFF});
    check_hand("D2", 1, '{511}, '{1}, '{1});

    // E: seventeen convex points, the last forces a pop of a full stack
    sum = 0;
    for (int i = 0; i < 17; i++) begin
      sum           += longint'(1) << (20 - i);
      lengths[i]     = i + 1;
      distortions[i] = sum;
    end
    block_records(105, 4, 17, lengths, distortions);
    check_hand("E", 16,
               '{448, 432, 416, 400, 384, 368, 352, 336, 320, 304, 288, 272, 256, 240, 224, 201},
               '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 17},
               '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 17});

    // F: empty code-block, G: last record dropped on an empty stack
    empty_block(106);
    block_records(107, 0, 1, '{0}, '{0});
    check_hand("G", 0, '{0}, '{0}, '{0});

    // H: equal slope pops
    block_records(108, 0, 2, '{16, 32}, '{256, 512});
    check_hand("H", 1, '{192}, '{2}, '{32});

    // I: a distortion step below zero is dropped like a zero one
    block_records(109, 0, 2, '{10, 20}, '{1000, 500});
    check_hand("I", 1, '{234}, '{1}, '{10});

    // RANDOM CASES
    for (int b = 0; b < 400; b++)
      if ($urandom % 10 == 0)
        empty_block(1000 + b);
      else
        random_block(1000 + b);

    // TAIL LATENCY
    // Without output stalls, from the last record to the last beat of its slot
    while (expected_words.size() != 0)
      next_cycle();
    stalls = 1'b0;
    for (int b = 0; b < 100; b++)
      random_block(2000 + b);
    while (expected_words.size() != 0)
      next_cycle();

    // FRAME END
    send(KIND_FRAME_END, 0, 0, 0, 0, 0);
    repeat (200) next_cycle();
    if (!finished) begin
      errors++;
      $display("ERROR HP%0d finished low after the frame-end record", HULL_POINTS);
    end
    if (expected_words.size() != 0 || expected_updates.size() != 0) begin
      errors++;
      $display("ERROR HP%0d %0d words and %0d updates never came", HULL_POINTS, expected_words.size(),
               expected_updates.size());
    end
    if (rec_ready) begin
      errors++;
      $display("ERROR HP%0d takes records after its frame end", HULL_POINTS);
    end
    frame_start = 1'b1;
    next_cycle();
    frame_start = 1'b0;
    next_cycle();
    if (finished || !rec_ready) begin
      errors++;
      $display("ERROR HP%0d frame start did not reopen the builder", HULL_POINTS);
    end

    $display("HP%0d: %0d code-blocks, %0d points, %0d busy cycles", HULL_POINTS, blocks, points, cycles_busy);
    $display("HP%0d: cycles from last record to last beat, worst %0d, worst with a full hull %0d", HULL_POINTS,
             tail_worst, tail_full);
    done = 1'b1;
  end

endmodule

module tb_hull_builder;

  logic       clk;
  logic [2:0] done;
  int         errors [3];

  hull_bench #(.HULL_POINTS(12), .SEED(12)) u_bench12 (.clk(clk), .done(done[0]), .errors(errors[0]));
  hull_bench #(.HULL_POINTS(16), .SEED(16)) u_bench16 (.clk(clk), .done(done[1]), .errors(errors[1]));
  hull_bench #(.HULL_POINTS(20), .SEED(20)) u_bench20 (.clk(clk), .done(done[2]), .errors(errors[2]));

  initial begin
    clk = 1'b0;
    forever #10 clk = ~clk;
  end

  initial begin
    wait (&done);
    if (errors[0] + errors[1] + errors[2] == 0)
      $display("PASS tb_hull_builder");
    else
      $display("FAIL tb_hull_builder: %0d errors", errors[0] + errors[1] + errors[2]);
    $finish;
  end

  initial begin
    #500ms;
    $display("FAIL tb_hull_builder: time-out, done %b, pending words %0d %0d %0d", done,
             u_bench12.expected_words.size(), u_bench16.expected_words.size(), u_bench20.expected_words.size());
    $finish;
  end

endmodule
