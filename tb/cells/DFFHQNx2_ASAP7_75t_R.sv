// ============================================================================
// DFFHQNx2_ASAP7_75t_R.sv    simulation model of the flop
// ============================================================================

`timescale 1ns/1ps

module DFFHQNx2_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  flop_model flop (
    .QN  (QN),
    .D   (D),
    .SE  (1'b0),
    .SI  (1'b0),
    .CLK (CLK)
  );

endmodule
