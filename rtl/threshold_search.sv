// Memory clearing after reset, and the per-frame threshold search over the finished histogram.
module threshold_search
  import foyer_t2_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             start,
  input  logic             start_histogram,   // 0 A, 1 B
  output logic             init_done,
  output logic             idle,
  output logic             done,
  output logic [7:0][9:0]  thresholds,

  // searched frame, stable while busy
  input  logic [7:0][31:0] budgets,
  input  logic [3:0]       layers,
  input  logic [1:0]       components,
  input  logic [2:0]       resolutions,
  input  logic [11:0]      precincts,

  // histogram memories, index 0 A even, 1 A odd, 2 B even, 3 B odd
  output logic [3:0]       mem_wr_en,
  output logic [7:0]       mem_wr_addr,
  output logic [3:0]       mem_rd_en,
  output logic [7:0]       mem_rd_addr,
  input  logic [3:0][31:0] mem_rd_data
);

  typedef enum logic [2:0] {
    INIT,
    IDLE,
    BASE,
    MULTIPLY,
    TRIPLE,
    BUDGET,
    SCAN,
    DRAIN
  } state_t;

  state_t      state;
  logic        histogram;
  logic [7:0]  address;
  logic        clear_valid;
  logic [7:0]  clear_address;
  logic [3:0]  step;
  logic        control_clk;

  // effective budgets
  logic [4:0]  factor_shift;     // C * R
  logic [19:0] base_shift;       // 4 * P
  logic [22:0] product;          // 4 * K, then 12 * K
  logic [22:0] cumulative;       // 12 * K * (l + 1)
  logic [31:0] budget;
  logic [31:0] layer_budget [8];
  logic signed [32:0] difference;
  logic signed [32:0] effective [8];
  logic signed [32:0] effective_next;
  logic        budget_valid2;
  logic        budget_valid3;
  logic [2:0]  budget_index2;
  logic [2:0]  budget_index3;

  // scan
  logic        scan_valid2;
  logic        scan_valid3;
  logic        scan_valid4;
  logic        scan_valid5;
  logic        scan_valid6;
  logic [31:0] odd_bin;
  logic [31:0] even_bin;
  logic [31:0] pair_low;
  logic        pair_carry;
  logic [32:0] pair;
  logic [31:0] odd_hold;
  logic [31:0] running;          // sum of bins 2k to 511
  logic        running_overflow;
  logic [31:0] running_odd;      // sum of bins 2k+1 to 511
  logic        odd_overflow;
  logic [31:0] running_sum;
  logic        running_carry;
  logic [31:0] odd_sum;
  logic        odd_carry;
  logic [7:0]  exceed_odd;
  logic [7:0]  exceed_even;
  logic [7:0]  compare_address;
  logic [7:0]  crossed;
  logic [9:0]  raw [8];

  assign idle = (state == IDLE) & init_done;
  assign done = (state == DRAIN)
              & ~(clear_valid | scan_valid2 | scan_valid3 | scan_valid4 | scan_valid5 | scan_valid6);

  // MEMORY REQUESTS
  // Each address is cleared one cycle after its read, so a read and a write
  // never meet on one address. Until init_done every memory is cleared.
  assign mem_rd_addr = address;
  assign mem_wr_addr = clear_address;

  for (genvar m = 0; m < 4; m++) begin : g_memory
    assign mem_rd_en[m] = (state == SCAN) & (histogram == 1'(m / 2));
    assign mem_wr_en[m] = clear_valid & (~init_done | (histogram == 1'(m / 2)));
  end

  // EFFECTIVE BUDGETS
  // E_l = BUDGET_l - 12 * K * (l + 1), with K = C * R * P packets per layer,
  // kept as the running maximum over layers 0 to l. The thresholds of the
  // running maximum are already monotonic.
  logic prepare_clk;

  for (genvar l = 0; l < 8; l++) begin : g_budget
    assign layer_budget[l] = budgets[l];
  end

  clock_gate u_prepare_gate (
    .clk         (clk),
    .enable      ((state == BASE) | (state == MULTIPLY) | (state == TRIPLE) | (state == BUDGET)),
    .test_enable (scan_en),
    .gated_clk   (prepare_clk)
  );

  always_ff @(posedge prepare_clk) begin
    case (state)
      BASE: begin
        factor_shift <= {3'd0, components} * {2'd0, resolutions};
        base_shift   <= {6'd0, precincts, 2'd0};
        product      <= '0;
        cumulative   <= '0;
      end
      MULTIPLY: begin
        factor_shift <= factor_shift >> 1;
        base_shift   <= base_shift << 1;
        if (factor_shift[0])
          product <= product + 23'(base_shift);
      end
      TRIPLE:
        product <= product + {product[21:0], 1'b0};
      default:
        cumulative <= cumulative + product;
    endcase
    budget     <= layer_budget[step[2:0]];
    difference <= $signed({1'b0, budget}) - $signed({10'd0, cumulative});
  end

  assign effective_next = (budget_index3 == 3'd0 || difference > effective[7]) ? difference : effective[7];

  logic effective_clk;

  clock_gate u_effective_gate (
    .clk         (clk),
    .enable      (budget_valid3),
    .test_enable (scan_en),
    .gated_clk   (effective_clk)
  );

  always_ff @(posedge effective_clk) begin
    for (int l = 0; l < 7; l++)
      effective[l] <= effective[l+1];
    effective[7] <= effective_next;
  end

  // PAIR OF BINS
  // The histogram select fans out to 64 bits, so the selected words are
  // registered before the add.
  logic bins_clk;

  clock_gate u_bins_gate (
    .clk         (clk),
    .enable      (scan_valid2),
    .test_enable (scan_en),
    .gated_clk   (bins_clk)
  );

  always_ff @(posedge bins_clk) begin
    odd_bin  <= histogram ? mem_rd_data[3] : mem_rd_data[1];
    even_bin <= histogram ? mem_rd_data[2] : mem_rd_data[0];
  end

  prefix_adder #(.WIDTH(32)) u_pair_adder (
    .a         (odd_bin),
    .b         (even_bin),
    .carry_in  (1'b0),
    .sum       (pair_low),
    .carry_out (pair_carry)
  );

  logic pair_clk;

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (scan_valid3),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair     <= {pair_carry, pair_low};
    odd_hold <= odd_bin;
  end

  // RUNNING SUM
  // A sum past 2^32 exceeds every effective budget, so it only sets a sticky
  // flag and the loop keeps a plain adder.
  prefix_adder #(.WIDTH(32)) u_running_adder (
    .a         (running),
    .b         (pair[31:0]),
    .carry_in  (1'b0),
    .sum       (running_sum),
    .carry_out (running_carry)
  );

  prefix_adder #(.WIDTH(32)) u_odd_adder (
    .a         (running),
    .b         (odd_hold),
    .carry_in  (1'b0),
    .sum       (odd_sum),
    .carry_out (odd_carry)
  );

  logic running_clk;

  clock_gate u_running_gate (
    .clk         (clk),
    .enable      (scan_valid4 | (state == BASE)),
    .test_enable (scan_en),
    .gated_clk   (running_clk)
  );

  always_ff @(posedge running_clk) begin
    running          <= (state == BASE) ? 32'd0 : running_sum;
    running_overflow <= (state != BASE) & (running_overflow | running_carry | pair[32]);
    running_odd      <= odd_sum;
    odd_overflow     <= running_overflow | odd_carry;
  end

  // BUDGET COMPARE
  logic exceed_clk;

  clock_gate u_exceed_gate (
    .clk         (clk),
    .enable      (scan_valid5),
    .test_enable (scan_en),
    .gated_clk   (exceed_clk)
  );

  always_ff @(posedge exceed_clk)
    for (int l = 0; l < 8; l++) begin
      exceed_odd[l]  <= effective[l][32] | odd_overflow | (running_odd > effective[l][31:0]);
      exceed_even[l] <= effective[l][32] | running_overflow | (running > effective[l][31:0]);
    end

  // THRESHOLDS
  // A layer crossed on bin 2k+1 gets 2k+2, one crossed on bin 2k gets 2k+1.
  for (genvar l = 0; l < 8; l++) begin : g_layer
    logic       raw_clk;
    logic [9:0] value;

    clock_gate u_raw_gate (
      .clk         (clk),
      .enable      (scan_valid6 & ~crossed[l] & (exceed_odd[l] | exceed_even[l])),
      .test_enable (scan_en),
      .gated_clk   (raw_clk)
    );

    always_ff @(posedge raw_clk)
      value <= exceed_odd[l] ? {compare_address + 9'd1, 1'b0} : {1'b0, compare_address, 1'b1};

    assign raw[l] = value;

    assign thresholds[l] = (l >= int'(layers)) ? 10'd512 : (crossed[l] ? raw[l] : 10'd0);
  end

  // CONTROL
  clock_gate u_control_gate (
    .clk         (clk),
    .enable      ((state != IDLE) | start | clear_valid),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n)
    if (!rst_n) begin
      state           <= INIT;
      histogram       <= 1'b0;
      address         <= 8'd255;
      clear_valid     <= 1'b0;
      clear_address   <= 8'd0;
      init_done       <= 1'b0;
      step            <= 4'd0;
      budget_valid2   <= 1'b0;
      budget_valid3   <= 1'b0;
      budget_index2   <= 3'd0;
      budget_index3   <= 3'd0;
      scan_valid2     <= 1'b0;
      scan_valid3     <= 1'b0;
      scan_valid4     <= 1'b0;
      scan_valid5     <= 1'b0;
      scan_valid6     <= 1'b0;
      compare_address <= 8'd255;
      crossed         <= 8'd0;
    end else begin
      clear_valid   <= (state == INIT) | (state == SCAN);
      clear_address <= address;
      if (clear_valid && clear_address == 8'd0)
        init_done <= 1'b1;

      budget_valid2 <= (state == BUDGET) & ~step[3];
      budget_index2 <= step[2:0];
      budget_valid3 <= budget_valid2;
      budget_index3 <= budget_index2;

      scan_valid2 <= clear_valid & init_done;
      scan_valid3 <= scan_valid2;
      scan_valid4 <= scan_valid3;
      scan_valid5 <= scan_valid4;
      scan_valid6 <= scan_valid5;

      if (scan_valid6) begin
        compare_address <= compare_address - 8'd1;
        crossed         <= crossed | exceed_odd | exceed_even;
      end

      case (state)
        INIT: begin
          address <= address - 8'd1;
          if (address == 8'd0)
            state <= IDLE;
        end
        IDLE:
          if (start && init_done) begin
            histogram <= start_histogram;
            state     <= BASE;
          end
        BASE: begin
          step  <= 4'd0;
          state <= MULTIPLY;
        end
        MULTIPLY: begin
          step <= step + 4'd1;
          if (step == 4'd4)
            state <= TRIPLE;
        end
        TRIPLE: begin
          step  <= 4'd0;
          state <= BUDGET;
        end
        BUDGET: begin
          if (!step[3])
            step <= step + 4'd1;
          if (budget_valid3 && budget_index3 == 3'd7) begin
            address         <= 8'd255;
            compare_address <= 8'd255;
            crossed         <= 8'd0;
            state           <= SCAN;
          end
        end
        SCAN: begin
          address <= address - 8'd1;
          if (address == 8'd0)
            state <= DRAIN;
        end
        DRAIN:
          if (done)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end

endmodule
