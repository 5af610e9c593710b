// Han-Carlson parallel-prefix adder with carry in and carry out.
module prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  // Han-Carlson rather than Kogge-Stone, after "Design and Performance Analysis
  // of Single Precision Floating Point Multiplier Using Parallel Prefix Adders",
  // section IV: one prefix level more (log2 N + 1) for about half the prefix
  // cells and shorter lateral wires, which the RMW loop can afford.
  localparam int POSITIONS = WIDTH + 1;   // position 0 carries carry_in
  localparam int SPAN_LEVELS = $clog2(POSITIONS) - 1;

  logic [POSITIONS-1:0] bit_generate;
  logic [POSITIONS-1:0] bit_propagate;
  logic [POSITIONS-1:0] group_generate;
  logic [POSITIONS-1:0] group_propagate;

  // PRE-PROCESSING
  assign bit_generate  = {a & b, carry_in};
  assign bit_propagate = {a ^ b, 1'b0};

  // PREFIX NETWORK
  // Each level is updated from the top position down, so every cell still
  // reads the previous level's value of its lower operand.
  always_comb begin
    group_generate  = bit_generate;
    group_propagate = bit_propagate;

    // odd positions take their even neighbour
    for (int i = POSITIONS - 1; i >= 1; i--) begin
      if (i % 2 == 1) begin
        group_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[i-1]);
        group_propagate[i] = group_propagate[i] & group_propagate[i-1];
      end
    end

    // Kogge-Stone spans on the odd positions
    for (int level = 1; level <= SPAN_LEVELS; level++) begin
      for (int i = POSITIONS - 1; i >= 1; i--) begin
        if (i % 2 == 1 && i > (1 << level)) begin
          group_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[i-(1<<level)]);
          group_propagate[i] = group_propagate[i] & group_propagate[i-(1<<level)];
        end
      end
    end

    // even positions from their odd neighbour
    for (int i = POSITIONS - 1; i >= 2; i--) begin
      if (i % 2 == 0) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i-1]);
      end
    end
  end

  // POST-PROCESSING
  assign sum       = bit_propagate[POSITIONS-1:1] ^ group_generate[POSITIONS-2:0];
  assign carry_out = group_generate[POSITIONS-1];

endmodule
