// Tap filter on clk_root
//
// Two complex MAC lanes compute sum conj(w[k]) * x[k], lane 0 over even k and
// lane 1 over odd k, one tap pair per clk_root cycle. A read starts on the
// first clk_root edge after the reference vector shifts, seen as a change of
// shift_toggle, and ends within the ten clk_root cycles for which the vector
// and the active taps hold still. Each 16x16 product is split into two 16x8
// halves so that no stage holds more than one multiplier or one wide adder.
module ric_fir
  import ric_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [TAPS-1:0][31:0] vector,
  input  logic [7:0]            vector_tag,
  input  logic [TAPS-1:0][31:0] taps,
  input  logic                  shift_toggle,
  output logic [31:0]           estimate,
  output logic [7:0]            estimate_tag,
  output logic                  estimate_toggle
);

  localparam int READS = (TAPS + 1) / 2;
  localparam int COUNT_BITS = $clog2(READS + 1);
  localparam logic [COUNT_BITS-1:0] LAST_READ = COUNT_BITS'(READS - 1);

  // Pad to an even count, so that lane 1 reads zero past the last odd tap.
  logic [2*READS-1:0][31:0] vector_padded;
  logic [2*READS-1:0][31:0] taps_padded;

  if (2 * READS == TAPS) begin : g_even
    assign vector_padded = vector;
    assign taps_padded = taps;
  end else begin : g_odd
    assign vector_padded = {32'd0, vector};
    assign taps_padded = {32'd0, taps};
  end

  // read sequencing
  // shift_toggle comes from clk_d2 and is compared directly so that the first
  // read lands on the first clk_root edge after the boundary. This is a
  // single-cycle clk_d2 to clk_root path into a few control flops.
  logic                  toggle_seen;
  logic                  start;
  logic [COUNT_BITS-1:0] read_index;
  logic                  reading;

  assign start = shift_toggle ^ toggle_seen;
  assign reading = start | (read_index != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      read_index <= '0;
    end else begin
      toggle_seen <= shift_toggle;
      if (reading) begin
        if (read_index == LAST_READ) begin
          read_index <= '0;
        end else begin
          read_index <= read_index + 1'b1;
        end
      end
    end
  end

  // control pipeline: operands, halves, products, sums, accumulators
  logic [4:0] stage_valid;
  logic [4:0] stage_first;
  logic [4:0] stage_last;
  logic [7:0] operand_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], reading};
      stage_first <= {stage_first[3:0], start};
      stage_last <= {stage_last[3:0], reading & (read_index == LAST_READ)};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      operand_tag <= vector_tag;
    end
  end

  // two lanes
  logic signed [37:0] lane_sum_i [2];
  logic signed [37:0] lane_sum_q [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    // operands, read across from clk_d2 while they hold still
    logic signed [15:0] weight_i;
    logic signed [15:0] weight_q;
    logic signed [15:0] sample_i;
    logic signed [15:0] sample_q;

    logic [31:0] weight_word;
    logic [31:0] sample_word;

    assign weight_word = taps_padded[2 * read_index + lane];
    assign sample_word = vector_padded[2 * read_index + lane];

    always_ff @(posedge clk) begin
      weight_i <= weight_word[31:16];
      weight_q <= weight_word[15:0];
      sample_i <= sample_word[31:16];
      sample_q <= sample_word[15:0];
    end

    // half products, w times the signed high and unsigned low byte of x
    logic signed [8:0]  sample_i_low;
    logic signed [8:0]  sample_q_low;
    logic signed [7:0]  sample_i_high;
    logic signed [7:0]  sample_q_high;
    logic signed [24:0] half_ii_low;
    logic signed [24:0] half_qq_low;
    logic signed [24:0] half_iq_low;
    logic signed [24:0] half_qi_low;
    logic signed [23:0] half_ii_high;
    logic signed [23:0] half_qq_high;
    logic signed [23:0] half_iq_high;
    logic signed [23:0] half_qi_high;

    assign sample_i_low = $signed({1'b0, sample_i[7:0]});
    assign sample_q_low = $signed({1'b0, sample_q[7:0]});
    assign sample_i_high = sample_i[15:8];
    assign sample_q_high = sample_q[15:8];

    always_ff @(posedge clk) begin
      half_ii_low <= weight_i * sample_i_low;
      half_qq_low <= weight_q * sample_q_low;
      half_iq_low <= weight_i * sample_q_low;
      half_qi_low <= weight_q * sample_i_low;
      half_ii_high <= weight_i * sample_i_high;
      half_qq_high <= weight_q * sample_q_high;
      half_iq_high <= weight_i * sample_q_high;
      half_qi_high <= weight_q * sample_i_high;
    end

    // full products
    logic signed [31:0] product_ii;
    logic signed [31:0] product_qq;
    logic signed [31:0] product_iq;
    logic signed [31:0] product_qi;

    always_ff @(posedge clk) begin
      product_ii <= (32'(half_ii_high) <<< 8) + 32'(half_ii_low);
      product_qq <= (32'(half_qq_high) <<< 8) + 32'(half_qq_low);
      product_iq <= (32'(half_iq_high) <<< 8) + 32'(half_iq_low);
      product_qi <= (32'(half_qi_high) <<< 8) + 32'(half_qi_low);
    end

    // conj(w) * x
    logic signed [32:0] term_i;
    logic signed [32:0] term_q;

    always_ff @(posedge clk) begin
      term_i <= product_ii + product_qq;
      term_q <= product_iq - product_qi;
    end

    // accumulate
    logic signed [37:0] accumulator_i;
    logic signed [37:0] accumulator_q;

    always_ff @(posedge clk) begin
      if (stage_valid[3]) begin
        if (stage_first[3]) begin
          accumulator_i <= 38'(term_i);
          accumulator_q <= 38'(term_q);
        end else begin
          accumulator_i <= accumulator_i + 38'(term_i);
          accumulator_q <= accumulator_q + 38'(term_q);
        end
      end
    end

    assign lane_sum_i[lane] = accumulator_i;
    assign lane_sum_q[lane] = accumulator_q;
  end

  // tag follows the read
  logic [7:0] tag_pipe [4];

  always_ff @(posedge clk) begin
    if (stage_last[0]) begin
      tag_pipe[0] <= operand_tag;
    end
    tag_pipe[1] <= tag_pipe[0];
    tag_pipe[2] <= tag_pipe[1];
    tag_pipe[3] <= tag_pipe[2];
  end

  // lanes added and rounded by 2**13
  logic               total_valid;
  logic signed [37:0] total_i;
  logic signed [37:0] total_q;
  logic [7:0]         total_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= stage_last[4];
    end
  end

  always_ff @(posedge clk) begin
    total_i <= lane_sum_i[0] + lane_sum_i[1] + 38'sd8192;
    total_q <= lane_sum_q[0] + lane_sum_q[1] + 38'sd8192;
    total_tag <= tag_pipe[3];
  end

  // y = sat(rnd(acc, 14), 16)
  logic signed [23:0] rounded_i;
  logic signed [23:0] rounded_q;
  logic signed [15:0] clipped_i;
  logic signed [15:0] clipped_q;

  assign rounded_i = total_i[37:14];
  assign rounded_q = total_q[37:14];

  always_comb begin
    if (rounded_i > 24'sd32767) begin
      clipped_i = 16'sh7FFF;
    end else if (rounded_i < -24'sd32768) begin
      clipped_i = 16'sh8000;
    end else begin
      clipped_i = rounded_i[15:0];
    end
  end

  always_comb begin
    if (rounded_q > 24'sd32767) begin
      clipped_q = 16'sh7FFF;
    end else if (rounded_q < -24'sd32768) begin
      clipped_q = 16'sh8000;
    end else begin
      clipped_q = rounded_q[15:0];
    end
  end

  // hand-off to clk_d4
  // Estimate and toggle change on the same clk_root edge and then hold for ten
  // cycles, so any clk_d4 edge sees both old or both new.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      estimate_toggle <= 1'b0;
    end else if (total_valid) begin
      estimate_toggle <= ~estimate_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (total_valid) begin
      estimate <= {clipped_i, clipped_q};
      estimate_tag <= total_tag;
    end
  end

  // Crossings stay single-cycle paths. The vector, its tag and the taps hold
  // still while a read is under way, and the estimate changes at most once in
  // four clk_root cycles, so every clk_d4 edge sees each toggle.
  a_operands_stable : assert property (@(posedge clk) disable iff (!rst_n)
    read_index == '0 || (vector == $past(vector) && taps == $past(taps) && vector_tag == $past(vector_tag)));
  a_estimate_spacing : assert property (@(posedge clk) disable iff (!rst_n)
    !total_valid || !($past(total_valid, 1) || $past(total_valid, 2) || $past(total_valid, 3)));

endmodule
