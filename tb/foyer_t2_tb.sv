`timescale 1ns / 1ps

module foyer_t2_tb;

  // LIMITS
  localparam int PORTS = 4;
  localparam int MAX_FRAMES = 64;
  localparam int MAX_CASE_FRAMES = 32;
  localparam int MAX_RECORDS = 1 << 18;        // per port
  localparam int MAX_HEADER_WORDS = 1 << 18;
  localparam int MAX_DESCRIPTORS = 1 << 18;
  localparam int MAX_CONFIG = 4096;
  localparam int ERROR_SLOTS = 64;
  localparam int REGISTERS = 26;               // 0x00 to 0x19
  localparam int FAILURE_LIMIT = 50;
  localparam int CLOSED_AFTER_RESET = 256;     // histogram clear before the ports open
  localparam int HANDSHAKE_POLLS = 200;
  localparam int CLOSED_WINDOW = 3000;         // ports closed after rst_n with no committed set
  localparam int SPILL_STALL_BEATS = 256;      // spill memory, filled only while W stalls
  localparam int MAX_PLT_LINES = 1 << 16;
  localparam int PLT_BLOCK_BYTES = 32;         // no PLT burst crosses this boundary
  localparam int PLT_LATENCY = 8;              // cycles from a packet's last transfer to its PLT request
  localparam int PLT_SPILL_AHEAD = 2;          // spill bursts granted before a waiting PLT burst
  localparam int PLT_QUIET = 64;               // cycles after the previous PLT burst before one is judged
  localparam bit ARCHIVE = foyer_t2_pkg::PLT_MARKERS;
  localparam int RATE_GOAL_THOUSANDTHS = 2025; // cycles per code-block-layer
  localparam int RATE_READ_LATENCY_MIN = 1;    // first R beat 2 to 6 cycles after its AR
  localparam int RATE_READ_LATENCY_MAX = 5;
  localparam int RATE_WRITE_LATENCY_MIN = 0;   // B 1 to 3 cycles after the last W beat
  localparam int RATE_WRITE_LATENCY_MAX = 2;
  localparam int SLOW_READ_LATENCY_MIN = 15;   // first R beat 16 to 24 cycles after its AR
  localparam int SLOW_READ_LATENCY_MAX = 23;
  localparam int SLOW_WRITE_LATENCY_MIN = 7;   // B 8 to 16 cycles after the last W beat
  localparam int SLOW_WRITE_LATENCY_MAX = 15;
  localparam realtime DRIVE_SKEW = 1.0;

  // RING REGISTERS
  localparam logic [5:0] NODE = 6'h11;
  localparam logic [7:0] ADDR_SPILL_BASE0_LOW = 8'h10;
  localparam logic [7:0] ADDR_SPILL_BASE0_HIGH = 8'h11;
  localparam logic [7:0] ADDR_SPILL_BASE1_LOW = 8'h12;
  localparam logic [7:0] ADDR_SPILL_BASE1_HIGH = 8'h13;
  localparam logic [7:0] ADDR_FRAME = 8'h14;
  localparam logic [7:0] ADDR_PRECINCTS = 8'h15;
  localparam logic [7:0] ADDR_GRID_HIGH = 8'h17;
  localparam logic [7:0] ADDR_PLT_LOW = 8'h18;
  localparam logic [7:0] ADDR_PLT_HIGH = 8'h19;
  localparam logic [7:0] ADDR_COMMIT = 8'h1E;
  localparam logic [7:0] ADDR_STATUS = 8'h1F;
  localparam logic [7:0] ADDR_ID = 8'h20;
  localparam logic [15:0] ID_VALUE = 16'hF072;

  // Bases chosen by the bench in the reset runs, away from the reset values,
  // so that a frame spilling to the reset bases is caught.
  localparam logic [15:0] OWN_BASE0_HIGH = 16'h3000;
  localparam logic [15:0] OWN_BASE1_HIGH = 16'h3040;
  localparam logic [15:0] DECOY_BASE0_HIGH = 16'h5000;
  localparam logic [15:0] DECOY_BASE1_HIGH = 16'h5040;
  localparam logic [15:0] SECOND_BASE0_HIGH = 16'h3800;
  localparam logic [15:0] SECOND_BASE1_HIGH = 16'h3840;

  // CLOCKS, RESETS AND TEST PINS
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n;
  logic        rst_n_sequence = 1'b1;
  logic        rst_n_pulse = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;

  assign rst_n = rst_n_sequence & rst_n_pulse;

  // INGEST PINS
  logic        ing0_valid, ing1_valid, ing2_valid, ing3_valid;
  logic        ing0_ready, ing1_ready, ing2_ready, ing3_ready;
  logic [76:0] ing0_data, ing1_data, ing2_data, ing3_data;

  // AXI PINS
  logic [3:0]  axi_awid;
  logic [31:0] axi_awaddr;
  logic [7:0]  axi_awlen;
  logic [2:0]  axi_awsize;
  logic [1:0]  axi_awburst;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [63:0] axi_wdata;
  logic [7:0]  axi_wstrb;
  logic        axi_wlast;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [3:0]  axi_bid;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [3:0]  axi_arid;
  logic [31:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [3:0]  axi_rid;
  logic [63:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rlast;
  logic        axi_rvalid;
  logic        axi_rready;

  // EAST AND NORTH PINS
  logic        hdr_valid;
  logic        hdr_ready;
  logic [63:0] hdr_data;
  logic [3:0]  hdr_bytes;
  logic        hdr_last;
  logic [5:0]  hdr_count;
  logic        hdr_eof;
  logic        dsc_valid;
  logic        dsc_ready;
  logic [51:0] dsc_data;
  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;

  foyer_t2 dut (.*);

  // Only tests/packing_rate/run.sh sets this define, to build the bench at another
  // HULL_POINTS. The sign-off bench check builds without it, at the design's default.
`ifdef FOYER_T2_TB_HULL_POINTS
  defparam dut.HULL_POINTS = `FOYER_T2_TB_HULL_POINTS;
`endif

  // TEST SETTINGS
  string  test_name = "";
  string  case_name = "";
  string  cases_folder = "tests/cases";
  int     seed = 1;
  int     passes = 1;
  int     ingest_gap_percent = 0;
  int     header_stall_percent = 0;
  bit     header_long_stalls = 1'b0;
  int     descriptor_stall_percent = 0;
  int     axi_ready_percent = 100;
  int     axi_latency_max = 1;
  int     read_latency_min = 0;
  int     read_latency_max = 1;
  int     write_latency_min = 0;
  int     write_latency_max = 1;
  int     ring_gap_percent = 0;
  bit     ring_jitter = 1'b0;
  bit     own_bases = 1'b0;
  bit     second_bases = 1'b0;
  bit     late_commits = 1'b0;
  int     write_backlog = 0;
  int     write_hold_every = 0;
  int     write_hold_cycles = 0;
  int     waiting_writes_min = 0;
  int     aw_hold_gap_min = 0;
  int     aw_hold_gap_max = 0;
  int     aw_hold_cycles = 0;
  int     plt_held_min = 0;
  int     stall_every = 0;
  int     stall_cycles = 0;
  int     rate_first_frame = -1;               // frames judged on their packing rate, -1 for none
  int     rate_read_latency_min = RATE_READ_LATENCY_MIN;
  int     rate_read_latency_max = RATE_READ_LATENCY_MAX;
  int     rate_write_latency_min = RATE_WRITE_LATENCY_MIN;
  int     rate_write_latency_max = RATE_WRITE_LATENCY_MAX;
  longint watchdog_cycles = 0;

  // CLOCK GENERATION
  real clk_half_ns = 6.0;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) clk_half_ns = period_ns / 2.0;
    forever #(clk_half_ns) clk = ~clk;
  end

  // The ring clock starts 7.3 ns late, so its edges drift across the clk
  // period. Jitter, when enabled, keeps every period within 0.9% of 40 ns.
  initial begin
    #(7.3);
    forever begin
      real half_ns;
      half_ns = 20.0;
      if (ring_jitter) half_ns = half_ns + (real'(int'($urandom % 361)) - 180.0) / 1000.0;
      ring_clk = ~ring_clk;
      #(half_ns);
    end
  end

  // CASE DATA
  logic [31:0] counts [11];
  logic [76:0] ing_records [PORTS * MAX_RECORDS];
  logic [75:0] expected_headers [MAX_HEADER_WORDS];
  logic [51:0] expected_descriptors [MAX_DESCRIPTORS];
  logic [31:0] config_entries [MAX_CONFIG];
  logic [31:0] error_entries [ERROR_SLOTS];
  logic [31:0] budgets [MAX_CASE_FRAMES * 8];
  logic [31:0] layer_info [MAX_CASE_FRAMES];
  logic [31:0] plt_entries [MAX_PLT_LINES];

  int case_frames = 0;
  int record_count [PORTS];
  int header_total = 0;
  int descriptor_total = 0;
  int config_total = 0;
  int error_total = 0;
  int hull_points = 16;
  int plt_total = 0;
  int plt_start [MAX_CASE_FRAMES];             // plt.hex line of each frame's byte count
  int slot_bytes = 64;
  int read_beats = 8;                           // a 128-byte slot is read up to its last point
  int port_start [PORTS][MAX_CASE_FRAMES];
  int body_records [MAX_CASE_FRAMES];
  int codeblocks [MAX_CASE_FRAMES];
  int header_start [MAX_CASE_FRAMES + 1];
  int descriptor_start [MAX_CASE_FRAMES + 1];
  logic [15:0] case_registers [MAX_CASE_FRAMES][REGISTERS];
  logic [15:0] reset_value [REGISTERS];

  // RING REGISTER MODEL
  logic [15:0] shadow [REGISTERS];
  logic [15:0] holding [REGISTERS];

  // RUN STATE
  longint cycle = 0;
  int     failure_count = 0;
  bit     checking = 1'b0;
  bit     random_phase = 1'b0;
  bit     driving = 1'b0;
  int     epoch = 0;
  int     total_frames = 0;
  int     frame_end_gate = 0;
  int     configure_active = 0;
  bit     run_over = 1'b0;
  longint release_cycle = 0;
  bit     rst_n_seen = 1'b0;
  bit     reset_output_fault = 1'b0;
  bit     unknown_fault = 1'b0;
  longint ports_open_cycle = -1;
  bit     scan_release_check = 1'b0;
  bit     expect_closed = 1'b0;

  // clk reset pulses requested by the reset_clk run
  int     clk_reset_trigger = 0;
  int     clk_reset_left = 0;
  int     clk_resets_done = 0;
  logic   rst_n_pulse_next = 1'b1;

  // frames of the current epoch
  bit     frame_started [MAX_FRAMES];
  bit     frame_packed [MAX_FRAMES];
  int     body_accepted [MAX_FRAMES];
  int     codeblocks_accepted [MAX_FRAMES];
  int     writes_open [MAX_FRAMES];
  int     writes_open_peak [MAX_FRAMES];
  int     write_frames [$];                    // frame of each spill burst waiting for its response
  longint first_record_cycle = -1;
  longint last_record_cycle = -1;

  // ingest drivers
  int          port_pointer [PORTS];
  int          port_frame [PORTS];
  logic        ing_valid_drive [PORTS];
  logic [76:0] ing_data_drive [PORTS];
  logic        ing_valid_next [PORTS];
  logic [76:0] ing_data_next [PORTS];
  logic        ing_ready_pin [PORTS];
  logic        ing_valid_pin [PORTS];

  assign ing_ready_pin[0] = ing0_ready;
  assign ing_ready_pin[1] = ing1_ready;
  assign ing_ready_pin[2] = ing2_ready;
  assign ing_ready_pin[3] = ing3_ready;
  assign ing_valid_pin[0] = ing0_valid;
  assign ing_valid_pin[1] = ing1_valid;
  assign ing_valid_pin[2] = ing2_valid;
  assign ing_valid_pin[3] = ing3_valid;

  // output checker
  int     out_frame = 0;
  int     out_header = 0;
  int     out_descriptor = 0;
  int     out_pending = 0;
  int     out_packet = 0;
  bit     out_eof = 1'b0;
  bit     out_phase_fault = 1'b0;
  longint layer_bytes [8];
  int     budget_layers_checked = 0;
  int     budget_layers_skipped = 0;
  longint pack_first_cycle = -1;
  longint pack_last_cycle = -1;
  int     out_words_in_frame = 0;
  longint frame_pack_first [MAX_FRAMES];
  longint frame_pack_last [MAX_FRAMES];
  int     rate_frames_judged = 0;

  // output streams, previous edge
  logic        hdr_hold = 1'b0;
  logic [75:0] hdr_hold_word = '0;
  logic        dsc_hold = 1'b0;
  logic [51:0] dsc_hold_word = '0;
  logic        aw_hold = 1'b0;
  logic [48:0] aw_hold_word = '0;
  logic        w_hold = 1'b0;
  logic [72:0] w_hold_word = '0;
  logic        ar_hold = 1'b0;
  logic [48:0] ar_hold_word = '0;

  // AXI observation
  int          aw_taken = 0;
  int          w_taken = 0;
  int          b_taken = 0;
  int          ar_taken = 0;
  int          r_taken = 0;
  int          records_taken = 0;
  int          w_beats_in_burst = 0;
  logic [3:0]  aw_ids [$];
  int          w_bursts_ahead = 0;

  // PLT table observation
  longint plt_packet_bytes = 0;                // header and body bytes of the packet at the pins
  int     plt_produced = 0;                    // table bytes of the output frame so far
  int     plt_ready_offset = 0;                // table offset of the output frame's next burst
  int     plt_frame = 0;                       // frame whose table bursts come next
  int     plt_offset = 0;                      // table offset of that frame's next burst
  longint plt_ready [$];                       // cycle each data burst had its bytes at the pins
  bit     plt_ready_judged [$];
  bit     plt_ready_held [$];
  int     plt_bursts_ready = 0;
  int     plt_data_bursts = 0;
  longint plt_last_aw = -1;
  longint spill_aw_cycles [$];
  int     plt_judged = 0;
  int     plt_judged_held = 0;
  int     plt_bursts_total = 0;

  // address channel holds
  logic aw_hold_next = 1'b0;
  logic aw_hold_drive = 1'b0;
  int   aw_hold_left = 0;
  int   aw_hold_countdown = 0;
  int   aw_hold_gap = 0;

  // stall drivers
  logic hdr_ready_drive = 1'b0;
  logic dsc_ready_drive = 1'b0;
  logic hdr_ready_next = 1'b0;
  logic dsc_ready_next = 1'b0;
  int   header_stretch = 0;
  bit   header_stretch_low = 1'b0;

  // write channel holds
  logic w_hold_next = 1'b0;
  logic w_hold_drive = 1'b0;
  int   w_hold_left = 0;
  int   w_hold_countdown = 0;
  int   w_hold_bursts = 0;
  bit   w_hold_judged = 1'b0;
  int   w_holds_judged = 0;

  // address and data holds of write_stalls
  int     stall_phase = 0;
  longint stall_starts [$];

  // inputs driven at random before the first reset of reset_both
  logic        random_ing_valid [PORTS];
  logic [76:0] random_ing_data [PORTS];
  logic [15:0] random_axi = '0;
  logic [63:0] random_axi_data = '0;
  logic        random_ring_valid = 1'b0;
  logic [15:0] random_ring_data = '0;

  // MEMORY AND RING MASTER
  logic        mem_awready, mem_wready, mem_arready;
  logic [3:0]  mem_bid, mem_rid;
  logic [1:0]  mem_bresp, mem_rresp;
  logic        mem_bvalid, mem_rvalid, mem_rlast;
  logic [63:0] mem_rdata;
  int          memory_failures;
  logic        memory_idle;
  logic [31:0] memory_error_address [ERROR_SLOTS];
  logic [1:0]  memory_error_kind [ERROR_SLOTS];

  logic        master_ring_valid;
  logic [15:0] master_ring_data;
  logic        ring_release_next = 1'b0;
  int          ring_failures;
  logic        ring_idle;

  axi_memory u_memory (
    .clk               (clk),
    .rst_n             (rst_n),
    .checking          (checking),
    .ready_percent     (axi_ready_percent),
    .read_latency_min  (read_latency_min),
    .read_latency_max  (read_latency_max),
    .write_latency_min (write_latency_min),
    .write_latency_max (write_latency_max),
    .write_backlog     (write_backlog),
    .w_hold            (w_hold_drive),
    .aw_hold           (aw_hold_drive),
    .error_address     (memory_error_address),
    .error_kind        (memory_error_kind),
    .axi_awid          (axi_awid),
    .axi_awaddr        (axi_awaddr),
    .axi_awlen         (axi_awlen),
    .axi_awsize        (axi_awsize),
    .axi_awburst       (axi_awburst),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (mem_awready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wlast         (axi_wlast),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (mem_wready),
    .axi_bid           (mem_bid),
    .axi_bresp         (mem_bresp),
    .axi_bvalid        (mem_bvalid),
    .axi_bready        (axi_bready),
    .axi_arid          (axi_arid),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_arsize        (axi_arsize),
    .axi_arburst       (axi_arburst),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (mem_arready),
    .axi_rid           (mem_rid),
    .axi_rdata         (mem_rdata),
    .axi_rresp         (mem_rresp),
    .axi_rlast         (mem_rlast),
    .axi_rvalid        (mem_rvalid),
    .axi_rready        (axi_rready),
    .failures          (memory_failures),
    .idle              (memory_idle)
  );

  ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .release_next   (ring_release_next),
    .checking       (checking),
    .gap_percent    (ring_gap_percent),
    .ring_in_valid  (master_ring_valid),
    .ring_in_data   (master_ring_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .failures       (ring_failures),
    .idle           (ring_idle)
  );

  // INPUT SELECTION
  assign ing0_valid = random_phase ? random_ing_valid[0] : ing_valid_drive[0];
  assign ing1_valid = random_phase ? random_ing_valid[1] : ing_valid_drive[1];
  assign ing2_valid = random_phase ? random_ing_valid[2] : ing_valid_drive[2];
  assign ing3_valid = random_phase ? random_ing_valid[3] : ing_valid_drive[3];
  assign ing0_data = random_phase ? random_ing_data[0] : ing_data_drive[0];
  assign ing1_data = random_phase ? random_ing_data[1] : ing_data_drive[1];
  assign ing2_data = random_phase ? random_ing_data[2] : ing_data_drive[2];
  assign ing3_data = random_phase ? random_ing_data[3] : ing_data_drive[3];

  assign axi_awready = random_phase ? random_axi[0] : mem_awready;
  assign axi_wready = random_phase ? random_axi[1] : mem_wready;
  assign axi_arready = random_phase ? random_axi[2] : mem_arready;
  assign axi_bvalid = random_phase ? random_axi[3] : mem_bvalid;
  assign axi_bid = random_phase ? random_axi[7:4] : mem_bid;
  assign axi_bresp = random_phase ? random_axi[9:8] : mem_bresp;
  assign axi_rvalid = random_phase ? random_axi[10] : mem_rvalid;
  assign axi_rlast = random_phase ? random_axi[11] : mem_rlast;
  assign axi_rid = random_phase ? random_axi[15:12] : mem_rid;
  assign axi_rresp = random_phase ? random_axi[9:8] : mem_rresp;
  assign axi_rdata = random_phase ? random_axi_data : mem_rdata;

  assign hdr_ready = random_phase ? random_axi[13] : hdr_ready_drive;
  assign dsc_ready = random_phase ? random_axi[14] : dsc_ready_drive;

  assign ring_in_valid = random_phase ? random_ring_valid : master_ring_valid;
  assign ring_in_data = random_phase ? random_ring_data : master_ring_data;

  // REPORTING
  function automatic int total_failures();
    return failure_count + memory_failures + ring_failures;
  endfunction

  function automatic void finish_run();
    if (run_over) return;
    run_over = 1'b1;
    if (total_failures() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures in run %s (case %s): bench %0d, memory %0d, ring %0d", total_failures(),
               test_name, case_name, failure_count, memory_failures, ring_failures);
    end
    $finish;
  endfunction

  function automatic void fail(input string text);
    failure_count++;
    $display("BENCH FAIL cycle %0d run %s case %s: %s", cycle, test_name, case_name, text);
    if (total_failures() >= FAILURE_LIMIT) begin
      $display("stopping after %0d failures", total_failures());
      finish_run();
    end
  endfunction

  function automatic bit chance(input int percent);
    return percent >= 100 || int'($urandom % 100) < percent;
  endfunction

  // CASE LOADING
  function automatic string case_path(input string file);
    return {cases_folder, "/", case_name, "/", file};
  endfunction

  function automatic void set_reset_values();
    for (int r = 0; r < 16; r++) reset_value[r] = 16'hFFFF;
    for (int r = 16; r < REGISTERS; r++) reset_value[r] = 16'h0000;
    reset_value[ADDR_SPILL_BASE1_HIGH] = 16'h0040;
    reset_value[ADDR_FRAME] = 16'h0001;
    reset_value[ADDR_PRECINCTS] = 16'h0001;
  endfunction

  task automatic load_case();
    logic [15:0] registers [REGISTERS];
    int frame;
    int descriptors;

    $readmemh(case_path("counts.hex"), counts);
    case_frames = int'(counts[0]);
    for (int n = 0; n < PORTS; n++) record_count[n] = int'(counts[1 + n]);
    header_total = int'(counts[5]);
    descriptor_total = int'(counts[6]);
    config_total = int'(counts[7]);
    error_total = int'(counts[8]);
    hull_points = int'(counts[9]);
    plt_total = int'(counts[10]);
    slot_bytes = hull_points <= 16 ? 64 : 128;
    read_beats = hull_points <= 16 ? 8 : (hull_points + 1) / 2;
`ifdef FOYER_T2_TB_HULL_POINTS
    if (hull_points != `FOYER_T2_TB_HULL_POINTS) begin
      fail($sformatf("case %s was made for HULL_POINTS %0d, the bench is built for %0d", case_name, hull_points,
                     `FOYER_T2_TB_HULL_POINTS));
      finish_run();
    end
`endif

    if (case_frames < 1 || case_frames > MAX_CASE_FRAMES || header_total < 1 || header_total > MAX_HEADER_WORDS
        || descriptor_total > MAX_DESCRIPTORS || config_total > MAX_CONFIG || error_total > ERROR_SLOTS
        || hull_points < 12 || hull_points > 20 || plt_total < case_frames || plt_total > MAX_PLT_LINES) begin
      fail($sformatf("counts.hex of case %s is out of the bench's range", case_name));
      finish_run();
    end
    for (int n = 0; n < PORTS; n++)
      if (record_count[n] < case_frames || record_count[n] > MAX_RECORDS) begin
        fail($sformatf("counts.hex gives %0d records on port %0d", record_count[n], n));
        finish_run();
      end

    $readmemh(case_path("ing0.hex"), ing_records, 0 * MAX_RECORDS, 0 * MAX_RECORDS + record_count[0] - 1);
    $readmemh(case_path("ing1.hex"), ing_records, 1 * MAX_RECORDS, 1 * MAX_RECORDS + record_count[1] - 1);
    $readmemh(case_path("ing2.hex"), ing_records, 2 * MAX_RECORDS, 2 * MAX_RECORDS + record_count[2] - 1);
    $readmemh(case_path("ing3.hex"), ing_records, 3 * MAX_RECORDS, 3 * MAX_RECORDS + record_count[3] - 1);
    $readmemh(case_path("hdr.hex"), expected_headers, 0, header_total - 1);
    if (descriptor_total > 0) $readmemh(case_path("dsc.hex"), expected_descriptors, 0, descriptor_total - 1);
    if (config_total > 0) $readmemh(case_path("config.hex"), config_entries, 0, config_total - 1);
    if (error_total > 0) $readmemh(case_path("errors.hex"), error_entries, 0, error_total - 1);
    $readmemh(case_path("budgets.hex"), budgets, 0, case_frames * 8 - 1);
    $readmemh(case_path("layers.hex"), layer_info, 0, case_frames - 1);
    $readmemh(case_path("plt.hex"), plt_entries, 0, plt_total - 1);

    // each frame's table in plt.hex: its byte count, then the bytes
    frame = 0;
    for (int line = 0; line < plt_total && frame < case_frames; line += int'(plt_entries[line]) + 1) begin
      plt_start[frame] = line;
      frame++;
      if (line + int'(plt_entries[line]) + 1 > plt_total) frame = case_frames + 1;
    end
    if (frame != case_frames) fail($sformatf("plt.hex does not hold %0d frame tables in %0d lines", case_frames, plt_total));

    for (int f = 0; f < case_frames; f++)
      if (layer_info[f][31:28] < 4'd1 || layer_info[f][31:28] > 4'd8 || layer_info[f][27:0] == 28'd0) begin
        fail($sformatf("layers.hex line %0d gives %0d layers and %0d packets per layer", f + 1, layer_info[f][31:28],
                       layer_info[f][27:0]));
        finish_run();
      end

    // frames on each port
    for (int f = 0; f < MAX_CASE_FRAMES; f++) begin
      body_records[f] = 0;
      codeblocks[f] = 0;
    end
    for (int n = 0; n < PORTS; n++) begin
      frame = 0;
      port_start[n][0] = 0;
      for (int i = 0; i < record_count[n]; i++) begin
        logic [1:0] kind = ing_records[n * MAX_RECORDS + i][76:75];
        if (frame >= case_frames) begin
          fail($sformatf("port %0d has records after its last frame-end record", n));
          break;
        end
        if (kind == 2'd3) begin
          frame++;
          if (frame < case_frames) port_start[n][frame] = i + 1;
        end else begin
          body_records[frame]++;
          if (kind != 2'd0) codeblocks[frame]++;
        end
      end
      if (frame != case_frames) fail($sformatf("port %0d ends %0d frames, counts.hex gives %0d", n, frame, case_frames));
    end

    // frames in the expected output
    frame = 0;
    descriptors = 0;
    header_start[0] = 0;
    descriptor_start[0] = 0;
    for (int h = 0; h < header_total; h++) begin
      logic [75:0] word = expected_headers[h];
      if (word[74]) descriptors += int'(word[73:68]);
      if (word[75]) begin
        frame++;
        if (frame <= case_frames) begin
          header_start[frame] = h + 1;
          descriptor_start[frame] = descriptors;
        end
      end
    end
    if (frame != case_frames || descriptors != descriptor_total)
      fail($sformatf("hdr.hex holds %0d frames and announces %0d descriptors; counts.hex gives %0d and %0d",
                     frame, descriptors, case_frames, descriptor_total));

    // configuration in force for each frame
    set_reset_values();
    for (int r = 0; r < REGISTERS; r++) registers[r] = reset_value[r];
    for (int f = 0; f < case_frames; f++) begin
      for (int i = 0; i < config_total; i++)
        if (int'(config_entries[i][31:24]) == f) begin
          if (config_entries[i][23:16] >= 8'(REGISTERS))
            fail($sformatf("config.hex line %0d writes address 0x%02h, not a configuration register", i, config_entries[i][23:16]));
          else
            registers[config_entries[i][23:16]] = config_entries[i][15:0];
        end
      for (int r = 0; r < REGISTERS; r++) case_registers[f][r] = registers[r];
    end

    $display("case %s: %0d frames, records %0d %0d %0d %0d, %0d header words, %0d descriptors, %0d configuration writes, %0d error entries, HULL_POINTS %0d",
             case_name, case_frames, record_count[0], record_count[1], record_count[2], record_count[3], header_total,
             descriptor_total, config_total, error_total, hull_points);
  endtask

  // CONFIGURATION OF A FRAME
  function automatic logic [15:0] desired(input int frame, input int register);
    if (second_bases && frame % 2 == 1 && register == int'(ADDR_SPILL_BASE0_HIGH)) return SECOND_BASE0_HIGH;
    if (second_bases && frame % 2 == 1 && register == int'(ADDR_SPILL_BASE1_HIGH)) return SECOND_BASE1_HIGH;
    if (own_bases && register == int'(ADDR_SPILL_BASE0_LOW)) return 16'h0000;
    if (own_bases && register == int'(ADDR_SPILL_BASE0_HIGH)) return OWN_BASE0_HIGH;
    if (own_bases && register == int'(ADDR_SPILL_BASE1_LOW)) return 16'h0000;
    if (own_bases && register == int'(ADDR_SPILL_BASE1_HIGH)) return OWN_BASE1_HIGH;
    return case_registers[frame % case_frames][register];
  endfunction

  function automatic logic [15:0] decoy(input int frame, input int register);
    if (register == int'(ADDR_SPILL_BASE0_HIGH)) return DECOY_BASE0_HIGH;
    if (register == int'(ADDR_SPILL_BASE1_HIGH)) return DECOY_BASE1_HIGH;
    return desired(frame, register);
  endfunction

  function automatic logic [31:0] spill_base(input int frame);
    int low = frame % 2 == 0 ? int'(ADDR_SPILL_BASE0_LOW) : int'(ADDR_SPILL_BASE1_LOW);
    logic [15:0] low_value = desired(frame, low);
    logic [15:0] high_value = desired(frame, low + 1);
    return {high_value, low_value[15:12], 12'h000};
  endfunction

  function automatic int frame_layers(input int frame);
    return int'(layer_info[frame % case_frames][31:28]);
  endfunction

  function automatic int frame_packets(input int frame);
    return int'(layer_info[frame % case_frames][27:0]);
  endfunction

  // PLT TABLES
  function automatic logic [31:0] plt_base(input int frame);
    return {desired(frame, int'(ADDR_PLT_HIGH)), desired(frame, int'(ADDR_PLT_LOW))} & 32'hFFFF_FFF8;
  endfunction

  function automatic int plt_size(input int frame);
    return int'(plt_entries[plt_start[frame % case_frames]]);
  endfunction

  function automatic int plt_padded(input int frame);
    return (plt_size(frame) + 7) / 8 * 8;
  endfunction

  // Table offset where the burst holding the byte at offset ends: the next 32-byte
  // boundary of the address, or the end of the padded table.
  function automatic int plt_burst_end(input int frame, input int offset);
    longint first = longint'(plt_base(frame)) + 8;
    longint boundary = ((first + longint'(offset)) / PLT_BLOCK_BYTES + 1) * PLT_BLOCK_BYTES;
    int burst_end = int'(boundary - first);
    return burst_end < plt_padded(frame) ? burst_end : plt_padded(frame);
  endfunction

  function automatic int plt_code(input longint length, output logic [7:0] coded [4]);
    int groups = 1;
    for (longint rest = length >> 7; rest != 0; rest = rest >> 7) groups++;
    for (int k = 0; k < groups; k++)
      coded[k] = 8'((length >> (7 * (groups - 1 - k))) & 127) | (k < groups - 1 ? 8'h80 : 8'h00);
    return groups;
  endfunction

  // Defined bits of the shadow registers: the low base words keep bits 15:12
  // only, and FRAME, PRECINCTS and GRID_HIGH only their fields. Every other
  // bit must read as zero.
  function automatic logic [15:0] defined_bits(input int register);
    if (register == int'(ADDR_SPILL_BASE0_LOW) || register == int'(ADDR_SPILL_BASE1_LOW)) return 16'hF000;
    if (register == int'(ADDR_FRAME)) return 16'h733F;
    if (register == int'(ADDR_PRECINCTS)) return 16'h0FFF;
    if (register == int'(ADDR_GRID_HIGH)) return 16'h00FF;
    return 16'hFFFF;
  endfunction

  // SPILL AREAS
  // A spill write belongs to a frame from its ingest start until the ingest
  // of the next frame of the same parity starts. A read belongs to it until
  // its last output word.
  function automatic int spill_frame(input logic [31:0] address, input bit read);
    for (int f = total_frames - 1; f >= 0; f--) begin
      longint offset;
      if (!frame_started[f]) continue;
      if (read && frame_packed[f]) continue;
      if (!read && f + 2 < total_frames && frame_started[f + 2]) continue;
      offset = longint'(address) - longint'(spill_base(f));
      if (offset >= 0 && offset < longint'(codeblocks[f % case_frames]) * slot_bytes && offset % slot_bytes == 0) return f;
    end
    return -1;
  endfunction

  function automatic void update_error_slots();
    for (int e = 0; e < ERROR_SLOTS; e++) begin
      logic [1:0] kind = 2'd0;
      logic [31:0] address = '0;
      if (e < error_total) begin
        int frame = int'(error_entries[e][23:16]);
        int codeblock = int'(error_entries[e][15:0]);
        int error_type = int'(error_entries[e][31:28]);
        if (frame < total_frames && frame_started[frame]) begin
          address = spill_base(frame) + 32'(codeblock * slot_bytes);
          if (error_type == 1 && !frame_packed[frame]) kind = 2'd1;
          if (error_type == 2 && !(frame + 2 < total_frames && frame_started[frame + 2])) kind = 2'd2;
        end
      end
      memory_error_kind[e] <= kind;
      memory_error_address[e] <= address;
    end
  endfunction

  // EPOCHS
  // Every rst_n starts the case again from frame 0.
  function automatic void begin_epoch();
    epoch++;
    driving = 1'b0;
    frame_end_gate = 0;
    for (int f = 0; f < MAX_FRAMES; f++) begin
      frame_started[f] = 1'b0;
      frame_packed[f] = 1'b0;
      body_accepted[f] = 0;
      codeblocks_accepted[f] = 0;
      writes_open[f] = 0;
    end
    write_frames.delete();
    w_hold_next = 1'b0;
    w_hold_left = 0;
    w_hold_judged = 1'b0;
    for (int n = 0; n < PORTS; n++) begin
      port_pointer[n] = port_start[n][0];
      port_frame[n] = 0;
      ing_valid_next[n] = 1'b0;
    end
    first_record_cycle = -1;
    last_record_cycle = -1;
    out_frame = 0;
    out_header = 0;
    out_descriptor = 0;
    out_pending = 0;
    out_packet = 0;
    out_eof = 1'b0;
    out_phase_fault = 1'b0;
    out_words_in_frame = 0;
    for (int l = 0; l < 8; l++) layer_bytes[l] = 0;
    pack_first_cycle = -1;
    pack_last_cycle = -1;
    for (int f = 0; f < MAX_FRAMES; f++) begin
      frame_pack_first[f] = -1;
      frame_pack_last[f] = -1;
    end
    w_beats_in_burst = 0;
    aw_ids.delete();
    w_bursts_ahead = 0;
    plt_packet_bytes = 0;
    plt_produced = 0;
    plt_ready_offset = 0;
    plt_frame = 0;
    plt_offset = 0;
    plt_ready.delete();
    plt_ready_judged.delete();
    plt_ready_held.delete();
    plt_bursts_ready = 0;
    plt_data_bursts = 0;
    plt_last_aw = -1;
    spill_aw_cycles.delete();
    aw_hold_next = 1'b0;
    aw_hold_left = 0;
    ports_open_cycle = -1;
    reset_output_fault = 1'b0;
  endfunction

  // INGEST
  function automatic void accept_record(input int n);
    logic [76:0] record = ing_records[n * MAX_RECORDS + port_pointer[n]];
    int frame = port_frame[n];
    records_taken++;
    if (!frame_started[frame]) frame_started[frame] = 1'b1;
    if (rate_first_frame >= 0 && frame >= rate_first_frame) begin
      read_latency_min = rate_read_latency_min;
      read_latency_max = rate_read_latency_max;
      write_latency_min = rate_write_latency_min;
      write_latency_max = rate_write_latency_max;
    end
    if (frame == 0) begin
      if (first_record_cycle < 0) first_record_cycle = cycle;
      last_record_cycle = cycle;
    end
    if (record[76:75] == 2'd3) begin
      port_frame[n]++;
      port_pointer[n] = port_start[n][port_frame[n] % case_frames];
    end else begin
      body_accepted[frame]++;
      if (record[76:75] != 2'd0) codeblocks_accepted[frame]++;
      port_pointer[n]++;
    end
  endfunction

  function automatic void step_ingest();
    for (int n = 0; n < PORTS; n++) begin
      logic [76:0] record = {$urandom, $urandom, $urandom};
      bit offer = 1'b0;
      bit took = ing_valid_drive[n] && ing_ready_pin[n];
      if (took && driving) accept_record(n);
      if (ing_valid_drive[n] && !took && driving) begin
        offer = 1'b1;
        record = ing_data_drive[n];
      end else if (driving && port_frame[n] < total_frames) begin
        logic [76:0] next_record = ing_records[n * MAX_RECORDS + port_pointer[n]];
        bit held = next_record[76:75] == 2'd3 && frame_end_gate <= port_frame[n];
        if (!held && !(ingest_gap_percent > 0 && chance(ingest_gap_percent))) begin
          offer = 1'b1;
          record = next_record;
        end
      end
      ing_valid_next[n] = offer;
      ing_data_next[n] = record;
    end
  endfunction

  function automatic bit frame_body_done(input int frame);
    return body_accepted[frame] >= body_records[frame % case_frames];
  endfunction

  // PACKING RATE
  // Cycles from the frame's first header word taken to its last output taken, both
  // included, over its code-blocks (records of kind 1 and 2) times its layers.
  function automatic void judge_packing_rate(input int frame);
    string order_names [4] = '{"RPCL", "PCRL", "CPRL", "order 3"};
    logic [15:0] frame_register = desired(frame, int'(ADDR_FRAME));
    string order = order_names[frame_register[5:4]];
    longint cycles = frame_pack_last[frame] - frame_pack_first[frame] + 1;
    longint cbls = longint'(codeblocks[frame % case_frames] * frame_layers(frame));
    longint per_cbl = cycles * 10_000 / cbls;
    rate_frames_judged++;
    $display("packing rate frame %0d %s: %0d cycles for %0d code-block-layers, %0d.%04d cycles per code-block-layer, goal %0d.%03d",
             frame, order, cycles, cbls, per_cbl / 10_000, per_cbl % 10_000, RATE_GOAL_THOUSANDTHS / 1000,
             RATE_GOAL_THOUSANDTHS % 1000);
    if (cycles * 1000 > longint'(RATE_GOAL_THOUSANDTHS) * cbls)
      fail($sformatf("frame %0d (%s) packed at %0d.%04d cycles per code-block-layer, over the goal of %0d.%03d", frame, order,
                     per_cbl / 10_000, per_cbl % 10_000, RATE_GOAL_THOUSANDTHS / 1000, RATE_GOAL_THOUSANDTHS % 1000));
  endfunction

  // OUTPUT CHECKS
  function automatic string header_text(input logic [75:0] word);
    return $sformatf("eof %0d last %0d count %0d bytes %0d data 0x%016h", word[75], word[74], word[73:68], word[67:64], word[63:0]);
  endfunction

  function automatic void end_frame();
    int frame_case = out_frame % case_frames;
    int layers = frame_layers(out_frame);
    longint total = 0;
    bit nested = 1'b1;
    if (out_packet != layers * frame_packets(out_frame))
      fail($sformatf("frame %0d had %0d packets, expected %0d layers x %0d", out_frame, out_packet, layers, frame_packets(out_frame)));
    if (out_header != header_start[frame_case + 1] || out_descriptor != descriptor_start[frame_case + 1])
      fail($sformatf("frame %0d ended after header word %0d and descriptor %0d, expected %0d and %0d", out_frame,
                     out_header, out_descriptor, header_start[frame_case + 1], descriptor_start[frame_case + 1]));
    for (int l = 0; l < layers; l++) begin
      longint budget = longint'(budgets[frame_case * 8 + l]);
      total += layer_bytes[l];
      if (l > 0 && budgets[frame_case * 8 + l] < budgets[frame_case * 8 + l - 1]) nested = 1'b0;
      if (nested && budget >= 12 * longint'(frame_packets(out_frame)) * (l + 1)) begin
        budget_layers_checked++;
        if (total > budget)
          fail($sformatf("frame %0d layers 0 to %0d carry %0d header and body bytes, over the budget of %0d", out_frame, l,
                         total, budget));
      end else begin
        budget_layers_skipped++;
      end
    end
    if (out_frame == 0 && test_name == "workload" && total_failures() == 0) begin
      $display("FIGURE pack_cycles %0d", pack_last_cycle - pack_first_cycle + 1);
      $display("FIGURE pack_cbls %0d", codeblocks[0] * frame_layers(0));
    end
    if (out_frame == 0 && (test_name == "workload" || test_name == "write_stalls"))
      $display("frame 0: ingest %0d cycles (cycles %0d to %0d), packing %0d cycles (cycles %0d to %0d) for %0d code-block-layers",
               last_record_cycle - first_record_cycle + 1, first_record_cycle, last_record_cycle,
               pack_last_cycle - pack_first_cycle + 1, pack_first_cycle, pack_last_cycle, codeblocks[0] * frame_layers(0));
    if (rate_first_frame >= 0 && out_frame >= rate_first_frame) judge_packing_rate(out_frame);
    frame_packed[out_frame] = 1'b1;
    out_frame++;
    out_packet = 0;
    out_eof = 1'b0;
    out_words_in_frame = 0;
    for (int l = 0; l < 8; l++) layer_bytes[l] = 0;
    out_header = header_start[out_frame % case_frames];
    out_descriptor = descriptor_start[out_frame % case_frames];
  endfunction

  // Each packet's Iplt bytes against plt.hex, and the cycle at which each PLT data burst
  // of the frame has all its bytes at the pins.
  function automatic void plt_packet_end(input bit frame_last);
    logic [7:0] coded [4];
    int groups = plt_code(plt_packet_bytes, coded);
    int line = plt_start[out_frame % case_frames] + 1;
    for (int k = 0; k < groups; k++) begin
      if (plt_produced + k >= plt_size(out_frame))
        fail($sformatf("frame %0d packet %0d: its Iplt bytes run past the table of %0d bytes", out_frame, out_packet - 1,
                       plt_size(out_frame)));
      else if (plt_entries[line + plt_produced + k] != 32'(coded[k]))
        fail($sformatf("frame %0d packet %0d of %0d bytes: Iplt byte %0d is 0x%02h, plt.hex line %0d has 0x%02h", out_frame,
                       out_packet - 1, plt_packet_bytes, k, coded[k], line + plt_produced + k + 1, plt_entries[line + plt_produced + k]));
    end
    plt_produced += groups;
    plt_packet_bytes = 0;
    if (frame_last && plt_produced != plt_size(out_frame))
      fail($sformatf("frame %0d: %0d Iplt bytes from the pins, plt.hex has %0d", out_frame, plt_produced, plt_size(out_frame)));
    while (ARCHIVE && plt_ready_offset < plt_padded(out_frame)) begin
      int burst_end = plt_burst_end(out_frame, plt_ready_offset);
      if (!frame_last && burst_end > plt_produced) break;
      plt_ready.push_back(cycle);
      plt_ready_judged.push_back(plt_data_bursts == plt_bursts_ready && (plt_last_aw < 0 || cycle - plt_last_aw > PLT_QUIET));
      plt_ready_held.push_back(aw_hold_drive);
      plt_bursts_ready++;
      plt_ready_offset = burst_end;
    end
    if (frame_last) begin
      plt_ready_offset = 0;
      plt_produced = 0;
    end
  endfunction

  function automatic void take_header(input logic [75:0] word);
    int frame_case = out_frame % case_frames;
    int layer;
    if (out_frame >= total_frames) begin
      fail($sformatf("header word after the last frame: %s", header_text(word)));
      return;
    end
    if (out_header >= header_start[frame_case + 1]) begin
      fail($sformatf("frame %0d packet %0d: header word beyond the frame's %0d expected words: %s", out_frame, out_packet,
                     header_start[frame_case + 1] - header_start[frame_case], header_text(word)));
    end else if (word != expected_headers[out_header]) begin
      fail($sformatf("frame %0d packet %0d header word %0d (hdr.hex line %0d): expected %s, got %s", out_frame, out_packet,
                     out_header - header_start[frame_case], out_header + 1, header_text(expected_headers[out_header]),
                     header_text(word)));
    end
    if (out_frame == 0) begin
      if (pack_first_cycle < 0) pack_first_cycle = cycle;
      pack_last_cycle = cycle;
    end
    if (frame_pack_first[out_frame] < 0) frame_pack_first[out_frame] = cycle;
    frame_pack_last[out_frame] = cycle;
    layer = out_packet % frame_layers(out_frame);
    layer_bytes[layer] += longint'(word[67:64]);
    plt_packet_bytes += longint'(word[67:64]);
    out_header++;
    out_words_in_frame++;
    if (word[74]) begin
      out_pending = int'(word[73:68]);
      out_eof = word[75];
      out_packet++;
      if (out_pending == 0) plt_packet_end(out_eof);
      if (out_pending == 0 && out_eof) end_frame();
    end
  endfunction

  function automatic void take_descriptor(input logic [51:0] word);
    int frame_case = out_frame % case_frames;
    int layer;
    if (out_pending == 0 || out_frame >= total_frames) begin
      fail($sformatf("descriptor 0x%013h that no packet header announced", word));
      return;
    end
    if (out_descriptor >= descriptor_start[frame_case + 1]) begin
      fail($sformatf("frame %0d packet %0d: descriptor beyond the frame's expected ones: 0x%013h", out_frame, out_packet - 1, word));
    end else if (word != expected_descriptors[out_descriptor]) begin
      fail($sformatf("frame %0d packet %0d descriptor %0d (dsc.hex line %0d): expected 0x%013h, got 0x%013h", out_frame,
                     out_packet - 1, out_descriptor - descriptor_start[frame_case], out_descriptor + 1,
                     expected_descriptors[out_descriptor], word));
    end
    if (out_frame == 0) pack_last_cycle = cycle;
    frame_pack_last[out_frame] = cycle;
    layer = (out_packet - 1) % frame_layers(out_frame);
    layer_bytes[layer] += longint'(word[15:0]);
    plt_packet_bytes += longint'(word[15:0]);
    out_descriptor++;
    out_words_in_frame++;
    out_pending--;
    if (out_pending == 0) plt_packet_end(out_eof);
    if (out_pending == 0 && out_eof) end_frame();
  endfunction

  // AXI OBSERVATION
  function automatic void observe_write_address();
    int frame;
    if (w_bursts_ahead > 0) w_bursts_ahead--;
    else aw_ids.push_back(axi_awid);
    if (axi_awid == 4'd0) frame = spill_frame(axi_awaddr, 1'b0);
    else frame = -1;
    write_frames.push_back(frame);
    if (frame >= 0) begin
      writes_open[frame]++;
      if (writes_open[frame] > writes_open_peak[frame]) writes_open_peak[frame] = writes_open[frame];
    end
    if (w_hold_drive && axi_awid == 4'd0) w_hold_bursts++;
    if (axi_awsize != 3'd3 || axi_awburst != 2'b01)
      fail($sformatf("write burst at 0x%08h has awsize %0d and awburst %0d", axi_awaddr, axi_awsize, axi_awburst));
    if (axi_awid == 4'd1) begin
      if (ARCHIVE) observe_plt_burst();
      else fail($sformatf("PLT burst (awid 1) at 0x%08h in cinema", axi_awaddr));
      return;
    end
    spill_aw_cycles.push_back(cycle);
    if (spill_aw_cycles.size() > 64) void'(spill_aw_cycles.pop_front());
    if (axi_awid != 4'd0) begin
      fail($sformatf("write burst at 0x%08h with awid %0d", axi_awaddr, axi_awid));
      return;
    end
    if (int'(axi_awlen) != slot_bytes / 8 - 1)
      fail($sformatf("spill burst at 0x%08h has awlen %0d, expected %0d", axi_awaddr, axi_awlen, slot_bytes / 8 - 1));
    if (frame < 0)
      fail($sformatf("spill write at 0x%08h is not a code-block slot of a frame being ingested (bases 0x%08h 0x%08h)",
                     axi_awaddr, spill_base(0), spill_base(1)));
  endfunction

  // PLT bursts come in table order, each frame's data bursts and then its count beat.
  // A data burst whose bytes all passed the pins while the PLT side was otherwise idle
  // may wait behind at most two spill bursts, since the two sources alternate.
  function automatic void observe_plt_burst();
    logic [31:0] base = plt_base(plt_frame);
    plt_bursts_total++;
    if (plt_frame >= total_frames) begin
      fail($sformatf("PLT burst at 0x%08h after the last frame's table", axi_awaddr));
      return;
    end
    if (plt_offset < plt_padded(plt_frame)) begin
      int burst_end = plt_burst_end(plt_frame, plt_offset);
      logic [31:0] address = base + 32'(8 + plt_offset);
      int beats = (burst_end - plt_offset) / 8;
      if (axi_awaddr != address || int'(axi_awlen) != beats - 1)
        fail($sformatf("frame %0d PLT data burst at 0x%08h awlen %0d, expected 0x%08h awlen %0d", plt_frame, axi_awaddr, axi_awlen,
                       address, beats - 1));
      plt_offset = burst_end;
      plt_data_bursts++;
      if (plt_ready.size() == 0) begin
        fail($sformatf("frame %0d PLT burst at 0x%08h before its bytes left the pins", plt_frame, axi_awaddr));
      end else begin
        longint ready = plt_ready.pop_front();
        bit judged = plt_ready_judged.pop_front();
        bit held = plt_ready_held.pop_front();
        if (judged) begin
          int ahead = 0;
          foreach (spill_aw_cycles[i]) if (spill_aw_cycles[i] > ready + PLT_LATENCY) ahead++;
          plt_judged++;
          if (held) plt_judged_held++;
          if (ahead > PLT_SPILL_AHEAD)
            fail($sformatf("frame %0d PLT burst at 0x%08h waited behind %0d spill bursts", plt_frame, axi_awaddr, ahead));
        end
      end
    end else begin
      if (axi_awaddr != base || axi_awlen != 8'd0)
        fail($sformatf("frame %0d PLT count beat at 0x%08h awlen %0d, expected 0x%08h awlen 0", plt_frame, axi_awaddr, axi_awlen, base));
      if (!frame_packed[plt_frame])
        fail($sformatf("frame %0d PLT count beat before the frame's last descriptor", plt_frame));
      plt_frame++;
      plt_offset = 0;
    end
    plt_last_aw = cycle;
  endfunction

  // A frame's table in memory: the byte count, the bytes and zero padding.
  function automatic void check_plt_table(input int frame);
    logic [31:0] base = plt_base(frame);
    int line = plt_start[frame] + 1;
    logic [63:0] count_beat = u_memory.words.exists(base[31:3]) ? u_memory.words[base[31:3]] : 64'hx;
    if (count_beat !== 64'(plt_size(frame)))
      fail($sformatf("frame %0d PLT table at 0x%08h: count beat 0x%016h, expected %0d bytes", frame, base, count_beat,
                     plt_size(frame)));
    for (int offset = 0; offset < plt_padded(frame); offset += 8) begin
      logic [31:0] address = base + 32'(8 + offset);
      logic [63:0] beat = u_memory.words.exists(address[31:3]) ? u_memory.words[address[31:3]] : 64'hx;
      logic [63:0] expected = '0;
      for (int b = 0; b < 8; b++)
        if (offset + b < plt_size(frame)) expected[8*b +: 8] = plt_entries[line + offset + b][7:0];
      if (beat !== expected)
        fail($sformatf("frame %0d PLT table beat at 0x%08h is 0x%016h, expected 0x%016h", frame, address, beat, expected));
    end
  endfunction

  function automatic void check_plt_tables();
    int bytes = 0;
    for (int f = 0; f < case_frames; f++) begin
      check_plt_table(f);
      bytes += plt_size(f);
    end
    $display("PLT tables of %0d frames checked in memory, %0d bytes; %0d PLT bursts, %0d judged against spill bursts, %0d of them ready during an awready hold",
             case_frames, bytes, plt_bursts_total, plt_judged, plt_judged_held);
  endfunction

  function automatic void observe_write_data();
    logic [3:0] id = aw_ids.size() > 0 ? aw_ids[0] : 4'd0;
    if (aw_ids.size() > 0 && id == 4'd0 && axi_wstrb != 8'hFF)
      fail($sformatf("spill write beat with wstrb 0x%02h", axi_wstrb));
    w_beats_in_burst++;
    if (axi_wlast) begin
      w_beats_in_burst = 0;
      if (aw_ids.size() > 0) void'(aw_ids.pop_front());
      else w_bursts_ahead++;
    end
  endfunction

  function automatic void observe_write_response();
    if (write_frames.size() == 0) return;
    if (write_frames[0] >= 0) writes_open[write_frames[0]]--;
    void'(write_frames.pop_front());
  endfunction

  function automatic void observe_read_address();
    if (axi_arid != 4'd0 || axi_arsize != 3'd3 || axi_arburst != 2'b01 || int'(axi_arlen) != read_beats - 1)
      fail($sformatf("read burst at 0x%08h has arid %0d, arsize %0d, arburst %0d, arlen %0d", axi_araddr, axi_arid,
                     axi_arsize, axi_arburst, axi_arlen));
    if (spill_frame(axi_araddr, 1'b1) < 0)
      fail($sformatf("read at 0x%08h is not a code-block slot of a frame waiting to be packed", axi_araddr));
  endfunction

  // PROTOCOL CHECKS
  function automatic void check_protocol(input bit took_header, input bit took_descriptor);
    logic [75:0] header_word = {hdr_eof, hdr_last, hdr_count, hdr_bytes, hdr_data};
    logic [48:0] aw_word = {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst};
    logic [72:0] w_word = {axi_wdata, axi_wstrb, axi_wlast};
    logic [48:0] ar_word = {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst};

    if (!rst_n) begin
      if (!reset_output_fault && (ing0_ready || ing1_ready || ing2_ready || ing3_ready || axi_awvalid || axi_wvalid
          || axi_arvalid || axi_bready || axi_rready || hdr_valid || dsc_valid)) begin
        reset_output_fault = 1'b1;
        fail($sformatf("during rst_n: ready %b%b%b%b awvalid %b wvalid %b arvalid %b bready %b rready %b hdr_valid %b dsc_valid %b",
                       ing0_ready, ing1_ready, ing2_ready, ing3_ready, axi_awvalid, axi_wvalid, axi_arvalid, axi_bready,
                       axi_rready, hdr_valid, dsc_valid));
      end
      hdr_hold = 1'b0;
      dsc_hold = 1'b0;
      aw_hold = 1'b0;
      w_hold = 1'b0;
      ar_hold = 1'b0;
      return;
    end

    if (!unknown_fault && $isunknown({ing0_ready, ing1_ready, ing2_ready, ing3_ready, axi_awvalid, axi_wvalid, axi_wlast,
                                      axi_arvalid, axi_bready, axi_rready, hdr_valid, hdr_last, hdr_eof, dsc_valid,
                                      ring_out_valid})) begin
      unknown_fault = 1'b1;
      fail("unknown value on a control output after reset");
    end

    if (cycle - release_cycle < longint'(CLOSED_AFTER_RESET) && (ing0_ready || ing1_ready || ing2_ready || ing3_ready))
      fail($sformatf("an ingest port opened %0d cycles after rst_n, before the histogram memories can be cleared", cycle - release_cycle));
    if (ports_open_cycle < 0 && (ing0_ready || ing1_ready || ing2_ready || ing3_ready)) ports_open_cycle = cycle;

    if (hdr_hold && (!hdr_valid || header_word != hdr_hold_word))
      fail($sformatf("hdr_valid or header word changed before hdr_ready: held %s, now valid %0d %s", header_text(hdr_hold_word),
                     hdr_valid, header_text(header_word)));
    if (dsc_hold && (!dsc_valid || dsc_data != dsc_hold_word))
      fail($sformatf("dsc_valid or descriptor changed before dsc_ready: held 0x%013h, now valid %0d 0x%013h", dsc_hold_word,
                     dsc_valid, dsc_data));
    if (aw_hold && (!axi_awvalid || aw_word != aw_hold_word))
      fail("axi_awvalid or the write address changed before axi_awready");
    if (w_hold && (!axi_wvalid || w_word != w_hold_word))
      fail("axi_wvalid or the write data changed before axi_wready");
    if (ar_hold && (!axi_arvalid || ar_word != ar_hold_word))
      fail("axi_arvalid or the read address changed before axi_arready");

    hdr_hold = hdr_valid && !hdr_ready;
    hdr_hold_word = header_word;
    dsc_hold = dsc_valid && !dsc_ready;
    dsc_hold_word = dsc_data;
    aw_hold = axi_awvalid && !axi_awready;
    aw_hold_word = aw_word;
    w_hold = axi_wvalid && !axi_wready;
    w_hold_word = w_word;
    ar_hold = axi_arvalid && !axi_arready;
    ar_hold_word = ar_word;

    // A packet's descriptors follow its last header word and come before
    // the next packet's first header word.
    if (!out_phase_fault && hdr_valid && out_pending > 0) begin
      out_phase_fault = 1'b1;
      fail($sformatf("hdr_valid while %0d descriptors of frame %0d packet %0d are still due", out_pending, out_frame, out_packet - 1));
    end
    if (!out_phase_fault && dsc_valid && out_pending == 0) begin
      out_phase_fault = 1'b1;
      fail($sformatf("dsc_valid while frame %0d packet %0d is in its header", out_frame, out_packet));
    end
  endfunction

  // STALLS
  function automatic void step_stalls();
    if (header_long_stalls) begin
      if (header_stretch == 0) begin
        header_stretch_low = !header_stretch_low;
        header_stretch = header_stretch_low ? 1500 + int'($urandom % 2500) : 100 + int'($urandom % 400);
      end
      header_stretch--;
      hdr_ready_next = !header_stretch_low;
    end else begin
      hdr_ready_next = !chance(header_stall_percent);
    end
    dsc_ready_next = !chance(descriptor_stall_percent);
  endfunction

  // WRITE CHANNEL HOLDS
  // While axi_wready is held low the block parks spill beats in its spill
  // memory and keeps taking slots, each of which shows as a burst address.
  // A hold is judged only when the ingest frame has enough code-blocks left
  // to fill the memory twice over.
  function automatic int stall_slots();
    return SPILL_STALL_BEATS / (slot_bytes / 8);
  endfunction

  function automatic int ingest_frame();
    int frame = port_frame[0];
    for (int n = 1; n < PORTS; n++)
      if (port_frame[n] < frame) frame = port_frame[n];
    return frame;
  endfunction

  function automatic void start_write_hold(input int cycles, input bit judge);
    int frame = ingest_frame();
    w_hold_next = 1'b1;
    w_hold_left = cycles;
    w_hold_bursts = 0;
    w_hold_judged = judge && frame < total_frames && frame_started[frame]
                    && codeblocks[frame % case_frames] - codeblocks_accepted[frame] >= 2 * stall_slots();
  endfunction

  function automatic void end_write_hold();
    if (w_hold_judged) begin
      w_holds_judged++;
      if (w_hold_bursts < stall_slots() / 2)
        fail($sformatf("axi_wready held low and only %0d spill bursts taken; the spill memory holds %0d slots", w_hold_bursts,
                       stall_slots()));
    end
    w_hold_next = 1'b0;
    w_hold_left = 0;
    w_hold_judged = 1'b0;
  endfunction

  function automatic void step_write_hold();
    if (w_hold_left > 0) begin
      w_hold_left--;
      if (w_hold_left == 0) begin
        if (clk_reset_trigger == 1) fail("rst_n point 1: the four ingest skid buffers never filled while axi_wready was held low");
        end_write_hold();
      end
    end else if (write_hold_every > 0 && driving) begin
      w_hold_countdown++;
      if (w_hold_countdown >= write_hold_every) begin
        w_hold_countdown = 0;
        start_write_hold(write_hold_cycles, 1'b1);
      end
    end
  endfunction

  // ADDRESS CHANNEL HOLDS
  // The open time between axi_awready holds is drawn from the seed, so that the holds cannot
  // lock to the PLT bursts, whose spacing follows the packing rate. No hold starts after the
  // last frame is packed, so that its PLT count beat is written before the final checks.
  function automatic void draw_aw_hold_gap();
    aw_hold_gap = aw_hold_gap_min + int'($urandom % (aw_hold_gap_max - aw_hold_gap_min + 1));
  endfunction

  function automatic void step_aw_hold();
    if (aw_hold_left > 0) begin
      aw_hold_left--;
      if (aw_hold_left == 0) begin
        aw_hold_next = 1'b0;
        draw_aw_hold_gap();
      end
    end else if (aw_hold_gap_max > 0 && driving && !frame_packed[total_frames - 1]) begin
      if (aw_hold_gap == 0) draw_aw_hold_gap();
      aw_hold_countdown++;
      if (aw_hold_countdown >= aw_hold_gap) begin
        aw_hold_countdown = 0;
        aw_hold_next = 1'b1;
        aw_hold_left = aw_hold_cycles;
      end
    end
  endfunction

  // WRITE STALLS
  // axi_awready and axi_wready are held low together for the last
  // stall_cycles of every stall_every cycles, counted from the first rst_n.
  function automatic void step_write_stalls();
    bit hold;
    if (stall_every == 0 || !driving) return;
    stall_phase = (stall_phase + 1) % stall_every;
    hold = stall_phase >= stall_every - stall_cycles;
    if (hold && !aw_hold_next) stall_starts.push_back(cycle);
    aw_hold_next = hold;
    w_hold_next = hold;
  endfunction

  function automatic int stalls_between(input longint first, input longint last);
    int count = 0;
    foreach (stall_starts[i])
      if (stall_starts[i] + longint'(stall_cycles) > first && stall_starts[i] <= last) count++;
    return count;
  endfunction

  // An open port whose ready is low while it offers a record has both skid
  // entries full.
  function automatic bit skid_buffers_full();
    for (int n = 0; n < PORTS; n++)
      if (!ing_valid_drive[n] || ing_ready_pin[n] || port_frame[n] != 0) return 1'b0;
    return ports_open_cycle >= 0;
  endfunction

  // clk RESET PULSES
  // A pulse is held exactly four cycles: asserted just after the trigger
  // edge and released just after the fourth edge that follows.
  function automatic bit reset_trigger_met(input bit took_header, input bit took_descriptor, input bit took_w);
    int target_frame = total_frames > 1 ? 1 : 0;
    case (clk_reset_trigger)
      // W is held from a quarter of frame 0 on, so that every builder stops
      // and all four ports hold records in their skid buffers
      1: begin
        if (w_hold_left == 0 && frame_started[0] && body_accepted[0] * 4 >= body_records[0]) start_write_hold(4000, 1'b0);
        if (w_hold_left > 0 && skid_buffers_full()) begin
          end_write_hold();
          return 1'b1;
        end
        return 1'b0;
      end
      2: return took_w && w_beats_in_burst == 3;
      4: return 1'b1;
      3: return out_frame == target_frame && out_words_in_frame >= 3
                && ((took_header && !hdr_last) || (took_descriptor && out_pending > 0));

      // PLT bursts of frame 1's table, found once frame 0's count beat is in memory
      5: return took_w && !axi_wlast && aw_ids.size() > 0 && aw_ids[0] == 4'd1 && plt_table_counted(0);
      6: return axi_awvalid && axi_awready && axi_awid == 4'd1 && plt_table_counted(0) && aw_ids.size() > 0
                && aw_ids[$] == 4'd1 && (aw_ids.size() > 1 || w_beats_in_burst == 0);
      default: return 1'b0;
    endcase
  endfunction

  function automatic void step_clk_reset(input bit took_header, input bit took_descriptor, input bit took_w);
    if (clk_reset_left > 0) begin
      clk_reset_left--;
      if (clk_reset_left == 0) begin
        rst_n_pulse_next = 1'b1;
        driving = 1'b1;
        clk_resets_done++;
      end
    end else if (clk_reset_trigger != 0 && driving && reset_trigger_met(took_header, took_descriptor, took_w)) begin
      $display("rst_n pulse %0d at cycle %0d: frame %0d, %0d records of frame 0 taken, %0d beats into a write burst, output frame %0d word %0d, ready %b%b%b%b",
               clk_reset_trigger, cycle, out_frame, body_accepted[0], w_beats_in_burst, out_frame, out_words_in_frame,
               ing0_ready, ing1_ready, ing2_ready, ing3_ready);
      if (clk_reset_trigger == 5)
        $display("rst_n pulse 5 after beat %0d of a PLT burst, wlast low", w_beats_in_burst);
      if (clk_reset_trigger == 6)
        $display("rst_n pulse 6 after the address of a PLT burst at 0x%08h awlen %0d, no beat taken, %0d write bursts ahead of it",
                 axi_awaddr, axi_awlen, aw_ids.size() - 1);
      clk_reset_trigger = 0;
      clk_reset_left = 4;
      rst_n_pulse_next = 1'b0;
      begin_epoch();
    end
  endfunction

  // MAIN CLOCKED PROCESS
  always @(posedge clk) begin : main_process
    bit took_header;
    bit took_descriptor;
    bit took_w;
    took_header = hdr_valid && hdr_ready;
    took_descriptor = dsc_valid && dsc_ready;
    took_w = axi_wvalid && axi_wready;
    cycle++;

    if (rst_n && !rst_n_seen) release_cycle = cycle;
    rst_n_seen = rst_n;
    if (scan_release_check && rst_n && cycle == release_cycle + 1) begin
      scan_release_check = 1'b0;
      if (!axi_bready || !axi_rready)
        fail($sformatf("scan test: axi_bready %b and axi_rready %b at the second clk edge after rst_n", axi_bready, axi_rready));
    end

    if (checking && !run_over) begin
      check_protocol(took_header, took_descriptor);
      if (expect_closed && rst_n && (ing0_ready || ing1_ready || ing2_ready || ing3_ready || axi_awvalid || axi_wvalid
          || axi_arvalid || hdr_valid || dsc_valid)) begin
        fail($sformatf("%0d cycles after rst_n with no commit since ring_rst_n: ready %b%b%b%b awvalid %b wvalid %b arvalid %b hdr_valid %b dsc_valid %b",
                       cycle - release_cycle, ing0_ready, ing1_ready, ing2_ready, ing3_ready, axi_awvalid, axi_wvalid,
                       axi_arvalid, hdr_valid, dsc_valid));
        finish_run();
      end
      if (rst_n) begin
        if (axi_awvalid && axi_awready) aw_taken++;
        if (took_w) w_taken++;
        if (axi_bvalid && axi_bready) begin
          b_taken++;
          observe_write_response();
        end
        if (axi_arvalid && axi_arready) ar_taken++;
        if (axi_rvalid && axi_rready) r_taken++;
        if (axi_awvalid && axi_awready) observe_write_address();
        if (took_w) observe_write_data();
        if (axi_arvalid && axi_arready) observe_read_address();
        if (took_header) take_header({hdr_eof, hdr_last, hdr_count, hdr_bytes, hdr_data});
        if (took_descriptor) take_descriptor(dsc_data);
      end
      if (watchdog_cycles > 0 && cycle >= watchdog_cycles) begin
        $display("at the watchdog: records taken %0d; AXI since the first reset: AW %0d, W %0d, B %0d, AR %0d, R %0d; ready %b%b%b%b, hdr_valid %b, dsc_valid %b",
                 records_taken, aw_taken, w_taken, b_taken, ar_taken, r_taken, ing0_ready, ing1_ready, ing2_ready, ing3_ready,
                 hdr_valid, dsc_valid);
        fail($sformatf("watchdog after %0d cycles: epoch %0d, ports at frames %0d %0d %0d %0d, output frame %0d header word %0d descriptor %0d of %0d frames",
                       cycle, epoch, port_frame[0], port_frame[1], port_frame[2], port_frame[3], out_frame, out_header,
                       out_descriptor, total_frames));
        finish_run();
      end
    end

    step_write_hold();
    step_aw_hold();
    step_write_stalls();
    step_clk_reset(took_header, took_descriptor, took_w);
    step_ingest();
    step_stalls();
    if (error_total > 0) update_error_slots();
  end

  // INPUTS, DRIVEN AFTER THE EDGE
  always begin
    @(posedge clk);
    #(DRIVE_SKEW);
    for (int n = 0; n < PORTS; n++) begin
      ing_valid_drive[n] = ing_valid_next[n];
      ing_data_drive[n] = ing_data_next[n];
      random_ing_valid[n] = 1'($urandom);
      random_ing_data[n] = {$urandom, $urandom, $urandom};
    end
    hdr_ready_drive = hdr_ready_next;
    dsc_ready_drive = dsc_ready_next;
    w_hold_drive = w_hold_next;
    aw_hold_drive = aw_hold_next;
    rst_n_pulse = rst_n_pulse_next;
    random_axi = 16'($urandom);
    random_axi_data = {$urandom, $urandom};
  end

  always begin
    @(posedge ring_clk);
    #(DRIVE_SKEW);
    random_ring_valid = 1'($urandom);
    random_ring_data = 16'($urandom);
  end

  // RING ACCESS
  task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
    bit lost;
    u_ring.write(address, value, lost);
    if (lost) fail($sformatf("ring write of 0x%04h to 0x%02h was lost", value, address));
    if (address < 8'(REGISTERS)) shadow[address[4:0]] = value;
  endtask

  // Writes of a frame's configuration are queued back to back and then
  // waited for, since one pair at a time would not fit before the ports
  // open after a reset.
  int posted_pairs [$];
  logic [7:0] posted_addresses [$];

  function automatic void ring_post(input logic [7:0] address, input logic [15:0] value);
    posted_pairs.push_back(u_ring.queue_pair({2'b00, NODE, address}, value, 16'h0, 16'h0, 1'b0));
    posted_addresses.push_back(address);
    if (address < 8'(REGISTERS)) shadow[address[4:0]] = value;
  endfunction

  task automatic ring_settle();
    logic [15:0] data;
    bit lost;
    while (posted_pairs.size() > 0) begin
      u_ring.wait_pair(posted_pairs[0], data, lost);
      if (lost) fail($sformatf("ring write to 0x%02h was lost", posted_addresses[0]));
      void'(posted_pairs.pop_front());
      void'(posted_addresses.pop_front());
    end
  endtask

  task automatic ring_read(input logic [7:0] address, input logic [15:0] expected, input logic [15:0] mask,
                           output logic [15:0] value);
    bit lost;
    u_ring.read(address, expected, mask, value, lost);
    if (lost) fail($sformatf("ring read of 0x%02h was lost", address));
  endtask

  // A shadow register reads back its defined bits and zero elsewhere.
  task automatic read_register(input logic [7:0] address, input logic [15:0] written);
    logic [15:0] value;
    ring_read(address, written & defined_bits(int'(address)), 16'hFFFF, value);
  endtask

  task automatic ring_commit();
    ring_write(ADDR_COMMIT, 16'h0001);
    for (int r = 0; r < REGISTERS; r++) holding[r] = shadow[r];
  endtask

  // Poll STATUS until the handshake busy bit clears.
  task automatic wait_handshake(output logic [15:0] status);
    for (int poll = 0; poll < HANDSHAKE_POLLS; poll++) begin
      ring_read(ADDR_STATUS, 16'h0, 16'h0, status);
      if (!status[0]) return;
    end
    fail($sformatf("STATUS still shows the handshake busy after %0d reads", HANDSHAKE_POLLS));
  endtask

  function automatic bit needs_commit(input int frame);
    for (int r = 0; r < REGISTERS; r++)
      if (holding[r] != desired(frame, r)) return 1'b1;
    return 1'b0;
  endfunction

  // The case's own writes for the frame go first, in file order, then
  // whatever else differs from the shadow registers.
  task automatic write_frame_registers(input int frame, input int ep, input bit use_decoy);
    for (int i = 0; i < config_total; i++) begin
      int address = int'(config_entries[i][23:16]);
      if (int'(config_entries[i][31:24]) == frame % case_frames && address < REGISTERS)
        ring_post(8'(address), use_decoy ? decoy(frame, address) : desired(frame, address));
    end
    for (int r = 0; r < REGISTERS; r++) begin
      logic [15:0] value = use_decoy ? decoy(frame, r) : desired(frame, r);
      if (shadow[r] != value) ring_post(8'(r), value);
    end
    ring_settle();
  endtask

  task automatic commit_frame(input int frame, input int ep);
    logic [15:0] status;
    write_frame_registers(frame, ep, 1'b0);
    if (epoch != ep) return;
    ring_commit();
    wait_handshake(status);
  endtask

  // Half of the next frame's writes go into the shadow registers before
  // the current frame starts, to show that they stay out of it.
  task automatic prewrite_frame(input int frame, input int ep);
    int written = 0;
    int wanted = 0;
    for (int i = 0; i < config_total; i++)
      if (int'(config_entries[i][31:24]) == frame % case_frames && config_entries[i][23:16] < 8'(REGISTERS)) wanted++;
    wanted = wanted / 2;
    for (int i = 0; i < config_total && written < wanted; i++) begin
      int address = int'(config_entries[i][23:16]);
      if (int'(config_entries[i][31:24]) == frame % case_frames && address < REGISTERS) begin
        ring_post(8'(address), desired(frame, address));
        written++;
      end
    end
    ring_settle();
  endtask

  // ring_rst_n pulse of exactly four ring_clk cycles, asserted just after a
  // ring_clk edge, with a read of ID offered in the first cycle after it.
  // A word offered there may be dropped as a whole pair, but never half.
  // In scan test the node has no synchronizer to wait for, so the pair must
  // be answered.
  task automatic ring_reset_pulse(input bit must_answer = 1'b0);
    logic [15:0] value;
    bit lost;
    int pair;
    ring_rst_n = 1'b0;
    for (int r = 0; r < REGISTERS; r++) begin
      shadow[r] = reset_value[r];
      holding[r] = reset_value[r];
    end
    pair = u_ring.queue_pair({2'b10, NODE, ADDR_ID}, 16'h0000, ID_VALUE, 16'hFFFF, !must_answer);
    repeat (3) @(posedge ring_clk);
    #(DRIVE_SKEW);
    ring_release_next = 1'b1;
    @(posedge ring_clk);
    #(DRIVE_SKEW);
    ring_rst_n = 1'b1;
    ring_release_next = 1'b0;
    u_ring.wait_pair(pair, value, lost);
    if (lost && must_answer) fail("ring read offered in the first ring_clk cycle after ring_rst_n in scan test was lost");
    if (lost) $display("ring word in the first ring_clk cycle after ring_rst_n: dropped with its pair");
    else $display("ring word in the first ring_clk cycle after ring_rst_n: answered");
  endtask

  // R9: ring_rst_n while the commit handshake of the frame's configuration
  // runs. A decoy with other spill bases is committed first, so a lost
  // handshake shows as spill writes outside the frame's area. The reset
  // points step one ring_clk cycle per frame, from the last cycle before
  // the COMMIT pair can have left the node (so the handshake has started)
  // onwards.
  task automatic commit_under_ring_reset(input int frame, input int ep);
    logic [15:0] status;
    logic [15:0] data;
    bit lost;
    int pair;
    int offset = frame - 1;
    longint target;
    write_frame_registers(frame, ep, 1'b1);
    if (epoch != ep) return;
    ring_commit();
    wait_handshake(status);
    write_frame_registers(frame, ep, 1'b0);
    if (epoch != ep) return;
    pair = u_ring.queue_pair({2'b00, NODE, ADDR_COMMIT}, 16'h0001, 16'h0, 16'h0, 1'b0);
    for (int r = 0; r < REGISTERS; r++) holding[r] = shadow[r];
    do begin
      @(posedge ring_clk);
      #(0.1);
    end while (!u_ring.drive_cycle.exists(pair));
    target = u_ring.drive_cycle[pair] + longint'(u_ring.latency_low - 1 + offset);
    if (target <= u_ring.drive_cycle[pair]) target = u_ring.drive_cycle[pair] + 1;
    while (u_ring.cycle < target) begin
      @(posedge ring_clk);
      #(0.1);
    end
    #(DRIVE_SKEW - 0.1);
    $display("ring_rst_n %0d ring_clk cycles after the COMMIT data word of frame %0d went out (ring latency %0d)",
             target - u_ring.drive_cycle[pair], frame, u_ring.latency_low);
    ring_reset_pulse();
    u_ring.wait_pair(pair, data, lost);
    wait_handshake(status);
    repeat (8) @(posedge ring_clk);
  endtask

  // Configuration of frame f is committed while frame f-1 is ingested, and
  // frame f-1's frame-end records wait for the handshake to end.
  task automatic configure(input int ep);
    configure_active++;
    for (int f = 1; f <= total_frames; f++) begin
      if (f < total_frames) begin
        while (epoch == ep && !frame_started[f - 1]) @(posedge clk);
        while (epoch == ep && late_commits && !frame_body_done(f - 1)) @(posedge clk);
        if (epoch != ep) break;
        if (test_name == "reset_ring") commit_under_ring_reset(f, ep);
        else if (needs_commit(f)) commit_frame(f, ep);
        if (late_commits && f + 1 < total_frames) prewrite_frame(f + 1, ep);
      end
      if (epoch != ep) break;
      frame_end_gate = f;
    end
    configure_active--;
  endtask

  // Frame 0 after a reset: commit whatever its configuration needs, before
  // the ports open about 300 cycles after rst_n.
  task automatic configure_frame_zero(input int ep);
    while (configure_active > 0) @(posedge ring_clk);
    if (needs_commit(0)) commit_frame(0, ep);
  endtask

  // RING CHECKS AFTER THE FIRST RESET
  task automatic check_ring_registers();
    logic [15:0] value;
    bit lost;
    ring_read(ADDR_ID, ID_VALUE, 16'hFFFF, value);
    ring_write(ADDR_ID, 16'h1234);
    ring_read(ADDR_ID, ID_VALUE, 16'hFFFF, value);
    ring_read(8'h21, 16'h0000, 16'hFFFF, value);
    ring_read(8'h3C, 16'h0000, 16'hFFFF, value);
    ring_read(ADDR_COMMIT, 16'h0000, 16'hFFFF, value);
    for (int r = 0; r < REGISTERS; r++) read_register(8'(r), reset_value[r]);
    u_ring.pass_through(6'h12, lost);
    if (lost) fail("a pair for node 0x12 did not come back");
    u_ring.pass_through(6'h00, lost);
    if (lost) fail("a pair for node 0x00 did not come back");
  endtask

  task automatic read_back_registers(input int frame);
    for (int r = 0; r < REGISTERS; r++) read_register(8'(r), desired(frame, r));
  endtask

  // RESET SEQUENCES
  // Both resets start released and fall after four ring_clk cycles, once
  // the reset synchronizers have shifted in ones. From an all-zero start the
  // synchronized resets would otherwise never fall, and registers behind a
  // clock gate that is off would never be reset in a two-state simulator.
  task automatic first_reset();
    repeat (4) @(posedge ring_clk);
    #(DRIVE_SKEW);
    checking = 1'b1;
    rst_n_sequence = 1'b0;
    ring_rst_n = 1'b0;
    begin_epoch();
    repeat (2) @(posedge ring_clk);
    #(DRIVE_SKEW);
    ring_reset_pulse();
    check_ring_registers();
    write_frame_registers(0, epoch, 1'b0);
    read_back_registers(0);
    ring_commit();
    @(posedge clk);
    #(DRIVE_SKEW);
    driving = 1'b1;
    @(posedge clk);
    #(DRIVE_SKEW);
    rst_n_sequence = 1'b1;
  endtask

  // Both resets at once from a random point, after random inputs.
  task automatic random_start();
    int cycles = 20 + int'($urandom % 60);
    int point_ps = int'($urandom % 12000);
    rst_n_sequence = 1'b1;
    ring_rst_n = 1'b1;
    random_phase = 1'b1;
    repeat (cycles) @(posedge clk);
    #(point_ps * 1ps);
    $display("both resets at %0d ps after clk edge %0d, following %0d cycles of random inputs", point_ps, cycle, cycles);
    rst_n_sequence = 1'b0;
    ring_rst_n = 1'b0;
    random_phase = 1'b0;
    checking = 1'b1;
    begin_epoch();
    @(posedge ring_clk);
    #(DRIVE_SKEW);
    fork
      ring_reset_pulse();
      begin
        @(posedge ring_rst_n);
        rst_n_sequence = 1'b1;
        driving = 1'b1;
      end
    join
  endtask

  // PLT TABLES AT A RESET POINT
  localparam logic [63:0] PLT_UNWRITTEN = '1;  // no table beat takes this value

  function automatic bit plt_table_counted(input int frame);
    logic [31:0] base = plt_base(frame);
    return u_memory.words.exists(base[31:3]) && u_memory.words[base[31:3]] !== PLT_UNWRITTEN;
  endfunction

  // Every table whose count beat is in memory is checked whole, then all
  // tables are overwritten, so that each check judges only the writes of one
  // epoch. The PLT points cut frame 1's table, so frame 0's alone is complete.
  function automatic void cut_plt_tables(input int point);
    int counted = 0;
    for (int f = 0; f < case_frames; f++)
      if (plt_table_counted(f)) begin
        check_plt_table(f);
        counted++;
      end
    $display("rst_n point %0d: %0d PLT tables with their count beat checked in memory", point, counted);
    if (point >= 5 && counted != 1)
      fail($sformatf("rst_n point %0d: %0d PLT tables have their count beat, expected frame 0's alone", point, counted));
    for (int f = 0; f < case_frames; f++)
      for (int offset = -8; offset < plt_padded(f); offset += 8) begin
        logic [31:0] address = plt_base(f) + 32'(8 + offset);
        u_memory.words[address[31:3]] = PLT_UNWRITTEN;
      end
  endfunction

  // rst_n alone in mid-traffic, each followed by the case from frame 0
  // again. Points 5 and 6 (archive) cut a PLT burst after a beat and after
  // its address. Trigger 4 is the immediate pulse of the S6 runs.
  task automatic clk_reset_points();
    logic [15:0] value;
    int points [$] = '{1, 2, 3};
    if (ARCHIVE) begin
      points.push_back(5);
      points.push_back(6);
    end
    foreach (points[i]) begin
      int point = points[i];
      int old_epoch = epoch;
      clk_reset_trigger = point;
      while (epoch == old_epoch) begin
        @(posedge clk);
        if (frame_packed[total_frames - 1]) begin
          fail($sformatf("rst_n point %0d was never reached", point));
          return;
        end
      end
      if (ARCHIVE) cut_plt_tables(point);
      while (!rst_n) @(posedge clk);
      ring_read(ADDR_STATUS, 16'h0, 16'h0, value);
      configure_frame_zero(epoch);
      fork
        configure(epoch);
      join_none
    end
  endtask

  // RESETS BETWEEN CASE RUNS
  task automatic wait_case_end();
    while (!frame_packed[total_frames - 1] || configure_active > 0) @(posedge clk);
    for (int wait_cycles = 0; wait_cycles < 1_200 && (wait_cycles < 200 || !memory_idle); wait_cycles++) @(posedge clk);
    if (!memory_idle) fail("AXI transactions still open after the last frame");
  endtask

  task automatic clk_reset_pulse();
    int old_epoch = epoch;
    clk_reset_trigger = 4;
    while (epoch == old_epoch) @(posedge clk);
    while (rst_n) @(posedge clk);
    while (!rst_n) @(posedge clk);
    @(posedge clk);
  endtask

  // STATUS bit 4 is set while the clk side holds a committed set. A COMMIT
  // write of 0 refreshes STATUS without committing.
  task automatic check_committed_status(input bit held, input string point);
    logic [15:0] status;
    ring_write(ADDR_COMMIT, 16'h0000);
    wait_handshake(status);
    $display("STATUS 0x%04h %s", status, point);
    if (status[4] !== held) fail($sformatf("STATUS bit 4 is %b %s, expected %b", status[4], point, held));
  endtask

  // ring_rst_n sets the holding register to its reset values, so the copy
  // that a later rst_n asks for holds no committed set. Every port must stay
  // closed until software commits one.
  task automatic reset_order_point();
    wait_case_end();
    ring_reset_pulse();
    clk_reset_pulse();
    $display("ring_rst_n, then rst_n at cycle %0d with no commit between", release_cycle);
    expect_closed = 1'b1;
    repeat (CLOSED_WINDOW) @(posedge clk);
    check_committed_status(1'b0, "after rst_n with no commit since ring_rst_n");
    expect_closed = 1'b0;
    if (run_over) return;
    $display("no ingest port open and no AXI request for %0d cycles after rst_n, up to cycle %0d", CLOSED_WINDOW, cycle);
    configure_frame_zero(epoch);
    check_committed_status(1'b1, "after the commit of frame 0");
    fork
      configure(epoch);
    join_none
  endtask

  // rst_n while the shadow registers hold part of the next set. Frame 0
  // must run on the last committed set (A, the case's frame 0), and frame 1
  // on the next one (B, frame 1 with the second bases) once it is completed
  // and committed.
  task automatic half_written_point();
    int partial;
    wait_case_end();
    commit_frame(0, epoch);
    ring_post(ADDR_FRAME, desired(1, int'(ADDR_FRAME)));
    ring_post(ADDR_SPILL_BASE0_HIGH, desired(1, int'(ADDR_SPILL_BASE0_HIGH)));
    ring_post(ADDR_SPILL_BASE1_HIGH, desired(1, int'(ADDR_SPILL_BASE1_HIGH)));
    ring_settle();
    prewrite_frame(1, epoch);
    partial = 0;
    for (int r = 0; r < REGISTERS; r++)
      if (shadow[r] != holding[r]) partial++;
    $display("set B written to %0d shadow registers without a commit; FRAME 0x%04h against 0x%04h committed", partial,
             shadow[ADDR_FRAME], holding[ADDR_FRAME]);
    if (partial < 3) fail($sformatf("set B differs from set A in only %0d shadow registers", partial));
    clk_reset_pulse();
    $display("rst_n at cycle %0d with set B half written", release_cycle);
    fork
      configure(epoch);
    join_none
    while (ports_open_cycle < 0 && cycle - release_cycle < longint'(CLOSED_WINDOW)) @(posedge clk);
    if (ports_open_cycle < 0) begin
      fail($sformatf("no ingest port open %0d cycles after rst_n, with set A committed before it", CLOSED_WINDOW));
      finish_run();
    end else begin
      $display("ports open %0d cycles after rst_n", ports_open_cycle - release_cycle);
      check_committed_status(1'b1, "after rst_n with set A committed");
    end
  endtask

  // SCAN TEST MODE RESETS
  // With test_mode high both synchronizers are bypassed, so each domain
  // leaves reset at the first edge of its clock after the pin rises. The
  // registered axi_bready and axi_rready are then high by the second clk
  // edge, where the synchronized path needs four.
  task automatic scan_mode_resets();
    logic [15:0] value;
    @(posedge ring_clk);
    #(DRIVE_SKEW);
    rst_n_sequence = 1'b0;
    ring_rst_n = 1'b0;
    begin_epoch();
    @(posedge ring_clk);
    #(DRIVE_SKEW);
    test_mode = 1'b1;
    repeat (3) @(posedge clk);
    #(DRIVE_SKEW);
    scan_release_check = 1'b1;
    rst_n_sequence = 1'b1;
    repeat (4) @(posedge clk);
    if (scan_release_check) fail("axi_bready and axi_rready were not checked after rst_n in scan test");
    @(posedge ring_clk);
    #(DRIVE_SKEW);
    ring_reset_pulse(1'b1);
    ring_read(ADDR_ID, ID_VALUE, 16'hFFFF, value);
    read_register(ADDR_FRAME, reset_value[ADDR_FRAME]);
    ring_write(ADDR_PRECINCTS, 16'h0123);
    read_register(ADDR_PRECINCTS, 16'h0123);
    if (!u_ring.idle) fail("ring words still in flight after the scan test resets");
    $display("scan test resets: test_mode high, both resets pulsed, ring answered from the first cycle");
  endtask

  // END OF RUN
  task automatic final_checks();
    logic [15:0] status;
    logic [15:0] expected = 16'h0008;
    for (int e = 0; e < error_total; e++) begin
      if (error_entries[e][31:28] == 4'd2) expected[1] = 1'b1;
      if (error_entries[e][31:28] == 4'd1) expected[2] = 1'b1;
    end
    expected[15:8] = 8'(total_frames);
    while (aw_hold_left > 0) @(posedge clk);
    repeat (200) @(posedge clk);
    // A write backlog is answered only 1,000 cycles after the last write address, which in
    // archive is the last frame's PLT count beat.
    for (int wait_cycles = 0; wait_cycles < 1_200 && write_backlog > 0 && !memory_idle; wait_cycles++) @(posedge clk);
    if (!memory_idle) fail("AXI transactions still open after the last frame");
    ring_write(ADDR_COMMIT, 16'h0000);
    wait_handshake(status);
    if (test_name.substr(0, 2) == "s6_") expected[4] = 1'b1;
    ring_read(ADDR_STATUS, expected, test_name.substr(0, 2) == "s6_" ? 16'hFF1F : 16'hFF0F, status);
    $display("STATUS 0x%04h, expected 0x%04h", status, expected);
    $display("budget check on %0d layers; %0d layers with budgets that are not nested or below the packet allowance", budget_layers_checked,
             budget_layers_skipped);
    if (!u_ring.idle) fail("ring words still in flight at the end");
    if (write_hold_every > 0) begin
      $display("%0d axi_wready holds judged against the spill memory", w_holds_judged);
      if (w_holds_judged == 0) fail("no axi_wready hold came while a frame had enough code-blocks left");
    end
    if (waiting_writes_min > 0) begin
      int peak = 0;
      for (int f = 0; f < total_frames; f++)
        if (writes_open_peak[f] > peak) peak = writes_open_peak[f];
      $display("at most %0d spill bursts of one frame waited for their write response", peak);
      if (peak < waiting_writes_min)
        fail($sformatf("at most %0d spill bursts of one frame waited for a response, the run needs %0d", peak, waiting_writes_min));
    end
    if (ARCHIVE) begin
      check_plt_tables();
      if (plt_frame != total_frames)
        fail($sformatf("PLT count beats of %0d frames seen, %0d frames run", plt_frame, total_frames));
      if (plt_judged_held < plt_held_min)
        fail($sformatf("only %0d PLT bursts were judged after waiting through an awready hold, the run needs %0d",
                       plt_judged_held, plt_held_min));
    end
    if (stall_every > 0) write_stall_figures();
    if (rate_first_frame >= 0 && rate_frames_judged != total_frames - rate_first_frame)
      fail($sformatf("%0d frames judged on their packing rate, expected frames %0d to %0d", rate_frames_judged, rate_first_frame,
                     total_frames - 1));
    if (test_name == "full_hulls" && codeblocks[0] > 0) begin
      longint hundredths = (last_record_cycle - first_record_cycle + 1) * 100 / longint'(codeblocks[0]);
      $display("FIGURE ingest_cycles_per_cb %0d.%02d", hundredths / 100, hundredths % 100);
    end
  endtask

  // Packing rate under the write stall profile. It is measured, not judged.
  function automatic void write_stall_figures();
    longint ingest = last_record_cycle - first_record_cycle + 1;
    longint packing = pack_last_cycle - pack_first_cycle + 1;
    longint cbls = longint'(codeblocks[0] * frame_layers(0));
    longint per_cbl = packing * 10_000 / cbls;
    int ingest_stalls = stalls_between(first_record_cycle, last_record_cycle);
    int packing_stalls = stalls_between(pack_first_cycle, pack_last_cycle);
    $display("%0d holds of axi_awready and axi_wready, %0d cycles in every %0d; %0d overlap frame 0's ingest and %0d its packing",
             stall_starts.size(), stall_cycles, stall_every, ingest_stalls, packing_stalls);
    if (ingest_stalls == 0 || packing_stalls == 0) fail("no write hold came during frame 0's ingest or packing");
    if (total_failures() > 0) return;
    $display("FIGURE stall_ingest_cycles %0d", ingest);
    $display("FIGURE stall_pack_cycles %0d", packing);
    $display("FIGURE stall_pack_cbls %0d", cbls);
    if (per_cbl <= 20_250)
      $display("write stalls: %0d.%04d cycles per code-block-layer, the goal of 2.025 is met", per_cbl / 10_000, per_cbl % 10_000);
    else
      $display("write stalls: %0d.%04d cycles per code-block-layer, the goal of 2.025 is missed", per_cbl / 10_000, per_cbl % 10_000);
  endfunction

  // TEST SELECTION
  function automatic bit select_test();
    case (test_name)
      "workload": begin
        case_name = "workload";
        axi_latency_max = 1;
        watchdog_cycles = 300_000;
      end
      "orders": begin
        case_name = "orders";
        axi_latency_max = 4;
        rate_first_frame = 3;
        watchdog_cycles = 300_000;
      end
      "rpcl_latency": begin
        case_name = "rpcl_latency";
        rate_first_frame = 0;
        rate_read_latency_min = SLOW_READ_LATENCY_MIN;
        rate_read_latency_max = SLOW_READ_LATENCY_MAX;
        rate_write_latency_min = SLOW_WRITE_LATENCY_MIN;
        rate_write_latency_max = SLOW_WRITE_LATENCY_MAX;
        watchdog_cycles = 300_000;
      end
      "single_packets": begin
        case_name = "single_packets";
        rate_first_frame = 0;
        watchdog_cycles = 400_000;
      end
      "backpressure": begin
        case_name = "small";
        ingest_gap_percent = 30;
        header_stall_percent = 40;
        descriptor_stall_percent = 40;
        axi_ready_percent = 60;
        axi_latency_max = 24;
        ring_gap_percent = 30;
        ring_jitter = 1'b1;
        watchdog_cycles = 200_000;
      end
      "axi_errors": begin
        case_name = "errors";
        axi_latency_max = 8;
        watchdog_cycles = 200_000;
      end
      "reset_clk": begin
        case_name = "small";
        own_bases = 1'b1;
        axi_latency_max = 8;
        watchdog_cycles = 200_000;
      end
      "reset_ring": begin
        case_name = "small";
        own_bases = 1'b1;
        passes = 5;
        ring_jitter = 1'b1;
        axi_latency_max = 4;
        watchdog_cycles = 200_000;
      end
      "reset_both": begin
        case_name = "small";
        own_bases = 1'b1;
        ring_jitter = 1'b1;
        axi_ready_percent = 80;
        axi_latency_max = 8;
        watchdog_cycles = 200_000;
      end
      "ring_midframe": begin
        case_name = "ring_midframe";
        late_commits = 1'b1;
        ring_gap_percent = 20;
        ring_jitter = 1'b1;
        axi_latency_max = 4;
        watchdog_cycles = 200_000;
      end
      "short_frames": begin
        case_name = "short_frames";
        header_long_stalls = 1'b1;
        axi_latency_max = 4;
        watchdog_cycles = 200_000;
      end
      "slow_memory": begin
        case_name = "workload";
        write_backlog = 1_100;
        axi_latency_max = 32;
        write_hold_every = 2_500;
        write_hold_cycles = 600;
        waiting_writes_min = 1_025;
        watchdog_cycles = 400_000;
      end
      "plt_arbitration": begin
        case_name = "workload";
        aw_hold_gap_min = 500;
        aw_hold_gap_max = 1_100;
        aw_hold_cycles = 400;
        plt_held_min = 5;
        watchdog_cycles = 300_000;
      end
      "s6_reset_order", "s6_half_written", "s6_resets": begin
        case_name = "small";
        own_bases = 1'b1;
        second_bases = 1'b1;
        axi_latency_max = 4;
        watchdog_cycles = 300_000;
      end
      "write_stalls": begin
        case_name = "workload";
        axi_latency_max = 1;
        stall_every = 5_000;
        stall_cycles = 500;
        watchdog_cycles = 400_000;
      end
      "full_hulls": begin
        case_name = "full_hulls";
        axi_latency_max = 1;
        watchdog_cycles = 200_000;
      end
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  // RUN
  initial begin
    for (int n = 0; n < PORTS; n++) begin
      ing_valid_drive[n] = 1'b0;
      ing_data_drive[n] = '0;
      ing_valid_next[n] = 1'b0;
      ing_data_next[n] = '0;
      random_ing_valid[n] = 1'b0;
      random_ing_data[n] = '0;
      port_pointer[n] = 0;
      port_frame[n] = 0;
    end
    for (int f = 0; f < MAX_FRAMES; f++) begin
      frame_started[f] = 1'b0;
      frame_packed[f] = 1'b0;
      body_accepted[f] = 0;
      codeblocks_accepted[f] = 0;
      writes_open[f] = 0;
      writes_open_peak[f] = 0;
    end
    for (int e = 0; e < ERROR_SLOTS; e++) begin
      memory_error_kind[e] = 2'd0;
      memory_error_address[e] = '0;
    end
    for (int l = 0; l < 8; l++) layer_bytes[l] = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("cases=%s", cases_folder));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!select_test()) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    void'($value$plusargs("axi_ready_percent=%d", axi_ready_percent));
    void'($value$plusargs("axi_latency=%d", axi_latency_max));
    void'($value$plusargs("write_backlog=%d", write_backlog));
    read_latency_max = axi_latency_max;
    write_latency_max = axi_latency_max;
    $display("run %s, case %s, seed %0d", test_name, case_name, seed);

    load_case();
    total_frames = case_frames * passes;
    if (total_frames > MAX_FRAMES) begin
      fail("too many frames for the bench");
      finish_run();
    end
    set_reset_values();
    for (int r = 0; r < REGISTERS; r++) begin
      shadow[r] = reset_value[r];
      holding[r] = reset_value[r];
    end

    if (test_name == "reset_both") begin
      random_start();
      configure_frame_zero(epoch);
    end else begin
      first_reset();
    end
    fork
      configure(epoch);
    join_none

    if (test_name == "reset_both" && ports_open_cycle >= 0)
      fail($sformatf("an ingest port opened at cycle %0d, before the frame 0 commit had ended", ports_open_cycle));
    if (test_name == "reset_both") $display("frame 0 commit ended at cycle %0d, %0d cycles after rst_n", cycle, cycle - release_cycle);

    if (test_name == "reset_clk") clk_reset_points();
    if (test_name == "s6_reset_order" || test_name == "s6_resets") reset_order_point();
    if (test_name == "s6_half_written" || test_name == "s6_resets") half_written_point();

    while (!frame_packed[total_frames - 1] || configure_active > 0) @(posedge clk);
    for (int n = 0; n < PORTS; n++)
      if (port_frame[n] != total_frames) fail($sformatf("port %0d stopped at frame %0d", n, port_frame[n]));
    final_checks();
    if (test_name == "reset_both") scan_mode_resets();
    finish_run();
  end

endmodule
