// Frame sequencing: opening the ports, frame end, histogram swap and search start.
module frame_control
  import foyer_t2_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  frame_cfg_t  cfg,
  input  logic        cfg_valid,
  input  logic        init_done,
  input  logic [3:0]  builder_finished,
  input  logic        pipeline_idle,
  input  logic [1:0]  slot_free,
  input  logic [1:0]  slot_ended,
  input  logic        search_idle,
  input  logic        search_done,

  output logic        frame_start,
  output logic        frame_end,
  output logic        ingest_parity,    // also the active histogram
  output logic        search_start,
  output logic        search_parity,
  output logic [31:0] spill_base,
  output logic        spill_parity
);

  logic ingest_active;
  logic control_clk;
  logic spill_clk;

  // FRAME EVENTS
  // Frame f takes slot f[0]. The slot is free only once frame f-2 has been
  // searched, its histogram cleared, and its packing popped it.
  assign frame_start  = ~ingest_active & init_done & cfg_valid & slot_free[ingest_parity];
  assign frame_end    = ingest_active & (&builder_finished) & pipeline_idle;
  assign search_start = search_idle & slot_ended[search_parity];

  // SPILL AREA OF THE INGEST FRAME
  clock_gate u_spill_gate (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (scan_en),
    .gated_clk   (spill_clk)
  );

  always_ff @(posedge spill_clk or negedge rst_n)
    if (!rst_n) begin
      spill_base   <= 32'd0;
      spill_parity <= 1'b0;
    end else begin
      spill_base   <= ingest_parity ? cfg.spill_base1 : cfg.spill_base0;
      spill_parity <= ingest_parity;
    end

  // CONTROL
  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (frame_start | frame_end | search_done),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n)
    if (!rst_n) begin
      ingest_active <= 1'b0;
      ingest_parity <= 1'b0;
      search_parity <= 1'b0;
    end else begin
      if (frame_start)
        ingest_active <= 1'b1;
      if (frame_end) begin
        ingest_active <= 1'b0;
        ingest_parity <= ~ingest_parity;
      end
      if (search_done)
        search_parity <= ~search_parity;
    end

endmodule
