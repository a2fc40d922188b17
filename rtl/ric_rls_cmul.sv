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

  // products
  logic signed [49:0] m_sum;
  logic signed [49:0] m_i;
  logic signed [49:0] m_q;

  always_ff @(posedge clk) begin
    m_sum <= 50'(b_i_r) * 50'(sum_a);
    m_i <= 50'(a_i_r) * 50'(cross_i);
    m_q <= 50'(a_q_r) * 50'(cross_q);
  end

  // combine
  always_ff @(posedge clk) begin
    re <= 51'(m_sum) - 51'(m_q);
    im <= 51'(m_sum) + 51'(m_i);
  end

endmodule
