#!/bin/bash
# Four-state reset simulation of aarau_ric in Icarus: no control output may be unknown after reset
#
# usage: scripts/reset_sim.sh [+rst_cycles=N] [+preset_cycles=N] [+sync_in_reset] [+no_sync] [+window_ns=T]
# OUT (default build/reset_sim) takes the harness, the compiled model and the log.
set -euo pipefail
cd "$(dirname "$0")/.."
out=${OUT:-build/reset_sim}
mkdir -p "$out"

# harness
cat > "$out/aarau_ric_reset_tb.sv" <<'EOF'
`timescale 1ns/1ps
module aarau_ric_reset_tb;

  logic clk_root = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic sync_in = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  logic phase_d2;
  logic phase_d4;
  logic fh_valid;
  logic [127:0] fh_data;
  logic agg_tready;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [15:0] scan_out;

  // data inputs stay unknown throughout, their valids are low
  aarau_ric dut (
    .clk_root   (clk_root),
    .pclk       (pclk),
    .scan_clk   (1'b0),
    .rst_n      (rst_n),
    .presetn    (presetn),
    .sync_in    (sync_in),
    .phase_d2   (phase_d2),
    .phase_d4   (phase_d4),
    .dfe_valid  (1'b0),
    .dfe_data   ('x),
    .fh_valid   (fh_valid),
    .fh_data    (fh_data),
    .agg_tvalid (1'b0),
    .agg_tready (agg_tready),
    .agg_tdata  ('x),
    .agg_tlast  (1'bx),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'h0),
    .scan_out   (scan_out)
  );

  localparam real ROOT_PERIOD = 0.813802;
  localparam real PCLK_PERIOD = 10.0;

  int rst_cycles = 64;
  int preset_cycles = 4;
  real window_ns = 4000.0;
  bit sync_in_reset = 1'b0;
  bit no_sync = 1'b0;
  bit checking = 1'b0;
  int unknown = 0;
  int checks = 0;

  always #(ROOT_PERIOD / 2.0) clk_root = ~clk_root;

  initial begin
    #3.1;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  task automatic report(string name, logic value);
    checks++;
    if (^value === 1'bx) begin
      unknown++;
      if (unknown <= 30)
        $display("RESET SIM FAIL %0.3f ns: %s is %b", $realtime, name, value);
    end
  endtask

  // Top outputs and partition control ports, at every falling clk_root edge. The
  // tap address counts only while tap_valid is high, which qualifies it.
  `define PARTITION(n) \
    report(`"u_ant``n.rst_root_n`", dut.u_ant``n.rst_root_n); \
    report(`"u_ant``n.rst_d2_n`", dut.u_ant``n.rst_d2_n); \
    report(`"u_ant``n.rst_d4_n`", dut.u_ant``n.rst_d4_n); \
    report(`"u_ant``n.ref_valid`", dut.u_ant``n.ref_valid); \
    report(`"u_ant``n.ref_live`", dut.u_ant``n.ref_live); \
    report(`"u_ant``n.tap_valid`", dut.u_ant``n.tap_valid); \
    report(`"u_ant``n.tap_commit`", dut.u_ant``n.tap_commit); \
    report(`"u_ant``n.snap_strobe`", dut.u_ant``n.snap_strobe); \
    report(`"u_ant``n.snap_done`", dut.u_ant``n.snap_done); \
    report(`"u_ant``n.stat_est_missing`", dut.u_ant``n.stat_est_missing); \
    report(`"u_ant``n.stat_tap_switch`", dut.u_ant``n.stat_tap_switch); \
    report(`"u_ant``n.rx_valid`", dut.u_ant``n.rx_valid); \
    report(`"u_ant``n.tx_valid`", dut.u_ant``n.tx_valid); \
    report(`"u_ant``n.tap_addr`", dut.u_ant``n.tap_valid === 1'b1 ? ^dut.u_ant``n.tap_addr : 1'b0); \
    report(`"u_ant``n.snap_addr`", ^dut.u_ant``n.snap_addr); \
    report(`"u_ant``n.cfg_int_delay`", ^dut.u_ant``n.cfg_int_delay);

  always @(negedge clk_root)
    if (checking) begin
      report("phase_d2", phase_d2);
      report("phase_d4", phase_d4);
      report("fh_valid", fh_valid);
      report("agg_tready", agg_tready);
      `PARTITION(0)
      `PARTITION(1)
      `PARTITION(2)
      `PARTITION(3)
    end

  always @(negedge pclk)
    if (checking) begin
      report("apb_pready", apb_pready);
      report("apb_pslverr", apb_pslverr);
    end

  task automatic strobe();
    @(posedge clk_root);
    #0.1;
    sync_in = 1'b1;
    @(posedge clk_root);
    #0.1;
    sync_in = 1'b0;
  endtask

  // one APB access, waiting at most 200 pclk cycles for pready
  task automatic apb_read(logic [11:0] address, string what);
    int waits = 0;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_paddr = address;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    do begin
      @(negedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 200);
    if (apb_pready !== 1'b1)
      unknown++;
    $display("%s: pready %b pslverr %b prdata %h after %0d cycles", what, apb_pready, apb_pslverr, apb_prdata,
             waits);
    report({what, " prdata"}, ^apb_prdata);
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = 'x;
  endtask

  initial begin
    void'($value$plusargs("rst_cycles=%d", rst_cycles));
    void'($value$plusargs("preset_cycles=%d", preset_cycles));
    void'($value$plusargs("window_ns=%f", window_ns));
    sync_in_reset = $test$plusargs("sync_in_reset");
    no_sync = $test$plusargs("no_sync");
    $display("rst_n low for %0d clk_root cycles, presetn for %0d pclk cycles, strobe %s", rst_cycles,
             preset_cycles, no_sync ? "omitted" : sync_in_reset ? "during the reset" : "before the reset");

    // run from the unknown state, then the strobe and both resets together
    repeat (40) @(posedge clk_root);
    if (!no_sync && !sync_in_reset)
      strobe();
    repeat (16) @(posedge clk_root);
    #0.3;
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        #(rst_cycles * ROOT_PERIOD);
        rst_n = 1'b1;
      end
      begin
        #(preset_cycles * PCLK_PERIOD);
        presetn = 1'b1;
      end
      if (!no_sync && sync_in_reset) begin
        repeat (4) @(posedge clk_root);
        strobe();
      end
    join
    $display("%0.3f ns: both resets released", $realtime);
    checking = 1'b1;

    // an access on each side of the APB crossing
    repeat (6) @(posedge pclk);
    apb_read(12'h000, "ID");
    apb_read(12'h008, "CTRL");
    #(window_ns);
    checking = 1'b0;

    $display("%0d checks, %0d unknown", checks, unknown);
    if (unknown == 0 && checks > 0)
      $display("RESET SIM PASS");
    else
      $display("RESET SIM FAIL");
    $finish;
  end

endmodule
EOF

# design files in the order of the design's list
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/aarau_ric.json'))['files']))")
iverilog -g2012 -gsupported-assertions -s aarau_ric_reset_tb -o "$out/reset_sim.vvp" \
  tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v \
  $files "$out/aarau_ric_reset_tb.sv" > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; exit 1; }

# Icarus warns that some always_comb blocks wake on every bit of a vector, which is harmless here
grep -v "sorry: constant selects in always_\* processes" "$out/compile.log" || true

vvp -n "$out/reset_sim.vvp" "$@" > "$out/reset_sim.log" 2>&1 || true
cat "$out/reset_sim.log"
tail -n 3 "$out/reset_sim.log" | grep -q "^RESET SIM PASS$"
