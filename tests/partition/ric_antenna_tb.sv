// Partition testbench against vectors from the reference model
//
// The bench plays the waveform, the engine and the sample I/O around one
// partition on the clk_d2 and clk_d4 grids of the Cycle relations: reference
// n loads at E, tap rounds end with the commit at B-3, snapshots are strobed
// at E+1 and read when the engine would read them. It checks every cleaned
// sample, its latency, the tap switch and every snapshot word.
`timescale 1ns / 1ps

module ric_antenna_tb;

  import ric_pkg::*;

  localparam int MAX_SAMPLES = 1024;
  localparam int MAX_WORDS = 32768;
  localparam int FIRST_REFERENCE_EDGE = 40;

  // clocks with coincident rising edges
  logic clk_root = 1'b0;
  logic clk_d2 = 1'b0;
  logic clk_d4 = 1'b0;

  always #0.407 clk_root = ~clk_root;
  always #0.814 clk_d2 = ~clk_d2;
  always #1.628 clk_d4 = ~clk_d4;

  // ports
  logic        rst_root_n = 1'b0;
  logic        rst_d2_n = 1'b0;
  logic        rst_d4_n = 1'b0;
  logic        ref_valid = 1'b0;
  logic [31:0] ref_data = '0;
  logic [7:0]  ref_tag = '0;
  logic        ref_live = 1'b0;
  logic        tap_valid = 1'b0;
  logic [4:0]  tap_addr = '0;
  logic [31:0] tap_data = '0;
  logic        tap_commit = 1'b0;
  logic        snap_strobe = 1'b0;
  logic [4:0]  snap_addr = '0;
  logic [31:0] snap_data;
  logic        snap_done;
  logic [3:0]  cfg_int_delay = '0;
  logic [7:0]  cfg_frac_delay = '0;
  logic [23:0] cfg_power_threshold = '0;
  logic        stat_est_missing;
  logic        stat_tap_switch;
  logic        rx_valid = 1'b0;
  logic [31:0] rx_data = '0;
  logic [7:0]  rx_tag = '0;
  logic        tx_valid;
  logic [31:0] tx_data;
  logic [2:0]  scan_out;

  ric_antenna dut (
    .clk_root            (clk_root),
    .clk_d2              (clk_d2),
    .clk_d4              (clk_d4),
    .rst_root_n          (rst_root_n),
    .rst_d2_n            (rst_d2_n),
    .rst_d4_n            (rst_d4_n),
    .ref_valid           (ref_valid),
    .ref_data            (ref_data),
    .ref_tag             (ref_tag),
    .ref_live            (ref_live),
    .tap_valid           (tap_valid),
    .tap_addr            (tap_addr),
    .tap_data            (tap_data),
    .tap_commit          (tap_commit),
    .snap_strobe         (snap_strobe),
    .snap_addr           (snap_addr),
    .snap_data           (snap_data),
    .snap_done           (snap_done),
    .cfg_int_delay       (cfg_int_delay),
    .cfg_frac_delay      (cfg_frac_delay),
    .cfg_power_threshold (cfg_power_threshold),
    .stat_est_missing    (stat_est_missing),
    .stat_tap_switch     (stat_tap_switch),
    .rx_valid            (rx_valid),
    .rx_data             (rx_data),
    .rx_tag              (rx_tag),
    .tx_valid            (tx_valid),
    .tx_data             (tx_data),
    .scan_en             (1'b0),
    .scan_in             (3'b000),
    .scan_out            (scan_out)
  );

  // vectors
  logic [31:0] config_words [11];
  logic [32:0] reference [MAX_SAMPLES];
  logic [31:0] received [MAX_SAMPLES];
  logic [32:0] expected [MAX_SAMPLES];
  logic [31:0] tap_words [MAX_WORDS];
  logic [31:0] snapshot_words [MAX_WORDS];
  string       folder;
  int          samples;
  int          rounds;
  int          snapshots;
  int          lead;
  int          lag;
  int          change_sample;
  int          errors = 0;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/partition/vectors/normal";
    end
    $readmemh({folder, "/config.hex"}, config_words);
    $readmemh({folder, "/reference.hex"}, reference);
    $readmemh({folder, "/received.hex"}, received);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/taps.hex"}, tap_words);
    $readmemh({folder, "/snapshots.hex"}, snapshot_words);
    cfg_int_delay = config_words[0][3:0];
    cfg_frac_delay = config_words[1][7:0];
    cfg_power_threshold = config_words[2][23:0];
    lag = int'(config_words[3]);
    samples = int'(config_words[4]);
    rounds = int'(config_words[5]);
    snapshots = int'(config_words[6]);
    lead = int'(config_words[7]);
    change_sample = int'(config_words[8]);
    if (lead != LEAD) begin
      $display("BENCH FAIL vectors written for LEAD %0d, package has %0d", lead, LEAD);
      $finish;
    end
  end

  function automatic int reference_edge(int tag);
    return FIRST_REFERENCE_EDGE + 5 * (tag - LEAD);
  endfunction

  // reset, released on each clock's own edge
  int d2_edge = 0;
  int d4_edge = 0;

  always @(posedge clk_d2) begin
    d2_edge <= d2_edge + 1;
    rst_d2_n <= d2_edge >= 12;
  end

  always @(posedge clk_root) begin
    rst_root_n <= d2_edge >= 12;
  end

  always @(posedge clk_d4) begin
    d4_edge <= d4_edge + 1;
    rst_d4_n <= d2_edge >= 12;
  end

  // Delay change: the register at the pin loads it at E-5 of the first
  // sample that uses it, after the previous sample took its setting at E-8.
  always @(posedge clk_d2) begin
    if (samples > 0 && d2_edge == reference_edge(change_sample) - 6) begin
      cfg_int_delay <= config_words[9][3:0];
      cfg_frac_delay <= config_words[10][7:0];
    end
  end

  // waveform: reference n loads at edge E
  int next_reference = LEAD;

  always @(posedge clk_d2) begin
    ref_valid <= 1'b0;
    if (next_reference < samples && d2_edge == reference_edge(next_reference)) begin
      ref_valid <= 1'b1;
      ref_live <= reference[next_reference][32];
      ref_data <= reference[next_reference][31:0];
      ref_tag <= 8'(next_reference);
      next_reference <= next_reference + 1;
    end
  end

  // engine taps: the last write with the commit loads at B-3
  int round_index = 0;
  int switch_sample;
  int write_start;
  int expected_switch_edges [$];

  always @(posedge clk_d2) begin
    tap_valid <= 1'b0;
    tap_commit <= 1'b0;
    if (round_index < rounds) begin
      switch_sample = int'(tap_words[round_index * (TAPS + 1)]);
      write_start = reference_edge(switch_sample) + 6 - 3 - (TAPS - 1);
      if (d2_edge >= write_start && d2_edge < write_start + TAPS) begin
        tap_valid <= 1'b1;
        tap_addr <= 5'(d2_edge - write_start);
        tap_data <= tap_words[round_index * (TAPS + 1) + 1 + d2_edge - write_start];
        if (d2_edge == write_start + TAPS - 1) begin
          tap_commit <= 1'b1;
          expected_switch_edges.push_back(reference_edge(switch_sample) + 6 + 1);
          round_index <= round_index + 1;
        end
      end
    end
  end

  // tap switch seen one edge after B
  int switches = 0;

  always @(posedge clk_d2) begin
    if (stat_tap_switch) begin
      if (expected_switch_edges.size() == 0 || expected_switch_edges[0] != d2_edge) begin
        $display("ERROR tap switch at clk_d2 edge %0d not expected", d2_edge);
        errors++;
      end else begin
        void'(expected_switch_edges.pop_front());
        switches++;
      end
    end else if (expected_switch_edges.size() != 0 && expected_switch_edges[0] < d2_edge) begin
      $display("ERROR tap switch missing at clk_d2 edge %0d", expected_switch_edges[0]);
      void'(expected_switch_edges.pop_front());
      errors++;
    end
  end

  // engine snapshots: strobe at E+1, reads from the boundary of s + LEAD + 3
  int snapshot_index = 0;
  int snapshot_sample;
  int read_start;
  int snapshot_checked = 0;
  int snapshot_valid = 0;
  int base;

  always @(posedge clk_d2) begin
    snap_strobe <= 1'b0;
    if (snapshot_index < snapshots) begin
      base = snapshot_index * (TAPS + 3);
      snapshot_sample = int'(snapshot_words[base]);
      read_start = reference_edge(snapshot_sample + LEAD + 3) + 6;
      if (d2_edge == reference_edge(snapshot_sample) + 1) begin
        snap_strobe <= 1'b1;
      end
      if (d2_edge == reference_edge(snapshot_sample) + 4 && snap_done) begin
        $display("ERROR snapshot %0d: done still high after the strobe", snapshot_index);
        errors++;
      end
      if (d2_edge == read_start && !snap_done) begin
        $display("ERROR snapshot %0d of sample %0d not done when read", snapshot_index, snapshot_sample);
        errors++;
      end
      if (d2_edge >= read_start && d2_edge < read_start + TAPS + 2) begin
        snap_addr <= 5'(d2_edge - read_start);
      end
      if (d2_edge >= read_start + 3 && d2_edge < read_start + TAPS + 5) begin
        if (snap_data !== snapshot_words[base + 1 + d2_edge - read_start - 3]) begin
          $display("ERROR snapshot %0d word %0d: %h, model %h", snapshot_index, d2_edge - read_start - 3, snap_data,
                   snapshot_words[base + 1 + d2_edge - read_start - 3]);
          errors++;
        end
      end
      if (d2_edge == read_start + TAPS + 4) begin
        snapshot_checked++;
        snapshot_valid += int'(snap_data[0]);
        snapshot_index <= snapshot_index + 1;
      end
    end
  end

  // received samples, a fixed lag after their reference
  int next_received = 0;
  int issue_edges [$];
  int issue_tags [$];

  always @(posedge clk_d4) begin
    rx_valid <= 1'b0;
    if (next_received < samples && rst_d4_n && d2_edge >= reference_edge(next_received) + lag) begin
      rx_valid <= 1'b1;
      rx_data <= received[next_received];
      rx_tag <= 8'(next_received);
      issue_edges.push_back(d4_edge);
      issue_tags.push_back(next_received);
      next_received <= next_received + 1;
    end
  end

  // cleaned samples: value, missing flag, and three partition registers
  int cleaned = 0;
  int missing = 0;
  int tag;

  always @(posedge clk_d4) begin
    if (tx_valid) begin
      if (issue_tags.size() == 0) begin
        $display("ERROR cleaned sample without a received one");
        errors++;
      end else begin
        tag = issue_tags.pop_front();
        if (d4_edge != issue_edges[0] + 4) begin
          $display("ERROR tag %0d: cleaned after %0d clk_d4 cycles", tag, d4_edge - issue_edges[0] - 1);
          errors++;
        end
        void'(issue_edges.pop_front());
        if (tx_data !== expected[tag][31:0] || stat_est_missing !== expected[tag][32]) begin
          $display("ERROR tag %0d: cleaned %h missing %b, model %h missing %b", tag, tx_data, stat_est_missing,
                   expected[tag][31:0], expected[tag][32]);
          errors++;
        end
        cleaned++;
        missing += int'(stat_est_missing);
      end
    end else if (stat_est_missing) begin
      $display("ERROR est_missing without a cleaned sample");
      errors++;
    end
  end

  // end of run
  initial begin
    wait (samples > 0);
    wait (cleaned == samples && snapshot_checked == snapshots);
    repeat (10) @(posedge clk_d2);
    if (switches != rounds) begin
      $display("ERROR %0d tap switches for %0d rounds", switches, rounds);
      errors++;
    end
    if (scan_out !== 3'b000) begin
      $display("ERROR scan_out not tied low");
      errors++;
    end
    $display("FIGURE partition_clean_cycles 3");
    $display("cleaned %0d, missing %0d, snapshots %0d (%0d valid), tap switches %0d", cleaned, missing,
             snapshot_checked, snapshot_valid, switches);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("BENCH FAIL watchdog: cleaned %0d of %0d, snapshots %0d of %0d", cleaned, samples, snapshot_checked,
             snapshots);
    $finish;
  end

endmodule
