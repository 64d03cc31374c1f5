// ============================================================================
// flop_model.sv    scan flop with inverted output and output delay
// ============================================================================

`timescale 1ns/1ps

module flop_model (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  logic data;
  logic clock_last;
  logic rising;
  logic maybe_rising;

  assign data = SE ? SI : D;

  // The output changes 10 ps after the edge. With zero delay, a flop behind
  // a deeper clock tree than its driver would capture the new value.
  always @(CLK) begin
    rising       = clock_last === 1'b0 && CLK === 1'b1;
    maybe_rising = clock_last !== 1'b1 && CLK !== 1'b0 && !rising;
    if (rising) begin
      QN <= #0.01 !data;
    end else if (maybe_rising) begin
      QN <= #0.01 (QN === !data) ? QN : 1'bx;
    end
    clock_last = CLK;
  end

endmodule
