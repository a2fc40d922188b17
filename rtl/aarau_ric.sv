// Aarau-RIC top level: clocks and resets, aggressor path, sample I/O, APB
// registers, the RLS engine and the four antenna partitions.
module aarau_ric (
  input  logic         clk_root,
  input  logic         pclk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         presetn,
  input  logic         sync_in,
  output logic         phase_d2,
  output logic         phase_d4,

  input  logic         dfe_valid,
  input  logic [127:0] dfe_data,
  output logic         fh_valid,
  output logic [127:0] fh_data,

  input  logic         agg_tvalid,
  output logic         agg_tready,
  input  logic [63:0]  agg_tdata,
  input  logic         agg_tlast,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // clocks and resets
  logic root_clk;
  logic d2_clk;
  logic d4_clk;
  logic apb_clk;
  logic rst_root_n;
  logic rst_d2_n;
  logic rst_d4_n;
  logic rst_p_n;
  logic preset_sync_n;
  logic sync_mark;

  ric_clkgen u_clkgen (
    .clk_root     (clk_root),
    .pclk         (pclk),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .sync_in      (sync_in),
    .root_clk     (root_clk),
    .d2_clk       (d2_clk),
    .d4_clk       (d4_clk),
    .apb_clk      (apb_clk),
    .rst_root_n   (rst_root_n),
    .rst_d2_n     (rst_d2_n),
    .rst_d4_n     (rst_d4_n),
    .rst_p_n      (rst_p_n),
    .preset_sync_n(preset_sync_n),
    .phase_d2     (phase_d2),
    .phase_d4     (phase_d4),
    .sync_mark    (sync_mark)
  );

  // configuration and status
  logic             play_enable;
  logic             engine_enable;
  logic             init_request;
  logic [3:0]       lambda_shift;
  logic [31:0]      delta_inv;
  logic [15:0]      coarse_delay;
  logic [9:0]       cp_len;
  logic [23:0]      power_threshold;
  logic [3:0][3:0]  int_delay;
  logic [3:0][7:0]  frac_delay;
  logic             mem_request;
  logic [9:0]       mem_addr;
  logic [63:0]      mem_data;
  logic             mem_done;
  logic [3:0]       stat_est_missing;
  logic [3:0]       stat_tap_switch;
  logic [3:0]       stat_restored;
  logic [3:0]       stat_skipped;
  logic [3:0]       stat_reinit;
  logic             agg_framing;
  logic             engine_busy;
  logic             round_done;
  logic [15:0]      round_cycles;

  ric_apb_regs u_regs (
    .pclk            (apb_clk),
    .preset_n        (preset_sync_n),
    .rst_p_n         (rst_p_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk             (d2_clk),
    .rst_n           (rst_d2_n),
    .play_enable     (play_enable),
    .engine_enable   (engine_enable),
    .init_request    (init_request),
    .lambda_shift    (lambda_shift),
    .delta_inv       (delta_inv),
    .coarse_delay    (coarse_delay),
    .cp_len          (cp_len),
    .power_threshold (power_threshold),
    .int_delay       (int_delay),
    .frac_delay      (frac_delay),
    .mem_request     (mem_request),
    .mem_addr        (mem_addr),
    .mem_data        (mem_data),
    .mem_done        (mem_done),
    .stat_est_missing(stat_est_missing),
    .stat_restored   (stat_restored),
    .stat_skipped    (stat_skipped),
    .stat_reinit     (stat_reinit),
    .agg_framing     (agg_framing),
    .busy            (engine_busy),
    .round_done      (round_done),
    .round_cycles    (round_cycles)
  );

  // aggressor stream
  logic         word_valid;
  logic         word_half;
  logic [9:0]   word_index;
  logic [127:0] word_data;
  logic         claim_valid;
  logic         claim_half;
  logic         complete_valid;
  logic         drop_valid;
  logic [1:0]   half_free;

  ric_agg_rx u_agg_rx (
    .clk           (d2_clk),
    .rst_n         (rst_d2_n),
    .agg_tvalid    (agg_tvalid),
    .agg_tready    (agg_tready),
    .agg_tdata     (agg_tdata),
    .agg_tlast     (agg_tlast),
    .half_free     (half_free),
    .word_valid    (word_valid),
    .word_half     (word_half),
    .word_index    (word_index),
    .word_data     (word_data),
    .claim_valid   (claim_valid),
    .claim_half    (claim_half),
    .complete_valid(complete_valid),
    .drop_valid    (drop_valid),
    .framing_error (agg_framing)
  );

  // symbol buffer
  logic        symbol_waiting;
  logic        waiting_half;
  logic        take_valid;
  logic        release_valid;
  logic        release_half;
  logic        read_valid;
  logic        read_half;
  logic [11:0] read_index;
  logic [31:0] read_data;

  ric_agg_buffer u_buffer (
    .clk           (d2_clk),
    .rst_n         (rst_d2_n),
    .word_valid    (word_valid),
    .word_half     (word_half),
    .word_index    (word_index),
    .word_data     (word_data),
    .claim_valid   (claim_valid),
    .claim_half    (claim_half),
    .complete_valid(complete_valid),
    .drop_valid    (drop_valid),
    .half_free     (half_free),
    .symbol_waiting(symbol_waiting),
    .waiting_half  (waiting_half),
    .take_valid    (take_valid),
    .release_valid (release_valid),
    .release_half  (release_half),
    .read_valid    (read_valid),
    .read_half     (read_half),
    .read_index    (read_index),
    .read_data     (read_data)
  );

  // reference waveform
  logic        ref_valid;
  logic [31:0] ref_data;
  logic [7:0]  ref_tag;
  logic        ref_live;
  logic        sample_tick;
  logic        round_tick;

  ric_waveform u_waveform (
    .clk           (d2_clk),
    .rst_n         (rst_d2_n),
    .sync_mark     (sync_mark),
    .play_enable   (play_enable),
    .coarse_delay  (coarse_delay),
    .cp_len        (cp_len),
    .symbol_waiting(symbol_waiting),
    .waiting_half  (waiting_half),
    .take_valid    (take_valid),
    .release_valid (release_valid),
    .release_half  (release_half),
    .read_valid    (read_valid),
    .read_half     (read_half),
    .read_index    (read_index),
    .read_data     (read_data),
    .ref_valid     (ref_valid),
    .ref_data      (ref_data),
    .ref_tag       (ref_tag),
    .ref_live      (ref_live),
    .sample_tick   (sample_tick),
    .round_tick    (round_tick)
  );

  // RLS engine
  logic                  snap_strobe;
  logic [3:0][4:0]       snap_addr;
  logic [3:0][31:0]      snap_data;
  logic [3:0]            snap_done;
  logic [3:0]            tap_valid;
  logic [3:0][4:0]       tap_addr;
  logic [3:0][31:0]      tap_data;
  logic                  tap_commit;

  ric_rls_engine u_engine (
    .clk          (d2_clk),
    .rst_n        (rst_d2_n),
    .enable       (engine_enable),
    .init_request (init_request),
    .lambda_shift (lambda_shift),
    .delta_inv    (delta_inv),
    .sample_tick  (sample_tick),
    .round_tick   (round_tick),
    .sync_mark    (sync_mark),
    .scan_mode    (scan_mode),
    .snap_strobe  (snap_strobe),
    .snap_addr    (snap_addr),
    .snap_data    (snap_data),
    .snap_done    (snap_done),
    .tap_valid    (tap_valid),
    .tap_addr     (tap_addr),
    .tap_data     (tap_data),
    .tap_commit   (tap_commit),
    .mem_request  (mem_request),
    .mem_addr     (mem_addr),
    .mem_data     (mem_data),
    .mem_done     (mem_done),
    .stat_restored(stat_restored),
    .stat_skipped (stat_skipped),
    .stat_reinit  (stat_reinit),
    .busy         (engine_busy),
    .round_done   (round_done),
    .round_cycles (round_cycles)
  );

  // sample I/O
  logic             rx_valid;
  logic [3:0][31:0] rx_data;
  logic [7:0]       rx_tag;
  logic [3:0]       tx_valid;
  logic [3:0][31:0] tx_data;

  ric_sample_io u_sample_io (
    .clk      (d4_clk),
    .rst_n    (rst_d4_n),
    .sync_mark(sync_mark),
    .dfe_valid(dfe_valid),
    .dfe_data (dfe_data),
    .fh_valid (fh_valid),
    .fh_data  (fh_data),
    .rx_valid (rx_valid),
    .rx_data  (rx_data),
    .rx_tag   (rx_tag),
    .tx_valid (tx_valid),
    .tx_data  (tx_data)
  );

  // antenna partitions
  logic [3:0][2:0] partition_scan_out;

  ric_antenna u_ant0 (
    .clk_root           (root_clk),
    .clk_d2             (d2_clk),
    .clk_d4             (d4_clk),
    .rst_root_n         (rst_root_n),
    .rst_d2_n           (rst_d2_n),
    .rst_d4_n           (rst_d4_n),
    .ref_valid          (ref_valid),
    .ref_data           (ref_data),
    .ref_tag            (ref_tag),
    .ref_live           (ref_live),
    .tap_valid          (tap_valid[0]),
    .tap_addr           (tap_addr[0]),
    .tap_data           (tap_data[0]),
    .tap_commit         (tap_commit),
    .snap_strobe        (snap_strobe),
    .snap_addr          (snap_addr[0]),
    .snap_data          (snap_data[0]),
    .snap_done          (snap_done[0]),
    .cfg_int_delay      (int_delay[0]),
    .cfg_frac_delay     (frac_delay[0]),
    .cfg_power_threshold(power_threshold),
    .stat_est_missing   (stat_est_missing[0]),
    .stat_tap_switch    (stat_tap_switch[0]),
    .rx_valid           (rx_valid),
    .rx_data            (rx_data[0]),
    .rx_tag             (rx_tag),
    .tx_valid           (tx_valid[0]),
    .tx_data            (tx_data[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[6:4]),
    .scan_out           (partition_scan_out[0])
  );

  ric_antenna u_ant1 (
    .clk_root           (root_clk),
    .clk_d2             (d2_clk),
    .clk_d4             (d4_clk),
    .rst_root_n         (rst_root_n),
    .rst_d2_n           (rst_d2_n),
    .rst_d4_n           (rst_d4_n),
    .ref_valid          (ref_valid),
    .ref_data           (ref_data),
    .ref_tag            (ref_tag),
    .ref_live           (ref_live),
    .tap_valid          (tap_valid[1]),
    .tap_addr           (tap_addr[1]),
    .tap_data           (tap_data[1]),
    .tap_commit         (tap_commit),
    .snap_strobe        (snap_strobe),
    .snap_addr          (snap_addr[1]),
    .snap_data          (snap_data[1]),
    .snap_done          (snap_done[1]),
    .cfg_int_delay      (int_delay[1]),
    .cfg_frac_delay     (frac_delay[1]),
    .cfg_power_threshold(power_threshold),
    .stat_est_missing   (stat_est_missing[1]),
    .stat_tap_switch    (stat_tap_switch[1]),
    .rx_valid           (rx_valid),
    .rx_data            (rx_data[1]),
    .rx_tag             (rx_tag),
    .tx_valid           (tx_valid[1]),
    .tx_data            (tx_data[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[9:7]),
    .scan_out           (partition_scan_out[1])
  );

  ric_antenna u_ant2 (
    .clk_root           (root_clk),
    .clk_d2             (d2_clk),
    .clk_d4             (d4_clk),
    .rst_root_n         (rst_root_n),
    .rst_d2_n           (rst_d2_n),
    .rst_d4_n           (rst_d4_n),
    .ref_valid          (ref_valid),
    .ref_data           (ref_data),
    .ref_tag            (ref_tag),
    .ref_live           (ref_live),
    .tap_valid          (tap_valid[2]),
    .tap_addr           (tap_addr[2]),
    .tap_data           (tap_data[2]),
    .tap_commit         (tap_commit),
    .snap_strobe        (snap_strobe),
    .snap_addr          (snap_addr[2]),
    .snap_data          (snap_data[2]),
    .snap_done          (snap_done[2]),
    .cfg_int_delay      (int_delay[2]),
    .cfg_frac_delay     (frac_delay[2]),
    .cfg_power_threshold(power_threshold),
    .stat_est_missing   (stat_est_missing[2]),
    .stat_tap_switch    (stat_tap_switch[2]),
    .rx_valid           (rx_valid),
    .rx_data            (rx_data[2]),
    .rx_tag             (rx_tag),
    .tx_valid           (tx_valid[2]),
    .tx_data            (tx_data[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[12:10]),
    .scan_out           (partition_scan_out[2])
  );

  ric_antenna u_ant3 (
    .clk_root           (root_clk),
    .clk_d2             (d2_clk),
    .clk_d4             (d4_clk),
    .rst_root_n         (rst_root_n),
    .rst_d2_n           (rst_d2_n),
    .rst_d4_n           (rst_d4_n),
    .ref_valid          (ref_valid),
    .ref_data           (ref_data),
    .ref_tag            (ref_tag),
    .ref_live           (ref_live),
    .tap_valid          (tap_valid[3]),
    .tap_addr           (tap_addr[3]),
    .tap_data           (tap_data[3]),
    .tap_commit         (tap_commit),
    .snap_strobe        (snap_strobe),
    .snap_addr          (snap_addr[3]),
    .snap_data          (snap_data[3]),
    .snap_done          (snap_done[3]),
    .cfg_int_delay      (int_delay[3]),
    .cfg_frac_delay     (frac_delay[3]),
    .cfg_power_threshold(power_threshold),
    .stat_est_missing   (stat_est_missing[3]),
    .stat_tap_switch    (stat_tap_switch[3]),
    .rx_valid           (rx_valid),
    .rx_data            (rx_data[3]),
    .rx_tag             (rx_tag),
    .tx_valid           (tx_valid[3]),
    .tx_data            (tx_data[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:13]),
    .scan_out           (partition_scan_out[3])
  );

  // chains are stitched by the flow
  assign scan_out = '0;

  // R1: every partition switches taps on the same sample, exactly three
  // cycles after the commit leaves the engine
  taps_switch_together: assert property (@(posedge d2_clk) disable iff (!rst_d2_n)
    (stat_tap_switch == 4'b0000) || (stat_tap_switch == 4'b1111));

  // The distance holds on the sample grid of func mode only.
  commit_to_switch: assert property (@(posedge d2_clk) disable iff (!rst_d2_n || scan_mode)
    stat_tap_switch == {4{$past(tap_commit, 3)}});

endmodule
