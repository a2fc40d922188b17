// Reciprocal of alpha (Q8.24, positive) as Q2.30, by a table seed and two Newton steps.
// One 25x13 multiplier is used twice per product, so a reciprocal takes 24 cycles.
module ric_rls_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [39:0] alpha,
  output logic [31:0] result,
  output logic        done
);

  typedef enum logic [2:0] {
    IDLE,
    LEAD,
    NORMALIZE,
    SEED,
    NEWTON,
    SCALE
  } state_t;

  state_t state;
  logic [39:0] alpha_r;
  (* fsm_encoding = "none" *) logic [5:0] lead;
  logic [23:0] mant;
  logic [24:0] recip_r;
  logic [24:0] trial;
  logic [1:0] step;
  logic [2:0] phase;
  logic [24:0] mul_a;
  logic [24:0] mul_b;
  logic [37:0] partial;
  logic [37:0] partial_low;
  logic [49:0] product;

  // seed table, 2**23 / (1 + (i + 0.5)/32) rounded
  logic [22:0] seed_value;

  // The last entry is assigned ahead of the case, to keep yosys from making
  // the table a ROM that takes the mant register into its read port.
  always_comb begin
    seed_value = 23'd4227330;
    case (mant[22:18])
      5'd0: seed_value = 23'd8259552;
      5'd1: seed_value = 23'd8012999;
      5'd2: seed_value = 23'd7780738;
      5'd3: seed_value = 23'd7561562;
      5'd4: seed_value = 23'd7354396;
      5'd5: seed_value = 23'd7158279;
      5'd6: seed_value = 23'd6972350;
      5'd7: seed_value = 23'd6795834;
      5'd8: seed_value = 23'd6628036;
      5'd9: seed_value = 23'd6468324;
      5'd10: seed_value = 23'd6316128;
      5'd11: seed_value = 23'd6170930;
      5'd12: seed_value = 23'd6032257;
      5'd13: seed_value = 23'd5899680;
      5'd14: seed_value = 23'd5772806;
      5'd15: seed_value = 23'd5651273;
      5'd16: seed_value = 23'd5534752;
      5'd17: seed_value = 23'd5422939;
      5'd18: seed_value = 23'd5315554;
      5'd19: seed_value = 23'd5212339;
      5'd20: seed_value = 23'd5113056;
      5'd21: seed_value = 23'd5017485;
      5'd22: seed_value = 23'd4925421;
      5'd23: seed_value = 23'd4836675;
      5'd24: seed_value = 23'd4751070;
      5'd25: seed_value = 23'd4668443;
      5'd26: seed_value = 23'd4588640;
      5'd27: seed_value = 23'd4511520;
      5'd28: seed_value = 23'd4436950;
      5'd29: seed_value = 23'd4364804;
      5'd30: seed_value = 23'd4294967;
    endcase
  end

  // leading one
  logic [5:0] lead_next;

  always_comb begin
    lead_next = 6'd0;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      if (alpha_r[bit_index]) begin
        lead_next = 6'(bit_index);
      end
    end
  end

  // normalized mantissa, bit 23 set
  logic [23:0] mant_next;

  always_comb begin
    if (lead <= 6'd23) begin
      mant_next = 24'(alpha_r << (6'd23 - lead));
    end else begin
      mant_next = 24'(alpha_r >> (lead - 6'd23));
    end
  end

  // final scaling
  logic [31:0] scaled;

  always_comb begin
    if (lead <= 6'd31) begin
      scaled = 32'({7'd0, recip_r} << (6'd31 - lead));
    end else begin
      scaled = 32'(recip_r >> (lead - 6'd31));
    end
  end

  // Newton steps: even steps form t = mant * r >> 23, odd steps r = r * (2**24 - t) >> 23
  always_ff @(posedge clk) begin
    partial <= 38'(mul_a) * 38'(phase == 3'd2 ? mul_b[24:13] : mul_b[12:0]);
    partial_low <= partial;
    product <= 50'(partial_low) + (50'(partial) << 13);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
      step <= 2'd0;
      phase <= 3'd0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            alpha_r <= alpha;
            state <= LEAD;
          end
        end
        LEAD: begin
          lead <= lead_next;
          state <= NORMALIZE;
        end
        NORMALIZE: begin
          mant <= mant_next;
          state <= SEED;
        end
        SEED: begin
          recip_r <= 25'(seed_value);
          step <= 2'd0;
          phase <= 3'd0;
          state <= NEWTON;
        end
        NEWTON: begin
          phase <= phase + 3'd1;
          if (phase == 3'd0) begin
            if (!step[0]) begin
              mul_a <= 25'(mant);
              mul_b <= recip_r;
            end else begin
              mul_a <= recip_r;
              mul_b <= 25'(26'h100_0000 - 26'(trial));
            end
          end
          if (phase == 3'd4) begin
            phase <= 3'd0;
            step <= step + 2'd1;
            if (!step[0]) begin
              trial <= 25'(product >> 23);
            end else begin
              recip_r <= 25'(product >> 23);
            end
            if (step == 2'd3) begin
              state <= SCALE;
            end
          end
        end
        SCALE: begin
          result <= scaled;
          done <= 1'b1;
          state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

endmodule
