// Tap filter on clk_root
//
// Two complex MAC lanes compute sum conj(w[k]) * x[k], lane 0 over even k and
// lane 1 over odd k, one tap pair per clk_root cycle. A read starts on the
// first clk_root edge after the reference vector shifts, seen as a change of
// shift_toggle, and ends within the ten clk_root cycles for which the vector
// and the active taps hold still. Products, terms and the accumulator stay
// in carry-save form, so a stage holds either one radix-4 Booth multiplier or
// a few compressor levels. The only carry chains are in the final sum, which
// is split over four stages.
module ric_fir
  import ric_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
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

  // Carry-save words are kept at the full accumulator width from the first
  // product on, because a sum word and its carry word can't be sign-extended
  // one at a time.
  localparam int WIDTH = 38;

  typedef logic [WIDTH-1:0] word_t;

  // 3:2 compressor on whole words, {carry, sum}
  function automatic logic [2*WIDTH-1:0] compress(word_t a, word_t b, word_t c);
    word_t sum;
    word_t carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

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

  // control pipeline: operands, products, terms, accumulator, final sum
  logic [2:0] stage_valid;
  logic [2:0] stage_first;
  logic [6:0] stage_last;
  logic [7:0] operand_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], reading};
      stage_first <= {stage_first[1:0], start};
      stage_last <= {stage_last[5:0], reading & (read_index == LAST_READ)};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      operand_tag <= vector_tag;
    end
  end

  // two lanes
  word_t lane_product_sum [2][4];
  word_t lane_product_carry [2][4];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    // operands, read across from clk_d2 while they hold still
    // The samples are Booth-recoded here, one digit of {-2..2} per bit pair,
    // each as one, two and negate flags. The product with -x_i takes its own
    // negate flags.
    logic signed [15:0] weight_i;
    logic signed [15:0] weight_q;
    logic [7:0]         one_i;
    logic [7:0]         two_i;
    logic [7:0]         negate_i;
    logic [7:0]         one_q;
    logic [7:0]         two_q;
    logic [7:0]         negate_q;
    logic [7:0]         negate_minus_i;

    logic [31:0] weight_word;
    logic [31:0] sample_word;
    logic [16:0] sample_i_padded;
    logic [16:0] sample_q_padded;

    assign weight_word = taps_padded[2 * read_index + lane];
    assign sample_word = vector_padded[2 * read_index + lane];
    assign sample_i_padded = {sample_word[31:16], 1'b0};
    assign sample_q_padded = {sample_word[15:0], 1'b0};

    always_ff @(posedge clk) begin
      weight_i <= weight_word[31:16];
      weight_q <= weight_word[15:0];
      for (int j = 0; j < 8; j++) begin
        one_i[j] <= sample_i_padded[2*j+1] ^ sample_i_padded[2*j];
        two_i[j] <= (sample_i_padded[2*j+2] & ~sample_i_padded[2*j+1] & ~sample_i_padded[2*j])
                  | (~sample_i_padded[2*j+2] & sample_i_padded[2*j+1] & sample_i_padded[2*j]);
        negate_i[j] <= sample_i_padded[2*j+2] & ~(sample_i_padded[2*j+1] & sample_i_padded[2*j]);
        negate_minus_i[j] <= ~sample_i_padded[2*j+2] & (sample_i_padded[2*j+1] | sample_i_padded[2*j]);
        one_q[j] <= sample_q_padded[2*j+1] ^ sample_q_padded[2*j];
        two_q[j] <= (sample_q_padded[2*j+2] & ~sample_q_padded[2*j+1] & ~sample_q_padded[2*j])
                  | (~sample_q_padded[2*j+2] & sample_q_padded[2*j+1] & sample_q_padded[2*j]);
        negate_q[j] <= sample_q_padded[2*j+2] & ~(sample_q_padded[2*j+1] & sample_q_padded[2*j]);
      end
    end

    // Rounding by 2**13 rides in lane 0's first products, in a free bit of
    // the last partial product row.
    logic round_in;

    assign round_in = (lane == 0) && stage_first[0];

    // products ii, qq, iq and -qi in carry-save form
    logic signed [15:0] multiplicand [4];
    logic [7:0]         digit_one [4];
    logic [7:0]         digit_two [4];
    logic [7:0]         digit_negate [4];
    logic               product_round [4];
    word_t              product_sum [4];
    word_t              product_carry [4];

    assign multiplicand[0] = weight_i;
    assign multiplicand[1] = weight_q;
    assign multiplicand[2] = weight_i;
    assign multiplicand[3] = weight_q;
    assign digit_one[0] = one_i;
    assign digit_one[1] = one_q;
    assign digit_one[2] = one_q;
    assign digit_one[3] = one_i;
    assign digit_two[0] = two_i;
    assign digit_two[1] = two_q;
    assign digit_two[2] = two_q;
    assign digit_two[3] = two_i;
    assign digit_negate[0] = negate_i;
    assign digit_negate[1] = negate_q;
    assign digit_negate[2] = negate_q;
    assign digit_negate[3] = negate_minus_i;
    assign product_round[0] = round_in;
    assign product_round[1] = 1'b0;
    assign product_round[2] = round_in;
    assign product_round[3] = 1'b0;

    for (genvar p = 0; p < 4; p++) begin : g_product
      // Row j holds digit j times w, inverted when negative, and the +1 of
      // row j-1 in its empty low bits. Row 8 holds the +1 of row 7.
      word_t       rows [9];
      logic [16:0] selected [8];

      always_comb begin
        for (int j = 0; j < 8; j++) begin
          if (digit_one[p][j]) begin
            selected[j] = {multiplicand[p][15], multiplicand[p]};
          end else if (digit_two[p][j]) begin
            selected[j] = {multiplicand[p], 1'b0};
          end else begin
            selected[j] = '0;
          end
          selected[j] = selected[j] ^ {17{digit_negate[p][j]}};
          rows[j] = {{(WIDTH-17){selected[j][16]}}, selected[j]} << (2 * j);
          if (j > 0) begin
            rows[j][2*j-2] = digit_negate[p][j-1];
          end
        end
        rows[8] = '0;
        rows[8][14] = digit_negate[p][7];
        rows[8][13] = product_round[p];
      end

      // four compressor levels, 9 to 2 rows
      word_t level1 [6];
      word_t level2 [4];
      word_t level3 [3];

      assign {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
      assign {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
      assign {level1[5], level1[4]} = compress(rows[6], rows[7], rows[8]);
      assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
      assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
      assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
      assign level3[2] = level2[3];

      always_ff @(posedge clk) begin
        {product_carry[p], product_sum[p]} <= compress(level3[0], level3[1], level3[2]);
      end
    end

    for (genvar p = 0; p < 4; p++) begin : g_out
      assign lane_product_sum[lane][p] = product_sum[p];
      assign lane_product_carry[lane][p] = product_carry[p];
    end
  end

  // conj(w) * x of both lanes, four compressor levels per component
  word_t term_rows_i [8];
  word_t term_rows_q [8];
  word_t term_i_sum;
  word_t term_i_carry;
  word_t term_q_sum;
  word_t term_q_carry;

  for (genvar lane = 0; lane < 2; lane++) begin : g_rows
    assign term_rows_i[4*lane] = lane_product_sum[lane][0];
    assign term_rows_i[4*lane+1] = lane_product_carry[lane][0];
    assign term_rows_i[4*lane+2] = lane_product_sum[lane][1];
    assign term_rows_i[4*lane+3] = lane_product_carry[lane][1];
    assign term_rows_q[4*lane] = lane_product_sum[lane][2];
    assign term_rows_q[4*lane+1] = lane_product_carry[lane][2];
    assign term_rows_q[4*lane+2] = lane_product_sum[lane][3];
    assign term_rows_q[4*lane+3] = lane_product_carry[lane][3];
  end

  word_t term_i_level1 [6];
  word_t term_i_level2 [4];
  word_t term_i_level3 [3];
  word_t term_q_level1 [6];
  word_t term_q_level2 [4];
  word_t term_q_level3 [3];

  assign {term_i_level1[1], term_i_level1[0]} = compress(term_rows_i[0], term_rows_i[1], term_rows_i[2]);
  assign {term_i_level1[3], term_i_level1[2]} = compress(term_rows_i[3], term_rows_i[4], term_rows_i[5]);
  assign term_i_level1[4] = term_rows_i[6];
  assign term_i_level1[5] = term_rows_i[7];
  assign {term_i_level2[1], term_i_level2[0]} = compress(term_i_level1[0], term_i_level1[1], term_i_level1[2]);
  assign {term_i_level2[3], term_i_level2[2]} = compress(term_i_level1[3], term_i_level1[4], term_i_level1[5]);
  assign {term_i_level3[1], term_i_level3[0]} = compress(term_i_level2[0], term_i_level2[1], term_i_level2[2]);
  assign term_i_level3[2] = term_i_level2[3];

  assign {term_q_level1[1], term_q_level1[0]} = compress(term_rows_q[0], term_rows_q[1], term_rows_q[2]);
  assign {term_q_level1[3], term_q_level1[2]} = compress(term_rows_q[3], term_rows_q[4], term_rows_q[5]);
  assign term_q_level1[4] = term_rows_q[6];
  assign term_q_level1[5] = term_rows_q[7];
  assign {term_q_level2[1], term_q_level2[0]} = compress(term_q_level1[0], term_q_level1[1], term_q_level1[2]);
  assign {term_q_level2[3], term_q_level2[2]} = compress(term_q_level1[3], term_q_level1[4], term_q_level1[5]);
  assign {term_q_level3[1], term_q_level3[0]} = compress(term_q_level2[0], term_q_level2[1], term_q_level2[2]);
  assign term_q_level3[2] = term_q_level2[3];

  always_ff @(posedge clk) begin
    {term_i_carry, term_i_sum} <= compress(term_i_level3[0], term_i_level3[1], term_i_level3[2]);
    {term_q_carry, term_q_sum} <= compress(term_q_level3[0], term_q_level3[1], term_q_level3[2]);
  end

  // accumulate, two compressor levels per component
  word_t accumulator_i_sum;
  word_t accumulator_i_carry;
  word_t accumulator_q_sum;
  word_t accumulator_q_carry;
  word_t folded_i_sum;
  word_t folded_i_carry;
  word_t folded_q_sum;
  word_t folded_q_carry;
  word_t next_i_sum;
  word_t next_i_carry;
  word_t next_q_sum;
  word_t next_q_carry;

  assign {folded_i_carry, folded_i_sum} = compress(accumulator_i_sum, accumulator_i_carry, term_i_sum);
  assign {folded_q_carry, folded_q_sum} = compress(accumulator_q_sum, accumulator_q_carry, term_q_sum);
  assign {next_i_carry, next_i_sum} = compress(folded_i_sum, folded_i_carry, term_i_carry);
  assign {next_q_carry, next_q_sum} = compress(folded_q_sum, folded_q_carry, term_q_carry);

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      if (stage_first[2]) begin
        accumulator_i_sum <= term_i_sum;
        accumulator_i_carry <= term_i_carry;
        accumulator_q_sum <= term_q_sum;
        accumulator_q_carry <= term_q_carry;
      end else begin
        accumulator_i_sum <= next_i_sum;
        accumulator_i_carry <= next_i_carry;
        accumulator_q_sum <= next_q_sum;
        accumulator_q_carry <= next_q_carry;
      end
    end
  end

  // tag follows the read
  logic [7:0] tag_pipe [6];

  always_ff @(posedge clk) begin
    if (stage_last[0]) begin
      tag_pipe[0] <= operand_tag;
    end
    for (int k = 1; k < 6; k++) begin
      tag_pipe[k] <= tag_pipe[k-1];
    end
  end

  // final sum
  // The accumulator is resolved in four chunks, one a stage, because
  // synthesis maps every adder here as a ripple chain. Only the carry of the
  // lowest chunk is kept, as rounding drops bits 13:0.
  logic [23:0] rounded [2];

  for (genvar c = 0; c < 2; c++) begin : g_final
    word_t sum_row;
    word_t carry_row;

    if (c == 0) begin : g_i
      assign sum_row = accumulator_i_sum;
      assign carry_row = accumulator_i_carry;
    end else begin : g_q
      assign sum_row = accumulator_q_sum;
      assign carry_row = accumulator_q_carry;
    end

    // bits 9:0
    logic [10:0] chunk_a;
    logic        carry_a;
    logic [27:0] sum_a;
    logic [27:0] carry_row_a;

    assign chunk_a = {1'b0, sum_row[9:0]} + {1'b0, carry_row[9:0]};

    always_ff @(posedge clk) begin
      carry_a <= chunk_a[10];
      sum_a <= sum_row[37:10];
      carry_row_a <= carry_row[37:10];
    end

    // bits 19:10
    logic [10:0] chunk_b;
    logic        carry_b;
    logic [5:0]  bits_b;
    logic [17:0] sum_b;
    logic [17:0] carry_row_b;

    assign chunk_b = {1'b0, sum_a[9:0]} + {1'b0, carry_row_a[9:0]} + 11'(carry_a);

    always_ff @(posedge clk) begin
      carry_b <= chunk_b[10];
      bits_b <= chunk_b[9:4];
      sum_b <= sum_a[27:10];
      carry_row_b <= carry_row_a[27:10];
    end

    // bits 28:20
    logic [9:0]  chunk_c;
    logic        carry_c;
    logic [14:0] bits_c;
    logic [8:0]  sum_c;
    logic [8:0]  carry_row_c;

    assign chunk_c = {1'b0, sum_b[8:0]} + {1'b0, carry_row_b[8:0]} + 10'(carry_b);

    always_ff @(posedge clk) begin
      carry_c <= chunk_c[9];
      bits_c <= {chunk_c[8:0], bits_b};
      sum_c <= sum_b[17:9];
      carry_row_c <= carry_row_b[17:9];
    end

    // bits 37:29
    logic [8:0] chunk_d;

    assign chunk_d = sum_c + carry_row_c + 9'(carry_c);

    always_ff @(posedge clk) begin
      rounded[c] <= {chunk_d, bits_c};
    end
  end

  logic       total_valid;
  logic [7:0] total_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= stage_last[6];
    end
  end

  always_ff @(posedge clk) begin
    total_tag <= tag_pipe[5];
  end

  // y = sat(rnd(acc, 14), 16), the rounding constant is already in
  logic signed [23:0] rounded_i;
  logic signed [23:0] rounded_q;
  logic signed [15:0] clipped_i;
  logic signed [15:0] clipped_q;

  assign rounded_i = rounded[0];
  assign rounded_q = rounded[1];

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
  // four clk_root cycles, so every clk_d4 edge sees each toggle. Both rest on
  // the clock ratios of func mode, so they are off in scan shift, where every
  // domain runs on scan_clk. Only these assertions read test_enable.
  a_operands_stable : assert property (@(posedge clk) disable iff (!rst_n || test_enable)
    read_index == '0 || (vector == $past(vector) && taps == $past(taps) && vector_tag == $past(vector_tag)));
  a_estimate_spacing : assert property (@(posedge clk) disable iff (!rst_n || test_enable)
    !total_valid || !($past(total_valid, 1) || $past(total_valid, 2) || $past(total_valid, 3)));

endmodule
