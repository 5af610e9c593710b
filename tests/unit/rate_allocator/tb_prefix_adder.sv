// Prefix adder against the + operator, at the widths the design uses and an odd one.
module tb_prefix_adder;

  logic [31:0] a32;
  logic [31:0] b32;
  logic        carry_in32;
  logic [31:0] sum32;
  logic        carry_out32;
  logic [12:0] a13;
  logic [12:0] b13;
  logic        carry_in13;
  logic [12:0] sum13;
  logic        carry_out13;
  int          errors;

  prefix_adder #(.WIDTH(32)) u_adder32 (
    .a         (a32),
    .b         (b32),
    .carry_in  (carry_in32),
    .sum       (sum32),
    .carry_out (carry_out32)
  );

  prefix_adder #(.WIDTH(13)) u_adder13 (
    .a         (a13),
    .b         (b13),
    .carry_in  (carry_in13),
    .sum       (sum13),
    .carry_out (carry_out13)
  );

  task automatic check32(logic [31:0] a, logic [31:0] b, logic carry);
    logic [32:0] expected;
    a32 = a;
    b32 = b;
    carry_in32 = carry;
    #1;
    expected = {1'b0, a} + {1'b0, b} + {32'd0, carry};
    if ({carry_out32, sum32} !== expected) begin
      errors++;
      if (errors < 10)
        $display("ERROR 32-bit %h + %h + %b: got %h, expected %h", a, b, carry, {carry_out32, sum32}, expected);
    end
  endtask

  task automatic check13(logic [12:0] a, logic [12:0] b, logic carry);
    logic [13:0] expected;
    a13 = a;
    b13 = b;
    carry_in13 = carry;
    #1;
    expected = {1'b0, a} + {1'b0, b} + {13'd0, carry};
    if ({carry_out13, sum13} !== expected) begin
      errors++;
      if (errors < 10)
        $display("ERROR 13-bit %h + %h + %b: got %h, expected %h", a, b, carry, {carry_out13, sum13}, expected);
    end
  endtask

  initial begin
    errors = 0;

    // carry chains through every position
    for (int i = 0; i < 32; i++) begin
      check32(32'hFFFF_FFFF >> i, 32'd1, 1'b0);
      check32(32'hFFFF_FFFF, 32'd0, 1'b1);
      check32(32'd1 << i, 32'hFFFF_FFFF, 1'b0);
      check32(~(32'd1 << i), 32'd1 << i, 1'b1);
    end

    for (int i = 0; i < 200000; i++) begin
      check32($urandom, $urandom, 1'($urandom));
      check13(13'($urandom), 13'($urandom), 1'($urandom));
    end

    for (int a = 0; a < 8192; a += 7)
      for (int b = 0; b < 8192; b += 61) begin
        check13(13'(a), 13'(b), 1'b0);
        check13(13'(a), 13'(b), 1'b1);
      end

    if (errors == 0)
      $display("PASS tb_prefix_adder");
    else
      $display("FAIL tb_prefix_adder: %0d errors", errors);
    $finish;
  end

endmodule
