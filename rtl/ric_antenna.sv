// Antenna partition
//
// The partition aligns the broadcast reference with a Farrow interpolator, runs
// the tap filter on clk_root and subtracts its estimate from the received
// samples on clk_d4. It also holds the tap banks written by the engine and the
// snapshot that the engine reads back. Every port is registered here, next to
// its pin, so no path runs through the partition.
module ric_antenna
  import ric_pkg::*;
(
  input  logic        clk_root,
  input  logic        clk_d2,
  input  logic        clk_d4,
  input  logic        rst_root_n,
  input  logic        rst_d2_n,
  input  logic        rst_d4_n,

  input  logic        ref_valid,
  input  logic [31:0] ref_data,
  input  logic [7:0]  ref_tag,
  input  logic        ref_live,

  input  logic        tap_valid,
  input  logic [4:0]  tap_addr,
  input  logic [31:0] tap_data,
  input  logic        tap_commit,

  input  logic        snap_strobe,
  input  logic [4:0]  snap_addr,
  output logic [31:0] snap_data,
  output logic        snap_done,

  input  logic [3:0]  cfg_int_delay,
  input  logic [7:0]  cfg_frac_delay,
  input  logic [23:0] cfg_power_threshold,

  output logic        stat_est_missing,
  output logic        stat_tap_switch,

  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  input  logic [7:0]  rx_tag,
  output logic        tx_valid,
  output logic [31:0] tx_data,

  input  logic        scan_en,
  input  logic [2:0]  scan_in,
  output logic [2:0]  scan_out
);

  // clk_d2 input registers
  logic        ref_valid_q;
  logic [31:0] ref_data_q;
  logic [7:0]  ref_tag_q;
  logic        ref_live_q;
  logic        tap_valid_q;
  logic [4:0]  tap_addr_q;
  logic [31:0] tap_data_q;
  logic        tap_commit_q;
  logic        snap_strobe_q;
  logic [4:0]  snap_addr_q;
  logic [3:0]  int_delay_q;
  logic [7:0]  frac_delay_q;
  logic [23:0] power_threshold_q;

  always_ff @(posedge clk_d2) begin
    if (!rst_d2_n) begin
      ref_valid_q <= 1'b0;
      tap_valid_q <= 1'b0;
      tap_commit_q <= 1'b0;
      snap_strobe_q <= 1'b0;
    end else begin
      ref_valid_q <= ref_valid;
      tap_valid_q <= tap_valid;
      tap_commit_q <= tap_commit;
      snap_strobe_q <= snap_strobe;
    end
  end

  always_ff @(posedge clk_d2) begin
    ref_data_q <= ref_data;
    ref_tag_q <= ref_tag;
    ref_live_q <= ref_live;
    tap_addr_q <= tap_addr;
    tap_data_q <= tap_data;
    snap_addr_q <= snap_addr;
    int_delay_q <= cfg_int_delay;
    frac_delay_q <= cfg_frac_delay;
    power_threshold_q <= cfg_power_threshold;
  end

  // clk_d4 input registers
  logic        rx_valid_q;
  logic [31:0] rx_data_q;
  logic [7:0]  rx_tag_q;

  always_ff @(posedge clk_d4) begin
    if (!rst_d4_n) begin
      rx_valid_q <= 1'b0;
    end else begin
      rx_valid_q <= rx_valid;
    end
  end

  always_ff @(posedge clk_d4) begin
    rx_data_q <= rx_data;
    rx_tag_q <= rx_tag;
  end

  // reference alignment and vector
  logic [TAPS-1:0][31:0] vector;
  logic                  vector_live;
  logic [7:0]            vector_tag;
  logic                  boundary;
  logic                  shift_toggle;

  ric_ref_align u_ref_align (
    .clk          (clk_d2),
    .rst_n        (rst_d2_n),
    .test_enable  (scan_en),
    .ref_valid    (ref_valid_q),
    .ref_data     (ref_data_q),
    .ref_tag      (ref_tag_q),
    .ref_live     (ref_live_q),
    .int_delay    (int_delay_q),
    .frac_delay   (frac_delay_q),
    .vector       (vector),
    .vector_live  (vector_live),
    .vector_tag   (vector_tag),
    .boundary     (boundary),
    .shift_toggle (shift_toggle)
  );

  // tap banks
  logic [TAPS-1:0][31:0] active_taps;

  ric_tap_bank u_tap_bank (
    .clk         (clk_d2),
    .rst_n       (rst_d2_n),
    .test_enable (scan_en),
    .tap_valid   (tap_valid_q),
    .tap_addr    (tap_addr_q),
    .tap_data    (tap_data_q),
    .tap_commit  (tap_commit_q),
    .boundary    (boundary),
    .active_taps (active_taps),
    .tap_switch  (stat_tap_switch)
  );

  // tap filter
  logic [31:0] estimate;
  logic [7:0]  estimate_tag;
  logic        estimate_toggle;

  ric_fir u_fir (
    .clk             (clk_root),
    .rst_n           (rst_root_n),
    .test_enable     (scan_en),
    .vector          (vector),
    .vector_tag      (vector_tag),
    .taps            (active_taps),
    .shift_toggle    (shift_toggle),
    .estimate        (estimate),
    .estimate_tag    (estimate_tag),
    .estimate_toggle (estimate_toggle)
  );

  // cancellation
  logic [31:0] cleaned_data;
  logic [7:0]  cleaned_tag;
  logic        cleaned_present;
  logic        cleaned_toggle;

  ric_cancel u_cancel (
    .clk             (clk_d4),
    .rst_n           (rst_d4_n),
    .estimate        (estimate),
    .estimate_tag    (estimate_tag),
    .estimate_toggle (estimate_toggle),
    .rx_valid        (rx_valid_q),
    .rx_data         (rx_data_q),
    .rx_tag          (rx_tag_q),
    .tx_valid        (tx_valid),
    .tx_data         (tx_data),
    .est_missing     (stat_est_missing),
    .cleaned_data    (cleaned_data),
    .cleaned_tag     (cleaned_tag),
    .cleaned_present (cleaned_present),
    .cleaned_toggle  (cleaned_toggle)
  );

  // snapshot
  ric_snapshot u_snapshot (
    .clk             (clk_d2),
    .rst_n           (rst_d2_n),
    .test_enable     (scan_en),
    .strobe          (snap_strobe_q),
    .read_addr       (snap_addr_q),
    .power_threshold (power_threshold_q),
    .vector          (vector),
    .vector_live     (vector_live),
    .vector_tag      (vector_tag),
    .boundary        (boundary),
    .cleaned_data    (cleaned_data),
    .cleaned_tag     (cleaned_tag),
    .cleaned_present (cleaned_present),
    .cleaned_toggle  (cleaned_toggle),
    .read_data       (snap_data),
    .done            (snap_done)
  );

  // chains are stitched by the flow
  assign scan_out = 3'b000;

endmodule
