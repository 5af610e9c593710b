`timescale 1ns/1ps
// Unit tests of the DRAM interface against an AXI4 slave model and a layer assignment reference.
module tb_dram_interface;
  import foyer_t2_pkg::*;

  parameter int HULL_POINTS = 16;

  localparam int BEATS      = (HULL_POINTS > 16) ? 16 : 8;
  // A 16-beat slot is read only up to the beat of its last possible point
  localparam int READ_BEATS = (HULL_POINTS > 16) ? (HULL_POINTS + 1) / 2 : 8;
  localparam int SLOT_BYTES = BEATS * 8;
  localparam int AREA_BYTES = 32768 * SLOT_BYTES;
  localparam logic [31:0] PLT_AREA = 32'h3000_0000;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6 clk = ~clk;

  // DEVICE UNDER TEST
  logic [3:0]       spill_valid = '0;
  logic [3:0]       spill_ready;
  logic [3:0][14:0] spill_cb;
  logic [3:0][63:0] spill_data;
  logic [3:0]       spill_last;
  logic [31:0]      spill_base = '0;
  logic             spill_parity = 1'b0;
  logic             fq_valid = 1'b0;
  frame_job_t       fq_job = '0;
  logic             fq_parity = 1'b0;
  logic             fetch_valid = 1'b0;
  logic             fetch_ready;
  logic [14:0]      fetch_cb_first;
  logic [5:0]       fetch_count;
  logic [1:0]       fetch_context;
  logic             fetch_done;
  logic             ring_release = 1'b0;
  logic [5:0]       ring_release_count = '0;
  logic             setup_valid;
  logic             setup_ready = 1'b0;
  logic [1:0]       setup_context;
  logic [6:0]       setup_position;
  logic [5:0]       setup_index;
  logic [3:0]       setup_incl;
  logic [4:0]       setup_zbp;
  logic             rb_wr_en;
  logic [8:0]       rb_wr_addr;
  logic [31:0]      rb_wr_data;
  logic             sp_wr_en;
  logic [8:0]       sp_wr_addr;
  logic [31:0]      sp_wr_data;
  logic             sp_rd_en;
  logic [8:0]       sp_rd_addr;
  logic [31:0]      sp_rd_data;
  logic             plt_aw_valid = 1'b0;
  logic             plt_aw_ready;
  logic [31:0]      plt_aw_addr;
  logic [7:0]       plt_aw_len;
  logic             plt_w_valid = 1'b0;
  logic             plt_w_ready;
  logic [63:0]      plt_w_data;
  logic             plt_w_last;
  logic             axi_wr_error;
  logic             axi_rd_error;
  logic [3:0]       axi_awid;
  logic [31:0]      axi_awaddr;
  logic [7:0]       axi_awlen;
  logic [2:0]       axi_awsize;
  logic [1:0]       axi_awburst;
  logic             axi_awvalid;
  logic             axi_awready;
  logic [63:0]      axi_wdata;
  logic [7:0]       axi_wstrb;
  logic             axi_wlast;
  logic             axi_wvalid;
  logic             axi_wready;
  logic [3:0]       axi_bid;
  logic [1:0]       axi_bresp;
  logic             axi_bvalid;
  logic             axi_bready;
  logic [3:0]       axi_arid;
  logic [31:0]      axi_araddr;
  logic [7:0]       axi_arlen;
  logic [2:0]       axi_arsize;
  logic [1:0]       axi_arburst;
  logic             axi_arvalid;
  logic             axi_arready;
  logic [3:0]       axi_rid;
  logic [63:0]      axi_rdata;
  logic [1:0]       axi_rresp;
  logic             axi_rlast;
  logic             axi_rvalid;
  logic             axi_rready;

  dram_interface #(
    .HULL_POINTS (HULL_POINTS)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .spill_valid     (spill_valid),
    .spill_ready     (spill_ready),
    .spill_cb        (spill_cb),
    .spill_data      (spill_data),
    .spill_last      (spill_last),
    .spill_base      (spill_base),
    .spill_parity    (spill_parity),
    .fq_valid        (fq_valid),
    .fq_job          (fq_job),
    .fq_parity       (fq_parity),
    .fetch_valid     (fetch_valid),
    .fetch_ready     (fetch_ready),
    .fetch_cb_first  (fetch_cb_first),
    .fetch_count     (fetch_count),
    .fetch_context   (fetch_context),
    .fetch_done      (fetch_done),
    .ring_release    (ring_release),
    .ring_release_count (ring_release_count),
    .setup_valid     (setup_valid),
    .setup_ready     (setup_ready),
    .setup_context   (setup_context),
    .setup_position  (setup_position),
    .setup_index     (setup_index),
    .setup_incl      (setup_incl),
    .setup_zbp       (setup_zbp),
    .rb_wr_en        (rb_wr_en),
    .rb_wr_addr      (rb_wr_addr),
    .rb_wr_data      (rb_wr_data),
    .sp_wr_en        (sp_wr_en),
    .sp_wr_addr      (sp_wr_addr),
    .sp_wr_data      (sp_wr_data),
    .sp_rd_en        (sp_rd_en),
    .sp_rd_addr      (sp_rd_addr),
    .sp_rd_data      (sp_rd_data),
    .plt_aw_valid    (plt_aw_valid),
    .plt_aw_ready    (plt_aw_ready),
    .plt_aw_addr     (plt_aw_addr),
    .plt_aw_len      (plt_aw_len),
    .plt_w_valid     (plt_w_valid),
    .plt_w_ready     (plt_w_ready),
    .plt_w_data      (plt_w_data),
    .plt_w_last      (plt_w_last),
    .axi_wr_error    (axi_wr_error),
    .axi_rd_error    (axi_rd_error),
    .axi_awid        (axi_awid),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready)
  );

  sram_512x32 u_spill_ram (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .wr_en       (sp_wr_en),
    .wr_addr     (sp_wr_addr),
    .wr_data     (sp_wr_data),
    .rd_en       (sp_rd_en),
    .rd_addr     (sp_rd_addr),
    .rd_data     (sp_rd_data)
  );

  axi_slave_model #(
    .BEATS      (BEATS),
    .READ_BEATS (READ_BEATS)
  ) u_slave (
    .clk     (clk),
    .rst_n   (rst_n),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  // RESULTS
  int     errors;
  longint cycle;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("%0t ERROR: %s", $time, message);
  endfunction

  // TEST SETTINGS
  logic [31:0] area_base [2];
  int          frame_first_cb [16];
  int          frame_cbs [16];
  int          builder_percent = 100;
  int          fetch_percent   = 100;
  int          setup_percent   = 100;
  int          read_error_percent  = 0;
  int          write_error_percent = 0;
  int          consume_max     = 0;

  function automatic int random_between(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic int area_of(logic [31:0] addr);
    for (int parity = 0; parity < 2; parity++)
      if (addr >= area_base[parity] && addr - area_base[parity] < AREA_BYTES)
        return parity;
    return 2;
  endfunction

  function automatic logic [31:0] slot_address(int frame, int cb);
    return area_base[frame % 2] + 32'(cb * SLOT_BYTES);
  endfunction

  // SLOT CONTENTS
  // Slots are keyed by frame * 32768 + code-block. Points follow the hull rules: slopes
  // strictly decrease, passes increase, lengths do not decrease, zero words after the last.
  logic [63:0] slot_beats [int];
  bit          read_failed [int];

  function automatic int slot_key(int frame, int cb);
    return frame * 32768 + cb;
  endfunction

  function automatic void make_slot(int frame, int cb);
    logic [31:0] words [32];
    int          points;
    int          slope;
    int          passes;
    int          length;
    logic [4:0]  zero_planes;
    int          kind;

    kind = random_between(0, 9);
    if (kind < 2)
      points = 0;
    else if (kind == 2)
      points = HULL_POINTS;
    else
      points = random_between(1, HULL_POINTS);
    slope       = random_between(150, 511);
    passes      = 0;
    length      = random_between(0, 50);
    zero_planes = 5'($urandom_range(31));
    for (int word = 0; word < 32; word++)
      words[word] = '0;
    for (int point = 0; point < points; point++) begin
      if (point > 0) begin
        int step;
        step = random_between(1, 30);
        if (slope - step < 0)
          break;
        slope = slope - step;
      end
      passes = passes + random_between(1, 3);
      length = length + random_between(0, 250);
      if (length > 4095)
        length = 4095;
      words[point] = {9'(slope), 6'(passes), zero_planes, 12'(length)};
    end
    for (int beat = 0; beat < BEATS; beat++)
      slot_beats[slot_key(frame, cb) * 16 + beat] = {words[2 * beat + 1], words[2 * beat]};
  endfunction

  // LAYER ASSIGNMENT REFERENCE
  function automatic void reference(int key, int layers, logic [7:0][9:0] thresholds,
                                    output logic [159:0] record, output logic [3:0] first,
                                    output logic [4:0] zero_planes);
    logic [7:0][17:0] ends;
    bit               found;

    ends        = '0;
    found       = 1'b0;
    zero_planes = '0;
    if (!read_failed.exists(key)) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        logic [63:0] data;
        data = slot_beats[key * 16 + beat];
        for (int half = 0; half < 2; half++) begin
          logic [31:0] word;
          word = data[32 * half +: 32];
          if (word[22:17] == 6'd0)
            continue;
          if (!found) begin
            zero_planes = word[16:12];
            found       = 1'b1;
          end
          for (int layer = 0; layer < layers; layer++)
            if (10'(word[31:23]) >= thresholds[layer])
              ends[layer] = {word[22:17], word[11:0]};
        end
      end
    end
    record = '0;
    first  = 4'd15;
    for (int layer = layers - 1; layer >= 0; layer--) begin
      record[18 * layer +: 18] = ends[layer];
      if (ends[layer][17:12] != 6'd0)
        first = 4'(layer);
    end
  endfunction

  // HULL BUILDERS
  int     builder_queue [4][$];
  bit     builder_busy [4];
  int     builder_key [4];
  int     builder_beat [4];
  int     frame_slots_taken [16];
  int     pending_spill [2];       // slots offered and not yet answered, per parity
  longint beats_taken;
  longint first_beat_cycle;
  longint last_beat_cycle;
  bit     offer_during_reset;      // models keep their work and offer it while rst_n is low

  function automatic bit builders_idle();
    for (int n = 0; n < 4; n++)
      if (builder_busy[n] || builder_queue[n].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    cycle++;
    for (int n = 0; n < 4; n++) begin
      bit taken;
      taken = spill_valid[n] && spill_ready[n];
      if (taken) begin
        if (beats_taken == 0)
          first_beat_cycle = cycle;
        beats_taken++;
        last_beat_cycle = cycle;
        if (spill_last[n] != (builder_beat[n] == BEATS - 1))
          fail("builder model out of step");
        if (spill_last[n]) begin
          builder_busy[n] = 1'b0;
          frame_slots_taken[builder_key[n] / 32768]++;
        end else
          builder_beat[n]++;
      end
      if (!rst_n && !offer_during_reset) begin
        builder_queue[n].delete();
        builder_busy[n] = 1'b0;
        spill_valid[n] <= 1'b0;
      end else if (!spill_valid[n] || taken) begin
        if (!builder_busy[n] && builder_queue[n].size() > 0) begin
          builder_key[n]  = builder_queue[n].pop_front();
          builder_busy[n] = 1'b1;
          builder_beat[n] = 0;
          pending_spill[(builder_key[n] / 32768) % 2]++;
        end
        if (builder_busy[n] && $urandom_range(99) < builder_percent) begin
          spill_valid[n] <= 1'b1;
          spill_cb[n]    <= 15'(builder_key[n] % 32768);
          spill_data[n]  <= slot_beats[builder_key[n] * 16 + builder_beat[n]];
          spill_last[n]  <= (builder_beat[n] == BEATS - 1);
        end else
          spill_valid[n] <= 1'b0;
      end
    end
  end

  // SPILL AREA MONITOR
  // No read may reach a spill area while a slot of that area is offered or unanswered.
  int aw_area_queue [$];
  int plt_responses;
  int write_errors_answered;
  int read_bursts_of_area [3];

  always @(posedge clk)
    if (!rst_n && !offer_during_reset) begin
      aw_area_queue.delete();
      pending_spill[0] = 0;
      pending_spill[1] = 0;
    end else begin
      if (axi_awvalid && axi_awready && axi_awid == 4'd0)
        aw_area_queue.push_back(area_of(axi_awaddr));
      if (axi_bvalid && axi_bready) begin
        if (axi_bresp != 2'b00)
          write_errors_answered++;
        if (axi_bid == 4'd0) begin
          int area;
          area = aw_area_queue.pop_front();
          if (area > 1)
            fail("spill response outside the spill areas");
          else
            pending_spill[area]--;
        end else
          plt_responses++;
      end
      if (axi_arvalid && axi_arready) begin
        int area;
        area = area_of(axi_araddr);
        read_bursts_of_area[area]++;
        if (area > 1)
          fail($sformatf("read at %08x outside the spill areas", axi_araddr));
        else if (pending_spill[area] != 0)
          fail($sformatf("read at %08x while %0d spill slots of its area are unanswered",
                         axi_araddr, pending_spill[area]));
      end
    end

  // SPILL MEMORY MONITOR
  int spill_ram_writes;
  int spill_ram_peak;

  always @(posedge clk)
    if (rst_n) begin
      if (sp_wr_en)
        spill_ram_writes++;
      if (sp_wr_en && sp_rd_en && sp_wr_addr == sp_rd_addr)
        fail("spill memory read and written at one address in one cycle");
      if (int'(dut.u_spill_writer.words) > spill_ram_peak)
        spill_ram_peak = int'(dut.u_spill_writer.words);
    end

  // WRITE ARBITRATION MONITOR
  // When both sources wait, two grants in a row never go to the same source.
  bit both_waited;
  bit previous_plt;
  int both_waiting_grants;

  always @(posedge clk)
    if (!rst_n)
      both_waited = 1'b0;
    else if (dut.u_axi_master.grant) begin
      bit both;
      both = dut.u_axi_master.spill_aw_valid && plt_aw_valid;
      if (both) begin
        both_waiting_grants++;
        if (both_waited && dut.u_axi_master.grant_plt == previous_plt)
          fail("write arbitration did not alternate");
      end
      both_waited  = both;
      previous_plt = dut.u_axi_master.grant_plt;
    end

  // PLT SOURCE
  typedef struct {
    logic [31:0] addr;
    int          len;
  } plt_burst_t;

  plt_burst_t  plt_aw_list [$];
  plt_burst_t  plt_w_list [$];
  logic [63:0] plt_expected [logic [31:0]];
  int          plt_w_beat;
  int          plt_bursts;

  task automatic make_plt_bursts(int count);
    logic [31:0] addr;
    addr = PLT_AREA + 32'(random_between(0, 15) * 8);
    for (int burst = 0; burst < count; burst++) begin
      int len;
      len = random_between(0, 15);
      if (32'(addr[11:0]) + 32'((len + 1) * 8) > 4096)
        addr = {addr[31:12] + 20'd1, 12'd0};
      plt_aw_list.push_back('{addr, len});
      plt_w_list.push_back('{addr, len});
      for (int beat = 0; beat <= len; beat++)
        plt_expected[addr + 32'(8 * beat)] = {$urandom, $urandom};
      addr = addr + 32'((len + 1) * 8);
      plt_bursts++;
    end
  endtask

  always @(posedge clk)
    if (!rst_n) begin
      plt_aw_valid <= 1'b0;
      plt_w_valid  <= 1'b0;
      plt_aw_list.delete();
      plt_w_list.delete();
      plt_w_beat = 0;
    end else begin
      if (!plt_aw_valid || plt_aw_ready) begin
        if (plt_aw_list.size() > 0 && $urandom_range(99) < 30) begin
          plt_burst_t burst;
          burst = plt_aw_list.pop_front();
          plt_aw_valid <= 1'b1;
          plt_aw_addr  <= burst.addr;
          plt_aw_len   <= 8'(burst.len);
        end else
          plt_aw_valid <= 1'b0;
      end
      if (plt_w_valid && plt_w_ready) begin
        if (plt_w_beat == plt_w_list[0].len) begin
          void'(plt_w_list.pop_front());
          plt_w_beat = 0;
        end else
          plt_w_beat++;
      end
      if (!plt_w_valid || plt_w_ready) begin
        if (plt_w_list.size() > 0 && $urandom_range(99) < 80) begin
          plt_w_valid <= 1'b1;
          plt_w_data  <= plt_expected[plt_w_list[0].addr + 32'(8 * plt_w_beat)];
          plt_w_last  <= (plt_w_beat == plt_w_list[0].len);
        end else
          plt_w_valid <= 1'b0;
      end
    end

  // PRECINCT ENGINE
  // Fetch commands take contexts 0 to 3 in turn. The oldest precinct gives its ring
  // positions back with one ring_release pulse, a random consume time after its fetch_done,
  // and only then is its context used again. Every set-up word is checked against the
  // reference together with the five record words at its ring position.
  localparam int RING      = 96;
  localparam int CONTEXTS  = 4;
  localparam int UNLIMITED = 1 << 30;

  typedef struct {
    int first;
    int count;
  } command_t;

  typedef struct {
    int     context_id;
    int     first;
    int     count;
    int     position;              // ring position of the first code-block
    int     setups;
    bit     done;
    longint free_cycle;
  } precinct_t;

  command_t    command_queue [$];
  precinct_t   precincts [$];       // fetched and not yet released, oldest first
  int          readback_frame;
  int          layers;
  int          command_min = 1;
  int          next_context;
  int          next_position;
  int          record_position;
  int          record_word;
  int          commands_done;
  int          setups_checked;
  int          releases;
  int          releases_allowed = UNLIMITED;
  bit          position_live [RING]; // record handed to the engine and not yet released
  logic [31:0] rb_memory [512];
  bit          rb_written [512];
  longint      first_read_beat_cycle;
  longint      last_read_beat_cycle;
  longint      read_beats;

  function automatic bit context_in_use(int context_id);
    foreach (precincts[i])
      if (precincts[i].context_id == context_id)
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk)
    if (!rst_n && !offer_during_reset) begin
      fetch_valid  <= 1'b0;
      setup_ready  <= 1'b0;
      ring_release <= 1'b0;
      command_queue.delete();
      precincts.delete();
      next_context    = 0;
      next_position   = 0;
      record_position = 0;
      record_word     = 0;
      for (int position = 0; position < RING; position++)
        position_live[position] = 1'b0;
    end else begin
      if (axi_rvalid && axi_rready) begin
        if (read_beats == 0)
          first_read_beat_cycle = cycle;
        read_beats++;
        last_read_beat_cycle = cycle;
      end

      // Record words, five at each ring position in fetch order
      if (rb_wr_en) begin
        if (int'(rb_wr_addr) != 5 * record_position + record_word)
          fail($sformatf("record word at %0d, expected %0d (ring position %0d word %0d)",
                         rb_wr_addr, 5 * record_position + record_word, record_position, record_word));
        else if (position_live[record_position])
          fail($sformatf("record at ring position %0d written before its release", record_position));
        rb_memory[rb_wr_addr]  = rb_wr_data;
        rb_written[rb_wr_addr] = 1'b1;
        record_word++;
        if (record_word == 5) begin
          record_word     = 0;
          record_position = (record_position + 1) % RING;
        end
      end

      // Set-up words
      if (setup_valid && setup_ready) begin
        int entry;
        entry = -1;
        foreach (precincts[i])
          if (entry < 0 && precincts[i].setups < precincts[i].count)
            entry = i;
        if (entry < 0)
          fail("set-up word without a fetched code-block");
        else begin
          int position;
          int cb;
          position = (precincts[entry].position + precincts[entry].setups) % RING;
          cb       = precincts[entry].first + precincts[entry].setups;
          if (int'(setup_context) != precincts[entry].context_id || int'(setup_index) != precincts[entry].setups
              || int'(setup_position) != position)
            fail($sformatf("set-up word context %0d index %0d position %0d, expected %0d %0d %0d",
                           setup_context, setup_index, setup_position, precincts[entry].context_id,
                           precincts[entry].setups, position));
          else begin
            logic [159:0] record;
            logic [3:0]   first;
            logic [4:0]   zero_planes;
            reference(slot_key(readback_frame, cb), layers, fq_job.thresholds, record, first, zero_planes);
            if (setup_incl != first || setup_zbp != zero_planes)
              fail($sformatf("code-block %0d: set-up v %0d zbp %0d, expected %0d %0d",
                             cb, setup_incl, setup_zbp, first, zero_planes));
            for (int word = 0; word < 5; word++) begin
              if (!rb_written[5 * position + word] || rb_memory[5 * position + word] !== record[32 * word +: 32])
                fail($sformatf("code-block %0d: record word %0d is %08x, expected %08x",
                               cb, word, rb_memory[5 * position + word], record[32 * word +: 32]));
              rb_written[5 * position + word] = 1'b0;
            end
            position_live[position] = 1'b1;
            setups_checked++;
          end
          precincts[entry].setups++;
        end
      end

      // Fetch done
      if (fetch_done) begin
        int entry;
        entry = -1;
        foreach (precincts[i])
          if (entry < 0 && !precincts[i].done)
            entry = i;
        if (entry < 0)
          fail("fetch_done without a fetch");
        else begin
          if (precincts[entry].setups != precincts[entry].count)
            fail($sformatf("fetch_done for context %0d after %0d of %0d set-up words",
                           precincts[entry].context_id, precincts[entry].setups, precincts[entry].count));
          precincts[entry].done       = 1'b1;
          precincts[entry].free_cycle = cycle + longint'(random_between(0, consume_max));
        end
        commands_done++;
      end

      // Ring release
      ring_release <= 1'b0;
      if (precincts.size() > 0 && precincts[0].done && precincts[0].free_cycle <= cycle
          && releases < releases_allowed) begin
        ring_release       <= 1'b1;
        ring_release_count <= 6'(precincts[0].count);
        for (int i = 0; i < precincts[0].count; i++)
          position_live[(precincts[0].position + i) % RING] = 1'b0;
        void'(precincts.pop_front());
        releases++;
      end

      // Commands
      if (fetch_valid && fetch_ready) begin
        precincts.push_back('{int'(fetch_context), int'(fetch_cb_first), int'(fetch_count), next_position, 0, 1'b0, 0});
        next_position = (next_position + int'(fetch_count)) % RING;
        next_context  = (next_context + 1) % CONTEXTS;
      end
      if (!fetch_valid || fetch_ready) begin
        if (command_queue.size() > 0 && !context_in_use(next_context) && $urandom_range(99) < fetch_percent) begin
          command_t command;
          command = command_queue.pop_front();
          fetch_valid    <= 1'b1;
          fetch_cb_first <= 15'(command.first);
          fetch_count    <= 6'(command.count);
          fetch_context  <= 2'(next_context);
        end else
          fetch_valid <= 1'b0;
      end
      setup_ready <= ($urandom_range(99) < setup_percent);
    end

  // RING MONITOR
  // Every slot read is an AR burst and takes a ring position, so the bursts since rst_n
  // never run more than 96 ahead of the positions released before them.
  longint slot_reads;
  longint positions_released;
  int     ring_peak;

  always @(posedge clk)
    if (!rst_n) begin
      slot_reads         = 0;
      positions_released = 0;
    end else begin
      if (axi_arvalid && axi_arready) begin
        slot_reads++;
        if (slot_reads - positions_released > RING)
          fail($sformatf("slot read %0d with only %0d ring positions released", slot_reads, positions_released));
        if (int'(slot_reads - positions_released) > ring_peak)
          ring_peak = int'(slot_reads - positions_released);
      end
      if (ring_release)
        positions_released += ring_release_count;
    end

  // QUIET DURING RESET
  always @(posedge clk)
    if (!rst_n && cycle > 2)
      if (axi_awvalid || axi_wvalid || axi_arvalid || axi_bready || axi_rready || (|spill_ready)
          || fetch_ready || setup_valid || fetch_done || rb_wr_en || sp_wr_en || sp_rd_en)
        fail("an output is active during reset");

  // SEQUENCES
  // Stimulus from the sequences changes just after a rising edge.
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic reset_for(int cycles);
    rst_n = 1'b0;
    repeat (cycles) next_cycle();
    rst_n = 1'b1;
    next_cycle();
  endtask

  task automatic start_spill(int frame, int cbs, bit one_builder);
    int order [$];
    spill_base   = area_base[frame % 2];
    spill_parity = 1'(frame % 2);
    frame_first_cb[frame]    = random_between(0, 32768 - cbs);
    frame_cbs[frame]         = cbs;
    frame_slots_taken[frame] = 0;
    for (int cb = 0; cb < cbs; cb++) begin
      make_slot(frame, frame_first_cb[frame] + cb);
      order.push_back(frame_first_cb[frame] + cb);
      if ($urandom_range(99) < write_error_percent)
        u_slave.write_error[slot_address(frame, frame_first_cb[frame] + cb)] = 1'b1;
      if ($urandom_range(99) < read_error_percent) begin
        read_failed[slot_key(frame, frame_first_cb[frame] + cb)] = 1'b1;
        u_slave.read_error[slot_address(frame, frame_first_cb[frame] + cb)] = 1'b1;
      end
    end
    order.shuffle();
    foreach (order[position])
      builder_queue[one_builder ? 0 : random_between(0, 3)].push_back(slot_key(frame, order[position]));
  endtask

  task automatic spill_frame(int frame, int cbs, bit one_builder);
    while (!builders_idle())
      next_cycle();
    next_cycle();
    start_spill(frame, cbs, one_builder);
    while (frame_slots_taken[frame] != cbs)
      next_cycle();
  endtask

  task automatic check_spill_memory(int frame);
    for (int cb = frame_first_cb[frame]; cb < frame_first_cb[frame] + frame_cbs[frame]; cb++)
      for (int beat = 0; beat < BEATS; beat++) begin
        logic [31:0] addr;
        addr = slot_address(frame, cb) + 32'(8 * beat);
        if (!u_slave.memory.exists(addr) || u_slave.memory[addr] !== slot_beats[slot_key(frame, cb) * 16 + beat])
          fail($sformatf("frame %0d code-block %0d beat %0d not in memory at %08x", frame, cb, beat, addr));
      end
  endtask

  task automatic forget_frame(int frame);
    for (int cb = frame_first_cb[frame]; cb < frame_first_cb[frame] + frame_cbs[frame]; cb++) begin
      u_slave.write_error.delete(slot_address(frame, cb));
      u_slave.read_error.delete(slot_address(frame, cb));
    end
  endtask

  task automatic start_read_back(int frame, int largest_command, output int commands);
    logic [7:0][9:0] thresholds;
    int              first;
    int              left;
    readback_frame = frame;
    layers         = random_between(1, 8);
    fq_job            = '0;
    fq_job.spill_base = area_base[frame % 2][31:12];
    fq_job.layers     = 4'(layers);
    fq_parity      = 1'(frame % 2);
    thresholds[0] = 10'(random_between(0, 3) == 0 ? random_between(0, 512) : random_between(150, 450));
    for (int layer = 1; layer < 8; layer++) begin
      int value;
      value = int'(thresholds[layer - 1]) - random_between(0, 70);
      thresholds[layer] = (layer >= layers) ? 10'($urandom_range(1023)) : (value < 0) ? 10'd0 : 10'(value);
    end
    fq_job.thresholds = thresholds;
    fq_valid = 1'b1;
    first    = frame_first_cb[frame];
    left     = frame_cbs[frame];
    commands = 0;
    commands_done = 0;
    while (left > 0) begin
      int count;
      count = random_between(command_min, largest_command);
      if (count > left)
        count = left;
      command_queue.push_back('{first, count});
      first = first + count;
      left  = left - count;
      commands++;
    end
  endtask

  task automatic finish_read_back(int frame, int commands);
    while (commands_done != commands)
      next_cycle();
    next_cycle();
    fq_valid = 1'b0;
    check_spill_memory(frame);
    forget_frame(frame);
    repeat (3) next_cycle();
  endtask

  task automatic read_back_frame(int frame, int largest_command);
    int commands;
    next_cycle();
    start_read_back(frame, largest_command, commands);
    finish_read_back(frame, commands);
  endtask

  task automatic run_frames(int frames, int cbs, int largest_command);
    bit spilled [16];
    bit read [16];
    for (int frame = 0; frame < frames; frame++) begin
      spilled[frame] = 1'b0;
      read[frame]    = 1'b0;
    end
    fork
      for (int frame = 0; frame < frames; frame++) begin
        if (frame >= 2)
          while (!read[frame - 2])
            next_cycle();
        spill_frame(frame, cbs, 1'b0);
        spilled[frame] = 1'b1;
      end
      for (int frame = 0; frame < frames; frame++) begin
        while (!spilled[frame])
          next_cycle();
        read_back_frame(frame, largest_command);
        read[frame] = 1'b1;
      end
    join
  endtask

  task automatic wait_for_responses();
    while (pending_spill[0] != 0 || pending_spill[1] != 0 || plt_responses != plt_bursts)
      next_cycle();
    repeat (5) next_cycle();
  endtask

  task automatic check_plt_memory();
    foreach (plt_expected[addr])
      if (!u_slave.memory.exists(addr) || u_slave.memory[addr] !== plt_expected[addr])
        fail($sformatf("PLT word at %08x not in memory", addr));
  endtask

  // TESTS
  task automatic test_spill_direct();
    real rate;
    spill_frame(0, 400, 1'b0);
    rate = real'(beats_taken) / real'(last_beat_cycle - first_beat_cycle + 1);
    $display("spill_direct: four builders, %0d beats in %0d cycles, %.3f beats per cycle",
             beats_taken, last_beat_cycle - first_beat_cycle + 1, rate);
    if (rate < 0.97)
      fail("spill rate below 0.97 beats per cycle with four builders");
    wait_for_responses();
    check_spill_memory(0);
    beats_taken = 0;
    spill_frame(1, 64, 1'b1);
    rate = real'(beats_taken) / real'(last_beat_cycle - first_beat_cycle + 1);
    $display("spill_direct: one builder, %0d beats in %0d cycles, %.3f beats per cycle",
             beats_taken, last_beat_cycle - first_beat_cycle + 1, rate);
    if (rate < real'(BEATS) / real'(BEATS + 1) - 0.01)
      fail("spill rate below one slot per slot length plus one cycle with one builder");
    wait_for_responses();
    check_spill_memory(1);
    if (spill_ram_writes != 0)
      fail($sformatf("%0d spill memory writes without a write channel stall", spill_ram_writes));
  endtask

  task automatic test_spill_stall();
    u_slave.w_stall_period    = 2500;
    u_slave.w_stall_length    = 1500;
    u_slave.write_latency_min = 1;
    u_slave.write_latency_max = 40;
    spill_frame(0, 700, 1'b0);
    wait_for_responses();
    check_spill_memory(0);
    $display("spill_stall: %0d spill memory writes, peak %0d of 512 words", spill_ram_writes, spill_ram_peak);
    if (spill_ram_peak < 480)
      fail("spill memory never filled during long write stalls");
    if (spill_ram_peak > 512)
      fail("spill memory overfilled");
  endtask

  task automatic test_frames();
    u_slave.aw_ready_percent  = 70;
    u_slave.w_ready_percent   = 75;
    u_slave.ar_ready_percent  = 60;
    u_slave.r_valid_percent   = 80;
    u_slave.b_valid_percent   = 60;
    u_slave.read_latency_min  = 2;
    u_slave.read_latency_max  = 60;
    u_slave.write_latency_min = 1;
    u_slave.write_latency_max = 80;
    u_slave.w_stall_period    = 1700;
    u_slave.w_stall_length    = 300;
    builder_percent     = 70;
    fetch_percent       = 50;
    setup_percent       = 60;
    consume_max         = 40;
    read_error_percent  = 5;
    write_error_percent = 3;
    make_plt_bursts(150);
    run_frames(4, 300, 48);
    wait_for_responses();
    check_plt_memory();
    $display("frames: %0d set-up words checked, %0d spill memory writes, peak %0d words, %0d grants with both sources waiting, peak %0d ring positions taken",
             setups_checked, spill_ram_writes, spill_ram_peak, both_waiting_grants, ring_peak);
    if (setups_checked != 4 * 300)
      fail("not every code-block was read back");
    if (read_bursts_of_area[0] == 0 || read_bursts_of_area[1] == 0)
      fail("reads did not reach both spill areas");
    if (axi_wr_error != (write_errors_answered != 0))
      fail("axi_wr_error does not match the error responses");
    if (axi_rd_error != (read_failed.size() != 0))
      fail("axi_rd_error does not match the error responses");
  endtask

  task automatic test_readback_rate();
    real per_cb;
    u_slave.read_latency_min = 24;
    u_slave.read_latency_max = 24;
    spill_frame(0, 480, 1'b0);
    wait_for_responses();
    read_beats = 0;
    read_back_frame(0, 48);
    per_cb = real'(last_read_beat_cycle - first_read_beat_cycle + 1) / 480.0;
    $display("readback_rate: read latency 24 cycles, %.2f cycles per code-block", per_cb);
    if (per_cb > real'(READ_BEATS) + 2.0)
      fail("readback slower than one code-block every slot read plus two cycles");
  endtask

  task automatic wait_for_slot_reads(int reads, int limit);
    for (int waited = 0; slot_reads < reads && waited < limit; waited++)
      next_cycle();
    if (slot_reads != reads)
      fail($sformatf("%0d slot reads, expected %0d", slot_reads, reads));
  endtask

  // No slot read may be offered while the ring holds no free position, however long the
  // engine withholds its release.
  task automatic hold_without_release(int cycles, int reads);
    for (int waited = 0; waited < cycles; waited++) begin
      if (axi_arvalid)
        fail($sformatf("slot read offered with %0d positions taken and none released", reads));
      next_cycle();
    end
    if (slot_reads != reads)
      fail($sformatf("%0d slot reads while the ring was full, expected %0d", slot_reads, reads));
  endtask

  task automatic test_ring_hold();
    int commands;
    u_slave.read_latency_max = 20;
    setup_percent = 70;
    spill_frame(0, 200, 1'b0);
    wait_for_responses();

    // Precincts of 40 code-blocks: the third one fills the ring after 16 reads
    releases_allowed = 0;
    command_min      = 40;
    next_cycle();
    start_read_back(0, 40, commands);
    wait_for_slot_reads(96, 5000);
    repeat (50) next_cycle();
    hold_without_release(2000, 96);
    if (setups_checked != 96)
      fail($sformatf("%0d set-up words while the ring was full, expected 96", setups_checked));

    // Releasing the first precinct lets exactly its 40 positions be read again
    releases_allowed = 1;
    wait_for_slot_reads(136, 5000);
    repeat (50) next_cycle();
    hold_without_release(2000, 136);

    releases_allowed = UNLIMITED;
    finish_read_back(0, commands);
    $display("ring_hold: reads held at 96 and 136 positions taken, %0d set-up words checked, %0d releases",
             setups_checked, releases);
    if (setups_checked != 200)
      fail("not every code-block was read back after the release");
  endtask

  task automatic test_reset();
    int commands;
    int checked_before;
    u_slave.aw_ready_percent = 80;
    u_slave.w_ready_percent  = 60;
    u_slave.read_latency_max = 30;
    builder_percent = 80;
    setup_percent   = 70;

    // Traffic cut by the reset: frame 1 spilled while frame 0 is read back
    spill_frame(0, 200, 1'b0);
    while (pending_spill[0] != 0)
      next_cycle();
    fork
      spill_frame(1, 200, 1'b0);
      read_back_frame(0, 48);
    join_none
    repeat (random_between(100, 600)) next_cycle();
    disable fork;
    checked_before = setups_checked;
    rst_n = 1'b0;
    repeat (3) next_cycle();

    // A new frame 1 and the readback of frame 0 are offered from the last reset cycle on
    u_slave.write_error.delete();
    u_slave.read_error.delete();
    read_failed.delete();
    offer_during_reset = 1'b1;
    start_spill(1, 150, 1'b0);
    start_read_back(0, 48, commands);
    next_cycle();
    rst_n = 1'b1;
    next_cycle();
    offer_during_reset = 1'b0;
    while (frame_slots_taken[1] != 150)
      next_cycle();
    finish_read_back(0, commands);
    read_back_frame(1, 48);
    $display("reset: %0d set-up words checked before the reset and %0d after",
             checked_before, setups_checked - checked_before);
    if (setups_checked - checked_before != 350)
      fail("not every code-block was read back after the reset");
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "frames";
    area_base[0] = 32'h1000_0000 + (32'($urandom_range(255)) << 12);
    area_base[1] = 32'hff80_0000 + (32'($urandom_range(255)) << 12);
    reset_for(6);
    case (test)
      "spill_direct": test_spill_direct();
      "spill_stall":  test_spill_stall();
      "frames":       test_frames();
      "readback_rate": test_readback_rate();
      "reset":        test_reset();
      "ring_hold":    test_ring_hold();
      default:        fail($sformatf("unknown test %s", test));
    endcase
    wait_for_responses();
    for (int waited = 0; precincts.size() != 0 && waited < 10000; waited++)
      next_cycle();
    repeat (2) next_cycle();
    if (slot_reads != positions_released)
      fail($sformatf("%0d slot reads and %0d ring positions released at the end", slot_reads, positions_released));
    if (u_slave.errors != 0)
      fail($sformatf("%0d protocol errors found by the slave model", u_slave.errors));
    if (errors == 0)
      $display("PASS %s HULL_POINTS=%0d", test, HULL_POINTS);
    else
      $display("FAIL %s HULL_POINTS=%0d: %0d errors", test, HULL_POINTS, errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL time-out");
    $finish;
  end

endmodule
