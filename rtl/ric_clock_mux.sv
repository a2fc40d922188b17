// Scan clock select in front of one clock domain
module ric_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  // scan_mode is static within a mode, so the select needs no glitch guard
  assign clk_out = scan_mode ? clk_scan : clk_func;

endmodule
