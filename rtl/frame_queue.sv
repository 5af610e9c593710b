// Two frame slots, one per frame parity, each held from ingest start until packing pops it.
module frame_queue
  import foyer_t2_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  frame_cfg_t      cfg,
  input  logic            start,            // frame ingest starts in start_slot
  input  logic            start_slot,
  input  logic            finish,           // frame ingest ended in finish_slot
  input  logic            finish_slot,
  input  logic            search_slot,
  input  logic            search_done,
  input  logic [7:0][9:0] search_thresholds,
  output logic [1:0]      slot_free,
  output logic [1:0]      slot_ended,
  output frame_cfg_t      search_cfg,

  output logic            fq_valid,
  output frame_cfg_t      fq_cfg,
  output logic [7:0][9:0] fq_thresholds,
  output logic            fq_parity,
  input  logic            fq_pop
);

  typedef enum logic [1:0] {
    FREE,
    INGEST,
    ENDED,
    READY
  } slot_state_t;

  slot_state_t     slot_state [2];
  frame_cfg_t      slot_cfg [2];
  logic [7:0][9:0] slot_thresholds [2];
  logic            head;
  logic            pop;
  logic            control_clk;

  // SLOT CONTENTS
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic            cfg_clk;
    logic            thresholds_clk;
    frame_cfg_t      stored_cfg;
    logic [7:0][9:0] stored_thresholds;

    clock_gate u_cfg_gate (
      .clk         (clk),
      .enable      (start & (start_slot == 1'(s))),
      .test_enable (scan_en),
      .gated_clk   (cfg_clk)
    );

    always_ff @(posedge cfg_clk)
      stored_cfg <= cfg;

    assign slot_cfg[s] = stored_cfg;

    clock_gate u_thresholds_gate (
      .clk         (clk),
      .enable      (search_done & (search_slot == 1'(s))),
      .test_enable (scan_en),
      .gated_clk   (thresholds_clk)
    );

    always_ff @(posedge thresholds_clk)
      stored_thresholds <= search_thresholds;

    assign slot_thresholds[s] = stored_thresholds;

    assign slot_free[s]  = (slot_state[s] == FREE);
    assign slot_ended[s] = (slot_state[s] == ENDED);
  end

  assign search_cfg = slot_cfg[search_slot];

  // HEAD
  assign fq_valid      = (slot_state[head] == READY);
  assign fq_cfg        = slot_cfg[head];
  assign fq_thresholds = slot_thresholds[head];
  assign fq_parity     = head;
  assign pop           = fq_valid & fq_pop;

  // SLOT STATES
  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (start | finish | search_done | fq_pop),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n)
    if (!rst_n) begin
      slot_state[0] <= FREE;
      slot_state[1] <= FREE;
      head          <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (start && start_slot == 1'(s))
          slot_state[s] <= INGEST;
        else if (finish && finish_slot == 1'(s))
          slot_state[s] <= ENDED;
        else if (search_done && search_slot == 1'(s))
          slot_state[s] <= READY;
        else if (pop && head == 1'(s))
          slot_state[s] <= FREE;
      end
      if (pop)
        head <= ~head;
    end

endmodule
