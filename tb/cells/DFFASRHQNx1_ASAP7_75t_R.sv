// ============================================================================
// DFFASRHQNx1_ASAP7_75t_R.sv    simulation model of the set-reset flop
// ============================================================================

`timescale 1ns/1ps

module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  logic clock_last;
  logic rising;
  logic maybe_rising;

  // Set wins over reset, as in the kit model. An unknown set or reset makes
  // the output unknown unless it already holds the forced value.
  always @(CLK or SETN or RESETN) begin
    rising       = clock_last === 1'b0 && CLK === 1'b1;
    maybe_rising = clock_last !== 1'b1 && CLK !== 1'b0 && !rising && clock_last !== CLK;
    clock_last   = CLK;
    if (SETN === 1'b0) begin
      QN <= #0.01 1'b0;
    end else if (RESETN === 1'b0) begin
      QN <= #0.01 1'b1;
    end else if (SETN !== 1'b1) begin
      QN <= #0.01 (QN === 1'b0) ? QN : 1'bx;
    end else if (RESETN !== 1'b1) begin
      QN <= #0.01 (QN === 1'b1) ? QN : 1'bx;
    end else if (rising) begin
      QN <= #0.01 !D;
    end else if (maybe_rising) begin
      QN <= #0.01 (QN === !D) ? QN : 1'bx;
    end
  end

endmodule
