// AXI4-Stream aggressor receiver with symbol framing and two-beat packing.
// Beats are registered at the pins and handled in the next cycle, and
// agg_tready is a register too, so up to two beats can be in flight when a
// decision is made. agg_tready therefore looks two beats ahead: it stays high
// inside a symbol and asks for a free buffer half whenever the beat after the
// ones in flight could start a new symbol. After a datapath reset, and after
// beat 2047 without agg_tlast, beats are dropped through the next agg_tlast.
module ric_agg_rx (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         agg_tvalid,
  output logic         agg_tready,
  input  logic [63:0]  agg_tdata,
  input  logic         agg_tlast,

  input  logic [1:0]   half_free,

  output logic         word_valid,
  output logic         word_half,
  output logic [9:0]   word_index,
  output logic [127:0] word_data,
  output logic         claim_valid,
  output logic         claim_half,
  output logic         complete_valid,
  output logic         drop_valid,
  output logic         framing_error
);

  localparam int LAST_BEAT = ric_pkg::SYMBOL_SAMPLES / 2 - 1;

  typedef enum logic [1:0] {
    DISCARD,
    IDLE,
    LOAD
  } mode_t;

  // pin registers
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= agg_tvalid & agg_tready;
    end
    beat_data <= agg_tdata;
    beat_last <= agg_tlast;
  end

  // framing
  mode_t       mode;
  logic [10:0] beat_index;
  logic        load_half;
  logic [63:0] even_beat;
  logic        new_half;
  logic        at_last_beat;

  assign new_half = half_free[0] ? 1'b0 : 1'b1;
  assign at_last_beat = (beat_index == 11'(LAST_BEAT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= DISCARD;
      beat_index <= '0;
      load_half <= 1'b0;
      word_valid <= 1'b0;
      claim_valid <= 1'b0;
      complete_valid <= 1'b0;
      drop_valid <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      word_valid <= 1'b0;
      claim_valid <= 1'b0;
      complete_valid <= 1'b0;
      drop_valid <= 1'b0;
      framing_error <= 1'b0;

      if (beat_valid) begin
        case (mode)
          DISCARD: begin
            if (beat_last) begin
              mode <= IDLE;
            end
          end

          IDLE: begin
            // an agg_tlast on beat 0 drops the symbol before it takes a half
            if (beat_last) begin
              framing_error <= 1'b1;
            end else begin
              mode <= LOAD;
              beat_index <= 11'd1;
              load_half <= new_half;
              claim_valid <= 1'b1;
              claim_half <= new_half;
            end
          end

          default: begin
            if (at_last_beat && beat_last) begin
              mode <= IDLE;
              beat_index <= '0;
              complete_valid <= 1'b1;
            end else if (at_last_beat) begin
              mode <= DISCARD;
              beat_index <= '0;
              drop_valid <= 1'b1;
              framing_error <= 1'b1;
            end else if (beat_last) begin
              mode <= IDLE;
              beat_index <= '0;
              drop_valid <= 1'b1;
              framing_error <= 1'b1;
            end else begin
              beat_index <= beat_index + 11'd1;
            end
            word_valid <= beat_index[0] & ~(at_last_beat ^ beat_last);
          end
        endcase
      end
    end
  end

  // packing, two beats a word, sample 2b in the low half of beat b
  always_ff @(posedge clk) begin
    if (beat_valid && !beat_index[0]) begin
      even_beat <= beat_data;
    end
    if (beat_valid) begin
      word_data <= {beat_data, even_beat};
      word_index <= beat_index[10:1];
      word_half <= load_half;
    end
  end

  // flow control
  // ahead is the index, in the current symbol, of the beat that the next
  // agg_tready lets in, counting the beat in the pin register and the one that
  // may transfer at this edge.
  logic [11:0] ahead;
  logic        inside_symbol;
  logic        ready_next;

  assign ahead = ((mode == LOAD) ? {1'b0, beat_index} : 12'd0)
               + {11'd0, beat_valid}
               + {11'd0, agg_tready};

  assign inside_symbol = (ahead <= 12'(LAST_BEAT))
                       && ((mode == LOAD) || ((mode == IDLE) && (ahead != 12'd0)));

  always_comb begin
    if (inside_symbol) begin
      ready_next = 1'b1;
    end else if (mode == LOAD) begin
      ready_next = load_half ? half_free[0] : half_free[1];
    end else begin
      ready_next = |half_free;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      agg_tready <= 1'b0;
    end else begin
      agg_tready <= ready_next;
    end
  end

  // a new symbol only starts in a free half
  claim_into_free: assert property (@(posedge clk) disable iff (!rst_n)
    !(beat_valid && (mode == IDLE) && !beat_last) || (half_free != 2'b00));

endmodule
