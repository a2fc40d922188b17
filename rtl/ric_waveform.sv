// Reference waveform: one sample every fifth clk_d2 cycle on the slot grid.
// A sample takes five cycles from slot decision and read request through the
// buffer's interface register, the SRAM and the read select to the output
// register at edge E. The grid (cadence, count, slot position, round count) is
// set by the sync event only and runs through a datapath reset, so the
// reference tags keep their origin.
module ric_waveform (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_mark,

  input  logic        play_enable,
  input  logic [15:0] coarse_delay,
  input  logic [9:0]  cp_len,

  // buffer
  input  logic        symbol_waiting,
  input  logic        waiting_half,
  output logic        take_valid,
  output logic        release_valid,
  output logic        release_half,
  output logic        read_valid,
  output logic        read_half,
  output logic [11:0] read_index,
  input  logic [31:0] read_data,

  // partitions and engine
  output logic        ref_valid,
  output logic [31:0] ref_data,
  output logic [7:0]  ref_tag,
  output logic        ref_live,
  output logic        sample_tick,
  output logic        round_tick
);

  localparam int LEAD = ric_pkg::LEAD;
  localparam int SYMBOL = ric_pkg::SYMBOL_SAMPLES;

  // sync event
  logic sync_seen;

  always_ff @(posedge clk) begin
    sync_seen <= sync_mark;
  end

  // sample cadence
  // The first and last phases are decoded a cycle early, because they fan
  // out to most of the grid.
  logic [2:0]  phase;
  logic        phase_first;
  logic        phase_last;
  logic        edge_e;
  logic        advance;

  // An event in the cycle of a sample edge finds the cadence in phase, so
  // that edge stays and the new grid goes on five cycles later.
  assign edge_e = phase_last;
  assign advance = edge_e;

  always_ff @(posedge clk) begin
    if (sync_seen) begin
      phase <= 3'd0;
      phase_first <= 1'b1;
      phase_last <= 1'b0;
    end else begin
      phase <= phase_last ? 3'd0 : phase + 3'd1;
      phase_first <= phase_last;
      phase_last <= (phase == 3'd3);
    end
  end

  // reference count
  logic [31:0] count;
  logic [31:0] count_next;

  assign count_next = count + 32'd1;

  always_ff @(posedge clk) begin
    if (sync_seen) begin
      count <= 32'(LEAD);
    end else if (advance) begin
      count <= count_next;
    end
  end

  // slot position divider
  // The position is counted, and every eight samples it is also recomputed as
  // (count - COARSE_DELAY) mod (4096 + CP_LEN) for the count eight samples
  // later, in 32 steps that end well inside those 40 cycles. The grid runs on
  // the values that the division in flight took. A sample boundary at which
  // either register differs from them starts a new division at once, and the
  // grid stays unknown for the eight samples until it lands, so no slot
  // starts and no sample plays from a mix of old and new values.
  logic [31:0] divide_value;
  logic [12:0] divide_rest;
  logic [15:0] divide_delay;
  logic [9:0]  divide_cp_len;
  logic [5:0]  divide_steps;
  logic [2:0]  divide_wait;
  logic        divide_ready;
  logic        divide_inside;
  logic        divide_start;
  logic        divide_land;
  logic        config_changed;
  logic [32:0] divide_target;
  logic [13:0] divide_trial;
  logic [13:0] divide_shifted;

  assign config_changed = (coarse_delay != divide_delay) || (cp_len != divide_cp_len);
  assign divide_start = config_changed || (divide_wait == 3'd0);
  assign divide_land = divide_ready && (divide_wait == 3'd0);
  assign divide_target = {1'b0, count_next} + 33'd8;
  assign divide_shifted = {divide_rest, divide_value[31]};
  assign divide_trial = divide_shifted - (14'(SYMBOL) + {4'd0, divide_cp_len});

  always_ff @(posedge clk) begin
    if (sync_seen) begin
      divide_ready <= 1'b0;
      divide_steps <= 6'd0;
      divide_wait <= 3'd0;
      divide_delay <= coarse_delay;
      divide_cp_len <= cp_len;
    end else if (advance && divide_start) begin
      divide_ready <= 1'b1;
      divide_wait <= 3'd7;
      divide_inside <= divide_target >= {17'd0, coarse_delay};
      divide_value <= divide_target[31:0] - {16'd0, coarse_delay};
      divide_rest <= '0;
      divide_delay <= coarse_delay;
      divide_cp_len <= cp_len;
      divide_steps <= 6'd32;
    end else begin
      if (advance) begin
        divide_wait <= divide_wait - 3'd1;
      end
      if (divide_steps != 6'd0) begin
        divide_value <= {divide_value[30:0], 1'b0};
        divide_steps <= divide_steps - 6'd1;
        if (!divide_trial[13]) begin
          divide_rest <= divide_trial[12:0];
        end else begin
          divide_rest <= divide_shifted[12:0];
        end
      end
    end
  end

  // slot position
  logic [12:0] position;
  logic [12:0] position_step;
  logic [12:0] slot_length;
  logic        at_origin;
  logic        grid_known;
  logic        grid_pending;
  logic        slot_start;

  assign at_origin = (count_next[31:16] == 16'd0) && (count_next[15:0] == divide_delay);
  assign slot_length = 13'(SYMBOL) + {3'd0, divide_cp_len};
  assign position_step = position + 13'd1;

  always_ff @(posedge clk) begin
    if (sync_seen) begin
      position <= '0;
      grid_known <= (coarse_delay == 16'(LEAD));
      grid_pending <= 1'b0;
      slot_start <= (coarse_delay == 16'(LEAD));
    end else if (advance) begin
      if (config_changed) begin
        // the slot in progress ends, and the origin waits for the division too
        grid_known <= 1'b0;
        grid_pending <= 1'b1;
        slot_start <= 1'b0;
      end else if (at_origin && !grid_pending) begin
        position <= '0;
        grid_known <= 1'b1;
        slot_start <= 1'b1;
      end else if (divide_land) begin
        position <= divide_rest;
        grid_known <= divide_inside;
        grid_pending <= 1'b0;
        slot_start <= divide_inside && (divide_rest == 13'd0);
      end else if (position_step >= slot_length) begin
        position <= '0;
        slot_start <= grid_known;
      end else begin
        position <= position_step;
        slot_start <= 1'b0;
      end
    end
  end

  // round grid
  logic [8:0] round_wait;

  always_ff @(posedge clk) begin
    if (sync_seen) begin
      round_wait <= 9'(ric_pkg::ROUND_ORIGIN - LEAD);
    end else if (advance) begin
      if (round_wait == 9'd0) begin
        round_wait <= 9'(ric_pkg::ROUND_SAMPLES - 1);
      end else begin
        round_wait <= round_wait - 9'd1;
      end
    end
  end

  // slot decision and read request, at the first edge of the sample
  logic decide;
  logic playing;
  logic play_half;
  logic playing_now;
  logic half_now;
  logic live_pending;

  assign decide = phase_first && !sync_seen;
  assign playing_now = slot_start ? (play_enable && symbol_waiting) : (playing && grid_known);
  assign half_now = slot_start ? waiting_half : play_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      playing <= 1'b0;
      play_half <= 1'b0;
      take_valid <= 1'b0;
      release_valid <= 1'b0;
      release_half <= 1'b0;
      read_valid <= 1'b0;
      live_pending <= 1'b0;
    end else if (sync_seen) begin
      // a re-phase ends the slot in progress
      playing <= 1'b0;
      take_valid <= 1'b0;
      release_valid <= playing;
      release_half <= play_half;
      read_valid <= 1'b0;
      live_pending <= 1'b0;
    end else if (decide) begin
      playing <= playing_now;
      play_half <= half_now;
      take_valid <= slot_start && play_enable && symbol_waiting;
      release_valid <= playing && (slot_start || !grid_known);
      release_half <= play_half;
      read_valid <= playing_now;
      live_pending <= playing_now;
    end else begin
      take_valid <= 1'b0;
      release_valid <= 1'b0;
      read_valid <= 1'b0;
    end
  end

  // played sample, 4096 - CP_LEN + p in the prefix and p - CP_LEN after it
  always_ff @(posedge clk) begin
    if (decide) begin
      read_half <= half_now;
      read_index <= position[11:0] - {2'd0, divide_cp_len};
    end
  end

  // output registers at edge E
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_valid <= 1'b0;
      ref_live <= 1'b0;
      sample_tick <= 1'b0;
      round_tick <= 1'b0;
    end else begin
      ref_valid <= edge_e;
      sample_tick <= edge_e;
      round_tick <= edge_e && (round_wait == 9'd0);
      if (edge_e) begin
        ref_live <= live_pending;
      end
    end
    if (edge_e) begin
      ref_data <= live_pending ? read_data : 32'd0;
      ref_tag <= count[7:0];
    end
  end

  // a sample is only played from a half that was taken
  take_waiting: assert property (@(posedge clk) disable iff (!rst_n)
    !take_valid || symbol_waiting);

endmodule
