// ----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_L.sv : LVT clock gate on the kit's RVT model
// ----------------------------------------------------------------------------

// The kit has a simulation model of the RVT clock gate only. The LVT cell
// has the same function and pins.
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  ICGx1_ASAP7_75t_R u_gate (
    .GCLK (GCLK),
    .ENA  (ENA),
    .SE   (SE),
    .CLK  (CLK)
  );

endmodule
