// Bank pipeline against a software sum: back-to-back and near hits on one bin, both histograms.
module tb_hist_bank;

  logic        clk;
  logic        rst_n;
  logic        histogram;
  logic        in_valid;
  logic [7:0]  in_address;
  logic [12:0] in_weight;
  logic        mem_rd_en;
  logic [7:0]  mem_rd_addr;
  logic        mem_wr_en;
  logic [7:0]  mem_wr_addr;
  logic [31:0] mem_wr_data;
  logic [31:0] data_a;
  logic [31:0] data_b;
  logic        idle;

  logic [31:0] expected [2][256];
  int          errors;
  int          updates;
  int          collisions;

  hist_bank u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .histogram   (histogram),
    .in_valid    (in_valid),
    .in_address  (in_address),
    .in_weight   (in_weight),
    .mem_rd_en   (mem_rd_en),
    .mem_rd_addr (mem_rd_addr),
    .mem_rd_data ({data_b, data_a}),
    .mem_wr_en   (mem_wr_en),
    .mem_wr_addr (mem_wr_addr),
    .mem_wr_data (mem_wr_data),
    .idle        (idle)
  );

  sram_256x32 u_mem_a (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .wr_en       (mem_wr_en & ~histogram),
    .wr_addr     (mem_wr_addr),
    .wr_data     (mem_wr_data),
    .rd_en       (mem_rd_en & ~histogram),
    .rd_addr     (mem_rd_addr),
    .rd_data     (data_a)
  );

  sram_256x32 u_mem_b (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .wr_en       (mem_wr_en & histogram),
    .wr_addr     (mem_wr_addr),
    .wr_data     (mem_wr_data),
    .rd_en       (mem_rd_en & histogram),
    .rd_addr     (mem_rd_addr),
    .rd_data     (data_b)
  );

  always #10 clk = ~clk;

  // A read and a write of one address in one cycle must never reach the macro.
  always @(posedge clk)
    if (mem_rd_en && mem_wr_en && mem_rd_addr == mem_wr_addr) begin
      collisions++;
      errors++;
    end

  task automatic offer(logic valid, logic [7:0] address);
    in_valid   <= valid;
    in_address <= address;
    in_weight  <= 13'($urandom);
    @(posedge clk);
    #1;
  endtask

  // The reference adds at the moment the update is offered.
  always @(posedge clk)
    if (in_valid) begin
      expected[histogram][in_address] = expected[histogram][in_address] + 32'(in_weight);
      updates++;
    end

  task automatic drain();
    in_valid <= 1'b0;
    @(posedge clk);
    #1;
    while (!idle) begin
      @(posedge clk);
      #1;
    end
    repeat (4) @(posedge clk);
    #1;
  endtask

  task automatic run_patterns(logic which);
    histogram = which;

    // back-to-back on one bin
    for (int i = 0; i < 300; i++)
      offer(1'b1, 8'd5);

    // two bins alternating, and three in rotation
    for (int i = 0; i < 300; i++)
      offer(1'b1, (i % 2 == 0) ? 8'd9 : 8'd10);
    for (int i = 0; i < 300; i++)
      offer(1'b1, 8'(20 + i % 3));

    // hits at distances 1 to 6, with idle or other bins between
    for (int gap = 1; gap <= 6; gap++)
      for (int i = 0; i < 50; i++) begin
        offer(1'b1, 8'd33);
        for (int j = 1; j < gap; j++)
          offer(1'($urandom % 2), 8'(40 + j));
      end

    // random over a few bins, then over all of them
    for (int i = 0; i < 20000; i++)
      offer(($urandom % 10) < 8, 8'($urandom % 4));
    for (int i = 0; i < 20000; i++)
      offer(($urandom % 10) < 9, 8'($urandom));

    drain();
  endtask

  task automatic compare(logic which);
    logic [31:0] stored;
    for (int a = 0; a < 256; a++) begin
      stored = which ? u_mem_b.u_macro.mem[a] : u_mem_a.u_macro.mem[a];
      if (stored !== expected[which][a]) begin
        errors++;
        if (errors < 10)
          $display("ERROR histogram %0d bin address %0d: memory %h, expected %h", which, a, stored,
                   expected[which][a]);
      end
    end
  endtask

  initial begin
    errors     = 0;
    updates    = 0;
    collisions = 0;
    clk        = 1'b0;
    rst_n      = 1'b0;
    histogram  = 1'b0;
    in_valid   = 1'b0;
    in_address = 8'd0;
    in_weight  = 13'd0;

    // Start from random contents, some near 2^32 so that sums wrap.
    for (int a = 0; a < 256; a++) begin
      expected[0][a] = (a % 16 == 0) ? 32'hFFFF_F000 + 32'($urandom % 4096) : 32'($urandom % 65536);
      expected[1][a] = 32'($urandom);
      u_mem_a.u_macro.mem[a] = expected[0][a];
      u_mem_b.u_macro.mem[a] = expected[1][a];
    end

    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #1;

    run_patterns(1'b0);
    run_patterns(1'b1);
    compare(1'b0);
    compare(1'b1);

    $display("updates %0d, read-write collisions %0d", updates, collisions);
    if (errors == 0)
      $display("PASS tb_hist_bank");
    else
      $display("FAIL tb_hist_bank: %0d errors", errors);
    $finish;
  end

endmodule
