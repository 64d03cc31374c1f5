// ============================================================================
// grid_crossbar.sv    register stage from both lanes to eight banks
// ============================================================================

module grid_crossbar (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic [1:0]       update_valid,
  input  logic [1:0][2:0]  update_bank,
  input  logic [1:0][7:0]  update_address,
  input  logic [1:0][47:0] update_value,
  input  logic [1:0]       update_increment,

  output logic [7:0]       bank_update_valid,
  output logic [7:0][7:0]  bank_update_address,
  output logic [7:0][47:0] bank_update_value,
  output logic [7:0]       bank_update_increment,

  output logic             crossbar_idle
);

  // Both lanes never address one bank in the same cycle, because the two
  // picks of a cycle use different banks and both lanes have one latency.
  logic [7:0] lane0_hit;
  logic [7:0] lane1_hit;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      lane0_hit[b] = update_valid[0] && update_bank[0] == 3'(b);
      lane1_hit[b] = update_valid[1] && update_bank[1] == 3'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_update_valid <= '0;
    end else begin
      bank_update_valid <= lane0_hit | lane1_hit;
    end
  end

  assign crossbar_idle = bank_update_valid == 8'd0;

  for (genvar b = 0; b < 8; b++) begin : route
    logic        bank_clk;
    logic [7:0]  address;
    logic [47:0] value;
    logic        increment;

    clock_gate bank_gate (
      .clk       (clk),
      .enable    (lane0_hit[b] || lane1_hit[b]),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (lane0_hit[b]) begin
        address   <= update_address[0];
        value     <= update_value[0];
        increment <= update_increment[0];
      end else begin
        address   <= update_address[1];
        value     <= update_value[1];
        increment <= update_increment[1];
      end
    end

    assign bank_update_address[b]   = address;
    assign bank_update_value[b]     = value;
    assign bank_update_increment[b] = increment;
  end

endmodule
