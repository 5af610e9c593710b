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

  logic [1:0][3:0] request;
  logic [1:0][3:0] grant;
  logic [1:0][1:0] last_grant;
  logic [1:0][1:0] grant_index;
  logic [1:0]      any_request;
  logic            control_clk;

  // GRANT
  // The search starts one place after the last grant of the same pipeline.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int port = 0; port < 4; port++)
        request[bank][port] = upd_valid[port] & (upd_bin[port][0] == 1'(bank));

      grant[bank]       = 4'd0;
      grant_index[bank] = last_grant[bank];
      for (int offset = 4; offset >= 1; offset--) begin
        if (request[bank][2'(last_grant[bank] + 2'(offset))]) begin
          grant[bank]       = 4'd0;
          grant_index[bank] = 2'(last_grant[bank] + 2'(offset));
          grant[bank][grant_index[bank]] = 1'b1;
        end
      end
      any_request[bank] = |request[bank];
    end
  end

  assign upd_ready = grant[0] | grant[1];
  assign idle      = ~|bank_valid;

  // PIPELINE INPUT REGISTERS
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic data_clk;

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (any_request[bank]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    logic [7:0]  address;
    logic [12:0] weight;

    always_ff @(posedge data_clk) begin
      address <= upd_bin[grant_index[bank]][8:1];
      weight  <= upd_weight[grant_index[bank]];
    end

    assign bank_address[bank] = address;
    assign bank_weight[bank]  = weight;
  end

  // CONTROL
  clock_gate u_control_gate (
    .clk         (clk),
    .enable      ((|upd_valid) | (|bank_valid)),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n)
    if (!rst_n) begin
      bank_valid <= '0;
      last_grant <= '0;
    end else begin
      bank_valid <= any_request;
      for (int bank = 0; bank < 2; bank++)
        if (any_request[bank])
          last_grant[bank] <= grant_index[bank];
    end

endmodule
