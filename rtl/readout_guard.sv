// ============================================================================
// readout_guard.sv    readout port register and abort beat
// ============================================================================

module readout_guard (
  input  logic         clk,
  input  logic         host_reset,
  input  logic         core_in_host,

  input  logic         fifo_valid,
  input  logic [127:0] fifo_data,
  input  logic         fifo_last,
  input  logic         fifo_user,
  output logic         fifo_ready,

  output logic         readout_tvalid,
  output logic [127:0] readout_tdata,
  output logic         readout_tlast,
  output logic         readout_tuser,
  input  logic         readout_tready
);

  localparam logic [7:0] OPCODE_READOUT = 8'h06;
  localparam logic [7:0] STATUS_ABORTED = 8'h05;

  logic offer_valid;
  logic register_free;
  logic packet_open;
  logic abort_pending;
  logic abort_due;
  logic load_abort;
  logic load_beat;

  // --------------------------------------------------------------------------
  // Load control
  // --------------------------------------------------------------------------

  assign register_free = !offer_valid || readout_tready;
  assign abort_due     = packet_open && (core_in_host || abort_pending);
  assign load_abort    = register_free && abort_due;
  assign fifo_ready    = register_free && !abort_due;
  assign load_beat     = fifo_ready && fifo_valid;

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  // Only the host reset clears the offered beat, because a beat offered
  // before a core reset must stay unchanged until the host takes it.
  always_ff @(posedge clk) begin
    if (host_reset) begin
      offer_valid <= 1'b0;
    end else if (load_abort || load_beat) begin
      offer_valid <= 1'b1;
    end else if (readout_tready) begin
      offer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_abort) begin
      readout_tdata <= {112'd0, STATUS_ABORTED, OPCODE_READOUT};
    end else if (load_beat) begin
      readout_tdata <= fifo_data;
    end
  end

  always_ff @(posedge clk) begin
    if (host_reset) begin
      readout_tlast <= 1'b0;
      readout_tuser <= 1'b0;
    end else if (load_abort) begin
      readout_tlast <= 1'b1;
      readout_tuser <= 1'b1;
    end else if (load_beat) begin
      readout_tlast <= fifo_last;
      readout_tuser <= fifo_user;
    end
  end

  assign readout_tvalid = offer_valid && !host_reset;

  // --------------------------------------------------------------------------
  // Packet framing
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (host_reset) begin
      packet_open <= 1'b0;
    end else if (load_abort) begin
      packet_open <= 1'b0;
    end else if (load_beat) begin
      packet_open <= !fifo_last;
    end
  end

  always_ff @(posedge clk) begin
    if (host_reset) begin
      abort_pending <= 1'b0;
    end else if (load_abort) begin
      abort_pending <= 1'b0;
    end else if (core_in_host && packet_open) begin
      abort_pending <= 1'b1;
    end
  end

endmodule
