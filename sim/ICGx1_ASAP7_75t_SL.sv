// Simulation model of the kit's integrated clock gating cell in its SL flavor. The flavors differ
// in threshold voltage only, and the ECO's flavor swaps can give a gate this one, so it behaves as
// the R flavor's model.
module ICGx1_ASAP7_75t_SL (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  ICGx1_ASAP7_75t_R u_r (
    .GCLK(GCLK),
    .ENA (ENA),
    .SE  (SE),
    .CLK (CLK)
  );

endmodule
