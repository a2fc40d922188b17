// Simulation model of the kit's low-VT clock gating cell, for Icarus
module ICGx1_ASAP7_75t_L (
  GCLK,
  ENA,
  SE,
  CLK
);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable_latched;

  // latch open while CLK is low
  always @(CLK or ENA or SE)
    if (CLK == 1'b0)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
