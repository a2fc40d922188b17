`timescale 1ns/1ps
// Directed tests of resets, the APB crossing, sync strobes and shift mode at the ports of aarau_ric
module aarau_ric_control_tb;
  import ric_pkg::*;

  // APB map
  localparam logic [11:0] ADDR_SCRATCH = 12'h004;
  localparam logic [11:0] ADDR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_COARSE_DELAY = 12'h018;
  localparam logic [11:0] ADDR_CP_LEN = 12'h01C;
  localparam logic [11:0] ADDR_POWER_THRESHOLD = 12'h020;
  localparam logic [11:0] ADDR_STATUS = 12'h040;
  localparam logic [11:0] ADDR_ROUND_COUNT = 12'h044;
  localparam logic [11:0] ADDR_ROUND_CYCLES = 12'h048;
  localparam logic [11:0] ADDR_MEM_ADDR = 12'h050;
  localparam logic [11:0] ADDR_MEM_DATA_I = 12'h054;
  localparam logic [11:0] ADDR_MEM_DATA_Q = 12'h058;
  localparam logic [11:0] ADDR_MEM_STATUS = 12'h05C;

  localparam logic [31:0] CTRL_PLAY = 32'h1;
  localparam logic [31:0] CTRL_ENGINE = 32'h2;
  localparam logic [31:0] DELTA_INV_RESET = 32'h0100_0000;
  localparam int BEATS = SYMBOL_SAMPLES / 2;
  localparam int ROUND_LIMIT = (47 * TAPS * TAPS) / 10;
  localparam int FIRST_ROUND_EDGE = SYNC_TO_D4 + 10 * (ROUND_ORIGIN - LEAD);
  localparam int REFILL_EDGES = 2 * 2 * BEATS + 600;

  // ports
  logic clk_root = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic sync_in = 1'b0;
  logic phase_d2;
  logic phase_d4;
  logic dfe_valid = 1'b0;
  logic [127:0] dfe_data = '0;
  logic fh_valid;
  logic [127:0] fh_data;
  logic agg_tvalid = 1'b0;
  logic agg_tready;
  logic [63:0] agg_tdata = '0;
  logic agg_tlast = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  aarau_ric dut (
    .clk_root   (clk_root),
    .pclk       (pclk),
    .scan_clk   (scan_clk),
    .rst_n      (rst_n),
    .presetn    (presetn),
    .sync_in    (sync_in),
    .phase_d2   (phase_d2),
    .phase_d4   (phase_d4),
    .dfe_valid  (dfe_valid),
    .dfe_data   (dfe_data),
    .fh_valid   (fh_valid),
    .fh_data    (fh_data),
    .agg_tvalid (agg_tvalid),
    .agg_tready (agg_tready),
    .agg_tdata  (agg_tdata),
    .agg_tlast  (agg_tlast),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run options
  string test_name = "power_up";
  int seed = 1;
  real root_half = 0.406901;
  real pclk_half = 5.0;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // divided clocks, followed through phase_d2 and phase_d4
  longint edge_count = 0;
  longint last_d4_edge = 0;
  bit up_d2 = 1'b0;
  bit up_d4 = 1'b0;
  bit tready_sample = 1'b0;
  event root_rise;
  event d2_rise;
  event d4_rise;

  initial begin
    forever begin
      #(root_half);
      clk_root = 1'b0;
      up_d2 = phase_d2 === 1'b1;
      up_d4 = phase_d4 === 1'b1;
      if (up_d2)
        tready_sample = agg_tready === 1'b1;
      #(root_half);
      clk_root = 1'b1;
      edge_count++;
      ->root_rise;
      if (up_d2) begin
        if (agg_tvalid && tready_sample && axi_queue.size() > 0)
          axi_accept();
        ->d2_rise;
      end
      if (up_d4) begin
        last_d4_edge = edge_count;
        ->d4_rise;
      end
    end
  end

  initial begin
    #3.137;
    forever begin
      #(pclk_half);
      pclk = ~pclk;
    end
  end

  // waits
  task automatic wait_root(int cycles);
    repeat (cycles) @(root_rise);
  endtask

  task automatic wait_until_edge(longint target);
    while (edge_count < target)
      @(root_rise);
  endtask

  task automatic wait_pclk(int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  task automatic wait_samples(int samples);
    wait_root(10 * samples);
  endtask

  // DFE source, random samples on two clk_d4 cycles in five
  bit dfe_on = 1'b0;
  longint stream_start_edge = 0;
  int dfe_pattern = 0;

  initial begin
    forever begin
      @(d4_rise);
      #(0.10 + 1.20 * real'($urandom_range(0, 1000)) / 1000.0);
      dfe_data = {$urandom, $urandom, $urandom, $urandom};
      dfe_valid = 1'b0;
      if (dfe_on && edge_count >= stream_start_edge) begin
        dfe_valid = dfe_pattern == 0 || dfe_pattern == 2;
        dfe_pattern = (dfe_pattern + 1) % 5;
      end
    end
  end

  // AXI4-Stream source, each beat held until it is taken
  logic [64:0] axi_queue [$];
  bit axi_holding = 1'b0;
  bit axi_refill = 1'b0;
  int beats_accepted = 0;

  function automatic void axi_accept();
    void'(axi_queue.pop_front());
    beats_accepted++;
    axi_holding = 1'b0;
  endfunction

  function automatic void push_random_beats(int count, int tlast_at);
    for (int b = 0; b < count; b++)
      axi_queue.push_back({1'(b == tlast_at), $urandom, $urandom});
  endfunction

  initial begin
    forever begin
      @(d2_rise);
      #(0.05 + 0.60 * real'($urandom_range(0, 100)) / 100.0);
      if (axi_refill && axi_queue.size() < 2 * BEATS)
        push_random_beats(BEATS, BEATS - 1);
      if (agg_tvalid && axi_queue.size() > 0 && axi_holding) begin
        agg_tdata = axi_queue[0][63:0];
        agg_tlast = axi_queue[0][64];
      end else if (axi_queue.size() > 0) begin
        agg_tvalid = 1'b1;
        agg_tdata = axi_queue[0][63:0];
        agg_tlast = axi_queue[0][64];
        axi_holding = 1'b1;
      end else begin
        agg_tvalid = 1'b0;
        agg_tlast = 1'b0;
        axi_holding = 1'b0;
      end
    end
  end

  // APB master, sampling at the falling pclk edge before the completing edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output int waits);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > 3000) begin
        fail($sformatf("APB access to 0x%03h never completes", address));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr === 1'b1;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    int waits;
    apb_access(1'b1, address, data, rdata, error, waits);
    if (error)
      fail($sformatf("APB write to 0x%03h refused", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    apb_access(1'b0, address, '0, data, error, waits);
    if (error)
      fail($sformatf("APB read of 0x%03h refused", address));
  endtask

  task automatic mem_read(input int antenna, input int word, output logic [63:0] value);
    logic [31:0] status;
    logic [31:0] high;
    logic [31:0] low;
    int polls = 0;
    apb_write(ADDR_MEM_ADDR, 32'((antenna << 8) | word));
    do begin
      apb_read(ADDR_MEM_STATUS, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 400);
    if (status[0] !== 1'b1)
      fail($sformatf("MEM_STATUS.DONE never set for antenna %0d word %0d", antenna, word));
    apb_read(ADDR_MEM_DATA_I, high);
    apb_read(ADDR_MEM_DATA_Q, low);
    value = {high, low};
  endtask

  // engine idle, polled through STATUS.BUSY
  task automatic wait_busy(bit level, int polls_max, string what);
    logic [31:0] status;
    int polls = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      polls++;
    end while (status[31] !== level && polls < polls_max);
    if (status[31] !== level)
      fail($sformatf("%s: STATUS.BUSY never %0b", what, level));
  endtask

  // sync strobe captured at clk_root edge 'capture'
  task automatic sync_at_edge(longint capture);
    wait_until_edge(capture - 1);
    #0.05;
    sync_in = 1'b1;
    @(root_rise);
    #0.05;
    sync_in = 1'b0;
  endtask

  task automatic sync_now(output longint capture);
    capture = edge_count + 2;
    sync_at_edge(capture);
  endtask

  // the strobe finds the phase right when clk_d4 already rises SYNC_TO_D4 edges after its capture
  function automatic bit phase_right(longint capture);
    return ((((capture + SYNC_TO_D4 - last_d4_edge) % 4) + 4) % 4) == 0;
  endfunction

  // power-up sequence of the integration notes
  longint sync_capture = 0;

  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_root(20);
    sync_now(sync_capture);
    wait_root(80);
    #0.1;
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_pclk(6);
  endtask

  // traffic with work in every round
  // Both halves are loaded before the strobe that starts the first slot, so
  // every snapshot is live, and POWER_THRESHOLD is 0 so that none is skipped.
  task automatic start_traffic();
    int loaded = beats_accepted;
    apb_write(ADDR_POWER_THRESHOLD, 32'h0);
    apb_write(ADDR_COARSE_DELAY, 32'(LEAD));
    axi_queue.push_back({1'b1, 64'h0});
    axi_refill = 1'b1;
    wait (beats_accepted >= loaded + 1 + 2 * BEATS);
    apb_write(ADDR_CTRL, CTRL_PLAY);
    strobe_in_traffic(edge_count + 100);
    apb_write(ADDR_CTRL, CTRL_PLAY | CTRL_ENGINE);
  endtask

  // strobe with the received stream paused for 8 samples ahead of it
  task automatic strobe_in_traffic(longint capture);
    wait_until_edge(capture - 80);
    dfe_on = 1'b0;
    sync_at_edge(capture);
    sync_capture = capture;
    dfe_pattern = 0;
    stream_start_edge = capture + SYNC_TO_D4;
    dfe_on = 1'b1;
  endtask

  // first round strobe on the grid of the last sync, no earlier than 'earliest'
  function automatic longint next_round_edge(int round_samples, longint earliest);
    longint start = sync_capture + FIRST_ROUND_EDGE;
    while (start < edge_count + 200 || start < earliest)
      start += 10 * round_samples;
    return start;
  endfunction

  // power-up from an unknown state leaves no mark over an unknown matrix
  task automatic test_power_up();
    logic [31:0] status;
    logic [63:0] value;

    power_up();
    wait_root(2000);
    apb_read(ADDR_STATUS, status);
    note($sformatf("STATUS %08h after power-up", status));
    if (status[7:4] !== 4'hF)
      fail($sformatf("RESTORED %04b after power-up, every antenna should restart from its initial matrix",
                     status[7:4]));

    for (int a = 0; a < 4; a++) begin
      mem_read(a, MARK_ADDR, value);
      if (value !== COMPLETE_MARK)
        fail($sformatf("antenna %0d completion word %016h after the restore pass", a, value));
      for (int i = 0; i < TAPS; i++) begin
        mem_read(a, TAP_BASE + i, value);
        if (value !== 64'h0)
          fail($sformatf("antenna %0d tap %0d reads %016h, expected 0", a, i, value));
        mem_read(a, i * TAPS - i * (i - 1) / 2, value);
        if (value !== {DELTA_INV_RESET, 32'h0})
          fail($sformatf("antenna %0d P(%0d,%0d) reads %016h, expected %08h_00000000", a, i, i, value,
                         DELTA_INV_RESET));
      end
      mem_read(a, 1, value);
      if (value !== 64'h0)
        fail($sformatf("antenna %0d P(0,1) reads %016h, expected 0", a, value));
    end
  endtask

  // a clk_d2 read that meets rst_n returns its value or pslverr
  task automatic rounds_then_count(output logic [31:0] count);
    wait_root(250);
    wait_busy(1'b0, 50, "restore pass");
    apb_write(ADDR_CTRL, CTRL_ENGINE);
    wait_busy(1'b1, 400, "first round");
    apb_write(ADDR_CTRL, 32'h0);
    wait_busy(1'b0, 400, "round end");
    apb_read(ADDR_ROUND_COUNT, count);
    if (count == 0)
      fail("bench: ROUND_COUNT still 0 after a round");
  endtask

  task automatic test_read_reset();
    logic [31:0] expected;
    logic [31:0] rdata;
    bit error;
    int waits;
    int steps;
    int refused = 0;
    int served = 0;
    int wrong = 0;
    real step_ns;
    real span_ns;
    real first_wrong = 0.0;
    real last_wrong = 0.0;

    power_up();
    rounds_then_count(expected);
    apb_access(1'b0, ADDR_ROUND_COUNT, '0, rdata, error, waits);
    note($sformatf("ROUND_COUNT %0d, an undisturbed read takes %0d wait states", rdata, waits));

    // from the setup edge to a pclk cycle past the completion
    step_ns = 0.1;
    void'($value$plusargs("step_ns=%f", step_ns));
    span_ns = 10.0 * (waits + 2);
    steps = int'(span_ns / step_ns);
    for (int step = 0; step < steps; step++) begin
      real offset = step_ns * step;
      int low_cycles = 64 + (step * 17) % 41;
      fork
        apb_access(1'b0, ADDR_ROUND_COUNT, '0, rdata, error, waits);
        begin
          @(posedge pclk);
          @(posedge pclk);
          #(offset);
          rst_n = 1'b0;
          wait_root(low_cycles);
          #0.1;
          rst_n = 1'b1;
        end
      join
      if (error) begin
        refused++;
      end else if (rdata === expected) begin
        served++;
      end else begin
        if (wrong == 0)
          first_wrong = offset;
        last_wrong = offset;
        wrong++;
        if (wrong <= 5)
          note($sformatf("ROUND_COUNT read with rst_n falling %0.2f ns after the setup edge returned %08h with OKAY, expected %08h",
                         offset, rdata, expected));
      end
      rounds_then_count(expected);
    end
    note($sformatf("%0d reads: %0d served, %0d refused, %0d wrong", steps, served, refused, wrong));
    if (wrong > 0)
      fail($sformatf("%0d of %0d ROUND_COUNT reads ended with OKAY and a word other than %08h, rst_n falling %0.2f to %0.2f ns after the setup edge",
                     wrong, steps, expected, first_wrong, last_wrong));
  endtask

  // a sync strobe at any point of a round keeps the round within 4.7 N**2 cycles
  task automatic test_sync_round();
    logic [31:0] status;
    logic [31:0] cycles;
    logic [31:0] count;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [63:0] value;
    int polls;
    int points;
    int longest = 0;

    power_up();
    start_traffic();

    // rounds settle with both halves loaded, then no antenna may skip
    wait_samples(4 * ROUND_SAMPLES);
    apb_write(ADDR_STATUS, 32'h0001_FFFF);
    wait_samples(2 * ROUND_SAMPLES);
    apb_read(ADDR_STATUS, status);
    apb_read(ADDR_ROUND_CYCLES, cycles);
    apb_read(ADDR_ROUND_COUNT, count_before);
    note($sformatf("before the strobes: STATUS %08h, ROUND_CYCLES %08h, ROUND_COUNT %0d", status, cycles,
                   count_before));
    if (status[11:8] !== 4'h0)
      fail($sformatf("bench: rounds skip antennas (STATUS %08h), the strobes would meet idle lanes", status));

    // Each strobe ends the playing slot and frees its half, so the next one waits
    // until the source has loaded a whole symbol again.
    points = 16;
    void'($value$plusargs("points=%d", points));
    for (int k = 0; k < 2 * points; k++) begin
      int x = (k / 2) * ROUND_SAMPLES / points;
      bit right = k % 2 == 0;
      longint capture;
      capture = next_round_edge(ROUND_SAMPLES, sync_capture + REFILL_EDGES) + 10 * x + (3 * k) % 10;
      while (phase_right(capture) != right)
        capture++;
      strobe_in_traffic(capture);

      // The first commit after the strobe ends the round that it met. No round
      // can commit before the new grid's first tick, ROUND_ORIGIN - LEAD samples on.
      apb_read(ADDR_ROUND_COUNT, count);
      polls = 0;
      do begin
        apb_read(ADDR_ROUND_COUNT, count_after);
        polls++;
      end while (count_after == count && polls < ROUND_SAMPLES / 2);
      apb_read(ADDR_ROUND_CYCLES, cycles);
      note($sformatf("strobe %0d at sample %0d of a round, phase %s: round across it %0d clk_d2 cycles", k, x,
                     right ? "right" : "moved", cycles[15:0]));
      if (count_after == count)
        fail($sformatf("strobe at sample %0d of a round (phase %s): no round commits after it", x,
                       right ? "right" : "moved"));
      else if (int'(cycles[15:0]) > ROUND_LIMIT)
        fail($sformatf("strobe at sample %0d of a round (phase %s): the round across it took %0d clk_d2 cycles, limit %0d",
                       x, right ? "right" : "moved", cycles[15:0], ROUND_LIMIT));
      wait_samples(2 * ROUND_SAMPLES);
    end

    apb_read(ADDR_ROUND_CYCLES, cycles);
    longest = int'(cycles[31:16]);
    if (longest > ROUND_LIMIT)
      fail($sformatf("longest round %0d clk_d2 cycles, limit %0d", longest, ROUND_LIMIT));
    apb_read(ADDR_ROUND_COUNT, count);
    apb_read(ADDR_STATUS, status);
    note($sformatf("after the strobes: ROUND_COUNT %0d, longest round %0d, STATUS %08h", count, longest, status));
    if (count <= count_before + 32'(2 * points))
      fail($sformatf("only %0d rounds across %0d strobes", count - count_before, 2 * points));

    // every antenna keeps its completion mark
    apb_write(ADDR_CTRL, CTRL_PLAY);
    wait_busy(1'b0, 2 * ROUND_SAMPLES, "last round");
    for (int a = 0; a < 4; a++) begin
      mem_read(a, MARK_ADDR, value);
      if (value !== COMPLETE_MARK)
        fail($sformatf("antenna %0d completion word %016h after the strobes", a, value));
    end
    $display("FIGURE update_cycles %0d", longest);
  endtask

  // presetn during a clk_d2 write, the master reset with the bus
  int orphan_ready = 0;

  always @(posedge pclk)
    if (apb_pready === 1'b1 && !apb_psel)
      orphan_ready++;

  task automatic test_presetn_write();
    logic [31:0] rdata;
    bit error;
    int waits;
    int runs = 0;
    int orphans_before;
    int orphan_runs = 0;

    power_up();
    for (int start = 14; start <= 50; start++)
      for (int length = 4; length <= 8; length++) begin
        orphans_before = orphan_ready;
        @(posedge pclk);
        #1;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b1;
        apb_paddr = ADDR_CP_LEN;
        apb_pwdata = 32'(start * 8 + length);
        @(posedge pclk);
        #1;
        apb_penable = 1'b1;
        wait_root(start - 1);
        #0.2;
        presetn = 1'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        wait_pclk(length);
        #2;
        presetn = 1'b1;
        wait_pclk(4);
        runs++;
        if (orphan_ready != orphans_before) begin
          if (orphan_runs == 0)
            note($sformatf("first apb_pready with apb_psel low: presetn %0d cycles from clk_root cycle %0d", length, start));
          orphan_runs++;
        end

        // the bus serves again
        apb_access(1'b0, ADDR_SCRATCH, '0, rdata, error, waits);
        if (error || rdata !== 32'h0)
          fail($sformatf("presetn %0d cycles from %0d: SCRATCH gave pslverr %0b data %08h", length, start, error,
                         rdata));
        apb_write(ADDR_COARSE_DELAY, 32'(start * 8 + length));
        apb_access(1'b0, ADDR_COARSE_DELAY, '0, rdata, error, waits);
        if (error || rdata[15:0] !== 16'(start * 8 + length))
          fail($sformatf("presetn %0d cycles from %0d: COARSE_DELAY gave pslverr %0b data %08h", length, start,
                         error, rdata));
      end
    note($sformatf("%0d writes met presetn, %0d of them saw apb_pready with apb_psel low", runs, orphan_runs));
  endtask

  // shift mode entered from a running block
  task automatic test_shift_mode();
    logic [31:0] status;
    int entries = 4;
    int shift_cycles [4] = '{200, 700, 1500, 3000};

    for (int entry = 0; entry < entries; entry++) begin
      longint at;
      power_up();
      start_traffic();
      wait_samples(3 * ROUND_SAMPLES);
      apb_read(ADDR_STATUS, status);
      note($sformatf("entry %0d: STATUS %08h before shift", entry, status));
      at = next_round_edge(ROUND_SAMPLES, 0) + 10 * (entry * ROUND_SAMPLES / entries) + entry;
      wait_until_edge(at);

      // shift at 100 MHz with the datapath running
      scan_mode = 1'b1;
      scan_en = 1'b1;
      repeat (shift_cycles[entry]) begin
        scan_in = 16'($urandom);
        #5.0;
        scan_clk = 1'b1;
        #5.0;
        scan_clk = 1'b0;
      end

      // back to func through both resets, held over the last scan_clk edges
      scan_en = 1'b0;
      rst_n = 1'b0;
      presetn = 1'b0;
      repeat (6) begin
        #5.0;
        scan_clk = 1'b1;
        #5.0;
        scan_clk = 1'b0;
      end
      scan_mode = 1'b0;
      dfe_on = 1'b0;
      axi_refill = 1'b0;
      axi_queue.delete();
    end
  endtask

  task automatic run_test();
    case (test_name)
      "power_up": test_power_up();
      "read_reset": test_read_reset();
      "sync_round": test_sync_round();
      "presetn_write": test_presetn_write();
      "shift_mode": test_shift_mode();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // verdict
  task automatic finish_run();
    if (errors == 0) begin
      $display("test %s finished at %0.1f ns", test_name, $realtime);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    note($sformatf("test %s, TAPS %0d, seed %0d", test_name, TAPS, seed));
    run_test();
    finish_run();
  end

  // The design's assertions are disabled by synchronized resets, which are
  // unknown from a random start state until the resets held from time zero
  // have passed the synchronizers (three pclk cycles, the slowest).
  initial begin
    $assertoff;
    repeat (4) @(posedge pclk);
    $asserton;
  end

  // watchdog
  initial begin
    real limit_ns;
    limit_ns = 2000000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    fail($sformatf("watchdog: test still running after %0.0f ns", limit_ns));
    finish_run();
  end

endmodule
