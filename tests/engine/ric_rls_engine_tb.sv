// Unit testbench of ric_rls_engine against vectors from the reference model
`timescale 1ns/1ps
module ric_rls_engine_tb;
  import ric_pkg::*;

  `include "settings.svh"

  localparam int N = TAPS;
  localparam int ORIGIN = 12;
  localparam int ROUND_CYCLES = 5 * ROUND_SAMPLES + 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.8138 clk = ~clk;

  // stimulus state
  logic              enable;
  logic              init_request;
  logic [3:0]        lambda_shift;
  logic [31:0]       delta_inv;
  logic              sample_tick;
  logic              round_tick;
  logic              sync_mark = 1'b0;
  logic              scan_mode = 1'b0;
  logic              snap_strobe;
  logic [3:0][4:0]   snap_addr;
  logic [3:0][31:0]  snap_data;
  logic [3:0]        snap_done;
  logic [3:0]        tap_valid;
  logic [3:0][4:0]   tap_addr;
  logic [3:0][31:0]  tap_data;
  logic              tap_commit;
  logic              mem_request;
  logic [9:0]        mem_addr;
  logic [63:0]       mem_data;
  logic              mem_done;
  logic [3:0]        stat_restored;
  logic [3:0]        stat_skipped;
  logic [3:0]        stat_reinit;
  logic              busy;
  logic              round_done;
  logic [15:0]       round_cycles;

  ric_rls_engine dut (.*);

  // vectors
  logic [63:0] sram_init [4 * 256];
  logic [63:0] expect_sram [TB_CHECKPOINTS * 4 * 256];
  logic [31:0] expect_taps [TB_CHECKPOINTS * 4 * 32];
  logic [11:0] expect_status [TB_CHECKPOINTS];
  logic [31:0] snapshots [TB_ROUNDS * 4 * 32];

  initial begin
    $readmemh("sram_init.hex", sram_init);
    $readmemh("expect_sram.hex", expect_sram);
    $readmemh("expect_taps.hex", expect_taps);
    $readmemh("expect_status.hex", expect_status);
    $readmemh("snapshots.hex", snapshots);
    for (int word = 0; word < 256; word++) begin
      dut.u_matrix0.u_ram.mem[word] = sram_init[word];
      dut.u_matrix1.u_ram.mem[word] = sram_init[256 + word];
      dut.u_matrix2.u_ram.mem[word] = sram_init[512 + word];
      dut.u_matrix3.u_ram.mem[word] = sram_init[768 + word];
    end
  end

  function automatic logic [63:0] sram_word(input int antenna, input int word);
    case (antenna)
      0: return dut.u_matrix0.u_ram.mem[word];
      1: return dut.u_matrix1.u_ram.mem[word];
      2: return dut.u_matrix2.u_ram.mem[word];
      default: return dut.u_matrix3.u_ram.mem[word];
    endcase
  endfunction

  // sample grid, +round_samples shortens the rounds to see the timing assertions fire
  int round_samples = ROUND_SAMPLES;
  int cycle = 0;

  initial begin
    void'($value$plusargs("round_samples=%d", round_samples));
  end

  int sample_phase = 0;
  int sample_count = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    sample_phase <= sample_phase == 4 ? 0 : sample_phase + 1;
    sample_tick <= sample_phase == 4;
    round_tick <= sample_phase == 4 && sample_count >= ORIGIN
                  && (sample_count - ORIGIN) % round_samples == 0;
    if (sample_phase == 4) begin
      sample_count <= sample_count + 1;
    end
  end

  // partitions: snapshot port and tap banks
  int strobes = 0;
  int strobe_cycle [4];
  logic [3:0][4:0] snap_addr_in;
  logic [31:0] snap_store [4][32];
  logic [3:0] snap_ready;
  logic [3:0] tap_valid_in;
  logic [3:0][4:0] tap_addr_in;
  logic [3:0][31:0] tap_data_in;
  logic tap_commit_in;
  logic tap_commit_shadow;
  logic [31:0] shadow [4][32];
  logic [31:0] active [4][32];
  int switches = 0;
  int switch_cycle = 0;

  always_ff @(posedge clk) begin
    snap_addr_in <= snap_addr;
    for (int antenna = 0; antenna < 4; antenna++) begin
      snap_data[antenna] <= snap_store[antenna][snap_addr_in[antenna]];
    end
    if (snap_strobe) begin
      for (int antenna = 0; antenna < 4; antenna++) begin
        for (int word = 0; word < 32; word++) begin
          snap_store[antenna][word] <= snapshots[(strobes * 4 + antenna) * 32 + word];
        end
        snap_ready[antenna] <= snapshots[(strobes * 4 + antenna) * 32 + 31][0];
      end
      strobes <= strobes + 1;
      strobe_cycle[0] <= cycle;
      snap_done <= '0;
    end else if (cycle - strobe_cycle[0] == 30) begin
      snap_done <= snap_ready;
    end

    tap_valid_in <= tap_valid;
    tap_addr_in <= tap_addr;
    tap_data_in <= tap_data;
    tap_commit_in <= tap_commit;
    tap_commit_shadow <= tap_commit_in;
    for (int antenna = 0; antenna < 4; antenna++) begin
      if (tap_valid_in[antenna]) begin
        shadow[antenna][tap_addr_in[antenna]] <= tap_data_in[antenna];
      end
    end
    if (tap_commit_shadow) begin
      for (int antenna = 0; antenna < 4; antenna++) begin
        for (int tap = 0; tap < 32; tap++) begin
          active[antenna][tap] <= shadow[antenna][tap];
        end
      end
      switches <= switches + 1;
      switch_cycle <= cycle;
    end
  end

  // checks at every tap switch
  int errors = 0;
  int checks = 0;
  int checkpoint = 0;
  logic [11:0] status_seen = '0;
  int round_lengths = 0;
  int longest_round = 0;
  int finish_cycle = 0;
  int least_slack = 1 << 30;

  always_ff @(posedge clk) begin
    if (round_done) begin
      if (round_cycles != 16'(ROUND_CYCLES)) begin
        $display("ERROR round_cycles %0d, expected %0d", round_cycles, ROUND_CYCLES);
        errors <= errors + 1;
      end
      if (int'(round_cycles) > longest_round) begin
        longest_round <= int'(round_cycles);
      end
    end
    if (dut.state == dut.ST_RUN && dut.finish_delay[1]) begin
      finish_cycle <= cycle;
    end
    if (tap_commit && dut.commit_round && cycle - finish_cycle < least_slack) begin
      least_slack <= cycle - finish_cycle;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      status_seen = status_seen | {stat_reinit, stat_skipped, stat_restored};
    end
    if (rst_n && switches > 0 && cycle == switch_cycle + 2) begin
      if (checkpoint >= TB_CHECKPOINTS) begin
        $display("ERROR tap switch beyond the last checkpoint");
        errors = errors + 1;
      end else begin
        for (int antenna = 0; antenna < 4; antenna++) begin
          for (int word = 0; word <= MARK_ADDR; word++) begin
            checks = checks + 1;
            if (sram_word(antenna, word) !== expect_sram[(checkpoint * 4 + antenna) * 256 + word]) begin
              errors = errors + 1;
              if (errors < 20) begin
                $display("ERROR checkpoint %0d antenna %0d word %0d: %h, expected %h", checkpoint,
                         antenna, word, sram_word(antenna, word),
                         expect_sram[(checkpoint * 4 + antenna) * 256 + word]);
              end
            end
          end
          for (int tap = 0; tap < N; tap++) begin
            checks = checks + 1;
            if (active[antenna][tap] !== expect_taps[(checkpoint * 4 + antenna) * 32 + tap]) begin
              errors = errors + 1;
              if (errors < 20) begin
                $display("ERROR checkpoint %0d antenna %0d tap %0d: %h, expected %h", checkpoint,
                         antenna, tap, active[antenna][tap],
                         expect_taps[(checkpoint * 4 + antenna) * 32 + tap]);
              end
            end
          end
        end
        checks = checks + 1;
        if (status_seen !== expect_status[checkpoint]) begin
          errors = errors + 1;
          $display("ERROR checkpoint %0d status %h, expected %h", checkpoint, status_seen,
                   expect_status[checkpoint]);
        end
        $display("checkpoint %0d at cycle %0d, %0d errors so far", checkpoint, cycle, errors);
      end
      checkpoint = checkpoint + 1;
      status_seen = '0;
    end
  end

  // sequence
  initial begin
    enable = 1'b1;
    init_request = 1'b0;
    lambda_shift = 4'(TB_LAMBDA_SHIFT);
    delta_inv = TB_DELTA_INV;
    mem_request = 1'b0;
    mem_addr = '0;
    snap_done = '0;
    snap_ready = '0;
    strobe_cycle[0] = -100;
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;

    // INIT while the round after INIT_AFTER - 1 rounds is running
    wait (strobes == TB_INIT_AFTER);
    repeat (100) @(posedge clk);
    init_request <= 1'b1;
    @(posedge clk);
    init_request <= 1'b0;

    fork
      begin
        wait (strobes == TB_ROUNDS);
        enable <= 1'b0;
        wait (checkpoint == TB_CHECKPOINTS);
      end
      begin
        repeat ((TB_CHECKPOINTS + 2) * ROUND_CYCLES * 2) @(posedge clk);
        $display("ERROR time-out at checkpoint %0d", checkpoint);
        errors = errors + 1;
      end
    join_any
    enable <= 1'b0;
    wait (!busy);

    // APB read-back of a few words
    for (int antenna = 0; antenna < 4; antenna++) begin
      for (int word = 0; word <= MARK_ADDR; word += 7) begin
        @(posedge clk);
        mem_request <= 1'b1;
        mem_addr <= {2'(antenna), 8'(word)};
        @(posedge clk);
        mem_request <= 1'b0;
        @(posedge clk);
        wait (mem_done);
        @(posedge clk);
        checks = checks + 1;
        if (mem_data !== sram_word(antenna, word)
            || mem_data !== expect_sram[((TB_CHECKPOINTS - 1) * 4 + antenna) * 256 + word]) begin
          errors = errors + 1;
          $display("ERROR read-back antenna %0d word %0d: %h", antenna, word, mem_data);
        end
      end
    end

    $display("FIGURE taps %0d", N);
    $display("FIGURE update_cycles %0d", longest_round);
    $display("FIGURE least_slack %0d", least_slack);
    $display("engine: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
