// ============================================================================
// regfile_64x64.sv    wrapper of the 64x64 1R1W register file macro
// ============================================================================

module regfile_64x64 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  logic write_clk;
  logic read_clk;

  // Both macro clocks run only with their enables. The test enable is tied
  // low because the macro is not on a scan chain.
  clock_gate write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (1'b0),
    .gated_clk (write_clk)
  );

  clock_gate read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (1'b0),
    .gated_clk (read_clk)
  );

  fakeregfile_64x64 macro (
    .wclk      (write_clk),
    .rclk      (read_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
