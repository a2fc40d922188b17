// Shadow and active tap banks
//
// Tap writes land in the shadow bank, one clock gate per tap. A commit marks
// the shadow bank pending, and the whole bank is copied into the active bank
// at the next sample boundary, which is the only time the filter's taps change.
module ric_tap_bank
  import ric_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  tap_valid,
  input  logic [4:0]            tap_addr,
  input  logic [31:0]           tap_data,
  input  logic                  tap_commit,
  input  logic                  boundary,
  output logic [TAPS-1:0][31:0] active_taps,
  output logic                  tap_switch
);

  // shadow bank
  logic [TAPS-1:0][31:0] shadow_taps;

  for (genvar k = 0; k < TAPS; k++) begin : g_shadow
    logic        write_enable;
    logic        shadow_clk;
    logic [31:0] shadow_tap;

    assign write_enable = tap_valid & (tap_addr == 5'(k));

    ric_clock_gate u_gate (
      .clk         (clk),
      .reset_n     (rst_n),
      .enable      (write_enable),
      .test_enable (test_enable),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      if (!rst_n) begin
        shadow_tap <= '0;
      end else begin
        shadow_tap <= tap_data;
      end
    end

    assign shadow_taps[k] = shadow_tap;
  end

  // commit waits for the boundary
  logic commit_pending;
  logic copy;

  assign copy = commit_pending & boundary;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      tap_switch <= 1'b0;
    end else begin
      commit_pending <= tap_commit | (commit_pending & ~boundary);
      tap_switch <= copy;
    end
  end

  // active bank
  logic active_clk;

  ric_clock_gate u_active_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (copy),
    .test_enable (test_enable),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      active_taps <= '0;
    end else begin
      active_taps <= shadow_taps;
    end
  end

  // The engine loads its last write with the commit three edges before the
  // boundary (B-3), so the input register holds it at B-2 and the active bank
  // must switch at B. That sample grid holds in func mode only, not in scan
  // shift.
  a_commit_to_switch : assert property (@(posedge clk) disable iff (!rst_n || test_enable)
    tap_switch == $past(tap_commit, 2));

endmodule
