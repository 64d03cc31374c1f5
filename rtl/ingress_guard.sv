// ============================================================================
// ingress_guard.sv    host side packet framing of the ingress stream
// ============================================================================

module ingress_guard (
  input  logic clk,
  input  logic host_reset,
  input  logic core_in_host,
  input  logic core_ready,

  input  logic ingress_tvalid,
  input  logic ingress_tlast,
  output logic ingress_tready,

  output logic fifo_valid,
  input  logic fifo_ready
);

  logic port_open;
  logic accept;
  logic packet_open;
  logic discard;

  // host_reset closes the port without waiting for a clock edge; core_in_host
  // comes from a register on host_clk.
  assign port_open      = !host_reset && !core_in_host && core_ready;
  assign ingress_tready = port_open && (discard || fifo_ready);
  assign accept         = ingress_tvalid && ingress_tready;
  assign fifo_valid     = ingress_tvalid && port_open && !discard;

  // packet framing
  always_ff @(posedge clk) begin
    if (host_reset) begin
      packet_open <= 1'b0;
    end else if (accept) begin
      packet_open <= !ingress_tlast;
    end
  end

  // A core reset flushes the start of an open packet, so its remaining beats
  // are taken from the host and dropped through the next tlast.
  always_ff @(posedge clk) begin
    if (host_reset) begin
      discard <= 1'b0;
    end else if (core_in_host && packet_open) begin
      discard <= 1'b1;
    end else if (accept && ingress_tlast) begin
      discard <= 1'b0;
    end
  end

endmodule
