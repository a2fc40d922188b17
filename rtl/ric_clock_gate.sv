// Clock gate around the kit's integrated clock gating cell
module ric_clock_gate (
  input  logic clk,
  input  logic reset_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Held open during the domain's reset so that gated registers see edges and
  // take their synchronous reset.
  logic cell_enable;

  assign cell_enable = enable | ~reset_n;

  ICGx1_ASAP7_75t_L u_cell (
    .CLK (clk),
    .ENA (cell_enable),
    .SE  (test_enable),
    .GCLK(gated_clk)
  );

endmodule
