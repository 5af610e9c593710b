// Directed unit test of the register ring node and the configuration crossing.
`timescale 1ns / 1ps

module tb_ring_config;
  import foyer_t2_pkg::*;

  // CLOCKS AND RESETS
  // The ring period is slightly off 40 ns so that the phase between the clocks keeps moving.
  localparam real CLK_HALF_PERIOD  = 6.0;
  localparam real RING_HALF_PERIOD = 20.13;
  localparam real CLK_RESET_NS     = 4 * 2 * CLK_HALF_PERIOD;
  localparam real RING_RESET_NS    = 4 * 2 * RING_HALF_PERIOD;

  logic clk            = 1'b0;
  logic ring_clk       = 1'b0;
  logic rst_n_pin      = 1'b0;
  logic ring_rst_n_pin = 1'b0;
  logic rst_n;
  logic ring_rst_n;

  always #(CLK_HALF_PERIOD) clk = ~clk;
  always #(RING_HALF_PERIOD) ring_clk = ~ring_clk;

  reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_pin),
    .test_mode (1'b0),
    .rst_n_out (rst_n)
  );

  reset_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n_pin),
    .test_mode (1'b0),
    .rst_n_out (ring_rst_n)
  );

  // DEVICE UNDER TEST
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data  = 16'h0000;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  frame_cfg_t  cfg;
  logic        cfg_valid;
  logic        axi_wr_error  = 1'b0;
  logic        axi_rd_error  = 1'b0;
  logic [7:0]  frames_packed = 8'h00;

  ring_config dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg            (cfg),
    .cfg_valid      (cfg_valid),
    .axi_wr_error   (axi_wr_error),
    .axi_rd_error   (axi_rd_error),
    .frames_packed  (frames_packed)
  );

  // BOOKKEEPING
  int errors = 0;
  int passed = 0;
  int failed = 0;
  int test_errors;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("FAIL %0t: %s", $realtime, message);
  endtask

  task automatic test_begin(input string name);
    test_errors = errors;
    $display("test %s", name);
  endtask

  task automatic test_end(input string name);
    if (errors == test_errors) begin
      passed++;
      $display("pass %s", name);
    end else begin
      failed++;
      $display("fail %s", name);
    end
  endtask

  // REGISTER MODEL
  logic [15:0] model [0:255];

  function automatic logic [15:0] write_mask(input logic [7:0] address);
    if (address < 8'h10)
      return 16'hFFFF;
    case (address)
      8'h10, 8'h12:                       return 16'hF000;
      8'h11, 8'h13, 8'h16, 8'h18, 8'h19:  return 16'hFFFF;
      8'h14:                              return 16'h733F;
      8'h15:                              return 16'h0FFF;
      8'h17:                              return 16'h00FF;
      default:                            return 16'h0000;
    endcase
  endfunction

  task automatic model_reset();
    for (int address = 0; address < 256; address++)
      model[address] = 16'h0000;
    for (int address = 0; address < 16; address++)
      model[address] = 16'hFFFF;
    model[8'h13] = 16'h0040;
    model[8'h14] = 16'h0001;
    model[8'h15] = 16'h0001;
    model[8'h20] = 16'hF072;
  endtask

  function automatic frame_cfg_t cfg_of_model();
    frame_cfg_t       value;
    logic [7:0][31:0] budgets;
    for (int layer = 0; layer < 8; layer++)
      budgets[layer] = {model[2 * layer + 1], model[2 * layer]};
    value.budgets     = budgets;
    value.spill_base0 = {model[8'h11], model[8'h10][15:12], 12'h000};
    value.spill_base1 = {model[8'h13], model[8'h12][15:12], 12'h000};
    value.plt_base    = {model[8'h19], model[8'h18]};
    value.layers      = model[8'h14][3:0];
    value.order       = model[8'h14][5:4];
    value.components  = model[8'h14][9:8];
    value.resolutions = model[8'h14][14:12];
    value.precincts   = model[8'h15][11:0];
    value.grid        = {model[8'h17][7:0], model[8'h16]};
    return value;
  endfunction

  // LATENCY AND VALID MONITOR
  // Every word sampled while the node is out of reset leaves right after the same edge.
  logic monitor_valid;

  always @(posedge ring_clk) begin
    monitor_valid = ring_in_valid & ring_rst_n;
    #1;
    monitor_valid = monitor_valid & ring_rst_n;
    if (ring_out_valid !== monitor_valid)
      fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, monitor_valid));
  end

  // CONFIGURATION MONITOR
  // cfg may only ever hold one of the legal sets, which catches a torn copy.
  frame_cfg_t legal [0:2];
  frame_cfg_t cfg_last;
  int         cfg_changes = 0;

  always @(posedge clk) begin
    #1;
    if (cfg !== cfg_last) begin
      cfg_changes++;
      if (cfg !== '0 && cfg !== legal[0] && cfg !== legal[1] && cfg !== legal[2])
        fail("cfg holds a set that was never committed");
      cfg_last = cfg;
    end
  end

  // RING DRIVER
  event commit_sampled;

  task automatic drive_word(input logic [15:0] word, output logic out_valid, output logic [15:0] out_word);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = word;
    @(posedge ring_clk);
    #1;
    out_valid = ring_out_valid;
    out_word  = ring_out_data;
  endtask

  task automatic drive_idle(input int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data  = 16'($urandom);
    end
  endtask

  task automatic ring_access(input logic read, input logic [7:0] address, input logic [15:0] data,
                             output logic [15:0] reply);
    logic        command_valid;
    logic        data_valid;
    logic [15:0] command_out;
    logic [15:0] command;

    command = {read, 1'b0, 6'h11, address};
    drive_word(command, command_valid, command_out);
    drive_idle($urandom_range(0, 1));
    drive_word(read ? 16'($urandom) : data, data_valid, reply);
    if (!read && address == 8'h1E)
      -> commit_sampled;
    drive_idle(1 + $urandom_range(0, 1));
    if (!command_valid || command_out !== (command | 16'h4000))
      fail($sformatf("command %h left as %h", command, command_out));
    if (!data_valid)
      fail("data word dropped");
    if (!read && reply !== data)
      fail($sformatf("write data %h left as %h", data, reply));
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] reply;
    ring_access(1'b0, address, data, reply);
    model[address] = (model[address] & ~write_mask(address)) | (data & write_mask(address));
  endtask

  task automatic ring_read_check(input logic [7:0] address);
    logic [15:0] reply;
    ring_access(1'b1, address, 16'h0000, reply);
    if (reply !== model[address])
      fail($sformatf("read %h returned %h, expected %h", address, reply, model[address]));
  endtask

  task automatic read_status(output logic [15:0] status);
    ring_access(1'b1, 8'h1F, 16'h0000, status);
  endtask

  task automatic wait_idle();
    logic [15:0] status;
    int          polls;
    polls = 0;
    read_status(status);
    while (status[0] === 1'b1 && polls < 100) begin
      read_status(status);
      polls++;
    end
    if (status[0] !== 1'b0)
      fail($sformatf("handshake still busy, STATUS %h", status));
  endtask

  task automatic wait_cfg_valid();
    int cycles;
    cycles = 0;
    while (cfg_valid !== 1'b1 && cycles < 400) begin
      @(posedge clk);
      cycles++;
    end
    if (cfg_valid !== 1'b1)
      fail("cfg_valid did not rise");
  endtask

  task automatic check_cfg(input frame_cfg_t expected, input string what);
    if (cfg !== expected) begin
      fail($sformatf("cfg is not the %s set", what));
      if (errors <= 4)
        $display("  cfg %h\n  exp %h", cfg, expected);
    end
  endtask

  // Copy without the committed flag
  // STATUS is polled for its final value, since after rst_n alone it still shows the last
  // handshake until the new copy has returned.
  task automatic expect_closed(input string what);
    logic [15:0] status;
    int          polls;
    polls = 0;
    read_status(status);
    while (status !== 16'h0008 && polls < 20) begin
      read_status(status);
      polls++;
    end
    if (status !== 16'h0008)
      fail($sformatf("STATUS %h %s, expected 0008", status, what));
    if (cfg_valid !== 1'b0)
      fail($sformatf("cfg_valid high %s with no commit since ring_rst_n", what));
    if (cfg !== '0)
      fail($sformatf("cfg took a copy without the committed flag %s", what));
  endtask

  // RESETS
  task automatic ring_reset_pulse();
    ring_rst_n_pin = 1'b0;
    model_reset();
    #(RING_RESET_NS);
    ring_rst_n_pin = 1'b1;
  endtask

  task automatic clk_reset_pulse();
    rst_n_pin = 1'b0;
    #(CLK_RESET_NS);
    rst_n_pin = 1'b1;
  endtask

  task automatic both_reset_pulse();
    fork
      ring_reset_pulse();
      clk_reset_pulse();
    join
  endtask

  task automatic ring_open_wait();
    repeat (3) @(posedge ring_clk);
    drive_idle(1);
  endtask

  // TEST SETS
  // Eight registers spread over the whole configuration word, with two value sets.
  logic [7:0]  set_address [0:7];
  logic [15:0] set_a       [0:7];
  logic [15:0] set_b       [0:7];

  initial begin
    set_address = '{8'h00, 8'h07, 8'h0F, 8'h11, 8'h12, 8'h14, 8'h17, 8'h19};
    set_a       = '{16'h1234, 16'h00A5, 16'h7FFF, 16'h0102, 16'h3000, 16'h2135, 16'h003C, 16'hBEEF};
    set_b       = '{16'hEDCB, 16'hFF5A, 16'h8000, 16'hFEFD, 16'hC000, 16'h5224, 16'h00C3, 16'h4110};
  end

  task automatic write_set(input logic use_b);
    for (int index = 0; index < 8; index++)
      ring_write(set_address[index], use_b ? set_b[index] : set_a[index]);
  endtask

  function automatic frame_cfg_t cfg_of_set(input logic use_b);
    logic [15:0] saved [0:255];
    frame_cfg_t  value;
    for (int address = 0; address < 256; address++)
      saved[address] = model[address];
    for (int index = 0; index < 8; index++)
      model[set_address[index]] = (model[set_address[index]] & ~write_mask(set_address[index]))
                                  | ((use_b ? set_b[index] : set_a[index]) & write_mask(set_address[index]));
    value = cfg_of_model();
    for (int address = 0; address < 256; address++)
      model[address] = saved[address];
    return value;
  endfunction

  frame_cfg_t reset_set;
  frame_cfg_t a_set;
  frame_cfg_t b_set;

  // Both resets at their minimum length, then the first copy, which has no committed flag.
  task automatic full_reset();
    both_reset_pulse();
    ring_open_wait();
    expect_closed("after both resets");
  endtask

  // Commit set A, write set B into the shadows and start its commit.
  task automatic prepare_b();
    write_set(1'b0);
    ring_write(8'h1E, 16'h0001);
    wait_idle();
    check_cfg(a_set, "A");
    write_set(1'b1);
  endtask

  // SCENARIOS
  task automatic test_reset_values();
    logic [15:0] status;
    test_begin("reset values");
    for (int address = 0; address < 8'h30; address++)
      if (address != 8'h1F)
        ring_read_check(8'(address));
    ring_read_check(8'h7F);
    ring_read_check(8'hFF);
    read_status(status);
    if (status !== 16'h0018)
      fail($sformatf("STATUS after reset and the first commit %h, expected 0018", status));
    check_cfg(reset_set, "reset");
    test_end("reset values");
  endtask

  task automatic test_write_read();
    test_begin("write and read back");
    for (int address = 0; address < 8'h22; address++)
      if (address != 8'h1E)
        ring_write(8'(address), 16'($urandom));
    ring_write(8'h30, 16'h1234);
    ring_write(8'h20, 16'h0000);
    for (int address = 0; address < 8'h30; address++)
      if (address != 8'h1F)
        ring_read_check(8'(address));
    test_end("write and read back");
  endtask

  task automatic test_forwarding();
    logic        out_valid;
    logic [15:0] out_word;
    logic [15:0] word;
    test_begin("forwarding of other words");
    for (int pair = 0; pair < 40; pair++) begin
      word = 16'($urandom);
      if (pair % 4 == 0) begin
        word[14]   = 1'b1;
        word[13:8] = 6'h11;
      end else if (pair % 2 == 0) begin
        word[14] = 1'b1;
      end else if (word[13:8] == 6'h11) begin
        word[13:8] = 6'h12;
      end
      drive_word(word, out_valid, out_word);
      if (!out_valid || out_word !== word)
        fail($sformatf("command %h left as %h", word, out_word));
      drive_idle($urandom_range(0, 2));
      word = 16'($urandom);
      drive_word(word, out_valid, out_word);
      if (!out_valid || out_word !== word)
        fail($sformatf("data %h left as %h", word, out_word));
      drive_idle($urandom_range(0, 2));
    end
    for (int address = 0; address < 8'h20; address++)
      if (address != 8'h1F)
        ring_read_check(8'(address));
    test_end("forwarding of other words");
  endtask

  task automatic test_commit();
    int changes;
    test_begin("commit");
    model_reset();
    for (int address = 0; address < 8'h1A; address++)
      ring_write(8'(address), model[address]);
    write_set(1'b0);
    legal[0] = cfg;
    legal[1] = a_set;
    changes  = cfg_changes;
    ring_write(8'h1E, 16'h0001);
    wait_idle();
    check_cfg(a_set, "A");
    if (cfg_changes - changes != 1)
      fail($sformatf("cfg changed at %0d edges", cfg_changes - changes));
    test_end("commit");
  endtask

  task automatic test_refresh();
    logic [15:0] status;
    test_begin("status refresh");
    write_set(1'b1);
    axi_wr_error  = 1'b1;
    frames_packed = 8'h5A;
    ring_write(8'h1E, 16'h0000);
    wait_idle();
    read_status(status);
    if (status !== 16'h5A1A)
      fail($sformatf("STATUS %h after refresh, expected 5A1A", status));
    check_cfg(a_set, "A");
    axi_wr_error  = 1'b0;
    axi_rd_error  = 1'b1;
    frames_packed = 8'hC3;
    ring_write(8'h1E, 16'h0000);
    wait_idle();
    read_status(status);
    if (status !== 16'hC31C)
      fail($sformatf("STATUS %h after refresh, expected C31C", status));
    check_cfg(a_set, "A");
    axi_rd_error  = 1'b0;
    frames_packed = 8'h00;
    test_end("status refresh");
  endtask

  task automatic test_commit_while_busy();
    logic [15:0] status;
    test_begin("commit during a busy handshake");
    legal[0] = a_set;
    legal[1] = b_set;
    legal[2] = cfg_of_set(1'b1);
    write_set(1'b1);
    ring_write(8'h1E, 16'h0001);
    read_status(status);
    if (status[0] !== 1'b1)
      fail("STATUS not busy right after a commit");
    ring_write(8'h00, 16'h0F0F);
    legal[2] = cfg_of_model();
    ring_write(8'h1E, 16'h0001);
    wait_idle();
    check_cfg(cfg_of_model(), "second commit");

    // A held commit keeps its copy when a status refresh is written behind it. rst_n holds
    // the clk side so that the first handshake stays busy while the others arrive.
    ring_write(8'h00, 16'h1111);
    legal[0] = cfg;
    legal[1] = cfg_of_model();
    rst_n_pin = 1'b0;
    ring_write(8'h1E, 16'h0001);
    ring_write(8'h00, 16'h2222);
    legal[2] = cfg_of_model();
    ring_write(8'h1E, 16'h0001);
    ring_write(8'h1E, 16'h0000);
    rst_n_pin = 1'b1;
    wait_cfg_valid();
    wait_idle();
    check_cfg(cfg_of_model(), "held commit");
    test_end("commit during a busy handshake");
  endtask

  task automatic test_first_cycle_after_ring_reset();
    logic        out_valid;
    logic [15:0] out_word;
    test_begin("access in the first cycle after ring_rst_n");
    legal[0] = cfg;
    legal[1] = cfg;
    legal[2] = cfg;
    ring_reset_pulse();
    ring_in_valid = 1'b1;
    ring_in_data  = 16'h9120;
    @(posedge ring_clk);
    #1;
    if (ring_out_valid)
      fail("command word accepted in the first cycle after ring_rst_n");
    drive_word(16'h0000, out_valid, out_word);
    if (out_valid)
      fail("data word accepted in the second cycle after ring_rst_n");
    drive_idle(1);
    ring_read_check(8'h20);
    ring_read_check(8'h00);
    test_end("access in the first cycle after ring_rst_n");
  endtask

  task automatic test_first_cycle_after_clk_reset();
    logic [15:0] status;
    test_begin("commit in the first cycle after rst_n");
    legal[0] = reset_set;
    legal[1] = a_set;
    legal[2] = b_set;
    full_reset();
    prepare_b();
    clk_reset_pulse();
    ring_write(8'h1E, 16'h0001);
    wait_cfg_valid();
    wait_idle();
    check_cfg(b_set, "B");
    read_status(status);
    if (status[3] !== 1'b1)
      fail("STATUS does not show the configuration received");
    if (status[4] !== 1'b1)
      fail("STATUS does not show a committed configuration held");
    test_end("commit in the first cycle after rst_n");
  endtask

  // Both resets low together drop the commit's handshake, so the ports stay closed until the next
  // commit, which then carries the shadow registers' reset values.
  task automatic test_ring_reset_while_clk_in_reset();
    test_begin("ring_rst_n while rst_n holds the clk side");
    legal[0] = reset_set;
    legal[1] = a_set;
    legal[2] = b_set;
    full_reset();
    prepare_b();
    rst_n_pin = 1'b0;
    ring_write(8'h1E, 16'h0001);
    repeat (6) @(posedge ring_clk);
    if (dut.u_config_crossing.req !== 1'b1)
      fail("request not raised while the clk side is in reset");
    ring_reset_pulse();
    repeat (8) @(posedge ring_clk);
    rst_n_pin = 1'b1;
    ring_open_wait();
    expect_closed("after overlapping resets");
    ring_write(8'h1E, 16'h0001);
    wait_cfg_valid();
    wait_idle();
    check_cfg(reset_set, "reset (overlapping resets act as both together)");
    test_end("ring_rst_n while rst_n holds the clk side");
  endtask

  // COMMIT AGAINST RING_RST_N
  // ring_rst_n is asserted 1 ns after a ring_clk edge, as a ring master on ring_clk would. Point 0 is
  // the data word's drive, before the edge that samples it; point n >= 1 is n - 1 edges after that
  // edge. From point 2 on, the pair has returned with its response before the reset.
  task automatic commit_at_ring_reset(input int point, input int round);
    logic        command_valid;
    logic [15:0] command_out;
    logic        data_valid;
    logic [15:0] data_out;
    string       where;
    where = $sformatf("point %0d round %0d", point, round);
    legal[0] = reset_set;
    legal[1] = a_set;
    legal[2] = b_set;
    full_reset();
    prepare_b();
    drive_word(16'h111E, command_valid, command_out);
    if (!command_valid || command_out !== 16'h511E)
      fail($sformatf("%s: COMMIT command left as %h", where, command_out));
    drive_idle($urandom_range(0, 1));
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = 16'h0001;
    fork
      begin
        @(posedge ring_clk);
        #0.5;
        data_valid = ring_out_valid;
        data_out   = ring_out_data;
        drive_idle(12);
      end
      begin
        if (point == 0) begin
          #1;
        end else begin
          repeat (point) @(posedge ring_clk);
          #1;
        end
        ring_reset_pulse();
      end
    join
    if (point >= 2 && (!data_valid || data_out !== 16'h0001))
      fail($sformatf("%s: COMMIT data word did not leave before the reset", where));
    ring_open_wait();
    wait_idle();
    if (point == 0)
      check_cfg(a_set, $sformatf("A (%s, reset before the data word was sampled)", where));
    else
      check_cfg(b_set, $sformatf("B (%s, reset after the commit was taken)", where));
    for (int index = 0; index < 8; index++)
      ring_read_check(set_address[index]);

    // The holding register takes the reset values, with the flag clear, once the handshake is over.
    clk_reset_pulse();
    expect_closed($sformatf("after rst_n (%s, holding register after ring_rst_n)", where));
  endtask

  task automatic test_commit_at_ring_reset();
    test_begin("ring_rst_n 0 to 5 cycles after the COMMIT data word");
    for (int point = 0; point <= 5; point++)
      for (int round = 0; round < 4; round++)
        commit_at_ring_reset(point, round);
    test_end("ring_rst_n 0 to 5 cycles after the COMMIT data word");
  endtask

  // A COMMIT held behind a busy handshake has copied nothing yet, so ring_rst_n drops it and
  // only the handshake already running completes.
  task automatic test_ring_reset_of_held_commit();
    logic        out_valid;
    logic [15:0] out_word;
    test_begin("ring_rst_n while a commit is held");
    legal[0] = reset_set;
    legal[1] = a_set;
    legal[2] = b_set;
    full_reset();
    prepare_b();

    // Status refresh, then the commit of set B back to back
    drive_word(16'h111E, out_valid, out_word);
    drive_word(16'h0000, out_valid, out_word);
    drive_word(16'h111E, out_valid, out_word);
    drive_word(16'h0001, out_valid, out_word);
    drive_idle(1);
    if (dut.u_ring_node.commit_held !== 1'b1)
      fail("second COMMIT not held behind the status refresh");
    if (dut.u_config_crossing.holding.set !== a_set || dut.u_config_crossing.holding.committed !== 1'b1)
      fail("holding register changed while a commit was held");
    ring_reset_pulse();
    ring_open_wait();
    wait_idle();
    check_cfg(a_set, "A (held commit dropped by ring_rst_n)");
    clk_reset_pulse();
    expect_closed("after rst_n (holding register after ring_rst_n)");
    test_end("ring_rst_n while a commit is held");
  endtask

  // RESET SWEEPS
  // Each reset kind is applied at every 3 ns over the whole handshake of the commit of set B.
  // The phase of each side at the moment of the reset is counted, and every phase must be hit.
  int outcome_a;
  int outcome_b;
  int ring_phase_hits [0:4];
  int reset_phase;
  int clk_phase_hits  [0:4];

  // The sweep starts after the edge that takes the commit, so no phase before it appears here.
  function automatic int ring_phase();
    if (dut.u_config_crossing.armed)
      return 0;
    if (dut.u_config_crossing.req)
      return dut.u_config_crossing.ack_seen ? 2 : 1;
    if (dut.u_config_crossing.ack_seen)
      return 3;
    return 4;
  endfunction

  function automatic int clk_phase();
    if (dut.u_config_crossing.copied)
      return 2;
    if (dut.u_config_crossing.ack)
      return dut.u_config_crossing.req_seen ? 3 : 4;
    return dut.u_config_crossing.req_seen ? 1 : 0;
  endfunction

  task automatic count_phases();
    reset_phase = ring_phase();
    ring_phase_hits[reset_phase]++;
    clk_phase_hits[clk_phase()]++;
  endtask

  task automatic check_phases(input string name);
    string line;
    line = "";
    for (int phase = 0; phase < 5; phase++) begin
      line = {line, $sformatf(" %0d", ring_phase_hits[phase])};
      if (ring_phase_hits[phase] == 0)
        fail($sformatf("%s never hit ring phase %0d", name, phase));
    end
    line = {line, " |"};
    for (int phase = 0; phase < 5; phase++) begin
      line = {line, $sformatf(" %0d", clk_phase_hits[phase])};
      if (clk_phase_hits[phase] == 0)
        fail($sformatf("%s never hit clk phase %0d", name, phase));
    end
    $display("  phases hit (ring: armed request acknowledged ack-falling idle | clk: idle copy copied ack ack-falling):%s", line);
  endtask

  task automatic sweep(input int kind, input string name);
    test_begin(name);
    outcome_a = 0;
    outcome_b = 0;
    for (int phase = 0; phase < 5; phase++)
      ring_phase_hits[phase] = 0;
    for (int phase = 0; phase < 5; phase++)
      clk_phase_hits[phase] = 0;
    for (int offset = 0; offset < 600; offset += 3) begin
      legal[0] = reset_set;
      legal[1] = a_set;
      legal[2] = b_set;
      full_reset();
      prepare_b();
      fork
        ring_write(8'h1E, 16'h0001);
        begin
          @(commit_sampled);
          #(offset + 0.5);
          count_phases();
          case (kind)
            0:       ring_reset_pulse();
            1:       clk_reset_pulse();
            default: both_reset_pulse();
          endcase
        end
      join
      ring_open_wait();
      if (kind != 2) begin
        wait_cfg_valid();
        wait_idle();
        if (cfg_valid !== 1'b1)
          fail($sformatf("offset %0d: cfg_valid low", offset));
      end
      case (kind)
        0: begin
          // The commit was taken on the edge that sampled its data word, so it always completes.
          if (cfg === a_set)
            outcome_a++;
          if (cfg === b_set)
            outcome_b++;
          if (cfg !== b_set)
            fail($sformatf("offset %0d, ring phase %0d: cfg is not B after ring_rst_n", offset, reset_phase));
          for (int index = 0; index < 8; index++)
            ring_read_check(set_address[index]);
          legal[0] = cfg;
          legal[1] = cfg;
          ring_write(8'h1E, 16'h0000);
          wait_idle();
          check_cfg(legal[0], "kept (status refresh after ring_rst_n)");
          clk_reset_pulse();
          expect_closed($sformatf("offset %0d: after rst_n (holding register after ring_rst_n)", offset));
        end
        1: begin
          if (cfg !== b_set)
            fail($sformatf("offset %0d: cfg is not B after rst_n", offset));
          for (int index = 0; index < 8; index++)
            ring_read_check(set_address[index]);
        end
        default: begin
          expect_closed($sformatf("offset %0d: after both resets", offset));
        end
      endcase
      ring_write(8'h00, 16'h00FF);
      legal[0] = cfg;
      legal[1] = cfg_of_model();
      ring_write(8'h1E, 16'h0001);
      wait_idle();
      if (cfg_valid !== 1'b1)
        fail($sformatf("offset %0d: cfg_valid low after the follow-up commit", offset));
      check_cfg(cfg_of_model(), "follow-up commit");
    end
    if (kind == 0)
      $display("  ring_rst_n outcomes: %0d kept A, %0d completed B", outcome_a, outcome_b);
    check_phases(name);
    test_end(name);
  endtask

  // SEQUENCE
  initial begin
    $timeformat(-9, 1, " ns", 12);
    model_reset();
    reset_set = cfg_of_model();
    a_set     = cfg_of_set(1'b0);
    b_set     = cfg_of_set(1'b1);
    legal[0]  = reset_set;
    legal[1]  = reset_set;
    legal[2]  = reset_set;
    cfg_last  = '0;

    // Both resets at their minimum length from the start state
    test_begin("power-up");
    #(CLK_RESET_NS);
    if (cfg_valid !== 1'b0 || ring_out_valid !== 1'b0)
      fail("cfg_valid or ring_out_valid not low in reset");
    rst_n_pin = 1'b1;
    #(RING_RESET_NS - CLK_RESET_NS);
    ring_rst_n_pin = 1'b1;
    ring_open_wait();
    expect_closed("after power-up");
    for (int cycle = 0; cycle < 400 && cfg_valid === 1'b0; cycle++)
      @(posedge clk);
    if (cfg_valid !== 1'b0)
      fail("cfg_valid rose with no commit after power-up");
    ring_write(8'h1E, 16'h0001);
    wait_cfg_valid();
    wait_idle();
    check_cfg(reset_set, "reset");
    test_end("power-up");

    test_reset_values();
    test_write_read();
    test_forwarding();
    test_commit();
    test_refresh();
    test_commit_while_busy();
    test_first_cycle_after_ring_reset();
    test_first_cycle_after_clk_reset();
    test_ring_reset_while_clk_in_reset();
    test_commit_at_ring_reset();
    test_ring_reset_of_held_commit();

    sweep(0, "ring_rst_n alone during a commit");
    sweep(1, "rst_n alone during a commit");
    sweep(2, "both resets during a commit");

    $display("ring_config: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL time-out");
    $display("ring_config: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
