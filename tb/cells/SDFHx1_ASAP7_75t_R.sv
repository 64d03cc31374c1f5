// ============================================================================
// SDFHx1_ASAP7_75t_R.sv    simulation model of the scan flop
// ============================================================================

`timescale 1ns/1ps

module SDFHx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  flop_model flop (
    .QN  (QN),
    .D   (D),
    .SE  (SE),
    .SI  (SI),
    .CLK (CLK)
  );

endmodule
