`timescale 1ns/1ps
// Header coder on hand-worked code-blocks, with the precinct engine's issue timing emulated.
module tb_header_coder;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #6 clk = !clk;

  // DUT SIGNALS
  logic        cbl_valid;
  logic [2:0]  cbl_layer;
  logic [5:0]  cbl_index;
  logic [7:0]  cbl_state_addr;
  logic [1:0]  cbl_depth;
  logic [1:0]  cbl_band;
  logic [1:0]  cbl_mid;
  logic [3:0]  cbl_root_incl;
  logic [4:0]  cbl_root_zbp;
  logic [3:0]  cbl_mid_incl;
  logic [4:0]  cbl_mid_zbp;
  logic        cbl_packet_start;
  logic        cbl_packet_end;
  logic        cbl_precinct_start;
  logic        cbl_precinct_end;
  logic        cbl_frame_end;
  logic        cbl_forward;
  logic        cbl_forward_second;
  logic [14:0] cbl_cb_first;
  logic [31:0] st_rd_data;
  logic [31:0] rb_rd_data;
  logic        wb_valid;
  logic [7:0]  wb_addr;
  logic [31:0] wb_data;
  logic        wb_precinct_end;
  logic        credit_return;
  logic        field_valid;
  logic [47:0] field_data;
  logic [5:0]  field_len;
  logic        field_end;
  logic [24:0] field_info;
  logic        field_accept;
  logic        desc_valid;
  logic [29:0] desc_data;
  logic        desc_accept;

  // MEMORY PORTS
  logic        st_rd_en;
  logic [7:0]  st_rd_addr;
  logic        st_init_en;
  logic [7:0]  st_init_addr;
  logic [31:0] st_init_data;
  logic        rb_rd_en;
  logic [8:0]  rb_rd_addr;
  logic        rb_wr_en;
  logic [8:0]  rb_wr_addr;
  logic [31:0] rb_wr_data;

  header_coder u_dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .cbl_valid          (cbl_valid),
    .cbl_layer          (cbl_layer),
    .cbl_index          (cbl_index),
    .cbl_state_addr     (cbl_state_addr),
    .cbl_depth          (cbl_depth),
    .cbl_band           (cbl_band),
    .cbl_mid            (cbl_mid),
    .cbl_root_incl      (cbl_root_incl),
    .cbl_root_zbp       (cbl_root_zbp),
    .cbl_mid_incl       (cbl_mid_incl),
    .cbl_mid_zbp        (cbl_mid_zbp),
    .cbl_packet_start   (cbl_packet_start),
    .cbl_packet_end     (cbl_packet_end),
    .cbl_precinct_start (cbl_precinct_start),
    .cbl_precinct_end   (cbl_precinct_end),
    .cbl_frame_end      (cbl_frame_end),
    .cbl_forward        (cbl_forward),
    .cbl_forward_second (cbl_forward_second),
    .cbl_cb_first       (cbl_cb_first),
    .st_rd_data         (st_rd_data),
    .rb_rd_data         (rb_rd_data),
    .wb_valid           (wb_valid),
    .wb_addr            (wb_addr),
    .wb_data            (wb_data),
    .wb_precinct_end    (wb_precinct_end),
    .credit_return      (credit_return),
    .field_valid        (field_valid),
    .field_data         (field_data),
    .field_len          (field_len),
    .field_end          (field_end),
    .field_info         (field_info),
    .field_accept       (field_accept),
    .desc_valid         (desc_valid),
    .desc_data          (desc_data),
    .desc_accept        (desc_accept)
  );

  sram_256x32 u_state_ram (
    .clk (clk), .rst_n (rst_n), .test_enable (1'b0),
    .wr_en (wb_valid || st_init_en), .wr_addr (wb_valid ? wb_addr : st_init_addr),
    .wr_data (wb_valid ? wb_data : st_init_data),
    .rd_en (st_rd_en), .rd_addr (st_rd_addr), .rd_data (st_rd_data)
  );

  sram_512x32 u_readback_ram (
    .clk (clk), .rst_n (rst_n), .test_enable (1'b0),
    .wr_en (rb_wr_en), .wr_addr (rb_wr_addr), .wr_data (rb_wr_data),
    .rd_en (rb_rd_en), .rd_addr (rb_rd_addr), .rd_data (rb_rd_data)
  );

  // HAND-WORKED PRECINCTS
  // Each code-block: first inclusion layer, zero bit-planes and the
  // (passes, length) end of each layer. The expected bits of every packet
  // were worked out by hand from ISO/IEC 15444-1 B.10.
  typedef struct {
    int v;
    int zbp;
    int passes [3];
    int length [3];
  } cb_t;

  typedef struct {
    int    half;
    int    width;
    int    height;
    int    bands;
    int    layers;
    int    cb_first;
    bit    frame_end;
    cb_t   cbs [$];
    string bits [3];
    int    descs [3][$];       // index, offset, bytes per descriptor
  } precinct_t;

  precinct_t precincts [$];

  function automatic cb_t cb(input int v, input int zbp, input int p0, input int l0, input int p1,
                             input int l1, input int p2, input int l2);
    cb_t c;
    c.v = v;
    c.zbp = zbp;
    c.passes = '{p0, p1, p2};
    c.length = '{l0, l1, l2};
    return c;
  endfunction

  function automatic precinct_t new_precinct(input int half, input int width, input int height,
                                             input int bands, input int layers, input int cb_first,
                                             input bit frame_end);
    precinct_t p;
    p.half      = half;
    p.width     = width;
    p.height    = height;
    p.bands     = bands;
    p.layers    = layers;
    p.cb_first  = cb_first;
    p.frame_end = frame_end;
    return p;
  endfunction

  task automatic build_cases();
    precinct_t p;

    // A: one band of 2x2, root and leaves, two layers
    p = new_precinct(0, 2, 2, 1, 2, 100, 0);
    p.cbs = '{cb(0, 2, 3, 10, 5, 25, 0, 0), cb(1, 3, 0, 0, 1, 4, 0, 0),
              cb(15, 5, 0, 0, 0, 0, 0, 0), cb(0, 1, 1, 0, 1, 0, 0, 0)};
    // start | cb0 incl 11, zbp 01 01, passes 3 1100, k 0, length 1010 | cb1 0 | cb2 0 |
    // cb3 incl 1, zbp 1, passes 1 0, k 0, length 000
    p.bits[0] = {"1", "11", "0101", "1100", "0", "1010", "0", "0", "1", "1", "0", "0", "000"};
    p.descs[0] = '{0, 0, 10, 3, 0, 0};
    // start | cb0 1, passes 2 10, k 0, length 1111 | cb1 incl 1, zbp 001, passes 0, k 0,
    // length 100 | cb2 0 | cb3 0
    p.bits[1] = {"1", "1", "10", "0", "1111", "1", "001", "0", "0", "100", "0", "0"};
    p.descs[1] = '{0, 10, 15, 1, 0, 4};
    precincts.push_back(p);

    // B: three bands of 3x1, so root, two middle nodes and leaves, one layer
    p = new_precinct(1, 3, 1, 3, 1, 200, 0);
    p.cbs = '{cb(0, 4, 1, 5, 0, 0, 0, 0), cb(15, 0, 0, 0, 0, 0, 0, 0), cb(0, 6, 2, 0, 0, 0, 0, 0),
              cb(15, 0, 0, 0, 0, 0, 0, 0), cb(15, 0, 0, 0, 0, 0, 0, 0), cb(15, 0, 0, 0, 0, 0, 0, 0),
              cb(15, 3, 0, 0, 0, 0, 0, 0), cb(0, 2, 3, 7, 0, 0, 0, 0), cb(15, 1, 0, 0, 0, 0, 0, 0)};
    // start | HL cb0 incl 111, zbp 1 1 00001, passes 0, k 0, length 101 | cb1 0 |
    // cb2 incl 11, zbp 0000001 1, passes 10, k 0, length 0000 | LH root 0 |
    // HH cb6 110 | cb7 incl 1, zbp 01 01 1, passes 1100, k 0, length 0111 | cb8 0
    p.bits[0] = {"1", "111", "1100001", "0", "0", "101", "0", "11", "0000001", "1", "10", "0",
                 "0000", "0", "110", "1", "01011", "1100", "0", "0111", "0"};
    p.descs[0] = '{0, 0, 5, 2, 0, 0, 7, 0, 7};
    precincts.push_back(p);

    // C: a single code-block over three layers, so every layer's state is
    // forwarded from the previous write-back; long codeword and Lblock growth
    p = new_precinct(0, 1, 1, 1, 3, 300, 0);
    p.cbs = '{cb(0, 9, 40, 4000, 41, 4001, 63, 4095)};
    // start | incl 1, zbp 0000000001, passes 40, k 4 11110, length 12 bits
    p.bits[0] = {"1", "1", "0000000001", "1111111110000011", "11110", "111110100000"};
    p.descs[0] = '{0, 0, 4000};
    // start | 1, passes 1 0, k 0, length 7 bits
    p.bits[1] = {"1", "1", "0", "0", "0000001"};
    p.descs[1] = '{0, 4000, 1};
    // start | 1, passes 22 111110000, k 0, length 11 bits
    p.bits[2] = {"1", "1", "111110000", "0", "00001011110"};
    p.descs[2] = '{0, 4001, 94};
    precincts.push_back(p);

    // D: two code-blocks, forwarding from two code-block-layers back
    p = new_precinct(1, 2, 1, 1, 2, 400, 1);
    p.cbs = '{cb(0, 0, 2, 300, 4, 600, 0, 0), cb(1, 2, 0, 0, 1, 20, 0, 0)};
    // start | cb0 incl 11, zbp 11, passes 10, k 5 111110, length 9 bits | cb1 0
    p.bits[0] = {"1", "11", "11", "10", "111110", "100101100", "0"};
    p.descs[0] = '{0, 0, 300};
    // start | cb0 1, passes 10, k 0, length 9 bits | cb1 incl 1, zbp 001, passes 0,
    // k 2 110, length 10100
    p.bits[1] = {"1", "1", "10", "0", "100101100", "1", "001", "0", "110", "10100"};
    p.descs[1] = '{0, 300, 300, 1, 0, 20};
    precincts.push_back(p);
  endtask

  // EXPECTED STREAMS
  string expected_bits [$];
  int    expected_info [$][4];   // descriptors, layer, first code-block, frame end
  int    expected_desc [$][3];

  // COLLECTION
  string got_bits;
  int    packets;
  int    descs;
  int    errors;
  int    credits;

  always @(negedge clk) begin
    field_accept = ($urandom_range(99) < 70);
    desc_accept  = ($urandom_range(99) < 70);
    #1;
    if (field_valid && field_accept) begin
      for (int i = 0; i < int'(field_len); i++)
        got_bits = {got_bits, field_data[47 - i] ? "1" : "0"};
      if (field_end) begin
        if (packets >= expected_bits.size()) begin
          $display("ERROR unexpected packet %s", got_bits);
          errors++;
        end else begin
          if (got_bits != expected_bits[packets]) begin
            $display("ERROR packet %0d\n  got      %s\n  expected %s", packets, got_bits, expected_bits[packets]);
            errors++;
          end
          if ({field_info[24:19], field_info[18:16], field_info[15:1], field_info[0]} !=
              {6'(expected_info[packets][0]), 3'(expected_info[packets][1]),
               15'(expected_info[packets][2]), 1'(expected_info[packets][3])}) begin
            $display("ERROR packet %0d information %h", packets, field_info);
            errors++;
          end
        end
        got_bits = "";
        packets++;
      end
    end
    if (desc_valid && desc_accept) begin
      if (descs >= expected_desc.size() ||
          desc_data != {6'(expected_desc[descs][0]), 12'(expected_desc[descs][1]), 12'(expected_desc[descs][2])}) begin
        $display("ERROR descriptor %0d: %h", descs, desc_data);
        errors++;
      end
      descs++;
    end
  end

  always @(posedge clk)
    if (rst_n)
      credits <= credits + int'(credit_return) - int'(cbl_valid);

  // ENGINE EMULATION
  function automatic int depth_of(input int width, input int height);
    int larger;
    larger = (width > height) ? width : height;
    return (larger == 1) ? 1 : (larger == 2) ? 2 : 3;
  endfunction

  task automatic run_precinct(input precinct_t p);
    int area;
    int count;
    int root_incl [3];
    int root_zbp  [3];
    int mid_incl  [3][4];
    int mid_zbp   [3][4];
    int index;
    int mid;

    area  = p.width * p.height;
    count = area * p.bands;

    // memory contents and tag-tree nodes
    for (int b = 0; b < 3; b++) begin
      root_incl[b] = 15;
      root_zbp[b]  = 31;
      for (int m = 0; m < 4; m++) begin
        mid_incl[b][m] = 15;
        mid_zbp[b][m]  = 31;
      end
    end
    for (int i = 0; i < count; i++) begin
      logic [159:0] record;
      int b;
      int y;
      int x;
      b = i / area;
      y = (i % area) / p.width;
      x = (i % area) % p.width;
      mid = (y / 2) * 2 + x / 2;
      if (p.cbs[i].v < root_incl[b])
        root_incl[b] = p.cbs[i].v;
      if (p.cbs[i].zbp < root_zbp[b])
        root_zbp[b] = p.cbs[i].zbp;
      if (p.cbs[i].v < mid_incl[b][mid])
        mid_incl[b][mid] = p.cbs[i].v;
      if (p.cbs[i].zbp < mid_zbp[b][mid])
        mid_zbp[b][mid] = p.cbs[i].zbp;
      record = '0;
      for (int l = 0; l < 3; l++)
        record[18 * l +: 18] = {6'(p.cbs[i].passes[l]), 12'(p.cbs[i].length[l])};
      @(negedge clk);
      st_init_en   = 1'b1;
      st_init_addr = 8'(48 * p.half + i);
      st_init_data = {1'b0, 4'(p.cbs[i].v), 5'(p.cbs[i].zbp), 4'd3, 18'd0};
      for (int w = 0; w < 5; w++) begin
        rb_wr_en   = 1'b1;
        rb_wr_addr = 9'(240 * p.half + 5 * i + w);
        rb_wr_data = record[32 * w +: 32];
        @(negedge clk);
        st_init_en = 1'b0;
      end
      rb_wr_en = 1'b0;
    end

    // expected streams
    for (int l = 0; l < p.layers; l++) begin
      expected_bits.push_back(p.bits[l]);
      expected_info.push_back('{p.descs[l].size() / 3, l, p.cb_first, int'(p.frame_end && l == p.layers - 1)});
      for (int d = 0; d < p.descs[l].size(); d += 3)
        expected_desc.push_back('{p.descs[l][d], p.descs[l][d + 1], p.descs[l][d + 2]});
    end

    // code-block-layers, two cycles each, within the coder's credits
    for (int l = 0; l < p.layers; l++)
      for (int i = 0; i < count; i++) begin
        int b;
        int y;
        int x;
        b = i / area;
        y = (i % area) / p.width;
        x = (i % area) % p.width;
        while (credits == 0)
          @(negedge clk);
        cbl_valid          = 1'b1;
        cbl_layer          = 3'(l);
        cbl_index          = 6'(i);
        cbl_state_addr     = 8'(48 * p.half + i);
        cbl_depth          = 2'(depth_of(p.width, p.height));
        cbl_band           = 2'(b);
        cbl_mid            = {y[1], x[1]};
        cbl_root_incl      = 4'(root_incl[b]);
        cbl_root_zbp       = 5'(root_zbp[b]);
        cbl_mid_incl       = 4'(mid_incl[b][{y[1], x[1]}]);
        cbl_mid_zbp        = 5'(mid_zbp[b][{y[1], x[1]}]);
        cbl_packet_start   = (i == 0);
        cbl_packet_end     = (i == count - 1);
        cbl_precinct_start = (i == 0) && (l == 0);
        cbl_precinct_end   = (i == count - 1) && (l == p.layers - 1);
        cbl_frame_end      = cbl_precinct_end && p.frame_end;
        cbl_forward        = (l != 0) && (count <= 2);
        cbl_forward_second = (count == 2);
        cbl_cb_first       = 15'(p.cb_first);
        st_rd_en           = !cbl_forward;
        st_rd_addr         = cbl_state_addr;
        rb_rd_en           = 1'b1;
        rb_rd_addr         = 9'(240 * p.half + 5 * i + l / 2);
        @(negedge clk);
        cbl_valid  = 1'b0;
        st_rd_en   = 1'b0;
        rb_rd_en   = l[0];
        rb_rd_addr = rb_rd_addr + 9'd1;
        @(negedge clk);
        rb_rd_en = 1'b0;
      end
  endtask

  initial begin
    errors      = 0;
    packets     = 0;
    descs       = 0;
    credits     = 4;
    got_bits    = "";
    cbl_valid   = 1'b0;
    st_rd_en    = 1'b0;
    rb_rd_en    = 1'b0;
    rb_wr_en    = 1'b0;
    st_init_en  = 1'b0;
    build_cases();
    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    foreach (precincts[n]) begin
      run_precinct(precincts[n]);
      // the next precinct's set-up must not overtake this one's write-backs
      repeat (40) @(negedge clk);
    end
    repeat (40) @(negedge clk);
    if (packets != expected_bits.size() || descs != expected_desc.size()) begin
      $display("ERROR %0d of %0d packets, %0d of %0d descriptors", packets, expected_bits.size(), descs, expected_desc.size());
      errors++;
    end
    if (errors == 0)
      $display("PASS header_coder: %0d hand-worked packets, %0d descriptors", packets, descs);
    else
      $display("FAIL header_coder: %0d errors", errors);
    $finish;
  end

endmodule
