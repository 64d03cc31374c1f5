// ============================================================================
// scan_shift_tb.sv    shift test of every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int CHAINS         = 16;
  localparam int CYCLES_MAXIMUM = 8192;
  localparam int FLUSH_EXTRA    = 8;
  localparam int RANDOM_EXTRA   = 32;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                core_clk;
  logic                host_clk;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;

  vega_engine engine (
    .core_clk                 (core_clk),
    .core_rst_n               (1'b1),
    .host_clk                 (host_clk),
    .host_rst_n               (1'b1),
    .scan_en                  (1'b1),
    .test_mode                (1'b1),
    .scan_in                  (scan_in),
    .scan_out                 (scan_out),
    .ingress_tdata            (128'd0),
    .ingress_tvalid           (1'b0),
    .ingress_tready           (),
    .ingress_tlast            (1'b0),
    .readout_tdata            (),
    .readout_tvalid           (),
    .readout_tready           (1'b0),
    .readout_tlast            (),
    .readout_tuser            (),
    .pricer_request0_valid    (),
    .pricer_request0_position (),
    .pricer_request0_node     (),
    .pricer_request0_bump     (),
    .pricer_request0_tag      (),
    .pricer_request0_credit   (1'b0),
    .pricer_result0_valid     (1'b0),
    .pricer_result0_price     (32'd0),
    .pricer_result0_tag       (17'd0),
    .pricer_request1_valid    (),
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
  // Chain report
  // ==========================================================================

  int    report_length [CHAINS];
  string report_clock  [CHAINS];
  int    longest;

  task automatic read_report(input string path);
    int    file;
    int    fields;
    int    chain;
    int    length;
    string clock_name;
    string line;

    for (int index = 0; index < CHAINS; index++) begin
      report_length[index] = 0;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift: cannot open chain report %s", path);
    end
    while ($fgets(line, file) > 0) begin
      fields = $sscanf(line, "chain %d %s %d flops", chain, clock_name, length);
      if (fields != 3) begin
        continue;
      end
      if (chain < 0 || chain >= CHAINS || report_length[chain] != 0 || length <= 0) begin
        $fatal(1, "scan_shift: bad line in chain report: %s", line);
      end
      report_length[chain] = length;
      report_clock[chain]  = clock_name;
    end
    $fclose(file);

    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (report_length[index] == 0) begin
        $fatal(1, "scan_shift: chain %0d missing from %s", index, path);
      end
      if (report_length[index] > longest) begin
        longest = report_length[index];
      end
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  logic [CHAINS-1:0] stimulus [CYCLES_MAXIMUM];
  logic [CHAINS-1:0] response [CYCLES_MAXIMUM];
  int                flush_cycles;
  int                cycles;

  // Both clocks run at 100 MHz in phase. Each cycle drives scan_in in the low
  // phase and samples scan_out just before the rising edge.
  task automatic shift(input int seed);
    int unsigned value;

    flush_cycles = longest + FLUSH_EXTRA;
    cycles       = flush_cycles + longest + RANDOM_EXTRA;
    if (cycles > CYCLES_MAXIMUM) begin
      $fatal(1, "scan_shift: chains too long for %0d cycles", CYCLES_MAXIMUM);
    end

    // flush with 0011, then random bits
    value = $urandom(seed);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle < flush_cycles) begin
        stimulus[cycle] = (cycle / 2) % 2 ? '1 : '0;
      end else begin
        value           = $urandom;
        stimulus[cycle] = value[CHAINS-1:0];
      end
    end

    // The clocks leave X one step after time zero, so that no flop model
    // misses the first fall and takes the first rise for an unknown edge.
    #1;
    core_clk = 1'b0;
    host_clk = 1'b0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1;
      scan_in = stimulus[cycle];
      #3;
      response[cycle] = scan_out;
      #1;
      core_clk = 1'b1;
      host_clk = 1'b1;
      #5;
      core_clk = 1'b0;
      host_clk = 1'b0;
    end
  endtask

  // ==========================================================================
  // Comparison
  // ==========================================================================

  // Every stage takes SI from the QN of the stage before it, so the chain
  // output is its input delayed by the length and inverted for odd lengths.
  function automatic int mismatches(input int chain, input int delay, input logic invert, input int limit);
    int count;

    count = 0;
    for (int cycle = cycles - 1; cycle >= delay && count < limit; cycle--) begin
      if (response[cycle][chain] !== (stimulus[cycle - delay][chain] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  // The shortest delay that explains every sampled bit with the inversion
  // of its length, or with the opposite one when flip is set. 0 when none.
  function automatic int measured_length(input int chain, input logic flip);
    for (int delay = 1; delay <= cycles - RANDOM_EXTRA; delay++) begin
      if (mismatches(chain, delay, (delay % 2) ^ flip, 1) == 0) begin
        return delay;
      end
    end
    return 0;
  endfunction

  function automatic int unknown_bits(input int chain);
    int count;

    count = 0;
    for (int cycle = flush_cycles; cycle < cycles; cycle++) begin
      // Icarus 13 gets $isunknown wrong on a bit of an array word.
      if (response[cycle][chain] !== 1'b0 && response[cycle][chain] !== 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string path;
    int    seed;
    int    failures;
    int    length;
    int    compared;
    int    errors;
    int    unknown;
    logic  passed;
    string found;

    if (!$value$plusargs("chain_report=%s", path)) begin
      path = "build/flow/reports/scan_chains.txt";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    read_report(path);
    shift(seed);

    failures = 0;
    $display("scan_shift: %0d chains, %0d flush and %0d random cycles, seed %0d",
             CHAINS, flush_cycles, cycles - flush_cycles, seed);
    $display("chain  clock     report  measured  compared  mismatches  unknown  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      length   = measured_length(chain, 1'b0);
      compared = cycles - report_length[chain];
      errors   = mismatches(chain, report_length[chain], report_length[chain] % 2, cycles);
      unknown  = unknown_bits(chain);
      passed   = length == report_length[chain] && errors == 0 && unknown == 0;
      found    = "none";
      if (length > 0) begin
        found = $sformatf("%0d", length);
      end else if (measured_length(chain, 1'b1) > 0) begin
        found = $sformatf("%0d inv", measured_length(chain, 1'b1));
      end
      $display("%5d  %-8s  %6d  %8s  %8d  %10d  %7d  %s", chain, report_clock[chain],
               report_length[chain], found, compared, errors, unknown, passed ? "ok" : "FAIL");
      if (!passed) begin
        failures++;
      end
    end

    if (failures != 0) begin
      $display("scan_shift: FAIL, %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("scan_shift: PASS");
    $finish;
  end

endmodule
