// Two frame slots, one per frame parity, each held from ingest start until packing pops it.
module frame_queue
  import foyer_t2_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  frame_cfg_t       cfg,
  input  logic             start,            // frame ingest starts in start_slot
  input  logic             start_slot,
  input  logic             finish,           // frame ingest ended in finish_slot
  input  logic             finish_slot,
  input  logic             search_slot,
  input  logic             search_done,
  input  logic [7:0][9:0]  search_thresholds,
  output logic [1:0]       slot_free,
  output logic [1:0]       slot_ended,
  output logic [7:0][31:0] search_budgets,
  output frame_job_t       search_job,

  output logic             fq_valid,
  output frame_job_t       fq_job,
  output logic             fq_parity,
  input  logic             fq_pop
);

  localparam int SETUP_BITS = $bits(frame_job_t) - $bits(search_thresholds);

  typedef enum logic [1:0] {
    FREE,
    INGEST,
    ENDED,
    READY
  } slot_state_t;

  slot_state_t      slot_state [2];
  logic [7:0][31:0] slot_budgets [2];
  frame_job_t       slot_job [2];
  logic             head;
  logic             pop;
  logic             control_clk;

  // SLOT CONTENTS
  // The budgets stay here, since only the search reads them. Slot s holds
  // frames of parity s, so it takes spill base s.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic                  setup_clk;
    logic                  thresholds_clk;
    logic [SETUP_BITS-1:0] start_setup;
    logic [7:0][31:0]      stored_budgets;
    logic [SETUP_BITS-1:0] stored_setup;
    logic [7:0][9:0]       stored_thresholds;

    // fields of frame_job_t below the thresholds, in their order
    assign start_setup = {(s == 0) ? cfg.spill_base0[31:12] : cfg.spill_base1[31:12],
                          cfg.plt_base,
                          cfg.layers,
                          cfg.order,
                          cfg.components,
                          cfg.resolutions,
                          cfg.precincts,
                          cfg.grid};

    clock_gate u_setup_gate (
      .clk         (clk),
      .enable      (start & (start_slot == 1'(s))),
      .test_enable (scan_en),
      .gated_clk   (setup_clk)
    );

    always_ff @(posedge setup_clk) begin
      stored_budgets <= cfg.budgets;
      stored_setup   <= start_setup;
    end

    clock_gate u_thresholds_gate (
      .clk         (clk),
      .enable      (search_done & (search_slot == 1'(s))),
      .test_enable (scan_en),
      .gated_clk   (thresholds_clk)
    );

    always_ff @(posedge thresholds_clk)
      stored_thresholds <= search_thresholds;

    assign slot_budgets[s] = stored_budgets;
    assign slot_job[s]     = {stored_thresholds, stored_setup};

    assign slot_free[s]  = (slot_state[s] == FREE);
    assign slot_ended[s] = (slot_state[s] == ENDED);
  end

  assign search_budgets = slot_budgets[search_slot];
  assign search_job     = slot_job[search_slot];

  // HEAD
  assign fq_valid  = (slot_state[head] == READY);
  assign fq_job    = slot_job[head];
  assign fq_parity = head;
  assign pop       = fq_valid & fq_pop;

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
