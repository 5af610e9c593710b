// Ingest side: hull builders, slope histograms, threshold search and frame queue.
module rate_allocator
  import foyer_t2_pkg::*;
#(
  parameter int HULL_POINTS = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       ing_valid,
  output logic [3:0]       ing_ready,
  input  logic [3:0][76:0] ing_data,

  input  frame_cfg_t       cfg,
  input  logic             cfg_valid,

  // histogram memories, index 0 = u_hist_a0, 1 = u_hist_a1, 2 = u_hist_b0, 3 = u_hist_b1
  output logic [3:0]       hist_wr_en,
  output logic [3:0][7:0]  hist_wr_addr,
  output logic [3:0][31:0] hist_wr_data,
  output logic [3:0]       hist_rd_en,
  output logic [3:0][7:0]  hist_rd_addr,
  input  logic [3:0][31:0] hist_rd_data,

  // spill beats
  output logic [3:0]       spill_valid,
  input  logic [3:0]       spill_ready,
  output logic [3:0][14:0] spill_cb,
  output logic [3:0][63:0] spill_data,
  output logic [3:0]       spill_last,
  output logic [31:0]      spill_base,
  output logic             spill_parity,

  // frame queue head
  output logic             fq_valid,
  output frame_job_t       fq_job,
  output logic             fq_parity,
  input  logic             fq_pop
);

  logic             frame_start;
  logic             frame_end;
  logic             ingest_parity;
  logic [3:0]       builder_finished;

  logic [3:0]       rec_valid;
  logic [3:0]       rec_ready;
  logic [3:0][1:0]  rec_kind;
  logic [3:0][14:0] rec_cb;
  logic [3:0][5:0]  rec_pass;
  logic [3:0][4:0]  rec_zbp;
  logic [3:0][11:0] rec_length;
  logic [3:0][31:0] rec_distortion;

  logic [3:0]       upd_valid;
  logic [3:0]       upd_ready;
  logic [3:0][8:0]  upd_bin;
  logic [3:0][12:0] upd_weight;

  logic [1:0]       bank_valid;
  logic [1:0][7:0]  bank_address;
  logic [1:0][12:0] bank_weight;
  logic             arbiter_idle;
  logic [1:0]       bank_idle;
  logic [1:0]       bank_rd_en;
  logic [1:0][7:0]  bank_rd_addr;
  logic [1:0]       bank_wr_en;
  logic [1:0][7:0]  bank_wr_addr;
  logic [1:0][31:0] bank_wr_data;

  logic             search_start;
  logic             search_parity;
  logic             search_idle;
  logic             search_done;
  logic             init_done;
  logic [7:0][9:0]  search_thresholds;
  logic [3:0]       search_wr_en;
  logic [7:0]       search_wr_addr;
  logic [3:0]       search_rd_en;
  logic [7:0]       search_rd_addr;
  logic [7:0][31:0] search_budgets;
  frame_job_t       search_job;
  logic [1:0]       slot_free;
  logic [1:0]       slot_ended;

  // PORTS AND HULL BUILDERS
  for (genvar n = 0; n < 4; n++) begin : g_port
    ingest_port u_ingest_port (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .ing_valid      (ing_valid[n]),
      .ing_ready      (ing_ready[n]),
      .ing_data       (ing_data[n]),
      .frame_start    (frame_start),
      .rec_valid      (rec_valid[n]),
      .rec_ready      (rec_ready[n]),
      .rec_kind       (rec_kind[n]),
      .rec_cb         (rec_cb[n]),
      .rec_pass       (rec_pass[n]),
      .rec_zbp        (rec_zbp[n]),
      .rec_length     (rec_length[n]),
      .rec_distortion (rec_distortion[n])
    );

    hull_builder #(.HULL_POINTS(HULL_POINTS)) u_hull_builder (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .frame_start    (frame_start),
      .finished       (builder_finished[n]),
      .rec_valid      (rec_valid[n]),
      .rec_ready      (rec_ready[n]),
      .rec_kind       (rec_kind[n]),
      .rec_cb         (rec_cb[n]),
      .rec_pass       (rec_pass[n]),
      .rec_zbp        (rec_zbp[n]),
      .rec_length     (rec_length[n]),
      .rec_distortion (rec_distortion[n]),
      .spill_valid    (spill_valid[n]),
      .spill_ready    (spill_ready[n]),
      .spill_cb       (spill_cb[n]),
      .spill_data     (spill_data[n]),
      .spill_last     (spill_last[n]),
      .upd_valid      (upd_valid[n]),
      .upd_ready      (upd_ready[n]),
      .upd_bin        (upd_bin[n]),
      .upd_weight     (upd_weight[n])
    );
  end

  // HISTOGRAM PIPELINES
  hist_arbiter u_hist_arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .upd_valid    (upd_valid),
    .upd_ready    (upd_ready),
    .upd_bin      (upd_bin),
    .upd_weight   (upd_weight),
    .bank_valid   (bank_valid),
    .bank_address (bank_address),
    .bank_weight  (bank_weight),
    .idle         (arbiter_idle)
  );

  for (genvar q = 0; q < 2; q++) begin : g_bank
    hist_bank u_hist_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .histogram   (ingest_parity),
      .in_valid    (bank_valid[q]),
      .in_address  (bank_address[q]),
      .in_weight   (bank_weight[q]),
      .mem_rd_en   (bank_rd_en[q]),
      .mem_rd_addr (bank_rd_addr[q]),
      .mem_rd_data ({hist_rd_data[2 + q], hist_rd_data[q]}),
      .mem_wr_en   (bank_wr_en[q]),
      .mem_wr_addr (bank_wr_addr[q]),
      .mem_wr_data (bank_wr_data[q]),
      .idle        (bank_idle[q])
    );
  end

  // MEMORY PORTS
  // The bank pipelines use the active histogram (ingest_parity) and the search
  // the other one, or all four while clearing after reset. The search of frame
  // f-1 can still run after frame f has ended, so each memory follows its
  // requests rather than the parity.
  for (genvar m = 0; m < 4; m++) begin : g_memory
    localparam int BIN_PARITY = m % 2;
    logic bank_active;

    assign bank_active = (ingest_parity == 1'(m / 2));

    assign hist_wr_en[m]   = search_wr_en[m] | (bank_active & bank_wr_en[BIN_PARITY]);
    assign hist_wr_addr[m] = search_wr_en[m] ? search_wr_addr : bank_wr_addr[BIN_PARITY];
    assign hist_wr_data[m] = search_wr_en[m] ? 32'd0 : bank_wr_data[BIN_PARITY];
    assign hist_rd_en[m]   = search_rd_en[m] | (bank_active & bank_rd_en[BIN_PARITY]);
    assign hist_rd_addr[m] = search_rd_en[m] ? search_rd_addr : bank_rd_addr[BIN_PARITY];
  end

  // SEARCH AND FRAMES
  threshold_search u_threshold_search (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (search_start),
    .start_histogram (search_parity),
    .init_done       (init_done),
    .idle            (search_idle),
    .done            (search_done),
    .thresholds      (search_thresholds),
    .budgets         (search_budgets),
    .layers          (search_job.layers),
    .components      (search_job.components),
    .resolutions     (search_job.resolutions),
    .precincts       (search_job.precincts),
    .mem_wr_en       (search_wr_en),
    .mem_wr_addr     (search_wr_addr),
    .mem_rd_en       (search_rd_en),
    .mem_rd_addr     (search_rd_addr),
    .mem_rd_data     (hist_rd_data)
  );

  frame_control u_frame_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg              (cfg),
    .cfg_valid        (cfg_valid),
    .init_done        (init_done),
    .builder_finished (builder_finished),
    .pipeline_idle    (arbiter_idle & (&bank_idle)),
    .slot_free        (slot_free),
    .slot_ended       (slot_ended),
    .search_idle      (search_idle),
    .search_done      (search_done),
    .frame_start      (frame_start),
    .frame_end        (frame_end),
    .ingest_parity    (ingest_parity),
    .search_start     (search_start),
    .search_parity    (search_parity),
    .spill_base       (spill_base),
    .spill_parity     (spill_parity)
  );

  frame_queue u_frame_queue (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cfg               (cfg),
    .start             (frame_start),
    .start_slot        (ingest_parity),
    .finish            (frame_end),
    .finish_slot       (ingest_parity),
    .search_slot       (search_parity),
    .search_done       (search_done),
    .search_thresholds (search_thresholds),
    .slot_free         (slot_free),
    .slot_ended        (slot_ended),
    .search_budgets    (search_budgets),
    .search_job        (search_job),
    .fq_valid          (fq_valid),
    .fq_job            (fq_job),
    .fq_parity         (fq_parity),
    .fq_pop            (fq_pop)
  );

endmodule
