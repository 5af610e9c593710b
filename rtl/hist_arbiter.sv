// Round-robin merge of the four hull update streams onto the even and odd bank pipelines.
module hist_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       upd_valid,
  output logic [3:0]       upd_ready,
  input  logic [3:0][8:0]  upd_bin,
  input  logic [3:0][12:0] upd_weight,

  output logic [1:0]       bank_valid,
  output logic [1:0][7:0]  bank_address,
  output logic [1:0][12:0] bank_weight,
  output logic             idle
);

  logic [7:0]  address [4];
  logic [12:0] weight [4];
  logic [3:0]  grant [2];
  logic [1:0]  any_request;
  logic        control_clk;

  for (genvar port = 0; port < 4; port++) begin : g_port
    assign address[port] = upd_bin[port][8:1];
    assign weight[port]  = upd_weight[port];
  end

  assign upd_ready = grant[0] | grant[1];
  assign idle      = ~|bank_valid;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [3:0]  request;
    logic [1:0]  last_grant;
    logic [1:0]  grant_index;
    logic [1:0]  candidate;
    logic        data_clk;
    logic [7:0]  address_hold;
    logic [12:0] weight_hold;
    logic        valid_hold;

    for (genvar port = 0; port < 4; port++) begin : g_request
      assign request[port] = upd_valid[port] & (upd_bin[port][0] == 1'(bank));
    end

    // GRANT
    // The search starts one place after the last grant of this pipeline.
    always_comb begin
      grant_index = last_grant;
      for (int offset = 4; offset >= 1; offset--) begin
        candidate = last_grant + 2'(offset);
        if (request[candidate])
          grant_index = candidate;
      end
    end

    assign any_request[bank] = |request;
    assign grant[bank]       = any_request[bank] ? (4'd1 << grant_index) : 4'd0;

    // PIPELINE INPUT REGISTER
    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (any_request[bank]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      address_hold <= address[grant_index];
      weight_hold  <= weight[grant_index];
    end

    assign bank_valid[bank]   = valid_hold;
    assign bank_address[bank] = address_hold;
    assign bank_weight[bank]  = weight_hold;

    // CONTROL
    always_ff @(posedge control_clk or negedge rst_n)
      if (!rst_n) begin
        valid_hold <= 1'b0;
        last_grant <= 2'd0;
      end else begin
        valid_hold <= any_request[bank];
        if (any_request[bank])
          last_grant <= grant_index;
      end
  end

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      ((|upd_valid) | (|bank_valid)),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

endmodule
