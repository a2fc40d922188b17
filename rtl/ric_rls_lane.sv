// One RLS lane: serves two antennas of one round, the first's update overlapping the second's product.
// The product unit streams P and x row by row into u = P x, a small multiplier forms s, and a
// shared reciprocal gives r. The update unit then runs gain, tap and matrix operations of two
// cycles each, reading and writing the antenna's SRAM once per operation.
module ric_rls_lane
  import ric_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [1:0]        snap_ok,
  input  logic [3:0]        lambda_shift,
  input  logic [31:0]       delta_inv,
  output logic [1:0][4:0]   snap_addr,
  input  logic [1:0][31:0]  snap_data,
  output logic [1:0]        mem_ce,
  output logic [1:0]        mem_we,
  output logic [1:0][7:0]   mem_addr,
  output logic [1:0][63:0]  mem_wdata,
  input  logic [1:0][63:0]  mem_rdata,
  output logic [1:0]        tap_valid,
  output logic [1:0][4:0]   tap_addr,
  output logic [1:0][31:0]  tap_data,
  output logic [1:0]        stat_skipped,
  output logic [1:0]        stat_reinit,
  output logic              finished
);

  localparam int N = TAPS;
  localparam int SNAP_E = N;
  localparam int SNAP_FLAGS = N + 1;

  typedef enum logic [1:0] {
    OP_GAIN,
    OP_TAP,
    OP_MATRIX
  } op_kind_t;

  // snapshot input register, the SRAM read data arrives registered by the engine
  logic [31:0] snap_in [2];

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      snap_in[port] <= snap_data[port];
    end
  end

  // ---------------------------------------------------------------------------------------------
  // product sequencer

  logic       product_run;
  logic       product_antenna;
  logic [4:0] product_row;
  logic [4:0] product_column;
  logic [7:0] product_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_run <= 1'b0;
      product_antenna <= 1'b0;
      product_row <= '0;
      product_column <= '0;
      product_address <= '0;
    end else if (start) begin
      product_run <= 1'b1;
      product_antenna <= 1'b0;
      product_row <= '0;
      product_column <= '0;
      product_address <= '0;
    end else if (product_run) begin
      if (product_column == 5'(N - 1)) begin
        product_column <= '0;
        if (product_row == 5'(N - 1)) begin
          product_row <= '0;
          product_address <= '0;
          product_antenna <= 1'b1;
          if (product_antenna) begin
            product_run <= 1'b0;
          end
        end else begin
          product_row <= product_row + 5'd1;
          product_address <= 8'(product_row) + 8'd1;
        end
      end else begin
        product_column <= product_column + 5'd1;
        if (product_column < product_row) begin
          product_address <= product_address + 8'(N - 1) - 8'(product_column);
        end else begin
          product_address <= product_address + 8'd1;
        end
      end
    end
  end

  // error and flag reads on the port that the product is not using
  logic [1:0]      side_run;
  logic [1:0]      side_step;
  logic            product_handover;

  assign product_handover = product_run && !product_antenna && product_column == 5'(N - 1)
                            && product_row == 5'(N - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_run <= '0;
      side_step <= '0;
    end else begin
      for (int port = 0; port < 2; port++) begin
        if (side_run[port]) begin
          side_step[port] <= 1'b1;
          if (side_step[port]) begin
            side_run[port] <= 1'b0;
            side_step[port] <= 1'b0;
          end
        end
      end
      if (start) begin
        side_run[1] <= 1'b1;
        side_step[1] <= 1'b0;
      end
      if (product_handover) begin
        side_run[0] <= 1'b1;
        side_step[0] <= 1'b0;
      end
    end
  end

  // snapshot addresses
  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (product_run && product_antenna == 1'(port)) begin
        snap_addr[port] <= product_column;
      end else if (side_step[port]) begin
        snap_addr[port] <= 5'(SNAP_FLAGS);
      end else begin
        snap_addr[port] <= 5'(SNAP_E);
      end
    end
  end

  // side read tags, data four cycles after the step
  logic [1:0] side_valid_pipe [4];
  logic [1:0] side_flags_pipe [4];
  logic [1:0][15:0] error_i;
  logic [1:0][15:0] error_q;
  logic [1:0]       snap_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 4; stage++) begin
        side_valid_pipe[stage] <= '0;
        side_flags_pipe[stage] <= '0;
      end
    end else begin
      side_valid_pipe[0] <= side_run;
      side_flags_pipe[0] <= side_step;
      for (int stage = 1; stage < 4; stage++) begin
        side_valid_pipe[stage] <= side_valid_pipe[stage - 1];
        side_flags_pipe[stage] <= side_flags_pipe[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (side_valid_pipe[3][port]) begin
        if (side_flags_pipe[3][port]) begin
          snap_valid[port] <= snap_in[port][0];
        end else begin
          error_i[port] <= snap_in[port][31:16];
          error_q[port] <= snap_in[port][15:0];
        end
      end
    end
  end

  // product tags, stage 1 is the SRAM request, stage 4 the operands
  typedef struct packed {
    logic       antenna;
    logic       conj;
    logic       diag;
    logic       first;
    logic       last;
    logic [4:0] row;
    logic [7:0] address;
  } product_tag_t;

  logic [8:1]         product_valid;
  product_tag_t [8:1] product_tag;
  product_tag_t product_issue;

  always_comb begin
    product_issue.antenna = product_antenna;
    product_issue.conj = product_column < product_row;
    product_issue.diag = product_column == product_row;
    product_issue.first = product_column == 5'd0;
    product_issue.last = product_column == 5'(N - 1);
    product_issue.row = product_row;
    product_issue.address = product_address;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= '0;
    end else begin
      product_valid <= {product_valid[7:1], product_run};
    end
  end

  always_ff @(posedge clk) begin
    product_tag[1] <= product_issue;
    for (int stage = 2; stage <= 8; stage++) begin
      product_tag[stage] <= product_tag[stage - 1];
    end
  end

  // operands
  logic [63:0] matrix_operand;
  logic [31:0] x_operand;

  logic        operand_antenna;

  assign operand_antenna = product_tag[4].antenna;
  assign matrix_operand = mem_rdata[operand_antenna];
  assign x_operand = snap_in[operand_antenna];

  // big flag and diagonal x for s
  logic [1:0]  big;
  logic [31:0] x_diag;
  logic [31:0] x_row;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      big <= '0;
    end else if (product_valid[4] && product_tag[4].diag
                 && !matrix_operand[63] && matrix_operand[62]) begin
      big[product_tag[4].antenna] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid[4] && product_tag[4].diag) begin
      x_diag <= x_operand;
    end
    if (product_valid[4] && product_tag[4].last) begin
      x_row <= product_tag[4].diag ? x_operand : x_diag;
    end
  end

  // product multiplier
  logic signed [50:0] product_re;
  logic signed [50:0] product_im;

  ric_rls_cmul u_product (
    .clk    (clk),
    .a_i    (matrix_operand[63:32]),
    .a_q    (matrix_operand[31:0]),
    .b_i    (17'(signed'(x_operand[31:16]))),
    .b_q    (17'(signed'(x_operand[15:0]))),
    .conj_b (product_tag[4].conj),
    .re     (product_re),
    .im     (product_im)
  );

  // row accumulation
  logic signed [53:0] acc_i;
  logic signed [53:0] acc_q;

  // One adder for each part, the conjugate subtracts by inversion and a carry. There is no
  // enable, because every row starts with its first product and is read only after its last.
  logic signed [53:0] acc_i_base;
  logic signed [53:0] acc_q_base;
  logic signed [53:0] acc_q_term;

  assign acc_i_base = product_tag[7].first ? '0 : acc_i;
  assign acc_q_base = product_tag[7].first ? '0 : acc_q;
  assign acc_q_term = product_tag[7].conj ? ~54'(product_im) : 54'(product_im);

  always_ff @(posedge clk) begin
    acc_i <= acc_i_base + 54'(product_re);
    acc_q <= acc_q_base + acc_q_term + 54'(product_tag[7].conj);
  end

  // u = sat(rnd(acc, 15), 32)
  function automatic logic signed [31:0] round_u(input logic signed [53:0] value);
    logic signed [39:0] rounded;
    rounded = 40'(value >>> 15) + 40'(value[14]);
    if (rounded > 40'sh7FFF_FFFF) begin
      return 32'sh7FFF_FFFF;
    end else if (rounded < -40'sh8000_0000) begin
      return -32'sh8000_0000;
    end else begin
      return 32'(rounded);
    end
  endfunction

  logic [63:0] u_bank [2][N];
  logic [63:0] u_new;
  logic        u_valid;
  logic        u_antenna;
  logic [4:0]  u_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u_valid <= 1'b0;
    end else begin
      u_valid <= product_valid[8] && product_tag[8].last;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid[8] && product_tag[8].last) begin
      u_new <= {round_u(acc_i), round_u(acc_q)};
      u_antenna <= product_tag[8].antenna;
      u_row <= product_tag[8].row;
    end
    if (u_valid) begin
      u_bank[u_antenna][u_row] <= u_new;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // s = rnd(sum of x.i*u.i + x.q*u.q, 15), one 17x17 product per cycle, four per row

  logic        s_busy;
  logic [1:0]  s_pass;
  logic signed [33:0] s_product;
  logic        s_product_valid;
  logic        s_product_high;
  logic        s_product_first;
  logic        s_product_end;
  logic signed [55:0] s_acc;
  logic        s_done;
  logic        s_done_antenna;

  // u_new and x_row hold for a whole product row, N cycles, longer than the four passes
  logic signed [16:0] s_factor_x;
  logic signed [16:0] s_factor_u;
  logic signed [16:0] s_operand_x;
  logic signed [16:0] s_operand_u;
  logic        s_operand_valid;
  logic        s_operand_high;
  logic        s_operand_first;
  logic        s_operand_end;
  logic signed [55:0] s_acc_base;
  logic signed [55:0] s_term;

  assign s_acc_base = s_product_first ? '0 : s_acc;
  assign s_term = s_product_high ? 56'(s_product) <<< 16 : 56'(s_product);

  always_comb begin
    s_factor_x = s_pass[1] ? 17'(signed'(x_row[15:0])) : 17'(signed'(x_row[31:16]));
    case (s_pass)
      2'd0: s_factor_u = {1'b0, u_new[47:32]};
      2'd1: s_factor_u = 17'(signed'(u_new[63:48]));
      2'd2: s_factor_u = {1'b0, u_new[15:0]};
      default: s_factor_u = 17'(signed'(u_new[31:16]));
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_busy <= 1'b0;
      s_pass <= '0;
      s_operand_valid <= 1'b0;
      s_product_valid <= 1'b0;
      s_done <= 1'b0;
    end else begin
      s_done <= 1'b0;
      if (u_valid) begin
        s_busy <= 1'b1;
        s_pass <= '0;
      end else if (s_busy) begin
        s_pass <= s_pass + 2'd1;
        if (s_pass == 2'd3) begin
          s_busy <= 1'b0;
        end
      end
      s_operand_valid <= s_busy;
      s_product_valid <= s_operand_valid;
      if (s_product_valid && s_product_end) begin
        s_done <= 1'b1;
      end
    end
  end

  // The factors are registered ahead of the product, because the pass select
  // and the 17x17 product did not fit one clk_d2 cycle in the placed top.
  always_ff @(posedge clk) begin
    s_operand_x <= s_factor_x;
    s_operand_u <= s_factor_u;
    s_operand_high <= s_pass[0];
    s_operand_first <= u_row == 5'd0 && s_pass == 2'd0;
    s_operand_end <= u_row == 5'(N - 1) && s_pass == 2'd3;
  end

  always_ff @(posedge clk) begin
    s_product <= s_operand_x * s_operand_u;
    s_product_high <= s_operand_high;
    s_product_first <= s_operand_first;
    s_product_end <= s_operand_end;
    if (s_product_valid) begin
      s_acc <= s_acc_base + s_term;
    end
    if (s_product_valid && s_product_end) begin
      s_done_antenna <= u_antenna;
    end
  end

  // alpha and the reinitialisation decision
  logic signed [40:0] s_rounded;
  logic               alpha_start;
  logic               alpha_antenna;
  logic [39:0]        alpha;
  logic [1:0]         reinit;
  logic [39:0]        lambda_q24;

  logic [2:0]         lambda_step;

  assign lambda_q24 = 40'h100_0000 - (40'h100_0000 >> lambda_shift);
  assign lambda_step = 3'(lambda_shift - 4'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alpha_start <= 1'b0;
      reinit <= '0;
    end else begin
      alpha_start <= s_done;
      if (start) begin
        reinit <= '0;
      end else if (alpha_start) begin
        reinit[alpha_antenna] <= s_rounded[40];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_done) begin
      s_rounded <= 41'(s_acc >>> 15) + 41'(s_acc[14]);
      alpha_antenna <= s_done_antenna;
    end
  end

  assign alpha = lambda_q24 + 40'(s_rounded);

  // reciprocal
  logic        recip_done;
  logic [31:0] recip_result;
  logic        recip_antenna;
  logic [1:0][31:0] gain_recip;
  logic [1:0]  prepared;

  ric_rls_recip u_recip (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (alpha_start),
    .alpha  (alpha),
    .result (recip_result),
    .done   (recip_done)
  );

  always_ff @(posedge clk) begin
    if (alpha_start) begin
      recip_antenna <= alpha_antenna;
    end
    if (recip_done) begin
      gain_recip[recip_antenna] <= recip_result;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      prepared <= '0;
    end else if (recip_done) begin
      prepared[recip_antenna] <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // update sequencer

  typedef enum logic [2:0] {
    UPDATE_IDLE,
    UPDATE_CLEAR,
    UPDATE_GAIN0,
    UPDATE_WAIT,
    UPDATE_ROW
  } update_state_t;

  typedef enum logic [1:0] {
    SUB_GAIN,
    SUB_TAP,
    SUB_MATRIX
  } update_sub_t;

  update_state_t update_state;
  update_sub_t   update_sub;
  logic          update_antenna;
  logic          update_pass;
  logic [1:0]    update_wait;
  logic [4:0]    update_row;
  logic [4:0]    update_column;
  logic [7:0]    update_address;
  logic [1:0]    pending;
  logic [1:0]    snap_ok_r;
  logic [1:0]    skip;
  logic [1:0]    write_enable;

  assign skip = ~snap_ok_r | ~snap_valid;
  assign write_enable = ~skip;

  always_ff @(posedge clk) begin
    if (start) begin
      snap_ok_r <= snap_ok;
    end
  end

  // issued operation
  logic            issue_valid;
  op_kind_t        issue_kind;
  logic [4:0]      issue_index;
  logic [7:0]      issue_address;
  logic            issue_final;

  always_comb begin
    issue_valid = 1'b0;
    issue_kind = OP_GAIN;
    issue_index = '0;
    issue_address = '0;
    issue_final = 1'b0;
    case (update_state)
      UPDATE_GAIN0: begin
        issue_valid = 1'b1;
      end
      UPDATE_ROW: begin
        issue_valid = 1'b1;
        case (update_sub)
          SUB_GAIN: begin
            issue_index = update_row + 5'd1;
          end
          SUB_TAP: begin
            issue_kind = OP_TAP;
            issue_index = update_row;
            issue_address = 8'(TAP_BASE) + 8'(update_row);
          end
          default: begin
            issue_kind = OP_MATRIX;
            issue_index = update_column;
            issue_address = update_address;
            issue_final = update_row == 5'(N - 1) && update_column == 5'(N - 1);
          end
        endcase
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_state <= UPDATE_IDLE;
      update_sub <= SUB_GAIN;
      update_antenna <= 1'b0;
      update_pass <= 1'b0;
      update_wait <= '0;
      update_row <= '0;
      update_column <= '0;
      update_address <= '0;
      pending <= '0;
    end else begin
      if (start) begin
        pending <= 2'b11;
      end
      case (update_state)
        UPDATE_IDLE: begin
          if (pending[0] && prepared[0]) begin
            update_antenna <= 1'b0;
            update_state <= UPDATE_CLEAR;
          end else if (!pending[0] && pending[1] && prepared[1]) begin
            update_antenna <= 1'b1;
            update_state <= UPDATE_CLEAR;
          end
        end
        UPDATE_CLEAR: begin
          update_pass <= 1'b0;
          update_state <= UPDATE_GAIN0;
        end
        UPDATE_GAIN0: begin
          update_pass <= ~update_pass;
          if (update_pass) begin
            update_wait <= '0;
            update_state <= UPDATE_WAIT;
          end
        end
        UPDATE_WAIT: begin
          update_wait <= update_wait + 2'd1;
          if (update_wait == 2'd3) begin
            update_row <= '0;
            update_column <= '0;
            update_address <= '0;
            update_sub <= SUB_GAIN;
            update_state <= UPDATE_ROW;
          end
        end
        UPDATE_ROW: begin
          update_pass <= ~update_pass;
          if (update_pass) begin
            case (update_sub)
              SUB_GAIN: begin
                update_sub <= SUB_TAP;
              end
              SUB_TAP: begin
                update_sub <= SUB_MATRIX;
                update_column <= update_row;
              end
              default: begin
                update_address <= update_address + 8'd1;
                if (update_column == 5'(N - 1)) begin
                  if (update_row == 5'(N - 1)) begin
                    pending[update_antenna] <= 1'b0;
                    update_state <= UPDATE_IDLE;
                  end else begin
                    update_row <= update_row + 5'd1;
                    if (update_row + 5'd2 < 5'(N)) begin
                      update_sub <= SUB_GAIN;
                    end else begin
                      update_sub <= SUB_TAP;
                    end
                  end
                end else begin
                  update_column <= update_column + 5'd1;
                end
              end
            endcase
          end
        end
        default: update_state <= UPDATE_IDLE;
      endcase
    end
  end

  // operands
  logic [63:0] k_current;
  logic [63:0] k_next;
  logic [63:0] u_operand;
  logic [31:0] recip_operand;

  assign u_operand = u_bank[update_antenna][issue_index];
  assign recip_operand = gain_recip[update_antenna];

  logic signed [31:0] op_a_i;
  logic signed [31:0] op_a_q;
  logic signed [16:0] op_b_i;
  logic signed [16:0] op_b_q;
  logic               op_conj;

  always_ff @(posedge clk) begin
    case (issue_kind)
      OP_GAIN: begin
        op_a_i <= u_operand[63:32];
        op_a_q <= u_operand[31:0];
        op_b_i <= update_pass ? {1'b0, recip_operand[31:16]} : {1'b0, recip_operand[15:0]};
        op_b_q <= '0;
        op_conj <= 1'b0;
      end
      OP_TAP: begin
        op_a_i <= k_next[63:32];
        op_a_q <= k_next[31:0];
        op_b_i <= update_pass ? 17'sd0 : 17'(signed'(error_i[update_antenna]));
        op_b_q <= update_pass ? 17'sd0 : 17'(signed'(error_q[update_antenna]));
        op_conj <= 1'b1;
      end
      default: begin
        op_a_i <= k_current[63:32];
        op_a_q <= k_current[31:0];
        op_b_i <= update_pass ? 17'(signed'(u_operand[63:48])) : {1'b0, u_operand[47:32]};
        op_b_q <= update_pass ? 17'(signed'(u_operand[31:16])) : {1'b0, u_operand[15:0]};
        op_conj <= 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (update_state == UPDATE_ROW && update_sub == SUB_TAP && !update_pass) begin
      k_current <= k_next;
    end
  end

  // update tags, stage 0 holds the operands
  typedef struct packed {
    op_kind_t   kind;
    logic       high;
    logic       antenna;
    logic       diag;
    logic       final_op;
    logic [4:0] index;
    logic [7:0] address;
  } update_tag_t;

  logic [9:0]        update_valid;
  update_tag_t [9:0] update_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= '0;
    end else begin
      update_valid <= {update_valid[8:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    update_tag[0].kind <= issue_kind;
    update_tag[0].high <= update_pass;
    update_tag[0].antenna <= update_antenna;
    update_tag[0].diag <= update_row == update_column;
    update_tag[0].final_op <= issue_final;
    update_tag[0].index <= issue_index;
    update_tag[0].address <= issue_address;
    for (int stage = 1; stage <= 9; stage++) begin
      update_tag[stage] <= update_tag[stage - 1];
    end
  end

  // update multiplier
  logic signed [50:0] update_re;
  logic signed [50:0] update_im;

  ric_rls_cmul u_update (
    .clk    (clk),
    .a_i    (op_a_i),
    .a_q    (op_a_q),
    .b_i    (op_b_i),
    .b_q    (op_b_q),
    .conj_b (op_conj),
    .re     (update_re),
    .im     (update_im)
  );

  // 32x32 products from the low and high halves
  // The real part of an operation is finished in the cycle after its high half and the imaginary
  // part one cycle later, so a single adder, rounding and 1/lambda path serves both.
  logic signed [50:0] low_re;
  logic signed [50:0] high_im;
  logic signed [50:0] low_im;
  logic               real_turn;
  logic signed [66:0] full;
  logic               full_real;
  logic               full_imag;
  op_kind_t           full_kind;
  logic               full_antenna;
  logic [63:0]        read_data;
  logic signed [31:0] old_value;
  logic [31:0]        old_imag;

  assign real_turn = update_valid[3] && update_tag[3].high;
  assign read_data = mem_rdata[update_tag[3].antenna];

  logic signed [50:0] part_low;
  logic signed [50:0] part_high;

  assign part_low = real_turn ? low_re : low_im;
  assign part_high = real_turn ? update_re : high_im;

  always_ff @(posedge clk) begin
    low_re <= update_re;
    high_im <= update_im;
    low_im <= high_im;
    full <= 67'(part_low) + (67'(part_high) <<< 16);
    if (real_turn) begin
      full_kind <= update_tag[3].kind;
      full_antenna <= update_tag[3].antenna;
    end
  end

  // old word, read one cycle ahead so that the sum starts from a register
  always_ff @(posedge clk) begin
    if (real_turn) begin
      old_value <= read_data[63:32];
    end else begin
      old_value <= old_imag;
    end
    old_imag <= read_data[31:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_real <= 1'b0;
      full_imag <= 1'b0;
    end else begin
      full_real <= real_turn;
      full_imag <= full_real;
    end
  end

  // rounding, old value and 1/lambda
  function automatic logic signed [31:0] saturate(input logic signed [33:0] value);
    if (value > 34'sh7FFF_FFFF) begin
      return 32'sh7FFF_FFFF;
    end else if (value < -34'sh8000_0000) begin
      return -32'sh8000_0000;
    end else begin
      return 32'(value);
    end
  endfunction

  // A shift by k*m is a fixed shift by 3k and three steps chosen by the bits of m - 3, which is
  // exact because floor shifts add up. The register block keeps m within 3 to 10.
  function automatic logic signed [33:0] shift_steps(input logic signed [33:0] value,
                                                     input int step,
                                                     input logic [2:0] select);
    logic signed [33:0] result;
    result = value >>> (3 * step);
    if (select[0]) begin
      result = result >>> step;
    end
    if (select[1]) begin
      result = result >>> (2 * step);
    end
    if (select[2]) begin
      result = result >>> (4 * step);
    end
    return result;
  endfunction

  function automatic logic signed [33:0] div_lambda(input logic signed [33:0] value,
                                                    input logic [2:0] select);
    return value + shift_steps(value, 1, select) + shift_steps(value, 2, select)
           + shift_steps(value, 3, select);
  endfunction

  function automatic logic signed [15:0] tap_value(input logic signed [31:0] weight);
    logic signed [32:0] rounded;
    rounded = (33'(weight) + 33'sd32768) >>> 16;
    if (rounded > 33'sd32767) begin
      return 16'sh7FFF;
    end else begin
      return 16'(rounded);
    end
  endfunction

  // rnd(v, s) is floor(v / 2**s) plus bit s - 1 of v, so the rounding enters as a carry
  logic signed [43:0] shifted;
  logic signed [43:0] addend;
  logic               round_carry;
  logic [16:0]        sum_low_next;
  logic [15:0]        sum_low;
  logic               sum_carry;
  logic signed [15:0] old_high;
  logic signed [17:0] addend_high;
  logic               above_next;
  logic               below_next;
  logic               low_above;
  logic               low_below;
  op_kind_t           low_kind;
  logic               low_antenna;
  logic signed [33:0] sum;
  logic               sum_above;
  logic               sum_below;
  logic signed [33:0] clamped;
  op_kind_t           sum_kind;
  logic               sum_antenna;
  logic signed [33:0] scaled;
  logic signed [31:0] result_i;
  logic signed [31:0] result_q;

  always_comb begin
    if (full_kind == OP_TAP) begin
      shifted = 44'(full >>> 9);
      addend = shifted;
      round_carry = full[8];
    end else begin
      shifted = 44'(full >>> 24);
      addend = ~shifted;
      round_carry = !full[23];
    end
  end

  // An addend beyond 33 bits decides the clamp by its sign alone, because the old value has 32.
  // Otherwise the sum fits 34 bits, which are added in two halves with a registered carry.
  assign above_next = !addend[43] && addend[42:32] != '0;
  assign below_next = addend[43] && addend[42:32] != '1;
  assign sum_low_next = {1'b0, old_value[15:0]} + {1'b0, addend[15:0]} + 17'(round_carry);

  always_ff @(posedge clk) begin
    sum_low <= sum_low_next[15:0];
    sum_carry <= sum_low_next[16];
    old_high <= old_value[31:16];
    addend_high <= addend[33:16];
    low_above <= above_next;
    low_below <= below_next;
    low_kind <= full_kind;
    low_antenna <= full_antenna;
  end

  always_ff @(posedge clk) begin
    sum[33:16] <= 18'(old_high) + addend_high + 18'(sum_carry);
    sum[15:0] <= sum_low;
    sum_above <= low_above;
    sum_below <= low_below;
    sum_kind <= low_kind;
    sum_antenna <= low_antenna;
  end

  // Values beyond 33 bits saturate after 1/lambda as well, because div_lambda is monotonic,
  // so the sum is clamped to 34 bits before it.
  always_comb begin
    if (sum_above || (!sum_below && sum > 34'sh0_8000_0000)) begin
      clamped = 34'sh0_8000_0000;
    end else if (sum_below || sum < -34'sh0_8000_0001) begin
      clamped = -34'sh0_8000_0001;
    end else begin
      clamped = sum;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_kind == OP_MATRIX && !big[sum_antenna]) begin
      scaled <= div_lambda(clamped, lambda_step);
    end else begin
      scaled <= clamped;
    end
  end

  // real part one cycle ahead of the imaginary part
  always_ff @(posedge clk) begin
    result_q <= saturate(scaled);
    result_i <= result_q;
  end

  // gain
  logic signed [37:0] gain_rounded;
  logic signed [31:0] gain_value;

  assign gain_rounded = 38'(full >>> 30) + 38'(full[29]);

  always_comb begin
    if (gain_rounded > 38'sh7FFF_FFFF) begin
      gain_value = 32'sh7FFF_FFFF;
    end else if (gain_rounded < -38'sh8000_0000) begin
      gain_value = -32'sh8000_0000;
    end else begin
      gain_value = 32'(gain_rounded);
    end
  end

  always_ff @(posedge clk) begin
    if (full_real && full_kind == OP_GAIN) begin
      k_next[63:32] <= gain_value;
    end
    if (full_imag && full_kind == OP_GAIN) begin
      k_next[31:0] <= gain_value;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // SRAM requests and tap writes

  logic [1:0] mark_pending;
  logic       write_stage;
  logic       read_stage;

  // Reads go out at tag 0 and writes at tag 9 of a high pass. The odd distance keeps them in
  // different cycles on the single SRAM port.
  assign write_stage = update_valid[9] && update_tag[9].high && update_tag[9].kind != OP_GAIN;
  assign read_stage = update_valid[0] && update_tag[0].high && update_tag[0].kind != OP_GAIN;

  // Antenna 1 is served last, so its final write ends the lane's round. A flop of its own would
  // copy mark_pending[1], and synthesis would merge the pair.
  assign finished = mark_pending[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_pending <= '0;
      stat_skipped <= '0;
      stat_reinit <= '0;
    end else begin
      mark_pending <= '0;
      stat_skipped <= '0;
      stat_reinit <= '0;
      if (write_stage && update_tag[9].final_op) begin
        mark_pending[update_tag[9].antenna] <= 1'b1;
      end
      if (update_state == UPDATE_CLEAR) begin
        stat_skipped[update_antenna] <= skip[update_antenna];
        stat_reinit[update_antenna] <= !skip[update_antenna] && reinit[update_antenna];
      end
    end
  end

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      mem_ce[port] = 1'b0;
      mem_we[port] = 1'b0;
      mem_addr[port] = '0;
      mem_wdata[port] = '0;
      tap_valid[port] = 1'b0;
      tap_addr[port] = update_tag[9].index;
      tap_data[port] = '0;
      if (product_valid[1] && product_tag[1].antenna == 1'(port)) begin
        mem_ce[port] = 1'b1;
        mem_addr[port] = product_tag[1].address;
      end
      if (read_stage && update_tag[0].antenna == 1'(port)) begin
        mem_ce[port] = 1'b1;
        mem_addr[port] = update_tag[0].address;
      end
      if (write_stage && update_tag[9].antenna == 1'(port) && write_enable[port]) begin
        mem_ce[port] = 1'b1;
        mem_we[port] = 1'b1;
        mem_addr[port] = update_tag[9].address;
        if (reinit[port]) begin
          mem_wdata[port] = update_tag[9].kind == OP_MATRIX && update_tag[9].diag
                            ? {delta_inv, 32'd0} : 64'd0;
        end else begin
          mem_wdata[port] = {result_i, result_q};
        end
        if (update_tag[9].kind == OP_TAP) begin
          tap_valid[port] = 1'b1;
          if (!reinit[port]) begin
            tap_data[port] = {tap_value(result_i), tap_value(result_q)};
          end
        end
      end
      if (update_state == UPDATE_CLEAR && update_antenna == 1'(port) && write_enable[port]) begin
        mem_ce[port] = 1'b1;
        mem_we[port] = 1'b1;
        mem_addr[port] = 8'(MARK_ADDR);
      end
      if (mark_pending[port] && write_enable[port]) begin
        mem_ce[port] = 1'b1;
        mem_we[port] = 1'b1;
        mem_addr[port] = 8'(MARK_ADDR);
        mem_wdata[port] = COMPLETE_MARK;
      end
    end
  end

  // the 1/lambda shifts cover m = 3 to 10 only
  lambda_in_range : assert property (@(posedge clk) disable iff (!rst_n)
    (start -> (lambda_shift >= 4'd3 && lambda_shift <= 4'd10)));

endmodule
