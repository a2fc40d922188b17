// Complex product a * b (or a * conj(b)) with three multipliers, three register stages
module ric_rls_cmul (
  input  logic               clk,
  input  logic signed [31:0] a_i,
  input  logic signed [31:0] a_q,
  input  logic signed [16:0] b_i,
  input  logic signed [16:0] b_q,
  input  logic               conj_b,
  output logic signed [50:0] re,
  output logic signed [50:0] im
);

  // pre-add
  logic signed [32:0] sum_a;
  logic signed [17:0] cross_i;
  logic signed [17:0] cross_q;
  logic signed [31:0] a_i_r;
  logic signed [31:0] a_q_r;
  logic signed [16:0] b_i_r;

  always_ff @(posedge clk) begin
    sum_a <= 33'(a_i) + 33'(a_q);
    if (conj_b) begin
      cross_i <= -(18'(b_q) + 18'(b_i));
      cross_q <= 18'(b_i) - 18'(b_q);
    end else begin
      cross_i <= 18'(b_q) - 18'(b_i);
      cross_q <= 18'(b_i) + 18'(b_q);
    end
    a_i_r <= a_i;
    a_q_r <= a_q;
    b_i_r <= b_i;
  end

  // 33x18 signed product from radix-4 Booth rows, a carry-save tree and one adder.
  // The sign of every row is inverted and the borrow it stands for is collected in
  // one constant, so no row needs sign extension.
  localparam int ROWS = 9;
  localparam int TERMS = ROWS + 1;

  function automatic logic [50:0] sign_constant();
    logic [50:0] value;
    value = '0;
    for (int row = 0; row < ROWS; row++) begin
      value = value - (51'(1) << (33 + 2 * row));
    end
    return value;
  endfunction

  localparam logic [50:0] SIGN_CONSTANT = sign_constant();

  function automatic logic signed [50:0] booth_product(input logic signed [32:0] a,
                                                       input logic signed [17:0] b);
    logic [19:0] b_ext;
    logic [50:0] terms [3 * TERMS];
    logic [50:0] correction;
    b_ext = {b[17], b, 1'b0};
    correction = SIGN_CONSTANT;

    // Booth rows
    for (int row = 0; row < ROWS; row++) begin
      logic one;
      logic two;
      logic negative;
      logic [33:0] digit;
      one = b_ext[2 * row] ^ b_ext[2 * row + 1];
      two = (b_ext[2 * row + 2] & !b_ext[2 * row + 1] & !b_ext[2 * row])
            | (!b_ext[2 * row + 2] & b_ext[2 * row + 1] & b_ext[2 * row]);
      negative = b_ext[2 * row + 2];
      for (int bit_index = 0; bit_index <= 33; bit_index++) begin
        logic plain;
        logic doubled;
        plain = bit_index < 33 ? a[bit_index] : a[32];
        doubled = bit_index > 0 ? a[bit_index - 1] : 1'b0;
        digit[bit_index] = ((one & plain) | (two & doubled)) ^ negative;
      end
      terms[row] = 51'({!digit[33], digit[32:0]}) << (2 * row);
      correction[2 * row] = negative;
    end
    terms[ROWS] = correction;

    // carry-save tree, each step takes three terms from the front and appends two
    for (int step = 0; step < TERMS - 2; step++) begin
      logic [50:0] x;
      logic [50:0] y;
      logic [50:0] z;
      x = terms[3 * step];
      y = terms[3 * step + 1];
      z = terms[3 * step + 2];
      terms[TERMS + 2 * step] = x ^ y ^ z;
      terms[TERMS + 2 * step + 1] = ((x & y) | (x & z) | (y & z)) << 1;
    end
    return terms[3 * TERMS - 6] + terms[3 * TERMS - 5];
  endfunction

  // products
  logic signed [49:0] m_sum;
  logic signed [49:0] m_i;
  logic signed [49:0] m_q;

  always_ff @(posedge clk) begin
    m_sum <= 50'(booth_product(sum_a, 18'(b_i_r)));
    m_i <= 50'(booth_product(33'(a_i_r), cross_i));
    m_q <= 50'(booth_product(33'(a_q_r), cross_q));
  end

  // combine
  always_ff @(posedge clk) begin
    re <= 51'(m_sum) - 51'(m_q);
    im <= 51'(m_sum) + 51'(m_i);
  end

endmodule
