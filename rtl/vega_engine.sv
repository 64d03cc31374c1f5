// ============================================================================
// vega_engine.sv    top level of the vega engine tile
// ============================================================================

module vega_engine #(
  parameter int WINDOW_DEPTH = 18
) (
  // clocks, resets and test
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         host_clk,
  input  logic         host_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // The flow stitches the scan chains and connects these ports.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  // ingress stream
  input  logic [127:0] ingress_tdata,
  input  logic         ingress_tvalid,
  output logic         ingress_tready,
  input  logic         ingress_tlast,

  // readout stream
  output logic [127:0] readout_tdata,
  output logic         readout_tvalid,
  input  logic         readout_tready,
  output logic         readout_tlast,
  output logic         readout_tuser,

  // pricer lane 0
  output logic         pricer_request0_valid,
  output logic [9:0]   pricer_request0_position,
  output logic [7:0]   pricer_request0_node,
  output logic [31:0]  pricer_request0_bump,
  output logic [16:0]  pricer_request0_tag,
  input  logic         pricer_request0_credit,
  input  logic         pricer_result0_valid,
  input  logic [31:0]  pricer_result0_price,
  input  logic [16:0]  pricer_result0_tag,

  // pricer lane 1
  output logic         pricer_request1_valid,
  output logic [9:0]   pricer_request1_position,
  output logic [7:0]   pricer_request1_node,
  output logic [31:0]  pricer_request1_bump,
  output logic [16:0]  pricer_request1_tag,
  input  logic         pricer_request1_credit,
  input  logic         pricer_result1_valid,
  input  logic [31:0]  pricer_result1_price,
  input  logic [16:0]  pricer_result1_tag
);

  // --------------------------------------------------------------------------
  // Signals
  // --------------------------------------------------------------------------

  // resets
  logic                   core_reset;
  logic                   host_in_core_async;
  logic                   host_in_core;
  logic                   host_reset;
  logic                   core_in_host_async;
  logic                   core_in_host;
  logic                   core_fifo_reset;
  logic                   host_fifo_reset;
  logic                   core_ready;
  logic                   core_ready_host;

  // ingress
  logic                   ingress_write_valid;
  logic                   ingress_write_ready;
  logic                   command_valid;
  logic [127:0]           command_data;
  logic                   command_last;
  logic                   command_ready;

  // readout
  logic                   readout_write_valid;
  logic [127:0]           readout_write_data;
  logic                   readout_write_last;
  logic                   readout_write_user;
  logic                   readout_write_ready;
  logic [3:0]             readout_fifo_write_pointer;
  logic [3:0]             readout_fifo_read_pointer;
  logic                   readout_read_valid;
  logic [127:0]           readout_read_data;
  logic                   readout_read_last;
  logic                   readout_read_user;
  logic                   readout_read_ready;

  // table write bus
  logic                   table_write_valid;
  logic [1:0]             table_write_target;
  logic [9:0]             table_write_address;
  logic [63:0]            table_write_data;

  // configuration and command control
  logic [31:0]            bump;
  logic [7:0]             book_mask;
  logic [255:0]           node_mask;
  logic                   sweep_start;
  logic                   sweep_idle;
  logic                   readout_start;
  logic                   readout_done;
  logic                   readout_aborted_by_host;
  logic                   status_valid;
  logic [127:0]           status_data;
  logic                   status_ready;

  // walker and scheduler
  logic [2:0]             fill_count;
  logic [3:0][20:0]       fill_entry;
  logic [4:0]             window_span;
  logic                   walker_idle;
  logic [1:0]             credit_return;
  logic [1:0]             context_release;
  logic [1:0]             pick_valid;
  logic [1:0][20:0]       pick_entry;
  logic [1:0][5:0]        pick_slot;
  logic [1:0]             pick_count;
  logic                   window_empty;
  logic                   contexts_idle;

  // request stage
  logic                   request0_valid;
  logic                   request1_valid;
  logic [1:0]             context_write_valid;
  logic [1:0][5:0]        context_write_slot;
  logic [1:0][63:0]       context_write_data;

  // difference lanes
  logic [1:0]             lane_idle;
  logic [1:0]             update_valid;
  logic [1:0][2:0]        update_bank;
  logic [1:0][7:0]        update_address;
  logic [1:0][47:0]       update_value;
  logic [1:0]             update_increment;
  logic [1:0]             lane_flag_nan;
  logic [1:0]             lane_flag_infinity;
  logic [1:0]             lane_flag_saturated;

  // crossbar and grid banks
  logic                   crossbar_idle;
  logic [7:0]             bank_update_valid;
  logic [7:0][7:0]        bank_update_address;
  logic [7:0][47:0]       bank_update_value;
  logic [7:0]             bank_update_increment;
  logic [7:0]             access_valid;
  logic [7:0]             access_write;
  logic [7:0][7:0]        access_address;
  logic [7:0][63:0]       access_data;
  logic [7:0]             bank_idle;
  logic [7:0]             bank_flag_overflow;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  reset_synchronizer core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .reset_out (core_reset)
  );

  reset_synchronizer host_in_core_sync (
    .clk       (core_clk),
    .rst_n_in  (host_rst_n),
    .test_mode (test_mode),
    .reset_out (host_in_core_async)
  );

  reset_synchronizer host_reset_sync (
    .clk       (host_clk),
    .rst_n_in  (host_rst_n),
    .test_mode (test_mode),
    .reset_out (host_reset)
  );

  reset_synchronizer core_in_host_sync (
    .clk       (host_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .reset_out (core_in_host_async)
  );

  // The other domain's reset asserts off this domain's clock. Every use of
  // it (both FIFO halves, the port guards, the decoder, the walker start and
  // the readout) takes it through one register, so that all of them see one
  // version that changes only at an edge of their own clock.
  always_ff @(posedge core_clk) begin
    host_in_core <= host_in_core_async;
  end

  always_ff @(posedge host_clk) begin
    core_in_host <= core_in_host_async;
  end

  // Either pin stops both halves of each FIFO.
  assign core_fifo_reset = core_reset || host_in_core;
  assign host_fifo_reset = host_reset || core_in_host;

  bit_synchronizer #(
    .STAGES (2)
  ) core_ready_sync (
    .clk   (host_clk),
    .reset (host_fifo_reset),
    .d     (core_ready),
    .q     (core_ready_host)
  );

  // --------------------------------------------------------------------------
  // Ingress
  // --------------------------------------------------------------------------

  ingress_guard ingress_guard (
    .clk            (host_clk),
    .host_reset     (host_reset),
    .core_in_host   (core_in_host),
    .core_ready     (core_ready_host),
    .ingress_tvalid (ingress_tvalid),
    .ingress_tlast  (ingress_tlast),
    .ingress_tready (ingress_tready),
    .fifo_valid     (ingress_write_valid),
    .fifo_ready     (ingress_write_ready)
  );

  stream_fifo #(
    .WIDTH (129)
  ) ingress_fifo (
    .scan_en     (scan_en),
    .write_clk   (host_clk),
    .write_reset (host_fifo_reset),
    .write_valid (ingress_write_valid),
    .write_data  ({ingress_tlast, ingress_tdata}),
    .write_ready (ingress_write_ready),
    .write_pointer           (),
    .write_side_read_pointer (),
    .read_clk    (core_clk),
    .read_reset  (core_fifo_reset),
    .read_valid  (command_valid),
    .read_data   ({command_last, command_data}),
    .read_ready  (command_ready)
  );

  command_decoder decoder (
    .clk                     (core_clk),
    .reset                   (core_reset),
    .scan_en                 (scan_en),
    .host_in_core            (host_in_core),
    .fifo_valid              (command_valid),
    .fifo_data               (command_data),
    .fifo_last               (command_last),
    .fifo_ready              (command_ready),
    .table_write_valid       (table_write_valid),
    .table_write_target      (table_write_target),
    .table_write_address     (table_write_address),
    .table_write_data        (table_write_data),
    .bump                    (bump),
    .book_mask               (book_mask),
    .node_mask               (node_mask),
    .sweep_start             (sweep_start),
    .sweep_idle              (sweep_idle),
    .pick_count              (pick_count),
    .flag_nan                (|lane_flag_nan),
    .flag_infinity           (|lane_flag_infinity),
    .flag_saturated          (|lane_flag_saturated),
    .flag_overflow           (|bank_flag_overflow),
    .readout_start           (readout_start),
    .readout_done            (readout_done),
    .readout_aborted_by_host (readout_aborted_by_host),
    .status_valid            (status_valid),
    .status_data             (status_data),
    .status_ready            (status_ready)
  );

  assign pick_count = {1'b0, pick_valid[0]} + {1'b0, pick_valid[1]};
  assign sweep_idle = walker_idle && window_empty && contexts_idle && &lane_idle && crossbar_idle && &bank_idle;

  // --------------------------------------------------------------------------
  // Sweep path
  // --------------------------------------------------------------------------

  node_walker #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) walker (
    .clk                 (core_clk),
    .reset               (core_reset),
    .table_write_valid   (table_write_valid),
    .table_write_target  (table_write_target),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .sweep_start         (sweep_start),
    .node_mask           (node_mask),
    .book_mask           (book_mask),
    .window_span         (window_span),
    .fill_count          (fill_count),
    .fill_entry          (fill_entry),
    .walker_idle         (walker_idle)
  );

  scheduler #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) scheduler (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .sweep_start     (sweep_start),
    .fill_count      (fill_count),
    .fill_entry      (fill_entry),
    .window_span     (window_span),
    .credit_return   (credit_return),
    .context_release (context_release),
    .pick_valid      (pick_valid),
    .pick_entry      (pick_entry),
    .pick_slot       (pick_slot),
    .window_empty    (window_empty),
    .contexts_idle   (contexts_idle),
    /* verilator lint_off PINCONNECTEMPTY */
    .oldest_valid    (),
    .oldest_eligible ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  request_stage requests (
    .clk                      (core_clk),
    .reset                    (core_reset),
    .table_write_valid        (table_write_valid),
    .table_write_target       (table_write_target),
    .table_write_address      (table_write_address),
    .table_write_data         (table_write_data),
    .pick_valid               (pick_valid),
    .pick_entry               (pick_entry),
    .pick_slot                (pick_slot),
    .bump                     (bump),
    .pricer_request0_valid    (request0_valid),
    .pricer_request0_position (pricer_request0_position),
    .pricer_request0_node     (pricer_request0_node),
    .pricer_request0_bump     (pricer_request0_bump),
    .pricer_request0_tag      (pricer_request0_tag),
    .pricer_request0_credit   (pricer_request0_credit),
    .pricer_request1_valid    (request1_valid),
    .pricer_request1_position (pricer_request1_position),
    .pricer_request1_node     (pricer_request1_node),
    .pricer_request1_bump     (pricer_request1_bump),
    .pricer_request1_tag      (pricer_request1_tag),
    .pricer_request1_credit   (pricer_request1_credit),
    .credit_return            (credit_return),
    .context_write_valid      (context_write_valid),
    .context_write_slot       (context_write_slot),
    .context_write_data       (context_write_data)
  );

  // The request ports go idle as soon as the core reset asserts, without
  // waiting for the next clock edge.
  assign pricer_request0_valid = request0_valid && !core_reset;
  assign pricer_request1_valid = request1_valid && !core_reset;

  // --------------------------------------------------------------------------
  // Difference lanes
  // --------------------------------------------------------------------------

  difference_lane lane0 (
    .clk                 (core_clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .context_write_valid (context_write_valid[0]),
    .context_write_slot  (context_write_slot[0]),
    .context_write_data  (context_write_data[0]),
    .pricer_result_valid (pricer_result0_valid),
    .pricer_result_price (pricer_result0_price),
    .pricer_result_tag   (pricer_result0_tag),
    .context_release     (context_release[0]),
    .lane_idle           (lane_idle[0]),
    .update_valid        (update_valid[0]),
    .update_bank         (update_bank[0]),
    .update_address      (update_address[0]),
    .update_value        (update_value[0]),
    .update_increment    (update_increment[0]),
    .flag_nan            (lane_flag_nan[0]),
    .flag_infinity       (lane_flag_infinity[0]),
    .flag_saturated      (lane_flag_saturated[0])
  );

  difference_lane lane1 (
    .clk                 (core_clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .context_write_valid (context_write_valid[1]),
    .context_write_slot  (context_write_slot[1]),
    .context_write_data  (context_write_data[1]),
    .pricer_result_valid (pricer_result1_valid),
    .pricer_result_price (pricer_result1_price),
    .pricer_result_tag   (pricer_result1_tag),
    .context_release     (context_release[1]),
    .lane_idle           (lane_idle[1]),
    .update_valid        (update_valid[1]),
    .update_bank         (update_bank[1]),
    .update_address      (update_address[1]),
    .update_value        (update_value[1]),
    .update_increment    (update_increment[1]),
    .flag_nan            (lane_flag_nan[1]),
    .flag_infinity       (lane_flag_infinity[1]),
    .flag_saturated      (lane_flag_saturated[1])
  );

  // --------------------------------------------------------------------------
  // Grid
  // --------------------------------------------------------------------------

  grid_crossbar crossbar (
    .clk                   (core_clk),
    .reset                 (core_reset),
    .scan_en               (scan_en),
    .update_valid          (update_valid),
    .update_bank           (update_bank),
    .update_address        (update_address),
    .update_value          (update_value),
    .update_increment      (update_increment),
    .bank_update_valid     (bank_update_valid),
    .bank_update_address   (bank_update_address),
    .bank_update_value     (bank_update_value),
    .bank_update_increment (bank_update_increment),
    .crossbar_idle         (crossbar_idle)
  );

  for (genvar b = 0; b < 8; b++) begin : grid
    grid_bank bank (
      .clk                   (core_clk),
      .reset                 (core_reset),
      .scan_en               (scan_en),
      .bank_update_valid     (bank_update_valid[b]),
      .bank_update_address   (bank_update_address[b]),
      .bank_update_value     (bank_update_value[b]),
      .bank_update_increment (bank_update_increment[b]),
      .access_valid          (access_valid[b]),
      .access_write          (access_write[b]),
      .access_address        (access_address[b]),
      .access_data           (access_data[b]),
      .bank_idle             (bank_idle[b]),
      .flag_overflow         (bank_flag_overflow[b])
    );
  end

  grid_readout readout (
    .clk                     (core_clk),
    .reset                   (core_reset),
    .host_in_core            (host_in_core),
    .readout_start           (readout_start),
    .readout_done            (readout_done),
    .readout_aborted_by_host (readout_aborted_by_host),
    .access_valid            (access_valid),
    .access_write            (access_write),
    .access_address          (access_address),
    .access_data             (access_data),
    .status_valid            (status_valid),
    .status_data             (status_data),
    .status_ready            (status_ready),
    .out_valid               (readout_write_valid),
    .out_data                (readout_write_data),
    .out_last                (readout_write_last),
    .out_user                (readout_write_user),
    .out_ready               (readout_write_ready),
    .fifo_write_pointer      (readout_fifo_write_pointer),
    .fifo_read_pointer       (readout_fifo_read_pointer),
    .core_ready              (core_ready)
  );

  // --------------------------------------------------------------------------
  // Readout
  // --------------------------------------------------------------------------

  stream_fifo #(
    .WIDTH (130)
  ) readout_fifo (
    .scan_en     (scan_en),
    .write_clk   (core_clk),
    .write_reset (core_fifo_reset),
    .write_valid (readout_write_valid),
    .write_data  ({readout_write_user, readout_write_last, readout_write_data}),
    .write_ready (readout_write_ready),
    .write_pointer           (readout_fifo_write_pointer),
    .write_side_read_pointer (readout_fifo_read_pointer),
    .read_clk    (host_clk),
    .read_reset  (host_fifo_reset),
    .read_valid  (readout_read_valid),
    .read_data   ({readout_read_user, readout_read_last, readout_read_data}),
    .read_ready  (readout_read_ready)
  );

  readout_guard readout_guard (
    .clk            (host_clk),
    .host_reset     (host_reset),
    .core_in_host   (core_in_host),
    .fifo_valid     (readout_read_valid),
    .fifo_data      (readout_read_data),
    .fifo_last      (readout_read_last),
    .fifo_user      (readout_read_user),
    .fifo_ready     (readout_read_ready),
    .readout_tvalid (readout_tvalid),
    .readout_tdata  (readout_tdata),
    .readout_tlast  (readout_tlast),
    .readout_tuser  (readout_tuser),
    .readout_tready (readout_tready)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  assign scan_out = '0;

endmodule
