// ============================================================================
// vega_engine_tb.sv    self-checking top-level testbench of the tile
// ============================================================================

module vega_engine_tb;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int INGRESS_SIZE  = 16384;
  localparam int READOUT_SIZE  = 131072;
  localparam int REQUEST_SIZE  = 16384;
  localparam int SWEEP_SIZE    = 1024;
  localparam int STORE_SIZE    = 2048;
  localparam int PACKET_SIZE   = 4096;
  localparam int GRID_BEATS    = 1024;

  localparam logic [7:0] OPCODE_CONFIG    = 8'h01;
  localparam logic [7:0] OPCODE_POSITIONS = 8'h02;
  localparam logic [7:0] OPCODE_LISTS     = 8'h03;
  localparam logic [7:0] OPCODE_DIRECTORY = 8'h04;
  localparam logic [7:0] OPCODE_SWEEP     = 8'h05;
  localparam logic [7:0] OPCODE_READOUT   = 8'h06;
  localparam logic [7:0] OPCODE_UNKNOWN   = 8'hE0;

  localparam logic [7:0] STATUS_OK         = 8'h00;
  localparam logic [7:0] STATUS_STALE      = 8'h01;
  localparam logic [7:0] STATUS_LONG       = 8'h03;
  localparam logic [7:0] STATUS_BAD_OPCODE = 8'h04;
  localparam logic [7:0] STATUS_ABORTED    = 8'h05;

  localparam real    HOST_HALF_NS        = 1.0;
  localparam real    RESET_MINIMUM_NS    = 16.0;
  localparam real    TREADY_ROUTE_NS     = 0.9;
  localparam real    CORE_RESET_WINDOW   = 4.0;
  localparam longint GRID_CLEAR_CYCLES   = 256;
  localparam longint SWEEP_CYCLES_BOUND  = 2600;
  localparam longint COMPLETION_DELAY    = 12;
  localparam longint WATCHDOG_IDLE       = 20000;
  localparam real    WATCHDOG_TIME_NS    = 2.0e6;

  localparam logic [31:0] BENCH_BUMP  = 32'h3C23D70A;
  localparam logic [31:0] FP32_ONE    = 32'h3F800000;

  localparam int MODE_EXACT    = 0;
  localparam int MODE_STORE    = 1;
  localparam int MODE_PRERESET = 2;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic   core_clk   = 1'b0;
  logic   host_clk   = 1'b0;
  logic   core_rst_n = 1'b1;
  logic   host_rst_n = 1'b1;
  real    core_period_ns;
  real    core_half_ns;
  longint core_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.176;
    end
    core_half_ns = core_period_ns / 2.0;
    forever begin
      #(core_half_ns);
      core_clk = ~core_clk;
    end
  end

  initial begin
    forever begin
      #(HOST_HALF_NS);
      host_clk = ~host_clk;
    end
  end

  always @(posedge core_clk) begin
    core_cycle++;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [15:0]  scan_out;
  logic [127:0] ingress_tdata;
  logic         ingress_tvalid;
  logic         ingress_tready;
  logic         ingress_tlast;
  logic [127:0] readout_tdata;
  logic         readout_tvalid;
  logic         readout_tready;
  logic         readout_tlast;
  logic         readout_tuser;

  logic         pricer_request0_valid;
  logic [9:0]   pricer_request0_position;
  logic [7:0]   pricer_request0_node;
  logic [31:0]  pricer_request0_bump;
  logic [16:0]  pricer_request0_tag;
  logic         pricer_request0_credit;
  logic         pricer_result0_valid;
  logic [31:0]  pricer_result0_price;
  logic [16:0]  pricer_result0_tag;
  logic         pricer_request1_valid;
  logic [9:0]   pricer_request1_position;
  logic [7:0]   pricer_request1_node;
  logic [31:0]  pricer_request1_bump;
  logic [16:0]  pricer_request1_tag;
  logic         pricer_request1_credit;
  logic         pricer_result1_valid;
  logic [31:0]  pricer_result1_price;
  logic [16:0]  pricer_result1_tag;

  vega_engine dut (
    .core_clk                 (core_clk),
    .core_rst_n               (core_rst_n),
    .host_clk                 (host_clk),
    .host_rst_n               (host_rst_n),
    .scan_en                  (1'b0),
    .test_mode                (1'b0),
    .scan_in                  (16'h0000),
    .scan_out                 (scan_out),
    .ingress_tdata            (ingress_tdata),
    .ingress_tvalid           (ingress_tvalid),
    .ingress_tready           (ingress_tready),
    .ingress_tlast            (ingress_tlast),
    .readout_tdata            (readout_tdata),
    .readout_tvalid           (readout_tvalid),
    .readout_tready           (readout_tready),
    .readout_tlast            (readout_tlast),
    .readout_tuser            (readout_tuser),
    .pricer_request0_valid    (pricer_request0_valid),
    .pricer_request0_position (pricer_request0_position),
    .pricer_request0_node     (pricer_request0_node),
    .pricer_request0_bump     (pricer_request0_bump),
    .pricer_request0_tag      (pricer_request0_tag),
    .pricer_request0_credit   (pricer_request0_credit),
    .pricer_result0_valid     (pricer_result0_valid),
    .pricer_result0_price     (pricer_result0_price),
    .pricer_result0_tag       (pricer_result0_tag),
    .pricer_request1_valid    (pricer_request1_valid),
    .pricer_request1_position (pricer_request1_position),
    .pricer_request1_node     (pricer_request1_node),
    .pricer_request1_bump     (pricer_request1_bump),
    .pricer_request1_tag      (pricer_request1_tag),
    .pricer_request1_credit   (pricer_request1_credit),
    .pricer_result1_valid     (pricer_result1_valid),
    .pricer_result1_price     (pricer_result1_price),
    .pricer_result1_tag       (pricer_result1_tag)
  );

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int    bench_errors = 0;
  string first_error  = "";
  logic  checks_armed = 1'b0;

  function automatic void fail(input string message);
    if (bench_errors == 0) begin
      first_error = message;
    end
    bench_errors++;
    if (bench_errors <= 40) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endfunction

  // ==========================================================================
  // Pricer lanes
  // ==========================================================================

  int          credit_delay = 2;
  logic [31:0] lane_price [2];
  int          pricer_errors [2];
  int          results_pending [2];

  pricer_model pricer0 (
    .clk             (core_clk),
    .reset_n         (core_rst_n),
    .checks_armed    (checks_armed),
    .lane            (0),
    .credit_delay    (credit_delay),
    .request_valid   (pricer_request0_valid),
    .request_tag     (pricer_request0_tag),
    .request_price   (lane_price[0]),
    .credit          (pricer_request0_credit),
    .result_valid    (pricer_result0_valid),
    .result_price    (pricer_result0_price),
    .result_tag      (pricer_result0_tag),
    .results_pending (results_pending[0]),
    .error_count     (pricer_errors[0])
  );

  pricer_model pricer1 (
    .clk             (core_clk),
    .reset_n         (core_rst_n),
    .checks_armed    (checks_armed),
    .lane            (1),
    .credit_delay    (credit_delay),
    .request_valid   (pricer_request1_valid),
    .request_tag     (pricer_request1_tag),
    .request_price   (lane_price[1]),
    .credit          (pricer_request1_credit),
    .result_valid    (pricer_result1_valid),
    .result_price    (pricer_result1_price),
    .result_tag      (pricer_result1_tag),
    .results_pending (results_pending[1]),
    .error_count     (pricer_errors[1])
  );

  // ==========================================================================
  // Expected traffic
  // ==========================================================================

  // ingress beats {tlast, tdata} and the accepted sweep that a header starts
  logic [128:0] ingress_beats [INGRESS_SIZE];
  int           ingress_sweep [INGRESS_SIZE];
  int           ingress_total = 0;
  int           ingress_next  = 0;

  // readout beats {tuser, tlast, tdata} and the sweep that a reply completes
  logic [129:0] readout_expect [READOUT_SIZE];
  int           reply_sweep    [READOUT_SIZE];
  int           readout_expect_count = 0;
  int           readout_received     = 0;
  int           readout_mode         = MODE_EXACT;
  logic [129:0] readout_store [STORE_SIZE];
  int           store_count    = 0;
  int           prereset_beats = 0;

  // requests {sweep, offset, lane, position, node, tag, 0, price}
  logic [95:0]  request_memory [REQUEST_SIZE];
  int           request_total = 0;
  int           lane_record [2][REQUEST_SIZE];
  int           lane_count [2] = '{0, 0};
  int           lane_next [2]  = '{0, 0};
  logic         request_check_enable = 1'b0;
  int           bench_requests       = 0;

  // accepted sweeps
  int           sweep_count = 0;
  logic [31:0]  sweep_bump            [SWEEP_SIZE];
  longint       sweep_base            [SWEEP_SIZE];
  longint       sweep_header_cycle    [SWEEP_SIZE];
  int           sweep_requests_total  [SWEEP_SIZE];
  int           sweep_requests_seen   [SWEEP_SIZE];

  logic [31:0]  current_bump = 32'h0;
  longint       last_result_cycle = 0;
  longint       last_progress_cycle = 0;

  // sweep_cycles of the specification
  int           measure_ingress = -1;
  int           measure_readout = -1;
  longint       measure_start   = -1;
  longint       measure_end     = -1;
  int           model_sweep_cycles = 0;

  // stream pacing
  logic [31:0]  gap_seed          = 32'h0;
  logic [31:0]  backpressure_seed = 32'h0;
  logic [31:0]  gap_lfsr          = 32'h1;
  logic [31:0]  ready_lfsr        = 32'h1;
  logic         readout_hold      = 1'b0;

  function automatic logic [31:0] lfsr_step(input logic [31:0] value);
    return value[0] ? ((value >> 1) ^ 32'h80200003) : (value >> 1);
  endfunction

  // ==========================================================================
  // Ingress driver
  // ==========================================================================

  logic         ingress_offer = 1'b0;
  logic [127:0] offer_data    = '0;
  logic         offer_last    = 1'b0;
  real          last_ingress_time = 0.0;

  assign ingress_tvalid = ingress_offer & host_rst_n;
  assign ingress_tdata  = offer_data;
  assign ingress_tlast  = offer_last;

  // The host's capture flop sees ingress_tready through the routing along the
  // tile row, which the 1,100 ps host budget allows.
  logic tready_at_host = 1'b0;

  always @(ingress_tready) begin
    tready_at_host <= #(TREADY_ROUTE_NS) ingress_tready;
  end

  // A core reset alone reaches the host side at the first host_clk edge
  // after core_rst_n falls (the second within its setup time), so a beat can
  // still be taken in the first two host cycles.
  real core_fall_time = -100.0;

  always @(negedge core_rst_n) begin
    core_fall_time = $realtime;
  end

  function automatic logic core_reset_window();
    return !core_rst_n && $realtime - core_fall_time < CORE_RESET_WINDOW;
  endfunction

  always @(posedge host_clk) begin
    logic handshake;
    logic gap;

    handshake = ingress_tvalid && tready_at_host;
    if (handshake) begin
      if (ingress_sweep[ingress_next] >= 0) begin
        sweep_header_cycle[ingress_sweep[ingress_next]] = core_cycle;
      end
      if (ingress_next == measure_ingress) begin
        measure_start = core_cycle;
      end
      ingress_next++;
      last_progress_cycle = core_cycle;
      last_ingress_time   = $realtime;
    end

    gap_lfsr = lfsr_step(gap_lfsr);
    gap      = (gap_seed != 0) && (gap_lfsr[1:0] == 2'b00);

    if (ingress_offer && !handshake && host_rst_n && ingress_next < ingress_total) begin
      ingress_offer <= 1'b1;
    end
    else if (ingress_next < ingress_total && !gap) begin
      ingress_offer <= 1'b1;
      offer_data    <= ingress_beats[ingress_next][127:0];
      offer_last    <= ingress_beats[ingress_next][128];
    end
    else begin
      ingress_offer <= 1'b0;
    end
  end

  // ==========================================================================
  // Readout monitor
  // ==========================================================================

  logic ready_policy = 1'b1;

  assign readout_tready = ready_policy & ~readout_hold & host_rst_n;

  function automatic string beat_text(input logic [129:0] beat);
    return $sformatf("user %0d last %0d data %032h", beat[129], beat[128], beat[127:0]);
  endfunction

  task automatic check_completion(input int sweep);
    if (sweep_requests_seen[sweep] != sweep_requests_total[sweep]) begin
      fail($sformatf("sweep %0d completed after %0d of %0d requests", sweep,
                     sweep_requests_seen[sweep], sweep_requests_total[sweep]));
    end
    if (results_pending[0] != 0 || results_pending[1] != 0) begin
      fail($sformatf("sweep %0d completed with results still in the pricer", sweep));
    end
    if (sweep_requests_total[sweep] > 0 && core_cycle < last_result_cycle + COMPLETION_DELAY) begin
      fail($sformatf("sweep %0d completion beat %0d cycles after the last result", sweep,
                     core_cycle - last_result_cycle));
    end
  endtask

  always @(posedge host_clk) begin
    logic [129:0] beat;

    beat = {readout_tuser, readout_tlast, readout_tdata};
    if (readout_tvalid && readout_tready) begin
      last_progress_cycle = core_cycle;
      if (readout_mode == MODE_STORE) begin
        if (store_count < STORE_SIZE) begin
          readout_store[store_count] = beat;
        end
        store_count++;
      end
      else if (readout_mode == MODE_PRERESET) begin
        if (beat[129:128] != 2'b11 || beat[7:0] != OPCODE_UNKNOWN || beat[15:8] != STATUS_BAD_OPCODE) begin
          fail($sformatf("readout beat before the reset is not a reply of the traffic: %s", beat_text(beat)));
        end
        prereset_beats++;
      end
      else if (readout_received >= readout_expect_count) begin
        fail($sformatf("readout beat %0d not expected: %s", readout_received, beat_text(beat)));
        readout_received++;
      end
      else begin
        if (beat != readout_expect[readout_received]) begin
          fail($sformatf("readout beat %0d is %s, expected %s", readout_received, beat_text(beat),
                         beat_text(readout_expect[readout_received])));
        end
        if (reply_sweep[readout_received] >= 0) begin
          check_completion(reply_sweep[readout_received]);
        end
        if (readout_received == measure_readout) begin
          measure_end = core_cycle;
        end
        readout_received++;
      end
    end

    ready_lfsr = lfsr_step(ready_lfsr);
    ready_policy <= (backpressure_seed == 0) || (ready_lfsr[2:0] != 3'b000 && ready_lfsr[9:8] != 2'b00);
  end

  // ==========================================================================
  // Request checks
  // ==========================================================================

  logic        request_valid    [2];
  logic [9:0]  request_position [2];
  logic [7:0]  request_node     [2];
  logic [31:0] request_bump     [2];
  logic [16:0] request_tag      [2];

  assign request_valid[0]    = pricer_request0_valid;
  assign request_position[0] = pricer_request0_position;
  assign request_node[0]     = pricer_request0_node;
  assign request_bump[0]     = pricer_request0_bump;
  assign request_tag[0]      = pricer_request0_tag;
  assign request_valid[1]    = pricer_request1_valid;
  assign request_position[1] = pricer_request1_position;
  assign request_node[1]     = pricer_request1_node;
  assign request_bump[1]     = pricer_request1_bump;
  assign request_tag[1]      = pricer_request1_tag;

  // FP32 of a small positive integer
  function automatic logic [31:0] fp32_of_integer(input int value);
    int exponent;
    exponent = 0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (value >> bit_index != 0) begin
        exponent = bit_index;
      end
    end
    return {1'b0, 8'(127 + exponent), 23'((value << (23 - exponent)) & 32'h007FFFFF)};
  endfunction

  // Without a case the pricer answers node + 1, so that the bench's own
  // tables give a grid that it can predict.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (request_check_enable && lane_next[lane] < lane_count[lane]) begin
        lane_price[lane] = request_memory[lane_record[lane][lane_next[lane]]][31:0];
      end
      else begin
        lane_price[lane] = fp32_of_integer(int'(request_node[lane]) + 1);
      end
    end
  end

  task automatic check_request(input int lane);
    logic [95:0] record;
    int          sweep;
    longint      offset;

    if (!request_check_enable) begin
      bench_requests++;
      if (request_position[lane] != 10'(request_node[lane] % 8) || request_tag[lane][16:9] != request_node[lane]
          || request_tag[lane][8:6] != 3'(request_node[lane] % 8) || request_bump[lane] != current_bump) begin
        fail($sformatf("lane %0d request position %0d node %0d tag %05h bump %08h does not match the bench tables",
                       lane, request_position[lane], request_node[lane], request_tag[lane], request_bump[lane]));
      end
      return;
    end

    if (lane_next[lane] >= lane_count[lane]) begin
      fail($sformatf("lane %0d request beyond the case: position %0d node %0d tag %05h", lane,
                     request_position[lane], request_node[lane], request_tag[lane]));
      return;
    end

    record = request_memory[lane_record[lane][lane_next[lane]]];
    sweep  = int'(record[95:88]);
    if (sweep_base[sweep] < 0) begin
      sweep_base[sweep] = core_cycle;
      if (sweep_header_cycle[sweep] < 0 || core_cycle <= sweep_header_cycle[sweep]) begin
        fail($sformatf("sweep %0d requests before its SWEEP packet was accepted", sweep));
      end
    end
    offset = core_cycle - sweep_base[sweep];
    sweep_requests_seen[sweep]++;

    if (offset != longint'(record[87:72]) || request_position[lane] != record[67:58]
        || request_node[lane] != record[57:50] || request_tag[lane] != record[49:33]
        || request_bump[lane] != sweep_bump[sweep]) begin
      fail($sformatf("lane %0d request %0d of sweep %0d: cycle %0d position %0d node %0d tag %05h bump %08h, expected cycle %0d position %0d node %0d tag %05h bump %08h",
                     lane, lane_next[lane], sweep, offset, request_position[lane], request_node[lane],
                     request_tag[lane], request_bump[lane], record[87:72], record[67:58], record[57:50],
                     record[49:33], sweep_bump[sweep]));
    end
  endtask

  always @(posedge core_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (request_valid[lane] && checks_armed) begin
        last_progress_cycle = core_cycle;
        check_request(lane);
        if (request_check_enable) begin
          lane_next[lane] <= lane_next[lane] + 1;
        end
      end
    end
    if (pricer_result0_valid || pricer_result1_valid) begin
      last_result_cycle = core_cycle;
    end
  end

  // ==========================================================================
  // Protocol checks
  // ==========================================================================

  longint       core_release_cycle = 0;
  logic         stall_pending      = 1'b0;
  logic [129:0] stall_beat         = '0;
  logic         host_reset_seen    = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_release_cycle = core_cycle;
    end
    if (checks_armed && !core_rst_n && (pricer_request0_valid || pricer_request1_valid)) begin
      fail("pricer request valid while core_rst_n is asserted");
    end
  end

  always @(host_clk or core_clk) begin
    if (checks_armed && (!host_rst_n || (!core_rst_n && !core_reset_window())) && ingress_tready) begin
      fail("ingress_tready high while a reset is asserted");
    end
    if (checks_armed && !host_rst_n && readout_tvalid) begin
      fail("readout_tvalid high while host_rst_n is asserted");
    end
  end

  always @(negedge host_rst_n) begin
    host_reset_seen = 1'b1;
  end

  // stream ports idle without a clock edge when their own domain resets
  always @(negedge host_rst_n) begin
    #0.05;
    if (checks_armed && ingress_tready) begin
      fail("ingress_tready still high 50 ps after host_rst_n asserted");
    end
    if (checks_armed && readout_tvalid) begin
      fail("readout_tvalid still high 50 ps after host_rst_n asserted");
    end
  end

  always @(posedge host_clk) begin
    if (checks_armed && ingress_tready && core_cycle - core_release_cycle < GRID_CLEAR_CYCLES && !core_reset_window()) begin
      fail($sformatf("ingress_tready high %0d core cycles after the core reset, before the grid clear",
                     core_cycle - core_release_cycle));
    end

    // AXI4-Stream: an offered readout beat holds until it is accepted
    if (checks_armed && stall_pending && host_rst_n && !host_reset_seen) begin
      if (!readout_tvalid || {readout_tuser, readout_tlast, readout_tdata} != stall_beat) begin
        fail($sformatf("readout beat withdrawn or changed before acceptance: was %s, now valid %0d %s",
                       beat_text(stall_beat), readout_tvalid,
                       beat_text({readout_tuser, readout_tlast, readout_tdata})));
      end
    end
    stall_pending   = readout_tvalid && !readout_tready && host_rst_n;
    stall_beat      = {readout_tuser, readout_tlast, readout_tdata};
    host_reset_seen = 1'b0;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  always @(posedge core_clk) begin
    if (checks_armed && core_cycle - last_progress_cycle > WATCHDOG_IDLE) begin
      fail($sformatf("watchdog: no transfer for %0d core cycles (ingress %0d of %0d, readout %0d of %0d)",
                     WATCHDOG_IDLE, ingress_next, ingress_total, readout_received, readout_expect_count));
      finish_run();
    end
    if ($realtime > WATCHDOG_TIME_NS) begin
      fail("watchdog: simulation time limit");
      finish_run();
    end
  end

  // ==========================================================================
  // Stream helpers
  // ==========================================================================

  task automatic push_beat(input logic [127:0] data, input logic last);
    ingress_beats[ingress_total] = {last, data};
    ingress_sweep[ingress_total] = -1;
    ingress_total++;
  endtask

  task automatic expect_beat(input logic [129:0] beat);
    readout_expect[readout_expect_count] = beat;
    reply_sweep[readout_expect_count]    = -1;
    readout_expect_count++;
  endtask

  function automatic logic [129:0] status_beat(input logic [7:0] opcode, input logic [7:0] status,
                                               input logic stale, input logic aborted, input int requests);
    logic [127:0] data;
    data        = '0;
    data[7:0]   = opcode;
    data[15:8]  = status;
    data[19]    = stale;
    data[20]    = aborted;
    data[47:32] = 16'(requests);
    return {2'b11, data};
  endfunction

  task automatic wait_host(input int cycles);
    repeat (cycles) @(negedge host_clk);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_ingress_sent();
    while (ingress_next < ingress_total) @(negedge host_clk);
  endtask

  task automatic wait_readout_done();
    while (readout_received < readout_expect_count) @(negedge host_clk);
  endtask

  task automatic wait_reply(input int host_cycles, input string what);
    for (int cycle = 0; cycle < host_cycles && readout_received < readout_expect_count; cycle++) begin
      @(negedge host_clk);
    end
    if (readout_received < readout_expect_count) begin
      fail($sformatf("no reply to %s within %0d host cycles", what, host_cycles));
      readout_expect_count = readout_received;
    end
  endtask

  task automatic wait_ingress_ready();
    while (!ingress_tready) @(negedge host_clk);
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [31:0]  file_parameters [8];
  logic [31:0]  file_figures    [4];
  logic [131:0] file_ingress    [INGRESS_SIZE];
  logic [131:0] file_readout    [READOUT_SIZE];
  logic [95:0]  file_requests   [REQUEST_SIZE];
  int           packet_header   [PACKET_SIZE];
  int           reply_last      [PACKET_SIZE];

  function automatic logic file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    int    ingress_count;
    int    readout_count;
    int    request_count;
    int    packets;
    int    replies;
    logic  at_header;
    int    ingress_base;
    int    readout_base;
    int    sweep_first;
    logic [31:0] bump;

    folder = {"tests/cases/", name, "/"};
    if (!file_exists({folder, "parameters.hex"}) || !file_exists({folder, "ingress.hex"})
        || !file_exists({folder, "readout.hex"}) || !file_exists({folder, "requests.hex"})
        || !file_exists({folder, "figures.hex"})) begin
      fail({"case files missing in ", folder});
      finish_run();
    end
    $readmemh({folder, "parameters.hex"}, file_parameters);
    $readmemh({folder, "figures.hex"}, file_figures);
    $readmemh({folder, "ingress.hex"}, file_ingress);
    $readmemh({folder, "readout.hex"}, file_readout);
    $readmemh({folder, "requests.hex"}, file_requests);

    ingress_count = int'(file_ingress[0]);
    readout_count = int'(file_readout[0]);
    request_count = int'(file_requests[0]);
    if (ingress_total + ingress_count >= INGRESS_SIZE || readout_expect_count + readout_count >= READOUT_SIZE
        || request_total + request_count >= REQUEST_SIZE) begin
      fail({"case too large for the bench arrays: ", name});
      finish_run();
    end

    credit_delay       = int'(file_parameters[1]);
    gap_seed           = file_parameters[2];
    backpressure_seed  = file_parameters[3];
    gap_lfsr           = (gap_seed == 0) ? 32'h1 : gap_seed;
    ready_lfsr         = (backpressure_seed == 0) ? 32'h1 : backpressure_seed;
    model_sweep_cycles = file_parameters[4][0] ? int'(file_figures[1]) : 0;

    // packets end at tlast, and each gets exactly one reply
    ingress_base = ingress_total;
    readout_base = readout_expect_count;
    packets      = 0;
    at_header    = 1'b1;
    for (int i = 1; i <= ingress_count; i++) begin
      if (at_header) begin
        packet_header[packets] = i;
      end
      at_header = file_ingress[i][128];
      if (at_header) begin
        packets++;
      end
      push_beat(file_ingress[i][127:0], file_ingress[i][128]);
    end
    replies = 0;
    for (int i = 1; i <= readout_count; i++) begin
      if (file_readout[i][128]) begin
        reply_last[replies] = i;
        replies++;
      end
      expect_beat(file_readout[i][129:0]);
    end
    if (!at_header || packets != replies) begin
      fail($sformatf("case %s: %0d packets but %0d replies", name, packets, replies));
      finish_run();
    end

    // accepted sweeps and the bump that each one sends
    bump        = current_bump;
    sweep_first = sweep_count;
    for (int k = 0; k < packets; k++) begin
      logic [127:0] header;
      logic [7:0]   status;
      header = file_ingress[packet_header[k]][127:0];
      status = file_readout[reply_last[k]][15:8];
      if (header[7:0] == OPCODE_CONFIG && (status == STATUS_OK || status == STATUS_LONG)) begin
        bump = header[63:32];
      end
      if (header[7:0] == OPCODE_SWEEP && status == STATUS_OK) begin
        sweep_bump[sweep_count]           = bump;
        sweep_base[sweep_count]           = -1;
        sweep_header_cycle[sweep_count]   = -1;
        sweep_requests_total[sweep_count] = 0;
        sweep_requests_seen[sweep_count]  = 0;
        ingress_sweep[ingress_base + packet_header[k] - 1] = sweep_count;
        reply_sweep[readout_base + reply_last[k] - 1]      = sweep_count;
        if (model_sweep_cycles != 0) begin
          measure_ingress = ingress_base + packet_header[k] - 1;
          measure_readout = readout_base + reply_last[k] - 1;
        end
        sweep_count++;
      end
    end
    current_bump = bump;

    // requests by lane
    for (int i = 1; i <= request_count; i++) begin
      logic [95:0] record;
      int          lane;
      record = file_requests[i];
      record[95:88] = 8'(int'(record[95:88]) + sweep_first);
      lane = int'(record[71:68]);
      if (lane > 1 || int'(record[95:88]) >= sweep_count) begin
        fail($sformatf("case %s: request %0d has lane %0d sweep %0d", name, i, lane, record[95:88]));
        finish_run();
      end
      request_memory[request_total] = record;
      lane_record[lane][lane_count[lane]] = request_total;
      lane_count[lane]++;
      sweep_requests_total[int'(record[95:88])]++;
      request_total++;
    end
    request_check_enable = 1'b1;
    $display("case %s: %0d ingress beats, %0d readout beats, %0d requests, credit delay %0d", name,
             ingress_count, readout_count, request_count, credit_delay);
  endtask

  task automatic finish_case(input string name);
    wait_ingress_sent();
    wait_readout_done();
    wait_core(200);
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_next[lane] != lane_count[lane]) begin
        fail($sformatf("case %s: lane %0d sent %0d of %0d requests", name, lane, lane_next[lane],
                       lane_count[lane]));
      end
    end
    if (results_pending[0] != 0 || results_pending[1] != 0) begin
      fail($sformatf("case %s: results still in the pricer at the end", name));
    end
    $display("case %s done at %0t", name, $time);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic power_on_reset();
    #0.5;
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    #10;
    checks_armed = 1'b1;
    #30.3;
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    wait_ingress_ready();
    last_progress_cycle = core_cycle;
  endtask

  // ==========================================================================
  // Bench tables
  // ==========================================================================

  // Positions 0 to 7 have base 0 and scale 1, and node n lists one entry
  // (book n mod 8, position n mod 8). With the pricer answering n + 1 every
  // grid entry (n mod 8, n) holds exactly n + 1 and a count of one.
  function automatic logic [63:0] bench_entry(input int book, input int node);
    if (book != node % 8) begin
      return '0;
    end
    return {16'd1, 48'(longint'(node) + 64'd1 << 16)};
  endfunction

  function automatic logic [129:0] bench_grid_beat(input int index);
    int node;
    int book;
    node = index / 4;
    book = 2 * (index % 4);
    return {2'b00, bench_entry(book + 1, node), bench_entry(book, node)};
  endfunction

  task automatic load_bench_tables();
    logic [127:0] beat;
    logic [63:0]  word [2];

    // configuration
    beat        = '0;
    beat[7:0]   = OPCODE_CONFIG;
    beat[63:32] = BENCH_BUMP;
    beat[71:64] = 8'hFF;
    push_beat(beat, 1'b0);
    push_beat('1, 1'b0);
    push_beat('1, 1'b1);
    current_bump = BENCH_BUMP;
    expect_beat(status_beat(OPCODE_CONFIG, STATUS_OK, 1'b1, 1'b0, 0));

    // positions 0 to 7
    beat        = '0;
    beat[7:0]   = OPCODE_POSITIONS;
    beat[40:32] = 9'd3;
    push_beat(beat, 1'b0);
    for (int k = 0; k < 4; k++) begin
      push_beat({FP32_ONE, 32'h0, FP32_ONE, 32'h0}, k == 3);
    end
    expect_beat(status_beat(OPCODE_POSITIONS, STATUS_OK, 1'b0, 1'b0, 0));

    // one list entry a node
    beat        = '0;
    beat[7:0]   = OPCODE_LISTS;
    beat[40:32] = 9'd31;
    push_beat(beat, 1'b0);
    for (int k = 0; k < 32; k++) begin
      for (int half = 0; half < 2; half++) begin
        for (int i = 0; i < 4; i++) begin
          int node;
          node = 4 * (2 * k + half) + i;
          word[half][16*i +: 16] = 16'((node % 8) << 10 | (node % 8));
        end
      end
      push_beat({word[1], word[0]}, k == 31);
    end
    expect_beat(status_beat(OPCODE_LISTS, STATUS_OK, 1'b0, 1'b0, 0));

    // directory, list start n and count 1
    beat        = '0;
    beat[7:0]   = OPCODE_DIRECTORY;
    beat[37:32] = 6'd63;
    push_beat(beat, 1'b0);
    for (int k = 0; k < 64; k++) begin
      for (int j = 0; j < 4; j++) begin
        beat[32*j +: 32] = 32'((1 << 12) | (4 * k + j));
      end
      push_beat(beat, k == 63);
    end
    expect_beat(status_beat(OPCODE_DIRECTORY, STATUS_OK, 1'b0, 1'b0, 0));
  endtask

  task automatic bench_sweep();
    logic [127:0] beat;
    beat      = '0;
    beat[7:0] = OPCODE_SWEEP;
    push_beat(beat, 1'b1);
    expect_beat(status_beat(OPCODE_SWEEP, STATUS_OK, 1'b0, 1'b0, 256));
  endtask

  function automatic logic [127:0] command(input logic [7:0] opcode);
    logic [127:0] beat;
    beat      = '0;
    beat[7:0] = opcode;
    return beat;
  endfunction

  // ==========================================================================
  // Case run
  // ==========================================================================

  task automatic run_case(input string name);
    power_on_reset();
    load_case(name);
    finish_case(name);
    if (measure_ingress >= 0) begin
      if (measure_start < 0 || measure_end < 0) begin
        fail("sweep_cycles not measured");
      end
      else begin
        $display("FIGURE sweep_cycles %0d", measure_end - measure_start);
        $display("model sweep_cycles %0d, bound %0d", model_sweep_cycles, SWEEP_CYCLES_BOUND);
        if (measure_end - measure_start > SWEEP_CYCLES_BOUND) begin
          fail($sformatf("sweep_cycles %0d over the bound of %0d", measure_end - measure_start,
                         SWEEP_CYCLES_BOUND));
        end
      end
    end
  endtask

  // ==========================================================================
  // Host reset alone
  // ==========================================================================

  task automatic test_host_reset();
    int   accepted;
    int   last_cleared;
    int   first_kept;
    logic [63:0] original;
    logic [63:0] seen;
    logic [129:0] beat;

    power_on_reset();
    load_bench_tables();

    // sweep that runs on through a host reset, and answers after it
    bench_requests = 0;
    bench_sweep();
    while (bench_requests < 64) @(negedge core_clk);
    #0.41;
    host_rst_n = 1'b0;
    if (bench_requests >= 256) begin
      fail("host reset asserted after the last request of the sweep");
    end
    $display("host reset after %0d of 256 sweep requests", bench_requests);
    #(RESET_MINIMUM_NS + 2.0);
    host_rst_n = 1'b1;
    wait_reply(4000, "the SWEEP that ran through a host reset");
    if (bench_requests != 256) begin
      fail($sformatf("sweep through a host reset sent %0d of 256 requests", bench_requests));
    end

    // readout cut by a host reset after about 100 beats
    backpressure_seed = 32'h1234_5678;
    ready_lfsr        = backpressure_seed;
    push_beat(command(OPCODE_READOUT), 1'b1);
    for (int i = 0; i < GRID_BEATS; i++) begin
      expect_beat(bench_grid_beat(i));
    end
    while (readout_received < readout_expect_count - GRID_BEATS + 100) @(negedge host_clk);
    #0.37;
    host_rst_n = 1'b0;
    accepted   = readout_received - (readout_expect_count - GRID_BEATS);
    readout_expect_count = readout_received;
    ingress_total        = ingress_next;
    backpressure_seed    = 32'h0;
    $display("host reset after %0d grid beats", accepted);

    // a second readout offered in the first cycle after the reset
    readout_mode = MODE_STORE;
    store_count  = 0;
    push_beat(command(OPCODE_READOUT), 1'b1);
    #(20.0);
    host_rst_n = 1'b1;
    while (store_count < GRID_BEATS + 1) @(negedge host_clk);
    readout_mode = MODE_EXACT;

    // entries read before the reset are lost, the others keep their sums
    last_cleared = -1;
    first_kept   = 2 * GRID_BEATS;
    for (int entry = 0; entry < 2 * GRID_BEATS; entry++) begin
      beat     = bench_grid_beat(entry / 2);
      original = beat[64 * (entry % 2) +: 64];
      beat     = readout_store[entry / 2];
      seen     = beat[64 * (entry % 2) +: 64];
      if (beat[129:128] != 2'b00) begin
        fail($sformatf("second readout: beat %0d has user %0d last %0d", entry / 2, beat[129], beat[128]));
      end
      if (seen != 0 && seen != original) begin
        fail($sformatf("second readout: entry %0d is %016h, expected %016h or zero", entry, seen, original));
      end
      if (original != 0 && seen == 0) begin
        last_cleared = entry;
      end
      if (original != 0 && seen == original && entry < first_kept) begin
        first_kept = entry;
      end
    end
    if (last_cleared > first_kept) begin
      fail($sformatf("second readout: cleared entry %0d after kept entry %0d", last_cleared, first_kept));
    end
    if (first_kept < 2 * accepted) begin
      fail($sformatf("second readout: entry %0d kept although the host accepted %0d beats", first_kept, accepted));
    end
    if (first_kept > 2 * (accepted + 32)) begin
      fail($sformatf("second readout: first kept entry %0d far beyond the %0d beats accepted", first_kept, accepted));
    end
    $display("second readout: first kept entry %0d, last cleared entry %0d", first_kept, last_cleared);
    if (readout_store[GRID_BEATS] != status_beat(OPCODE_READOUT, STATUS_OK, 1'b0, 1'b1, 0)) begin
      fail($sformatf("second readout status is %s, expected readout_aborted set",
                     beat_text(readout_store[GRID_BEATS])));
    end

    // Readout whose last grid beats wait in the readout FIFO behind a host
    // that holds tready low, after the tile's last read and clear. Those
    // entries are lost, so the next status beat carries readout_aborted.
    bench_sweep();
    wait_readout_done();
    push_beat(command(OPCODE_READOUT), 1'b1);
    for (int i = 0; i < GRID_BEATS; i++) begin
      expect_beat(bench_grid_beat(i));
    end
    while (readout_received < readout_expect_count - GRID_BEATS + 1016) @(negedge host_clk);
    readout_hold = 1'b1;
    wait_core(300);
    #0.37;
    host_rst_n = 1'b0;
    accepted   = readout_received - (readout_expect_count - GRID_BEATS);
    readout_expect_count = readout_received;
    ingress_total        = ingress_next;
    $display("host reset after %0d grid beats, the rest read and cleared", accepted);
    #(RESET_MINIMUM_NS + 2.0);
    host_rst_n   = 1'b1;
    readout_hold = 1'b0;
    push_beat(command(OPCODE_UNKNOWN), 1'b1);
    expect_beat(status_beat(OPCODE_UNKNOWN, STATUS_BAD_OPCODE, 1'b0, 1'b1, 0));
    wait_reply(2000, "the packet after a host reset that cut the end of a readout");

    // position load cut by a host reset, then a sweep in the first cycle
    push_beat(command(OPCODE_POSITIONS) | (128'd511 << 32), 1'b0);
    for (int k = 0; k < 512; k++) begin
      push_beat({FP32_ONE, 32'h0, FP32_ONE, 32'h0}, k == 511);
    end
    while (ingress_next < ingress_total - 412) @(negedge host_clk);
    #0.61;
    host_rst_n    = 1'b0;
    ingress_total = ingress_next;
    push_beat(command(OPCODE_SWEEP), 1'b1);
    expect_beat(status_beat(OPCODE_SWEEP, STATUS_STALE, 1'b1, 1'b0, 0));
    #(17.3);
    host_rst_n = 1'b1;
    wait_reply(2000, "the SWEEP offered in the first cycle after a host reset that cut a position load");

    load_case("after_reset");
    finish_case("after_reset");
  endtask

  // ==========================================================================
  // Core reset alone
  // ==========================================================================

  task automatic test_core_reset();
    int base;
    int last_beat;

    power_on_reset();
    load_bench_tables();
    bench_sweep();
    wait_readout_done();

    // readout cut by a core reset while the host holds tready low
    push_beat(command(OPCODE_READOUT), 1'b1);
    base = readout_expect_count;
    for (int i = 0; i < GRID_BEATS; i++) begin
      expect_beat(bench_grid_beat(i));
    end
    while (readout_received < base + 60) @(negedge host_clk);
    readout_hold = 1'b1;
    wait_host(4);
    if (!readout_tvalid) begin
      fail("no readout beat offered while tready is held low");
    end
    #0.29;
    core_rst_n = 1'b0;
    readout_expect_count = readout_received + 1;
    expect_beat(status_beat(OPCODE_READOUT, STATUS_ABORTED, 1'b0, 1'b0, 0));

    // a sweep offered from the first cycle after the reset
    #(CORE_RESET_WINDOW);
    push_beat(command(OPCODE_SWEEP), 1'b1);
    expect_beat(status_beat(OPCODE_SWEEP, STATUS_STALE, 1'b1, 1'b0, 0));
    #(30.0 - CORE_RESET_WINDOW);
    core_rst_n = 1'b1;
    wait_core(int'(GRID_CLEAR_CYCLES) + 100);
    readout_hold = 1'b0;
    wait_readout_done();

    // list load cut by a core reset, the rest of it is discarded
    push_beat(command(OPCODE_LISTS) | (128'd63 << 32), 1'b0);
    for (int k = 0; k < 64; k++) begin
      push_beat({4{32'h0500_0500 | 32'(k)}}, k == 63);
    end
    push_beat(command(OPCODE_SWEEP), 1'b1);
    expect_beat(status_beat(OPCODE_SWEEP, STATUS_STALE, 1'b1, 1'b0, 0));
    while (ingress_next < ingress_total - 45) @(negedge host_clk);
    #0.83;
    core_rst_n = 1'b0;
    #(RESET_MINIMUM_NS);
    core_rst_n = 1'b1;
    wait_ingress_sent();
    wait_reply(2000, "the SWEEP after the discarded rest of a list load cut by a core reset");

    // Load cut by a core reset while its tlast beat is offered, core_rst_n
    // falling 0.79, 0.5, 0.1 and 1.0 ns before the host edge. The beat is
    // taken at that edge or after the grid clear, and the host and the tile
    // must agree on it, so that the SWEEP behind it gets its reply.
    for (int lead = 0; lead < 4; lead++) begin
      push_beat(command(OPCODE_LISTS) | (128'd7 << 32), 1'b0);
      for (int k = 0; k < 8; k++) begin
        push_beat({4{32'h0500_05E0 | 32'(k << 8)}}, k == 7);
      end
      last_beat = ingress_total - 1;
      push_beat(command(OPCODE_SWEEP), 1'b1);
      expect_beat(status_beat(OPCODE_SWEEP, STATUS_STALE, 1'b1, 1'b0, 0));
      while (!(ingress_offer && offer_last && ingress_next == last_beat)) @(negedge host_clk);
      #(lead == 0 ? 0.21 : lead == 1 ? 0.5 : lead == 2 ? 0.9 : 0.0);
      core_rst_n = 1'b0;
      #(RESET_MINIMUM_NS + 4.0);
      core_rst_n = 1'b1;
      wait_ingress_ready();
      wait_ingress_sent();
      wait_reply(2000, "the SWEEP after a load cut by a core reset on its tlast beat");
    end

    // status beats held back by the host fill both FIFOs and keep their order
    readout_hold = 1'b1;
    for (int k = 0; k < 40; k++) begin
      push_beat(command(OPCODE_UNKNOWN + 8'(k % 24)), 1'b1);
      expect_beat(status_beat(OPCODE_UNKNOWN + 8'(k % 24), STATUS_BAD_OPCODE, 1'b1, 1'b0, 0));
    end
    wait_host(200);
    if (ingress_next >= ingress_total) begin
      fail("all packets taken while the host held the readout stream");
    end
    readout_hold = 1'b0;
    wait_ingress_sent();
    wait_readout_done();

    load_case("after_reset");
    finish_case("after_reset");
  endtask

  // ==========================================================================
  // Resets at minimum length
  // ==========================================================================

  // Each step starts a burst of single-beat packets with an unknown opcode,
  // so that both FIFOs carry beats and pointers across the clocks, and then
  // asserts the reset 0.3 ns later than the step before. A reply takes about
  // 16 ns from its offer, so 88 steps cover both crossings, and each kind of
  // reset moves by 0.9 ns, less than either clock period.
  task automatic test_reset_length();
    logic [31:0] random_state;
    int          steps;
    real         phase;
    int          kind;
    int          burst;
    logic        kept;
    real         assert_time;

    power_on_reset();
    random_state = 32'h5EED_0001;
    steps        = 88;
    for (int step = 0; step < steps; step++) begin
      kind  = step % 3;
      phase = 0.3 * step + 0.013;

      // burst from a random start
      random_state = lfsr_step(random_state);
      burst        = 1 + int'(random_state[7:0]) % 6;
      random_state = lfsr_step(random_state);
      wait_host(int'(random_state[3:0]));
      readout_mode   = MODE_PRERESET;
      prereset_beats = 0;
      for (int i = 0; i < burst; i++) begin
        push_beat(command(OPCODE_UNKNOWN), 1'b1);
      end
      #(HOST_HALF_NS + phase);
      assert_time = $realtime;

      // reset of exactly the minimum length
      kept = 1'b0;
      if (kind == 0) begin
        core_rst_n = 1'b0;
        // beats taken in the first host cycles of the reset are lost
        #(CORE_RESET_WINDOW);
        kept = ingress_offer && ingress_next < ingress_total;
        ingress_total = ingress_next + (kept ? 1 : 0);
        readout_mode = MODE_EXACT;
        #(RESET_MINIMUM_NS - ($realtime - assert_time));
        core_rst_n = 1'b1;
      end
      else begin
        if (kind == 1) begin
          host_rst_n = 1'b0;
        end
        else begin
          core_rst_n = 1'b0;
          host_rst_n = 1'b0;
        end
        readout_mode  = MODE_EXACT;
        ingress_total = ingress_next;
        #(RESET_MINIMUM_NS);
        core_rst_n = 1'b1;
        host_rst_n = 1'b1;
      end
      if (kept) begin
        expect_beat(status_beat(OPCODE_UNKNOWN, STATUS_BAD_OPCODE, 1'b1, 1'b0, 0));
      end
      if (prereset_beats > burst) begin
        fail($sformatf("step %0d: %0d replies to a burst of %0d", step, prereset_beats, burst));
      end

      // the small case must pass, with no beat left from before the reset
      load_case("after_reset");
      finish_case("after_reset");
      $display("step %0d kind %0d phase %0.3f ns burst %0d replies before the reset %0d kept %0d", step,
               kind, phase, burst, prereset_beats, kept);
    end
  endtask

  // ==========================================================================
  // Run selection and verdict
  // ==========================================================================

  task automatic finish_run();
    int errors;
    errors = bench_errors + pricer_errors[0] + pricer_errors[1];
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      if (first_error == "") begin
        first_error = "pricer lane check";
      end
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    end
    $finish;
  endtask

  initial begin
    string case_name;
    string test_name;

    for (int i = 0; i < INGRESS_SIZE; i++) begin
      ingress_sweep[i] = -1;
    end
    if ($value$plusargs("case=%s", case_name)) begin
      run_case(case_name);
    end
    else if ($value$plusargs("test=%s", test_name)) begin
      if (test_name == "host_reset") begin
        test_host_reset();
      end
      else if (test_name == "core_reset") begin
        test_core_reset();
      end
      else if (test_name == "reset_length") begin
        test_reset_length();
      end
      else begin
        fail({"unknown test ", test_name});
      end
    end
    else begin
      fail("no +case or +test given");
    end
    finish_run();
  end

endmodule
