// Reference alignment
//
// A cubic Farrow interpolator delays the reference by D + 1 + mu/256 samples.
// A sample loaded at the input register at E+1 is taken into the delay line
// and the coefficients at E+2, runs three Horner steps on one multiplier per
// component, and shifts into the reference vector at E+6, the sample boundary.
// The boundary is announced one cycle early by the boundary register, and
// shift_toggle flips at it for the filter on clk_root.
module ric_ref_align
  import ric_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  ref_valid,
  input  logic [31:0]           ref_data,
  input  logic [7:0]            ref_tag,
  input  logic                  ref_live,
  input  logic [3:0]            int_delay,
  input  logic [7:0]            frac_delay,
  output logic [TAPS-1:0][31:0] vector,
  output logic                  vector_live,
  output logic [7:0]            vector_tag,
  output logic                  boundary,
  output logic                  shift_toggle
);

  localparam int HISTORY = 18;

  // delay line, r[0] is the input register and r[k] is history[k-1]
  // Reset to zero, not live, because the model treats samples before the
  // first reference as zero and the vector must carry no unknowns.
  logic                     history_clk;
  logic [HISTORY-1:0][32:0] history;

  ric_clock_gate u_history_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (ref_valid),
    .test_enable (test_enable),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      history <= {history[HISTORY-2:0], ref_live, ref_data};
    end
  end

  // point fetch
  // The points r[D+3], r[D+2], r[D+1] and r[D] of the next sample are already
  // in the delay line, so we fetch them one a cycle through a single select
  // after each shift and hold the set until that sample arrives. r[0] itself
  // is the input register and is taken directly when D is zero. A change of D
  // or mu between samples starts a new fetch, and the set in use changes
  // only when a fetch completes, so every sample sees one consistent setting.
  logic [2:0]       fetch_step;
  logic [3:0]       fetch_delay;
  logic [7:0]       fetch_mu;
  logic [4:0]       fetch_index;
  logic [32:0]      fetch_word;
  logic [2:0][32:0] fetched;
  logic [3:0][32:0] points;
  logic [3:0]       points_delay;
  logic [7:0]       points_mu;
  logic             fetch_start;

  assign fetch_start = ref_valid | ((fetch_step == 3'd0) & ((int_delay != fetch_delay) | (frac_delay != fetch_mu)));
  assign fetch_index = 5'(fetch_delay) + 5'd3 - 5'(fetch_step);
  assign fetch_word = (fetch_index < 5'(HISTORY)) ? history[fetch_index] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_step <= 3'd1;
      fetch_delay <= '0;
      fetch_mu <= '0;
      points <= '0;
      points_delay <= '0;
      points_mu <= '0;
    end else if (fetch_start) begin
      fetch_step <= 3'd1;
      fetch_delay <= int_delay;
      fetch_mu <= frac_delay;
    end else if (fetch_step == 3'd4) begin
      fetch_step <= 3'd0;
      points <= {fetched, fetch_word};
      points_delay <= fetch_delay;
      points_mu <= fetch_mu;
    end else if (fetch_step != 3'd0) begin
      fetch_step <= fetch_step + 1'b1;
    end
  end

  // set in use was fetched after the last shift
  logic points_fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      points_fresh <= 1'b1;
    end else if (ref_valid) begin
      points_fresh <= 1'b0;
    end else if (fetch_step == 3'd4) begin
      points_fresh <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_step == 3'd1) begin
      fetched[2] <= fetch_word;
    end
    if (fetch_step == 3'd2) begin
      fetched[1] <= fetch_word;
    end
    if (fetch_step == 3'd3) begin
      fetched[0] <= fetch_word;
    end
  end

  // interpolation points
  logic [32:0]        point_m;
  logic signed [15:0] point_m_i;
  logic signed [15:0] point_0_i;
  logic signed [15:0] point_1_i;
  logic signed [15:0] point_2_i;
  logic signed [15:0] point_m_q;
  logic signed [15:0] point_0_q;
  logic signed [15:0] point_1_q;
  logic signed [15:0] point_2_q;
  logic               points_live;

  assign point_m = (points_delay == 4'd0) ? {ref_live, ref_data} : points[0];
  assign point_m_i = point_m[31:16];
  assign point_0_i = points[1][31:16];
  assign point_1_i = points[2][31:16];
  assign point_2_i = points[3][31:16];
  assign point_m_q = point_m[15:0];
  assign point_0_q = points[1][15:0];
  assign point_1_q = points[2][15:0];
  assign point_2_q = points[3][15:0];
  assign points_live = point_m[32] & points[1][32] & points[2][32] & points[3][32];

  // coefficients, c3 goes straight into the multiplier
  logic [2:0]         stage;
  logic signed [21:0] factor_i;
  logic signed [21:0] factor_q;
  logic signed [19:0] coef1_i;
  logic signed [19:0] coef2_i;
  logic signed [19:0] coef1_q;
  logic signed [19:0] coef2_q;
  logic signed [15:0] p0_i;
  logic signed [15:0] p0_q;
  logic [7:0]         mu;
  logic [7:0]         aligned_tag;
  logic               aligned_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
      boundary <= 1'b0;
    end else begin
      stage <= {stage[1:0], ref_valid};
      boundary <= stage[2];
    end
  end

  always_ff @(posedge clk) begin
    if (ref_valid) begin
      coef1_i <= -20'sd2 * point_m_i - 20'sd3 * point_0_i + 20'sd6 * point_1_i - point_2_i;
      coef2_i <= 20'sd3 * point_m_i - 20'sd6 * point_0_i + 20'sd3 * point_1_i;
      coef1_q <= -20'sd2 * point_m_q - 20'sd3 * point_0_q + 20'sd6 * point_1_q - point_2_q;
      coef2_q <= 20'sd3 * point_m_q - 20'sd6 * point_0_q + 20'sd3 * point_1_q;
      p0_i <= point_0_i;
      p0_q <= point_0_q;
      mu <= points_mu;
      aligned_tag <= ref_tag;
      aligned_live <= points_live;
    end
  end

  // Horner steps on one multiplier per component, one step a cycle:
  // c3, then t3 + c2, then t2 + c1, then t1. A sample arrives every fifth
  // cycle, so neither these steps nor the point fetch overlap the next sample.
  // We add the coefficient before the shift, as c * 256, so that each step is
  // one multiply-add with a single carry chain. The result is the same
  // because c * 256 passes the shift unchanged.
  logic signed [8:0]  mu_signed;
  logic signed [29:0] product_i;
  logic signed [29:0] product_q;
  logic signed [19:0] addend_i;
  logic signed [19:0] addend_q;

  assign mu_signed = $signed({1'b0, mu});
  assign product_i = factor_i * mu_signed + (30'(addend_i) <<< 8);
  assign product_q = factor_q * mu_signed + (30'(addend_q) <<< 8);

  always_comb begin
    if (stage[0]) begin
      addend_i = coef2_i;
      addend_q = coef2_q;
    end else if (stage[1]) begin
      addend_i = coef1_i;
      addend_q = coef1_q;
    end else begin
      addend_i = '0;
      addend_q = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (ref_valid) begin
      factor_i <= -22'sd1 * point_m_i + 22'sd3 * point_0_i - 22'sd3 * point_1_i + point_2_i;
      factor_q <= -22'sd1 * point_m_q + 22'sd3 * point_0_q - 22'sd3 * point_1_q + point_2_q;
    end else if (|stage) begin
      factor_i <= product_i[29:8];
      factor_q <= product_q[29:8];
    end
  end

  // The sample cadence holds in func mode only, not in scan shift.
  a_sample_spacing : assert property (@(posedge clk) disable iff (!rst_n || test_enable)
    !ref_valid || (stage == 3'b000 && points_fresh));

  // y = sat(p0 + rnd(t1 * 10923, 16), 16), with p0 added as p0 * 65536
  logic signed [37:0] scaled_i;
  logic signed [37:0] scaled_q;
  logic signed [21:0] aligned_wide_i;
  logic signed [21:0] aligned_wide_q;
  logic signed [15:0] aligned_i;
  logic signed [15:0] aligned_q;

  assign scaled_i = factor_i * 38'sd10923 + (38'(p0_i) <<< 16) + 38'sd32768;
  assign scaled_q = factor_q * 38'sd10923 + (38'(p0_q) <<< 16) + 38'sd32768;
  assign aligned_wide_i = scaled_i[37:16];
  assign aligned_wide_q = scaled_q[37:16];

  always_comb begin
    if (aligned_wide_i > 22'sd32767) begin
      aligned_i = 16'sh7FFF;
    end else if (aligned_wide_i < -22'sd32768) begin
      aligned_i = 16'sh8000;
    end else begin
      aligned_i = aligned_wide_i[15:0];
    end
  end

  always_comb begin
    if (aligned_wide_q > 22'sd32767) begin
      aligned_q = 16'sh7FFF;
    end else if (aligned_wide_q < -22'sd32768) begin
      aligned_q = 16'sh8000;
    end else begin
      aligned_q = aligned_wide_q[15:0];
    end
  end

  // reference vector, shifted at the sample boundary
  logic            vector_clk;
  logic [TAPS-1:0] vector_lives;

  ric_clock_gate u_vector_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (boundary),
    .test_enable (test_enable),
    .gated_clk   (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    if (!rst_n) begin
      vector <= '0;
      vector_lives <= '0;
      vector_tag <= '0;
      shift_toggle <= 1'b0;
    end else begin
      vector <= {vector[TAPS-2:0], aligned_i, aligned_q};
      vector_lives <= {vector_lives[TAPS-2:0], aligned_live};
      vector_tag <= aligned_tag;
      shift_toggle <= ~shift_toggle;
    end
  end

  assign vector_live = &vector_lives;

endmodule
