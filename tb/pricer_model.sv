// ============================================================================
// pricer_model.sv    one pricer lane with fixed latency and credits
// ============================================================================

module pricer_model (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        checks_armed,
  input  int          lane,
  input  int          credit_delay,
  input  logic        request_valid,
  input  logic [16:0] request_tag,
  input  logic [31:0] request_price,
  output logic        credit,
  output logic        result_valid,
  output logic [31:0] result_price,
  output logic [16:0] result_tag,
  output int          results_pending,
  output int          error_count
);

  localparam int LATENCY         = 48;
  localparam int INITIAL_CREDITS = 16;
  localparam int CREDIT_LINE     = 64;

  // Result pipeline
  logic        stage_valid [LATENCY];
  logic [31:0] stage_price [LATENCY];
  logic [16:0] stage_tag   [LATENCY];

  // Credit line and usable credits
  logic [CREDIT_LINE-1:0] credit_line;
  logic [3:0]             credit_seen;
  int                     tile_credits;
  int                     outstanding;

  assign credit       = credit_line[credit_delay];
  assign result_valid = stage_valid[LATENCY-1];
  assign result_price = stage_price[LATENCY-1];
  assign result_tag   = stage_tag[LATENCY-1];

  // The tile registers a credit at the end of cycle u and adds it at the end
  // of u + 1, so the credit can serve a pick in u + 2 and a request on the
  // port in u + 5. The count below follows that timing to catch a request
  // made before the credit could have reached the scheduler.
  always @(posedge clk) begin
    if (!reset_n) begin
      for (int i = 0; i < LATENCY; i++) begin
        stage_valid[i] <= 1'b0;
        stage_price[i] <= '0;
        stage_tag[i]   <= '0;
      end
      credit_line     <= '0;
      credit_seen     <= '0;
      tile_credits    = INITIAL_CREDITS;
      outstanding     = 0;
      results_pending = 0;
    end
    else begin

      // credits at the request
      if (request_valid && checks_armed && tile_credits <= 0) begin
        error_count++;
        $display("ERROR %0t: lane %0d request with no credit left at the tile", $time, lane);
      end
      if (request_valid) begin
        tile_credits = tile_credits - 1;
        outstanding  = outstanding + 1;
      end
      if (credit) begin
        outstanding = outstanding - 1;
      end
      if (outstanding < 0 || outstanding > INITIAL_CREDITS) begin
        error_count++;
        $display("ERROR %0t: lane %0d credits outstanding out of range (%0d)", $time, lane, outstanding);
      end
      if (credit_seen[3]) begin
        tile_credits = tile_credits + 1;
      end
      credit_seen <= {credit_seen[2:0], credit};

      // credit return
      credit_line <= {credit_line[CREDIT_LINE-2:0], request_valid};

      // result pipeline
      stage_valid[0] <= request_valid;
      stage_price[0] <= request_price;
      stage_tag[0]   <= request_tag;
      for (int i = 1; i < LATENCY; i++) begin
        stage_valid[i] <= stage_valid[i-1];
        stage_price[i] <= stage_price[i-1];
        stage_tag[i]   <= stage_tag[i-1];
      end
      results_pending = results_pending + (request_valid ? 1 : 0) - (result_valid ? 1 : 0);
    end
  end

  initial begin
    error_count = 0;
  end

endmodule
