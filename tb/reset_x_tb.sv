// ============================================================================
// reset_x_tb.sv    four-state check of the control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam real CORE_HALF_NS     = 0.588;
  localparam real HOST_HALF_NS     = 1.000;
  localparam real HOST_OFFSET_NS   = 0.310;
  localparam real RESET_MINIMUM_NS = 16.0;
  localparam int  IDLE_CYCLES      = 600;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic core_clk;
  logic host_clk;
  logic core_rst_n;
  logic host_rst_n;

  logic ingress_tready;
  logic readout_tvalid;
  logic readout_tlast;
  logic readout_tuser;
  logic pricer_request0_valid;
  logic pricer_request1_valid;

  vega_engine engine (
    .core_clk                 (core_clk),
    .core_rst_n               (core_rst_n),
    .host_clk                 (host_clk),
    .host_rst_n               (host_rst_n),
    .scan_en                  (1'b0),
    .test_mode                (1'b0),
    .scan_in                  (16'd0),
    .scan_out                 (),
    .ingress_tdata            (128'd0),
    .ingress_tvalid           (1'b0),
    .ingress_tready           (ingress_tready),
    .ingress_tlast            (1'b0),
    .readout_tdata            (),
    .readout_tvalid           (readout_tvalid),
    .readout_tready           (1'b1),
    .readout_tlast            (readout_tlast),
    .readout_tuser            (readout_tuser),
    .pricer_request0_valid    (pricer_request0_valid),
    .pricer_request0_position (),
    .pricer_request0_node     (),
    .pricer_request0_bump     (),
    .pricer_request0_tag      (),
    .pricer_request0_credit   (1'b0),
    .pricer_result0_valid     (1'b0),
    .pricer_result0_price     (32'd0),
    .pricer_result0_tag       (17'd0),
    .pricer_request1_valid    (pricer_request1_valid),
    .pricer_request1_position (),
    .pricer_request1_node     (),
    .pricer_request1_bump     (),
    .pricer_request1_tag      (),
    .pricer_request1_credit   (1'b0),
    .pricer_result1_valid     (1'b0),
    .pricer_result1_price     (32'd0),
    .pricer_result1_tag       (17'd0)
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  localparam int CONTROLS = 6;

  string control_name  [CONTROLS] = '{"ingress_tready", "readout_tvalid", "readout_tlast",
                                      "readout_tuser", "pricer_request0_valid",
                                      "pricer_request1_valid"};
  string control_clock [CONTROLS] = '{"host_clk", "host_clk", "host_clk", "host_clk",
                                      "core_clk", "core_clk"};

  logic [CONTROLS-1:0] control;

  assign control = {pricer_request1_valid, pricer_request0_valid, readout_tuser,
                    readout_tlast, readout_tvalid, ingress_tready};

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // Clocks and resets leave X half a nanosecond after time zero, so that
  // every flop model sees them change. The resets assert at that moment.
  initial begin
    #0.5;
    core_clk = 1'b0;
    forever begin
      #(CORE_HALF_NS);
      core_clk = !core_clk;
    end
  end

  initial begin
    #0.5;
    host_clk = 1'b0;
    #(HOST_OFFSET_NS);
    forever begin
      #(HOST_HALF_NS);
      host_clk = !host_clk;
    end
  end

  logic asserted = 1'b0;
  logic released = 1'b0;
  real  release_time;

  initial begin
    #0.5;
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    asserted   = 1'b1;
    #(RESET_MINIMUM_NS);
    core_rst_n   = 1'b1;
    host_rst_n   = 1'b1;
    release_time = $realtime;
    released     = 1'b1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The handshake outputs are gated by the resets without a clock, so they
  // must be 0 from the first edge in reset. tlast and tuser are registers
  // with a synchronous reset and are checked after the release only.
  localparam logic [CONTROLS-1:0] GATED = 6'b110011;

  int  reset_samples   [CONTROLS];
  int  reset_nonzero   [CONTROLS];
  int  release_samples [CONTROLS];
  int  release_unknown [CONTROLS];
  real unknown_first   [CONTROLS];
  int  core_cycles = 0;
  int  ready_cycle = -1;

  // Outputs change 10 ps after an edge in the flop models, so a sample at
  // the edge sees the settled values of the cycle before it.
  task automatic sample(input int first, input int last);
    for (int index = first; index <= last; index++) begin
      if (released) begin
        release_samples[index]++;
        if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
          if (release_unknown[index] == 0) begin
            unknown_first[index] = $realtime;
          end
          release_unknown[index]++;
        end
      end else if (GATED[index]) begin
        reset_samples[index]++;
        if (control[index] !== 1'b0) begin
          reset_nonzero[index]++;
        end
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (asserted) begin
      sample(4, 5);
    end
    if (released) begin
      core_cycles++;
    end
  end

  always @(posedge host_clk) begin
    if (asserted) begin
      sample(0, 3);
    end
    if (released && ready_cycle < 0 && ingress_tready === 1'b1) begin
      ready_cycle = core_cycles;
    end
  end

  initial begin
    int failures;

    for (int index = 0; index < CONTROLS; index++) begin
      reset_samples[index]   = 0;
      reset_nonzero[index]   = 0;
      release_samples[index] = 0;
      release_unknown[index] = 0;
    end

    wait (released);
    wait (core_cycles == IDLE_CYCLES);

    $display("reset_x: both resets asserted for %0.1f ns, released at %0.3f ns, %0d core_clk cycles idle",
             RESET_MINIMUM_NS, release_time, IDLE_CYCLES);
    $display("                                  in reset          after release");
    $display("output                  clock     samples  not 0    samples  unknown  first unknown (ns)");
    failures = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (GATED[index]) begin
        $write("%-22s  %-8s  %7d  %5d  ", control_name[index], control_clock[index],
               reset_samples[index], reset_nonzero[index]);
      end else begin
        $write("%-22s  %-8s  %7s  %5s  ", control_name[index], control_clock[index], "-", "-");
      end
      if (release_unknown[index] == 0) begin
        $display("  %7d  %7d  -", release_samples[index], release_unknown[index]);
      end else begin
        $display("  %7d  %7d  %0.3f", release_samples[index], release_unknown[index],
                 unknown_first[index]);
      end
      if (reset_nonzero[index] != 0 || release_unknown[index] != 0 || release_samples[index] == 0) begin
        failures++;
      end
    end
    if (ready_cycle >= 0) begin
      $display("reset_x: ingress_tready rose %0d core_clk cycles after release", ready_cycle);
    end else begin
      $display("reset_x: ingress_tready stayed low");
    end

    if (failures != 0) begin
      $display("reset_x: FAIL, %0d of %0d control outputs", failures, CONTROLS);
      $fatal(1);
    end
    $display("reset_x: PASS");
    $finish;
  end

endmodule
