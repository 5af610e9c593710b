// One ingest port: two-entry skid buffer with a registered ready, and record decode.
module ingest_port
  import foyer_t2_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ing_valid,
  output logic        ing_ready,
  input  logic [76:0] ing_data,

  input  logic        frame_start,

  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [1:0]  rec_kind,
  output logic [14:0] rec_cb,
  output logic [5:0]  rec_pass,
  output logic [4:0]  rec_zbp,
  output logic [11:0] rec_length,
  output logic [31:0] rec_distortion
);

  // The reserved field (48:44) is not stored.
  localparam int RECORD_BITS = 72;

  logic [RECORD_BITS-1:0] entry [2];
  logic [RECORD_BITS-1:0] incoming;
  logic [RECORD_BITS-1:0] head;
  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] fill;
  logic [1:0] fill_next;
  logic       port_open;
  logic       port_open_next;
  logic       push;
  logic       pop;
  logic       control_clk;

  assign incoming = {ing_data[76:49], ing_data[43:0]};
  assign push     = ing_valid & ing_ready;
  assign pop      = rec_valid & rec_ready;

  // ENTRIES
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic                   entry_clk;
    logic [RECORD_BITS-1:0] stored;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      stored <= incoming;

    assign entry[i] = stored;
  end

  // POINTERS, FILL AND READY
  // The port closes behind its frame-end record and opens again at the next frame start.
  always_comb begin
    fill_next = fill;
    if (push && !pop)
      fill_next = fill + 2'd1;
    else if (pop && !push)
      fill_next = fill - 2'd1;

    port_open_next = port_open;
    if (frame_start)
      port_open_next = 1'b1;
    else if (push && ing_data[76:75] == KIND_FRAME_END)
      port_open_next = 1'b0;
  end

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (ing_valid | rec_valid | frame_start),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n)
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      fill          <= 2'd0;
      port_open     <= 1'b0;
      ing_ready     <= 1'b0;
    end else begin
      if (push)
        write_pointer <= ~write_pointer;
      if (pop)
        read_pointer <= ~read_pointer;
      fill      <= fill_next;
      port_open <= port_open_next;
      ing_ready <= port_open_next & (fill_next != 2'd2);
    end

  // RECORD DECODE
  assign rec_valid = (fill != 2'd0);
  assign head      = entry[read_pointer];

  assign rec_kind       = head[71:70];
  assign rec_cb         = head[69:55];
  assign rec_pass       = head[54:49];
  assign rec_zbp        = head[48:44];
  assign rec_length     = head[43:32];
  assign rec_distortion = head[31:0];

endmodule
