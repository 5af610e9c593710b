// Four-state run (Icarus): no control output of rate_allocator is unknown after reset.
module tb_four_state;
  import foyer_t2_pkg::*;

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
  int               errors;
  int               beats;
  int               frames;
  logic [76:0]      stimulus [4][8];
  int               next_record [4];
  logic [3:0]       accepted;

  rate_allocator u_dut (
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

  always #10 clk = ~clk;

  // Control outputs, sampled at the falling edge from the first cycle of reset
  // on. Unknowns are found by XOR reduction, because Icarus 13 misreports
  // $isunknown on concatenations and on selects of packed arrays.
  function automatic logic unknown(input logic [1023:0] value);
    return (^value) === 1'bx;
  endfunction

  always @(negedge clk)
    if ($time > 0) begin
      if (unknown({ing_ready, hist_wr_en, hist_rd_en, spill_valid, spill_parity, fq_valid, fq_parity})) begin
        errors++;
        if (errors < 10)
          $display("ERROR %0t: unknown control output, ready %b wr %b rd %b spill %b %b queue %b %b", $time,
                   ing_ready, hist_wr_en, hist_rd_en, spill_valid, spill_parity, fq_valid, fq_parity);
      end
      if (fq_valid && unknown(fq_job)) begin
        errors++;
        $display("ERROR %0t: frame queue head unknown", $time);
      end
      if (spill_valid != 4'd0 && spill_ready != 4'd0)
        beats++;
    end

  for (genvar m = 0; m < 4; m++) begin : g_memory_check
    always @(negedge clk)
      if ((hist_wr_en[m] && unknown(hist_wr_addr[m])) || (hist_rd_en[m] && unknown(hist_rd_addr[m]))) begin
        errors++;
        $display("ERROR %0t: memory %0d enabled with an unknown address", $time, m);
      end
  end

  for (genvar p = 0; p < 4; p++) begin : g_spill_check
    always @(negedge clk)
      if (spill_valid[p] && unknown({spill_last[p], spill_cb[p], spill_data[p]})) begin
        errors++;
        $display("ERROR %0t: spill beat %0d with unknown contents", $time, p);
      end
  end

  // Each port: two code-blocks and the frame end, fed in order
  always @(negedge clk)
    accepted <= ing_valid & ing_ready;

  always @(posedge clk) begin
    #1;
    for (int p = 0; p < 4; p++) begin
      if (accepted[p])
        next_record[p]++;
      ing_valid[p] = rst_n && cfg_valid && next_record[p] < 4;
      ing_data[p]  = ing_valid[p] ? stimulus[p][next_record[p]] : 'x;
    end
  end

  always @(negedge clk)
    if (fq_valid && !fq_pop) begin
      frames++;
      fq_pop <= 1'b1;
    end else begin
      fq_pop <= 1'b0;
    end

  initial begin
    errors    = 0;
    beats     = 0;
    frames    = 0;
    clk       = 1'b0;
    rst_n     = 1'b0;
    ing_valid = 4'd0;
    accepted  = 4'd0;
    ing_data  = 'x;
    cfg       = 'x;
    cfg_valid = 1'b0;
    fq_pop    = 1'b0;
    spill_ready = 4'hF;
    for (int p = 0; p < 4; p++) begin
      next_record[p] = 0;
      stimulus[p][0] = {KIND_PASS, 15'(p), 6'd0, 5'd2, 5'd0, 12'd40, 32'd90000};
      stimulus[p][1] = {KIND_LAST_PASS, 15'(p), 6'd1, 5'd2, 5'd0, 12'd90, 32'd120000};
      stimulus[p][2] = {KIND_EMPTY, 15'(p + 4), 6'd0, 5'd0, 5'd0, 12'd0, 32'd0};
      stimulus[p][3] = {KIND_FRAME_END, 75'd0};
    end

    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (300) @(posedge clk);
    #1;
    cfg             = '0;
    cfg.layers      = 4'd3;
    cfg.components  = 2'd1;
    cfg.resolutions = 3'd1;
    cfg.precincts   = 12'd1;
    cfg.spill_base1 = 32'h0040_0000;
    cfg.budgets     = {32'd800, 32'd700, 32'd600, 32'd500, 32'd400, 32'd300, 32'd200, 32'd100};
    cfg_valid = 1'b1;
    repeat (2000) @(posedge clk);

    $display("%0d frames popped, %0d beat cycles", frames, beats);
    if (errors == 0 && frames == 1)
      $display("PASS tb_four_state");
    else
      $display("FAIL tb_four_state: %0d errors, %0d frames", errors, frames);
    $finish;
  end

endmodule
