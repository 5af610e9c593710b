// Rate allocator subsystem: frames through four ports, spill slots, thresholds and the frame queue.
module tb_rate_allocator;
  import foyer_t2_pkg::*;
  import hull_reference::*;

  localparam int HULL_POINTS = 16;
  localparam int WORDS       = 16;
  localparam int MAX_FRAMES  = 8;
  localparam int MAX_RECORDS = 4000;

  logic             clk;
  logic             rst_n;
  logic [3:0]       ing_valid;
  logic [3:0]       ing_ready;
  logic [3:0][76:0] ing_data;
  frame_cfg_t       cfg;
  logic             cfg_valid;
  logic [3:0]       hist_wr_en;
  logic [3:0][7:0]  hist_wr_addr;
  logic [3:0][31:0] hist_wr_data;
  logic [3:0]       hist_rd_en;
  logic [3:0][7:0]  hist_rd_addr;
  logic [3:0][31:0] hist_rd_data;
  logic [3:0]       spill_valid;
  logic [3:0]       spill_ready;
  logic [3:0][14:0] spill_cb;
  logic [3:0][63:0] spill_data;
  logic [3:0]       spill_last;
  logic [31:0]      spill_base;
  logic             spill_parity;
  logic             fq_valid;
  frame_job_t       fq_job;
  logic             fq_parity;
  logic             fq_pop;

  rate_allocator #(.HULL_POINTS(HULL_POINTS)) u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .ing_valid     (ing_valid),
    .ing_ready     (ing_ready),
    .ing_data      (ing_data),
    .cfg           (cfg),
    .cfg_valid     (cfg_valid),
    .hist_wr_en    (hist_wr_en),
    .hist_wr_addr  (hist_wr_addr),
    .hist_wr_data  (hist_wr_data),
    .hist_rd_en    (hist_rd_en),
    .hist_rd_addr  (hist_rd_addr),
    .hist_rd_data  (hist_rd_data),
    .spill_valid   (spill_valid),
    .spill_ready   (spill_ready),
    .spill_cb      (spill_cb),
    .spill_data    (spill_data),
    .spill_last    (spill_last),
    .spill_base    (spill_base),
    .spill_parity  (spill_parity),
    .fq_valid      (fq_valid),
    .fq_job        (fq_job),
    .fq_parity     (fq_parity),
    .fq_pop        (fq_pop)
  );

  for (genvar m = 0; m < 4; m++) begin : g_memory
    sram_256x32 u_memory (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (1'b0),
      .wr_en       (hist_wr_en[m]),
      .wr_addr     (hist_wr_addr[m]),
      .wr_data     (hist_wr_data[m]),
      .rd_en       (hist_rd_en[m]),
      .rd_addr     (hist_rd_addr[m]),
      .rd_data     (hist_rd_data[m])
    );
  end

  initial begin
    clk = 1'b0;
    forever #10 clk = ~clk;
  end

  // STIMULUS AND EXPECTATIONS
  logic [76:0]  records [4][MAX_RECORDS];
  int           record_frame [4][MAX_RECORDS];
  int           record_count [4];
  logic [31:0]  expected_words [4][$];
  logic [14:0]  expected_blocks [4][$];
  int           expected_frame [4][$];
  longint       histograms [MAX_FRAMES][512];
  frame_cfg_t   frame_cfgs [MAX_FRAMES];
  frame_cfg_t   latched_cfgs [MAX_FRAMES];
  int           frames;
  hull_model    model;

  // observed progress
  int           taken [4];
  int           frame_ends [4];
  int           starts;
  int           pops;
  int           queue_heads;
  int           errors;
  int           beats;
  logic         checking;
  logic         driving;
  logic         stalls;
  int           pop_delay;

  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  function automatic logic [76:0] record(logic [1:0] kind, int block, int pass, int zero_planes, int length,
                                         longint distortion);
    return {kind, 15'(block), 6'(pass), 5'(zero_planes), 5'd0, 12'(length), 32'(distortion)};
  endfunction

  task automatic add_record(int port, int frame, logic [76:0] value);
    records[port][record_count[port]]      = value;
    record_frame[port][record_count[port]] = frame;
    record_count[port]++;
  endtask

  // One code-block on one port: records, expected slot and histogram weights
  task automatic add_block(int port, int frame, int block, logic full);
    int     count;
    int     length;
    longint distortion;
    int     zero_planes;
    int     style;
    model.clear();
    zero_planes = $urandom % 32;
    if (!full && $urandom % 8 == 0) begin
      add_record(port, frame, record(KIND_EMPTY, block, 0, zero_planes, 0, 0));
    end else begin
      count      = full ? 30 : 1 + $urandom % 30;
      style      = full ? 0 : $urandom % 3;
      length     = 0;
      distortion = 0;
      for (int i = 0; i < count; i++) begin
        case (style)
          0: begin   // convex; with full set, every step stays on the hull
            length     += full ? 1 : 1 + $urandom % 8;
            distortion += (longint'(1) << (28 - (i * 3) / 4)) + $urandom % 1000;
          end
          1: begin
            length     += ($urandom % 4 == 0) ? 0 : $urandom % 150;
            distortion += ($urandom % 5 == 0) ? 0 : $urandom % 100000;
          end
          default: begin
            length     += 1 + $urandom % 60;
            distortion += 1 + $urandom % 5000;
          end
        endcase
        if (length > 4095)
          length = 4095;
        model.add(i, length, distortion);
        add_record(port, frame, record((i == count - 1) ? KIND_LAST_PASS : KIND_PASS, block, i, zero_planes,
                                       length, distortion));
      end
    end
    expected_blocks[port].push_back(15'(block));
    expected_frame[port].push_back(frame);
    for (int i = 0; i < WORDS; i++)
      expected_words[port].push_back(model.word(i, zero_planes));
    for (int i = 0; i < model.count; i++)
      histograms[frame][model.slope[i]] += model.weight(i);
  endtask

  // Budgets from the frame's own histogram, so thresholds fall inside it
  task automatic make_cfg(int frame, int budget_style);
    longint total;
    longint packets;
    longint value;
    frame_cfg_t c;
    c.spill_base0 = 32'(frame + 1) << 20;
    c.spill_base1 = 32'(frame + 9) << 20;
    c.plt_base    = 32'($urandom);
    c.layers      = 4'(1 + $urandom % 8);
    c.order       = 2'($urandom % 3);
    c.components  = 2'(1 + $urandom % 3);
    c.resolutions = 3'(1 + $urandom % 6);
    c.precincts   = 12'(1 + $urandom % 4095);
    c.grid        = 24'($urandom);
    if (budget_style == 3)
      c.precincts = 12'd4095;
    total   = 0;
    for (int b = 0; b < 512; b++)
      total += histograms[frame][b];
    packets = longint'(c.components) * longint'(c.resolutions) * longint'(c.precincts);
    for (int l = 0; l < 8; l++) begin
      case (budget_style)
        0: value = 12 * packets * (l + 1) + (total * (l + 1)) / 8 + $urandom % 64;
        1: value = 12 * packets * (l + 1) + longint'($urandom) % (total + 1);
        2: value = (l % 2 == 0) ? 64'hFFFF_FFFF : 12 * packets * (l + 1) + total / 3;
        default: value = longint'($urandom % 1000);
      endcase
      if (value > 64'hFFFF_FFFF)
        value = 64'hFFFF_FFFF;
      c.budgets[l] = 32'(value);
    end
    frame_cfgs[frame] = c;
  endtask

  // Frame shapes: 0 normal, 1 short, 2 one busy port, 3 empty, 4 full hulls last
  task automatic make_frames(int count);
    int blocks_per_port [4];
    int shape;
    frames = count;
    for (int p = 0; p < 4; p++) begin
      record_count[p] = 0;
      expected_words[p].delete();
      expected_blocks[p].delete();
      expected_frame[p].delete();
    end
    for (int f = 0; f < count; f++) begin
      for (int b = 0; b < 512; b++)
        histograms[f][b] = 0;
      shape = (f == 1) ? 1 : (f == 2) ? 2 : (f == 4) ? 3 : (f == 5) ? 4 : 0;
      for (int p = 0; p < 4; p++) begin
        case (shape)
          0: blocks_per_port[p] = 4 + $urandom % 12;
          1: blocks_per_port[p] = $urandom % 2;
          2: blocks_per_port[p] = (p == 2) ? 30 : 0;
          3: blocks_per_port[p] = 0;
          default: blocks_per_port[p] = 2;
        endcase
        for (int k = 0; k < blocks_per_port[p]; k++)
          add_block(p, f, 4 * k + p, shape == 4);
        add_record(p, f, record(KIND_FRAME_END, 0, 0, 0, 0, 0));
      end
      make_cfg(f, f % 4);
    end
  endtask

  // PORT DRIVERS
  // Inputs change 1 ns after the rising edge and handshakes are sampled at
  // the falling edge, so no bench process races the gated clocks.
  for (genvar p = 0; p < 4; p++) begin : g_driver
    initial begin
      ing_valid[p] = 1'b0;
      ing_data[p]  = '0;
      forever begin
        next_cycle();
        if (rst_n && driving && taken[p] < record_count[p]) begin
          if (!ing_valid[p] && $urandom % 3 != 0) begin
            ing_valid[p] = 1'b1;
            ing_data[p]  = records[p][taken[p]];
          end
        end
      end
    end

    always @(negedge clk)
      if (rst_n && driving && ing_valid[p] && ing_ready[p]) begin
        automatic int frame = record_frame[p][taken[p]];
        for (int q = 0; q < 4; q++)
          if (checking && frame_ends[q] < frame) begin
            errors++;
            $display("ERROR port %0d took a record of frame %0d before port %0d ended frame %0d", p, frame, q,
                     frame - 1);
          end
        if (checking && frame >= 2 && pops < frame - 1) begin
          errors++;
          $display("ERROR port %0d took a record of frame %0d before frame %0d was popped", p, frame, frame - 2);
        end
        if (ing_data[p][76:75] == KIND_FRAME_END)
          frame_ends[p]++;
        taken[p]++;
        @(posedge clk);
        #1;
        ing_valid[p] = 1'b0;
      end
  end

  // SPILL CHECK
  always @(posedge clk) begin
    #1;
    spill_ready = {4{!stalls}} | 4'($urandom);
  end

  logic [31:0] received [4][$];

  for (genvar p = 0; p < 4; p++) begin : g_spill
    always @(negedge clk)
      if (rst_n && checking && spill_valid[p] && spill_ready[p]) begin
        beats++;
        received[p].push_back(spill_data[p][31:0]);
        received[p].push_back(spill_data[p][63:32]);
        if (spill_last[p] != (received[p].size() == WORDS)) begin
          errors++;
          $display("ERROR port %0d spill_last %b at word %0d", p, spill_last[p], received[p].size());
        end
        if (expected_blocks[p].size() == 0) begin
          errors++;
          $display("ERROR port %0d beat without an expected slot", p);
        end else begin
          automatic int frame = expected_frame[p][0];
          if (spill_cb[p] != expected_blocks[p][0]) begin
            errors++;
            $display("ERROR port %0d slot of code-block %0d, expected %0d", p, spill_cb[p], expected_blocks[p][0]);
          end
          if (spill_parity != 1'(frame) ||
              spill_base != (frame % 2 == 0 ? latched_cfgs[frame].spill_base0 : latched_cfgs[frame].spill_base1)) begin
            errors++;
            $display("ERROR port %0d frame %0d spill base %h parity %b", p, frame, spill_base, spill_parity);
          end
          if (spill_last[p]) begin
            for (int i = 0; i < WORDS; i++) begin
              if (received[p][i] != expected_words[p][0]) begin
                errors++;
                if (errors < 30)
                  $display("ERROR port %0d code-block %0d word %0d: %h, expected %h", p, spill_cb[p], i,
                           received[p][i], expected_words[p][0]);
              end
              void'(expected_words[p].pop_front());
            end
            void'(expected_blocks[p].pop_front());
            void'(expected_frame[p].pop_front());
            received[p].delete();
          end
        end
      end
  end

  // CONFIGURATION
  // Each frame start latches the next frame's set, and the bench moves cfg
  // on at once, so a change during a frame must not reach that frame.
  always @(negedge clk)
    if (rst_n && checking && u_dut.frame_start) begin
      // The frame after the last one made opens too, and gets no records.
      if (starts < frames) begin
        latched_cfgs[starts] = cfg;
        if (starts >= 2 && pops < starts - 1) begin
          errors++;
          $display("ERROR frame %0d opened before frame %0d was popped", starts, starts - 2);
        end
      end
      starts++;
      @(posedge clk);
      #1;
      if (starts < frames)
        cfg = frame_cfgs[starts];
    end

  // FRAME QUEUE
  always @(negedge clk)
    if (rst_n && checking && fq_valid && !fq_pop) begin
      automatic int result [8];
      automatic longint budgets [8];
      automatic longint packets;
      automatic frame_cfg_t c = latched_cfgs[pops];
      if (fq_parity != 1'(pops)) begin
        errors++;
        $display("ERROR frame queue parity %b for frame %0d", fq_parity, pops);
      end
      if (fq_job.spill_base != (pops % 2 == 0 ? c.spill_base0[31:12] : c.spill_base1[31:12]) ||
          fq_job.plt_base != c.plt_base || fq_job.layers != c.layers || fq_job.order != c.order ||
          fq_job.components != c.components || fq_job.resolutions != c.resolutions ||
          fq_job.precincts != c.precincts || fq_job.grid != c.grid) begin
        errors++;
        $display("ERROR frame %0d queue entry differs from the configuration latched at its start", pops);
      end
      for (int l = 0; l < 8; l++)
        budgets[l] = longint'(c.budgets[l]);
      packets = longint'(c.components) * longint'(c.resolutions) * longint'(c.precincts);
      thresholds(histograms[pops], budgets, int'(c.layers), packets, result);
      for (int l = 0; l < 8; l++)
        if (int'(fq_job.thresholds[l]) != result[l]) begin
          errors++;
          $display("ERROR frame %0d layer %0d threshold %0d, expected %0d", pops, l, fq_job.thresholds[l], result[l]);
        end
      if (queue_heads == pops) begin
        queue_heads++;
        $display("frame %0d: layers %0d, thresholds %0d %0d %0d %0d %0d %0d %0d %0d", pops, c.layers,
                 fq_job.thresholds[0], fq_job.thresholds[1], fq_job.thresholds[2], fq_job.thresholds[3], fq_job.thresholds[4],
                 fq_job.thresholds[5], fq_job.thresholds[6], fq_job.thresholds[7]);
        fork
          begin
            automatic int delay = pop_delay;
            repeat (delay) next_cycle();
            fq_pop = 1'b1;
            next_cycle();
            fq_pop = 1'b0;
            pops++;
          end
        join_none
      end
    end

  // HISTOGRAM AT SEARCH START
  // Every update of the frame must be in the memories when its search starts.
  int searches;

  always @(negedge clk)
    if (rst_n && checking && u_dut.search_start) begin
      automatic logic [31:0] even_word;
      automatic logic [31:0] odd_word;
      automatic int h = searches % 2;
      for (int a = 0; a < 256; a++) begin
        even_word = (h == 0) ? g_memory[0].u_memory.u_macro.mem[a] : g_memory[2].u_memory.u_macro.mem[a];
        odd_word  = (h == 0) ? g_memory[1].u_memory.u_macro.mem[a] : g_memory[3].u_memory.u_macro.mem[a];
        if (even_word != 32'(histograms[searches][2*a]) || odd_word != 32'(histograms[searches][2*a+1])) begin
          errors++;
          $display("ERROR frame %0d histogram bins %0d and %0d hold %0d and %0d, expected %0d and %0d", searches,
                   2*a, 2*a+1, even_word, odd_word, histograms[searches][2*a], histograms[searches][2*a+1]);
          break;
        end
      end
      searches++;
    end

  // MEMORY RULES
  for (genvar m = 0; m < 4; m++) begin : g_collision
    always @(negedge clk)
      if (rst_n && hist_rd_en[m] && hist_wr_en[m] && hist_rd_addr[m] == hist_wr_addr[m]) begin
        errors++;
        $display("ERROR memory %0d read and written at address %0d in one cycle", m, hist_rd_addr[m]);
      end
  end

  task automatic reset_progress();
    for (int p = 0; p < 4; p++) begin
      taken[p]      = 0;
      frame_ends[p] = 0;
      received[p].delete();
    end
    starts      = 0;
    searches    = 0;
    pops        = 0;
    queue_heads = 0;
  endtask

  task automatic run_frames(int count, int long_pops);
    int limit;
    make_frames(count);
    reset_progress();
    cfg      = frame_cfgs[0];
    checking = 1'b1;
    driving  = 1'b1;
    limit    = 0;
    while (pops < frames && limit < 400000) begin
      pop_delay = (pops < long_pops) ? 3000 : $urandom % 40;
      next_cycle();
      limit++;
    end
    repeat (20) next_cycle();
    if (pops < frames) begin
      errors++;
      $display("ERROR only %0d of %0d frames popped", pops, frames);
    end
    for (int p = 0; p < 4; p++)
      if (expected_words[p].size() != 0) begin
        errors++;
        $display("ERROR port %0d: %0d slots never came", p, expected_blocks[p].size());
      end
    checking = 1'b0;
    driving  = 1'b0;
  endtask

  task automatic check_memories_clear(string when);
    for (int a = 0; a < 256; a++)
      if (g_memory[0].u_memory.u_macro.mem[a] != 0 || g_memory[1].u_memory.u_macro.mem[a] != 0 ||
          g_memory[2].u_memory.u_macro.mem[a] != 0 || g_memory[3].u_memory.u_macro.mem[a] != 0) begin
        errors++;
        $display("ERROR %s: histogram word %0d not clear", when, a);
        break;
      end
  endtask

  task automatic garbage_in_memories();
    for (int a = 0; a < 256; a++) begin
      g_memory[0].u_memory.u_macro.mem[a] = $urandom;
      g_memory[1].u_memory.u_macro.mem[a] = $urandom;
      g_memory[2].u_memory.u_macro.mem[a] = $urandom;
      g_memory[3].u_memory.u_macro.mem[a] = $urandom;
    end
  endtask

  // Ports must stay closed from reset until the memories are clear and cfg_valid is high.
  task automatic check_closed(int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      if (ing_ready != 4'd0 || spill_valid != 4'd0 || fq_valid) begin
        errors++;
        $display("ERROR port ready, spill or queue valid %0d cycles after reset", i);
        break;
      end
      next_cycle();
    end
  endtask

  initial begin
    model     = new(HULL_POINTS);
    errors    = 0;
    beats     = 0;
    checking  = 1'b0;
    driving   = 1'b0;
    stalls    = 1'b1;
    pop_delay = 0;
    rst_n     = 1'b0;
    cfg       = '0;
    cfg_valid = 1'b0;
    fq_pop    = 1'b0;
    reset_progress();
    garbage_in_memories();

    // FIRST SEQUENCE
    // cfg_valid arrives long after the memories are clear.
    repeat (4) next_cycle();
    rst_n = 1'b1;
    make_frames(6);
    cfg = frame_cfgs[0];
    check_closed(400);
    cfg_valid = 1'b1;
    run_frames(6, 2);
    check_memories_clear("after six frames");
    $display("first sequence: %0d beats, %0d errors", beats, errors);

    // RESET IN MID-TRAFFIC
    // Records of an abandoned frame are fed until the reset, then a new
    // sequence starts from frame 0 on histogram A.
    stalls = 1'b0;
    make_frames(1);
    reset_progress();
    cfg     = frame_cfgs[0];
    driving = 1'b1;
    repeat (150) next_cycle();
    rst_n   = 1'b0;
    driving = 1'b0;
    garbage_in_memories();
    repeat (4) next_cycle();
    rst_n = 1'b1;
    ing_valid = 4'd0;
    check_closed(256);
    run_frames(3, 0);
    check_memories_clear("after the reset sequence");

    $display("%0d spill beats checked", beats);
    if (errors == 0)
      $display("PASS tb_rate_allocator");
    else
      $display("FAIL tb_rate_allocator: %0d errors", errors);
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL tb_rate_allocator: time-out, %0d frames popped", pops);
    $finish;
  end

endmodule
