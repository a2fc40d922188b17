// RLS engine: keeps P and w of four antennas in their SRAMs and updates them once a round.
// Two lanes run the same schedule, lane 0 on antennas 0 and 1, lane 1 on antennas 2 and 3.
// A restore pass after reset or INIT either reloads the stored taps or initialises P and w.
// The last tap write of each antenna is held and leaves with tap_commit at E+3 of a sample.
module ric_rls_engine
  import ric_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              enable,
  input  logic              init_request,
  input  logic [3:0]        lambda_shift,
  input  logic [31:0]       delta_inv,
  input  logic              sample_tick,
  input  logic              round_tick,
  input  logic              sync_mark,
  input  logic              scan_mode,
  output logic              snap_strobe,
  output logic [3:0][4:0]   snap_addr,
  input  logic [3:0][31:0]  snap_data,
  input  logic [3:0]        snap_done,
  output logic [3:0]        tap_valid,
  output logic [3:0][4:0]   tap_addr,
  output logic [3:0][31:0]  tap_data,
  output logic              tap_commit,
  input  logic              mem_request,
  input  logic [9:0]        mem_addr,
  output logic [63:0]       mem_data,
  output logic              mem_done,
  output logic [3:0]        stat_restored,
  output logic [3:0]        stat_skipped,
  output logic [3:0]        stat_reinit,
  output logic              busy,
  output logic              round_done,
  output logic [15:0]       round_cycles
);

  localparam int N = TAPS;
  localparam int READ_START = 5 * (LEAD + 4) - 2;
  localparam int MEM_WINDOW = READ_START - 6;
  localparam int PASS_LAST = MARK_ADDR + 5;

  typedef enum logic [1:0] {
    ST_IDLE,
    ST_PASS,
    ST_WAIT,
    ST_RUN
  } state_t;

  state_t state;

  // sample grid
  logic sample_tick_d1;
  logic sample_tick_d2;
  logic round_tick_d1;
  logic round_tick_d2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_tick_d1 <= 1'b0;
      sample_tick_d2 <= 1'b0;
      round_tick_d1 <= 1'b0;
      round_tick_d2 <= 1'b0;
    end else begin
      sample_tick_d1 <= sample_tick;
      sample_tick_d2 <= sample_tick_d1;
      round_tick_d1 <= round_tick;
      round_tick_d2 <= round_tick_d1;
    end
  end

  // sync event
  // The sync event restarts the round grid, so the round tick that a round under
  // way waits for never comes, and the first tick of the new grid may come
  // before the lanes finish. Such a round commits at the next E+3 after both
  // the event and its last write. A round that starts on a tick of the old grid
  // in the event's cycle or the next one is such a round too.
  logic sync_seen;
  logic sync_last;
  logic round_across_sync;
  logic commit_across_sync;

  always_ff @(posedge clk) begin
    sync_seen <= sync_mark;
    sync_last <= sync_seen;
  end

  // SRAMs and their request registers
  logic [3:0]       sram_ce;
  logic [3:0]       sram_we;
  logic [3:0][7:0]  sram_addr;
  logic [3:0][63:0] sram_wdata;
  logic [3:0][63:0] sram_rdata;
  logic [3:0][63:0] read_word;

  ric_sram_256x64 u_matrix0 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (sram_wdata[0]),
    .rdata (sram_rdata[0])
  );

  ric_sram_256x64 u_matrix1 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (sram_wdata[1]),
    .rdata (sram_rdata[1])
  );

  ric_sram_256x64 u_matrix2 (
    .clk   (clk),
    .ce    (sram_ce[2]),
    .we    (sram_we[2]),
    .addr  (sram_addr[2]),
    .wdata (sram_wdata[2]),
    .rdata (sram_rdata[2])
  );

  ric_sram_256x64 u_matrix3 (
    .clk   (clk),
    .ce    (sram_ce[3]),
    .we    (sram_we[3]),
    .addr  (sram_addr[3]),
    .wdata (sram_wdata[3]),
    .rdata (sram_rdata[3])
  );

  always_ff @(posedge clk) begin
    for (int antenna = 0; antenna < 4; antenna++) begin
      read_word[antenna] <= sram_rdata[antenna];
    end
  end

  // round configuration
  logic [3:0]  lambda_round;
  logic [31:0] delta_round;

  // lanes
  logic             lane_start;
  logic [1:0][1:0][4:0]  lane_snap_addr;
  logic [1:0]       lane_ce [2];
  logic [1:0]       lane_we [2];
  logic [1:0][7:0]  lane_addr [2];
  logic [1:0][63:0] lane_wdata [2];
  logic [1:0]       lane_tap_valid [2];
  logic [1:0][4:0]  lane_tap_addr [2];
  logic [1:0][31:0] lane_tap_data [2];
  logic [1:0]       lane_skipped [2];
  logic [1:0]       lane_reinit [2];
  logic [1:0]       lane_finished;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    ric_rls_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .start        (lane_start),
      .snap_ok      (snap_done[2 * lane +: 2]),
      .lambda_shift (lambda_round),
      .delta_inv    (delta_round),
      .snap_addr    (lane_snap_addr[lane]),
      .snap_data    (snap_data[2 * lane +: 2]),
      .mem_ce       (lane_ce[lane]),
      .mem_we       (lane_we[lane]),
      .mem_addr     (lane_addr[lane]),
      .mem_wdata    (lane_wdata[lane]),
      .mem_rdata    (read_word[2 * lane +: 2]),
      .tap_valid    (lane_tap_valid[lane]),
      .tap_addr     (lane_tap_addr[lane]),
      .tap_data     (lane_tap_data[lane]),
      .stat_skipped (lane_skipped[lane]),
      .stat_reinit  (lane_reinit[lane]),
      .finished     (lane_finished[lane])
    );
  end

  assign snap_addr = {lane_snap_addr[1], lane_snap_addr[0]};

  // ---------------------------------------------------------------------------------------------
  // control

  logic        restore_pending;
  logic        init_pending;
  logic        restored;
  logic        pass_init;
  logic [8:0]  pass_count;
  logic [5:0]  wait_count;
  logic        commit_due;
  logic        commit_round;
  logic [1:0]  finish_delay;
  logic        start_round;
  logic        start_pass;
  logic        mem_pending;
  logic [9:0]  mem_address;
  logic        mem_serve;
  logic [15:0] cycle_count;
  logic [15:0] strobe_time;
  logic [15:0] commit_strobe_time;
  logic        commit_now;

  assign start_pass = state == ST_IDLE && !commit_due && (restore_pending || init_pending);
  assign start_round = state == ST_IDLE && round_tick && enable && restored
                       && !restore_pending && !init_pending && !(commit_due && !commit_round);
  assign commit_now = commit_due && ((commit_round && !commit_across_sync) ? round_tick_d2 : sample_tick_d2);
  assign lane_start = state == ST_WAIT && wait_count == 6'(READ_START);
  assign busy = state != ST_IDLE || commit_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      restore_pending <= 1'b1;
      init_pending <= 1'b0;
      restored <= 1'b0;
      pass_init <= 1'b0;
      pass_count <= '0;
      wait_count <= '0;
      commit_due <= 1'b0;
      commit_round <= 1'b0;
      finish_delay <= '0;
      snap_strobe <= 1'b0;
      round_done <= 1'b0;
      round_cycles <= '0;
      cycle_count <= '0;
      round_across_sync <= 1'b0;
      commit_across_sync <= 1'b0;
    end else begin
      snap_strobe <= start_round;
      round_done <= 1'b0;
      cycle_count <= cycle_count + 16'd1;
      finish_delay <= {finish_delay[0], lane_finished[0]};
      if (init_request) begin
        init_pending <= 1'b1;
      end

      if (start_round) begin
        round_across_sync <= sync_seen || sync_last;
      end else if (sync_seen) begin
        round_across_sync <= 1'b1;
      end
      if (commit_due && sync_seen) begin
        commit_across_sync <= 1'b1;
      end

      if (commit_now) begin
        commit_due <= 1'b0;
        if (commit_round) begin
          round_done <= 1'b1;
          round_cycles <= cycle_count + 16'd1 - commit_strobe_time;
        end else begin
          restored <= 1'b1;
        end
      end

      case (state)
        ST_IDLE: begin
          if (start_pass) begin
            pass_init <= init_pending;
            restore_pending <= 1'b0;
            if (!init_request) begin
              init_pending <= 1'b0;
            end
            delta_round <= delta_inv;
            pass_count <= '0;
            state <= ST_PASS;
          end else if (start_round) begin
            lambda_round <= lambda_shift;
            delta_round <= delta_inv;
            strobe_time <= cycle_count + 16'd1;
            wait_count <= '0;
            state <= ST_WAIT;
          end
        end
        ST_PASS: begin
          pass_count <= pass_count + 9'd1;
          if (pass_count == 9'(PASS_LAST)) begin
            commit_due <= 1'b1;
            commit_round <= 1'b0;
            state <= ST_IDLE;
          end
        end
        ST_WAIT: begin
          wait_count <= wait_count + 6'd1;
          if (lane_start) begin
            state <= ST_RUN;
          end
        end
        ST_RUN: begin
          if (finish_delay[1]) begin
            commit_due <= 1'b1;
            commit_round <= 1'b1;
            commit_across_sync <= round_across_sync || sync_seen;
            commit_strobe_time <= strobe_time;
            state <= ST_IDLE;
          end
        end
        default: state <= ST_IDLE;
      endcase
    end
  end

  // ---------------------------------------------------------------------------------------------
  // restore pass: mark read, then tap reads or initialisation writes on all four SRAMs

  logic [3:0] has_mark;
  logic [8:0] pass_word;
  logic [7:0] diag_address;
  logic [4:0] diag_row;
  logic       pass_diag;
  logic [3:0] pass_ce;
  logic [3:0] pass_we;
  logic [7:0] pass_init_addr;
  logic [63:0] pass_init_data;
  logic [7:0] pass_read_addr;
  logic [3:0] pass_tap_valid;
  logic [4:0] pass_tap_addr;
  logic [4:0] restore_tap_addr;
  logic [3:0] restore_tap_valid;
  logic [3:0][31:0] restore_tap_data;
  logic [3:0] restore_read;
  logic       work;

  assign work = state == ST_PASS && pass_count >= 9'd4;
  assign pass_word = pass_count - 9'd4;
  assign pass_diag = pass_word >= 9'd1 && pass_word <= 9'(MATRIX_WORDS)
                     && 8'(pass_word - 9'd1) == diag_address;

  always_ff @(posedge clk) begin
    if (state != ST_PASS) begin
      diag_address <= '0;
      diag_row <= '0;
    end else if (pass_diag) begin
      diag_address <= diag_address + 8'(N) - 8'(diag_row);
      diag_row <= diag_row + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ST_PASS && pass_count == 9'd3) begin
      for (int antenna = 0; antenna < 4; antenna++) begin
        has_mark[antenna] <= !pass_init && read_word[antenna] == COMPLETE_MARK;
      end
    end
  end

  // initialisation word order: mark cleared, P, taps, mark
  always_comb begin
    pass_init_data = '0;
    if (pass_word == 9'd0) begin
      pass_init_addr = 8'(MARK_ADDR);
    end else if (pass_word <= 9'(MARK_ADDR)) begin
      pass_init_addr = 8'(pass_word - 9'd1);
      if (pass_diag) begin
        pass_init_data = {delta_round, 32'd0};
      end
    end else begin
      pass_init_addr = 8'(MARK_ADDR);
      pass_init_data = COMPLETE_MARK;
    end
  end

  assign pass_read_addr = 8'(TAP_BASE) + 8'(pass_word);
  assign pass_tap_addr = 5'(pass_word - 9'(TAP_BASE) - 9'd1);

  always_comb begin
    for (int antenna = 0; antenna < 4; antenna++) begin
      pass_ce[antenna] = 1'b0;
      pass_we[antenna] = 1'b0;
      pass_tap_valid[antenna] = 1'b0;
      restore_read[antenna] = 1'b0;
      if (state == ST_PASS && pass_count == 9'd0) begin
        pass_ce[antenna] = 1'b1;
      end
      if (work) begin
        if (has_mark[antenna]) begin
          if (pass_word < 9'(N)) begin
            pass_ce[antenna] = 1'b1;
            restore_read[antenna] = 1'b1;
          end
        end else if (pass_word <= 9'(MARK_ADDR + 1)) begin
          pass_ce[antenna] = 1'b1;
          pass_we[antenna] = 1'b1;
          pass_tap_valid[antenna] = pass_word > 9'(TAP_BASE) && pass_word <= 9'(MARK_ADDR);
        end
      end
    end
  end

  // tap reads come back three cycles after the request
  logic [2:0][3:0] restore_pipe;
  logic [2:0][4:0] restore_index_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restore_pipe <= '0;
    end else begin
      restore_pipe <= {restore_pipe[1:0], restore_read};
    end
    restore_index_pipe <= {restore_index_pipe[1:0], 5'(pass_word)};
  end

  function automatic logic [15:0] tap_of(input logic [31:0] weight);
    logic signed [32:0] rounded;
    rounded = (33'(signed'(weight)) + 33'sd32768) >>> 16;
    if (rounded > 33'sd32767) begin
      return 16'h7FFF;
    end else begin
      return 16'(rounded);
    end
  endfunction

  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_restore_tap
    assign restore_tap_valid[antenna] = restore_pipe[2][antenna];
    assign restore_tap_data[antenna] = {tap_of(read_word[antenna][63:32]), tap_of(read_word[antenna][31:0])};
  end

  always_comb begin
    restore_tap_addr = restore_index_pipe[2];
  end

  // ---------------------------------------------------------------------------------------------
  // APB read-back, served while no round or pass uses the SRAMs

  logic [2:0] mem_pipe;
  logic [1:0] mem_antenna;

  assign mem_serve = mem_pending && !start_pass && !mem_request
                     && ((state == ST_IDLE) || (state == ST_WAIT && wait_count < 6'(MEM_WINDOW)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_pending <= 1'b0;
      mem_pipe <= '0;
      mem_done <= 1'b0;
    end else begin
      mem_pipe <= {mem_pipe[1:0], mem_serve};
      if (mem_request) begin
        mem_pending <= 1'b1;
        mem_address <= mem_addr;
        mem_done <= 1'b0;
        mem_pipe <= '0;
      end else if (mem_serve) begin
        mem_pending <= 1'b0;
      end
      if (mem_pipe[2] && !mem_request) begin
        mem_done <= 1'b1;
        mem_data <= read_word[mem_antenna];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mem_serve) begin
      mem_antenna <= mem_address[9:8];
    end
  end

  // ---------------------------------------------------------------------------------------------
  // SRAM request registers, the single stage between the engine and the macros

  always_ff @(posedge clk) begin
    for (int antenna = 0; antenna < 4; antenna++) begin
      if (state == ST_PASS) begin
        sram_ce[antenna] <= pass_ce[antenna];
        sram_we[antenna] <= pass_we[antenna];
        sram_addr[antenna] <= pass_count == 9'd0 ? 8'(MARK_ADDR)
                              : (has_mark[antenna] ? pass_read_addr : pass_init_addr);
        sram_wdata[antenna] <= pass_init_data;
      end else begin
        sram_ce[antenna] <= lane_ce[antenna / 2][antenna % 2];
        sram_we[antenna] <= lane_we[antenna / 2][antenna % 2];
        sram_addr[antenna] <= lane_addr[antenna / 2][antenna % 2];
        sram_wdata[antenna] <= lane_wdata[antenna / 2][antenna % 2];
      end
      if (mem_serve && mem_address[9:8] == 2'(antenna)) begin
        sram_ce[antenna] <= 1'b1;
        sram_we[antenna] <= 1'b0;
        sram_addr[antenna] <= mem_address[7:0];
      end
      if (!rst_n) begin
        sram_ce[antenna] <= 1'b0;
        sram_we[antenna] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // tap writes, the last one of each antenna held for the commit

  logic [3:0]       hold_valid;
  logic [3:0][31:0] hold_data;
  logic [3:0]       source_valid;
  logic [3:0][4:0]  source_addr;
  logic [3:0][31:0] source_data;
  logic [3:0]       source_last;

  always_comb begin
    for (int antenna = 0; antenna < 4; antenna++) begin
      if (state == ST_PASS) begin
        source_valid[antenna] = pass_tap_valid[antenna] || restore_tap_valid[antenna];
        source_addr[antenna] = restore_tap_valid[antenna] ? restore_tap_addr : pass_tap_addr;
        source_data[antenna] = restore_tap_valid[antenna] ? restore_tap_data[antenna] : 32'd0;
      end else begin
        source_valid[antenna] = lane_tap_valid[antenna / 2][antenna % 2];
        source_addr[antenna] = lane_tap_addr[antenna / 2][antenna % 2];
        source_data[antenna] = lane_tap_data[antenna / 2][antenna % 2];
      end
      source_last[antenna] = source_addr[antenna] == 5'(N - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_valid <= '0;
      tap_commit <= 1'b0;
      hold_valid <= '0;
    end else begin
      tap_commit <= commit_now;
      for (int antenna = 0; antenna < 4; antenna++) begin
        tap_valid[antenna] <= source_valid[antenna] && !source_last[antenna];
        if (source_valid[antenna] && source_last[antenna]) begin
          hold_valid[antenna] <= 1'b1;
        end
        if (commit_now && hold_valid[antenna]) begin
          hold_valid[antenna] <= 1'b0;
          tap_valid[antenna] <= 1'b1;
        end
      end
    end
  end

  // The held write is always the last tap. Address and data are loaded in every cycle, since
  // the partitions take them only with tap_valid.
  always_ff @(posedge clk) begin
    for (int antenna = 0; antenna < 4; antenna++) begin
      if (source_valid[antenna] && source_last[antenna]) begin
        hold_data[antenna] <= source_data[antenna];
      end
      if (commit_now && hold_valid[antenna]) begin
        tap_addr[antenna] <= 5'(N - 1);
        tap_data[antenna] <= hold_data[antenna];
      end else begin
        tap_addr[antenna] <= source_addr[antenna];
        tap_data[antenna] <= source_data[antenna];
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // status

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_restored <= '0;
      stat_skipped <= '0;
      stat_reinit <= '0;
    end else begin
      stat_skipped <= {lane_skipped[1], lane_skipped[0]};
      stat_reinit <= {lane_reinit[1], lane_reinit[0]};
      stat_restored <= '0;
      if (state == ST_PASS && pass_count == 9'd4 && !pass_init) begin
        stat_restored <= ~has_mark;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // assertions
  // The sample grid holds in func mode only, so its checks are off while
  // scan_mode selects scan_clk for every domain. Only they read scan_mode.

  // tap_commit loads at the edge after sample_tick_d2, which is E+3 of its sample
  commit_at_e3 : assert property (@(posedge clk) disable iff (!rst_n || scan_mode)
    (commit_now -> (sample_tick_d2 && (!commit_round || commit_across_sync || round_tick_d2))));

  // every write of the last tap carries the commit
  last_write_commits : assert property (@(posedge clk) disable iff (!rst_n)
    (((tap_valid[0] && tap_addr[0] == 5'(N - 1)) || (tap_valid[1] && tap_addr[1] == 5'(N - 1))
      || (tap_valid[2] && tap_addr[2] == 5'(N - 1)) || (tap_valid[3] && tap_addr[3] == 5'(N - 1)))
     -> tap_commit));

  // A round commits exactly 5*ROUND_SAMPLES + 2 cycles after its strobe. One
  // across a sync event commits at most four cycles later, when the new grid
  // lags the old one by four, which is 676 cycles at N = 12.
  round_length : assert property (@(posedge clk) disable iff (!rst_n || scan_mode)
    (round_done -> ($past(commit_across_sync) ? (round_cycles <= 16'(5 * ROUND_SAMPLES + 6))
                                              : (round_cycles == 16'(5 * ROUND_SAMPLES + 2)))));

  // a round on the grid has finished when the next round tick asks for its commit
  round_in_time : assert property (@(posedge clk) disable iff (!rst_n || scan_mode)
    ((round_tick_d2 && !round_across_sync) -> !(state == ST_RUN || (state == ST_WAIT && wait_count > 6'd2))));

  // no snapshot before the restore pass has committed
  strobe_after_restore : assert property (@(posedge clk) disable iff (!rst_n)
    (snap_strobe -> restored));

endmodule
