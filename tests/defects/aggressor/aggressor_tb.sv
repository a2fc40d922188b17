`timescale 1ns/1ps
// Directed tests of symbol order, framing recovery and slot grid moves at aarau_ric
module aggressor_tb;
  import ric_pkg::*;

  // APB map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_COARSE_DELAY = 12'h018;
  localparam logic [11:0] ADDR_CP_LEN = 12'h01C;
  localparam logic [11:0] ADDR_STATUS = 12'h040;

  localparam logic [31:0] CTRL_PLAY = 32'h1;
  localparam logic [31:0] AGG_FRAMING = 32'h0001_0000;
  localparam int BEATS = SYMBOL_SAMPLES / 2;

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
  string test_name = "slot_order";
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // clocks
  initial begin
    forever begin
      #0.406901;
      clk_root = ~clk_root;
    end
  end

  initial begin
    #3.137;
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  // The divided clock is taken at a partition's clock pin, which the
  // interface lists, so that the bench follows the block's own divider.
  logic d2_clock;
  assign d2_clock = dut.u_ant0.clk_d2;

  // symbol words
  // Sample n of symbol s is {2'b11, s, n, n ^ 12'hA5C}, so no sample of a
  // symbol is zero and every word names its symbol and its index.
  function automatic logic [31:0] symbol_word(int symbol, int index);
    return {2'b11, 6'(symbol), 12'(index), 12'(index) ^ 12'hA5C};
  endfunction

  function automatic string describe(logic live, logic [31:0] data);
    if (data[31:30] == 2'b11 && (data[23:12] ^ 12'hA5C) == data[11:0])
      return $sformatf("symbol %0d sample %0d (live %0b)", data[29:24], data[23:12], live);
    if (data == 32'h0)
      return $sformatf("zero (live %0b)", live);
    return $sformatf("word %08h (live %0b)", data, live);
  endfunction

  function automatic int played_index(int position, int cp_len);
    if (position < cp_len)
      return SYMBOL_SAMPLES - cp_len + position;
    return position - cp_len;
  endfunction

  // reference monitor at the partition inputs
  // ref_count unwraps ref_tag into the reference count c. The first tags
  // after the power-up strobe are below 256.
  longint ref_count = -1;
  bit seen_live [longint];
  logic [31:0] seen_data [longint];
  event ref_seen;

  initial begin
    forever begin
      @(negedge d2_clock);
      if (dut.u_ant1.ref_valid !== dut.u_ant0.ref_valid || dut.u_ant2.ref_valid !== dut.u_ant0.ref_valid
          || dut.u_ant3.ref_valid !== dut.u_ant0.ref_valid)
        fail("partitions see different ref_valid");
      if (dut.u_ant0.ref_valid === 1'b1) begin
        logic [7:0] tag;
        tag = dut.u_ant0.ref_tag;
        for (int a = 1; a < 4; a++) begin
          logic [40:0] other;
          case (a)
            1: other = {dut.u_ant1.ref_live, dut.u_ant1.ref_tag, dut.u_ant1.ref_data};
            2: other = {dut.u_ant2.ref_live, dut.u_ant2.ref_tag, dut.u_ant2.ref_data};
            default: other = {dut.u_ant3.ref_live, dut.u_ant3.ref_tag, dut.u_ant3.ref_data};
          endcase
          if (other !== {dut.u_ant0.ref_live, dut.u_ant0.ref_tag, dut.u_ant0.ref_data})
            fail($sformatf("u_ant%0d sees another reference sample than u_ant0", a));
        end
        if (ref_count < 0) begin
          ref_count = longint'(tag);
        end else begin
          if (tag !== 8'(ref_count + 1))
            fail($sformatf("ref_tag %0d follows count %0d", tag, ref_count));
          ref_count = ref_count + longint'(8'(tag - 8'(ref_count)));
        end
        seen_live[ref_count] = dut.u_ant0.ref_live;
        seen_data[ref_count] = dut.u_ant0.ref_data;
        ->ref_seen;
      end
    end
  end

  task automatic wait_count(longint count);
    while (ref_count < count)
      @(ref_seen);
  endtask

  // slot checks on the recorded samples
  task automatic check_slot(longint start, int cp_len, int symbol, int first, int last, string what);
    int misses = 0;
    wait_count(start + last);
    for (int p = first; p <= last; p++) begin
      logic [31:0] expected;
      expected = symbol_word(symbol, played_index(p, cp_len));
      if (!seen_live.exists(start + p)) begin
        misses++;
        if (misses <= 3)
          fail($sformatf("%s: no reference sample at count %0d", what, start + p));
      end else if (seen_live[start + p] !== 1'b1 || seen_data[start + p] !== expected) begin
        misses++;
        if (misses <= 3)
          fail($sformatf("%s: count %0d (slot position %0d) plays %s, expected %s", what, start + p, p,
                         describe(seen_live[start + p], seen_data[start + p]), describe(1'b1, expected)));
      end
    end
    if (misses > 0)
      fail($sformatf("%s: %0d of %0d samples differ", what, misses, last - first + 1));
    else
      note($sformatf("%s: counts %0d to %0d play symbol %0d as expected", what, start + first, start + last,
                     symbol));
  endtask

  task automatic check_zeros(longint from, longint to, string what);
    int misses = 0;
    wait_count(to);
    for (longint c = from; c <= to; c++) begin
      if (seen_live.exists(c) && (seen_live[c] !== 1'b0 || seen_data[c] !== 32'h0)) begin
        misses++;
        if (misses <= 3)
          fail($sformatf("%s: count %0d plays %s, expected zero with ref_live 0", what, c,
                         describe(seen_live[c], seen_data[c])));
      end
    end
    if (misses > 0)
      fail($sformatf("%s: %0d of %0d samples are not zero", what, misses, to - from + 1));
  endtask

  // AXI4-Stream source, agg_tvalid high while beats are queued
  logic [64:0] axi_queue [$];
  int axi_symbol [$];
  int beats_taken [int];
  longint first_taken_count [int];
  bit ready_seen = 1'b0;

  initial begin
    forever begin
      @(negedge d2_clock);
      ready_seen = agg_tready;
      @(posedge d2_clock);
      if (agg_tvalid && ready_seen && axi_queue.size() > 0) begin
        int symbol;
        symbol = axi_symbol.pop_front();
        void'(axi_queue.pop_front());
        if (!beats_taken.exists(symbol)) begin
          beats_taken[symbol] = 0;
          first_taken_count[symbol] = ref_count;
        end
        beats_taken[symbol]++;
      end
      #0.2;
      if (axi_queue.size() > 0) begin
        agg_tvalid = 1'b1;
        agg_tdata = axi_queue[0][63:0];
        agg_tlast = axi_queue[0][64];
      end else begin
        agg_tvalid = 1'b0;
        agg_tdata = {$urandom, $urandom};
        agg_tlast = 1'b0;
      end
    end
  end

  // beats 0 to last_beat of a symbol, agg_tlast on the last
  function automatic void send_symbol(int symbol, int last_beat = BEATS - 1);
    for (int b = 0; b <= last_beat; b++) begin
      axi_queue.push_back({1'(b == last_beat), symbol_word(symbol, 2 * b + 1), symbol_word(symbol, 2 * b)});
      axi_symbol.push_back(symbol);
    end
  endfunction

  task automatic wait_taken(int symbol, int beats);
    while (!beats_taken.exists(symbol) || beats_taken[symbol] < beats)
      @(posedge d2_clock);
    repeat (8) @(posedge d2_clock);
  endtask

  // APB master, outputs sampled at the falling pclk edge before the completing edge
  longint write_done_count = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waits = 0;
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
    error = apb_pslverr;
    @(posedge pclk);
    write_done_count = ref_count;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    apb_access(1'b1, address, data, rdata, error);
    if (error)
      fail($sformatf("APB write to 0x%03h refused", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, '0, data, error);
    if (error)
      fail($sformatf("APB read of 0x%03h refused", address));
  endtask

  // a bench step that must land before a given count
  function automatic void require_before(longint limit, string what);
    if (write_done_count >= limit)
      fail($sformatf("bench timing: %s completed at count %0d, not before %0d", what, write_done_count, limit));
  endfunction

  // power-up sequence
  task automatic power_up();
    logic [31:0] id;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (20) @(posedge clk_root);
    #0.05;
    sync_in = 1'b1;
    @(posedge clk_root);
    #0.05;
    sync_in = 1'b0;
    repeat (80) @(posedge clk_root);
    #0.1;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (6) @(posedge pclk);
    apb_read(ADDR_ID, id);
    if (id !== CHIP_ID)
      fail($sformatf("ID reads %08h", id));

    // the receiver discards beats through the first agg_tlast after a reset
    send_symbol(0, 0);
    wait_taken(0, 1);
    wait_count(0);
  endtask

  // P and Q wait and P plays. A slot with PLAY 0 then frees P's half and R
  // loads into it, so Q must play before R.
  task automatic test_slot_order();
    longint origin;
    power_up();
    apb_write(ADDR_CP_LEN, 0);
    origin = ref_count + 1200;
    apb_write(ADDR_COARSE_DELAY, 32'(origin));

    send_symbol(1);
    send_symbol(2);
    wait_taken(1, BEATS);
    wait_taken(2, BEATS);
    apb_write(ADDR_CTRL, CTRL_PLAY);
    require_before(origin - 2, "PLAY before slot 0");
    note($sformatf("P (1) and Q (2) loaded, slot 0 at count %0d", origin));

    wait_count(origin + SYMBOL_SAMPLES / 2);
    apb_write(ADDR_CTRL, 0);
    require_before(origin + SYMBOL_SAMPLES - 2, "PLAY 0 inside slot 0");

    wait_count(origin + SYMBOL_SAMPLES + 16);
    send_symbol(3);
    wait_taken(3, BEATS);
    apb_write(ADDR_CTRL, CTRL_PLAY);
    require_before(origin + 2 * SYMBOL_SAMPLES - 2, "PLAY before slot 2");
    note("R (3) loaded while Q waits");

    check_zeros(origin - 1000, origin - 1, "before slot 0");
    check_slot(origin, 0, 1, 0, SYMBOL_SAMPLES - 1, "slot 0, P");
    check_zeros(origin + SYMBOL_SAMPLES, origin + 2 * SYMBOL_SAMPLES - 1, "slot 1, PLAY 0");
    check_slot(origin + 2 * SYMBOL_SAMPLES, 0, 2, 0, SYMBOL_SAMPLES - 1, "slot 2, Q");
    check_slot(origin + 3 * SYMBOL_SAMPLES, 0, 3, 0, 299, "slot 3, R");
  endtask

  // An early agg_tlast while half 1 plays. Y must take the free half 0, Z
  // must wait for the end of the slot, and the playing symbol stays whole.
  task automatic test_early_tlast(int last_beat);
    longint origin;
    logic [31:0] status;
    void'($value$plusargs("last_beat=%d", last_beat));
    power_up();
    apb_write(ADDR_CP_LEN, 0);
    origin = ref_count + 1200;
    apb_write(ADDR_COARSE_DELAY, 32'(origin));

    send_symbol(1);
    send_symbol(2);
    wait_taken(2, BEATS);
    apb_write(ADDR_CTRL, CTRL_PLAY);
    require_before(origin - 2, "PLAY before slot 0");
    note($sformatf("V (1) in half 0 and W (2) in half 1, slot 0 at count %0d", origin));

    wait_count(origin + SYMBOL_SAMPLES + 20);
    if (axi_queue.size() != 0)
      fail("bench: source not idle while W plays");
    send_symbol(3, last_beat);
    send_symbol(4);
    send_symbol(5);
    note($sformatf("X (3) with agg_tlast on beat %0d, then Y (4) and Z (5)", last_beat));
    wait_taken(4, BEATS);
    apb_read(ADDR_STATUS, status);
    if ((status & AGG_FRAMING) == 0)
      fail($sformatf("STATUS %08h after X, AGG_FRAMING not set", status));
    if (beats_taken[3] != last_beat + 1)
      fail($sformatf("%0d beats of X taken, sent %0d", beats_taken[3], last_beat + 1));

    check_zeros(origin - 1000, origin - 1, "before slot 0");
    check_slot(origin, 0, 1, 0, SYMBOL_SAMPLES - 1, "slot 0, V");
    check_slot(origin + SYMBOL_SAMPLES, 0, 2, 0, SYMBOL_SAMPLES - 1, "slot 1, W playing while X, Y, Z arrive");
    wait_count(origin + 2 * SYMBOL_SAMPLES + 600);
    if (!beats_taken.exists(5))
      fail("Z never taken after the slot that played W");
    else if (first_taken_count[5] < origin + 2 * SYMBOL_SAMPLES - 1)
      fail($sformatf("Z's first beat taken at count %0d, while W still plays (slot ends after count %0d)",
                     first_taken_count[5], origin + 2 * SYMBOL_SAMPLES - 1));
    else if (beats_taken[5] != BEATS)
      fail($sformatf("%0d beats of Z taken by count %0d", beats_taken[5], ref_count));
    else
      note($sformatf("Z taken from count %0d, after W's slot", first_taken_count[5]));
    check_slot(origin + 2 * SYMBOL_SAMPLES, 0, 4, 0, 599, "slot 2, Y");
  endtask

  // The slot grid after COARSE_DELAY (and CP_LEN) move while a symbol waits.
  // Each trial sets a grid with CP_LEN 700 whose counted position reaches the
  // new slot length at T, d samples after the first write, then writes the
  // new grid with its origin at T + 300 and sets PLAY, which is cleared
  // again 60 samples later. No slot may start at T, so S must stay in the buffer,
  // and a last trial that keeps PLAY must play S from T + 300.
  task automatic test_grid_move(bit cp_write);
    int new_cp = cp_write ? 300 : 700;
    int old_length = SYMBOL_SAMPLES + 700;
    int new_length = SYMBOL_SAMPLES + new_cp;
    int first_offset = 10;
    int last_offset = 30;
    longint quiet_from;
    longint target;
    void'($value$plusargs("first_offset=%d", first_offset));
    void'($value$plusargs("last_offset=%d", last_offset));
    power_up();
    apb_write(ADDR_CP_LEN, 700);
    send_symbol(1);
    wait_taken(1, BEATS);
    quiet_from = ref_count;

    // the old grid needs a whole slot behind it
    wait_count(old_length + 100);

    for (int offset = first_offset; offset <= last_offset + 1; offset++) begin
      bit last_trial = (offset == last_offset + 1);
      int d = last_trial ? 20 : offset;
      longint origin;
      longint write_start;

      apb_write(ADDR_CP_LEN, 700);
      target = ref_count + 40 + d;
      write_start = target - d;
      origin = target - (cp_write ? new_length : old_length);
      apb_write(ADDR_COARSE_DELAY, 32'(origin));
      wait_count(write_start);

      if (cp_write)
        apb_write(ADDR_CP_LEN, new_cp);
      apb_write(ADDR_COARSE_DELAY, 32'(target + 300));
      apb_write(ADDR_CTRL, CTRL_PLAY);
      require_before(target + 300, "PLAY");
      if (last_trial) begin
        check_zeros(quiet_from, target + 299, "trials, PLAY 0 or no slot");
        check_slot(target + 300, new_cp, 1, 0, new_cp + 99, "slot at T + 300, S");
      end else begin
        wait_count(write_done_count + 60);
        apb_write(ADDR_CTRL, 0);
        require_before(target + 300, "PLAY 0");
        wait_count(write_done_count + 10);
        check_zeros(write_start, ref_count, $sformatf("offset %0d, slot at T = %0d", d, target));
      end
    end
  endtask

  // CP_LEN shrinks inside a playing slot after PLAY is cleared. From the
  // sample after the write each sample must be the new grid's or a cut.
  task automatic test_grid_shrink();
    int old_cp = 400;
    int new_cp = 200;
    int delay = 100;
    int old_length;
    int new_length;
    longint origin;
    longint slot_start;
    longint written;
    bit cut = 1'b0;
    bit resumed = 1'b0;
    int new_grid = 0;
    int misses = 0;
    void'($value$plusargs("old_cp=%d", old_cp));
    void'($value$plusargs("new_cp=%d", new_cp));
    void'($value$plusargs("delay=%d", delay));
    old_length = SYMBOL_SAMPLES + old_cp;
    new_length = SYMBOL_SAMPLES + new_cp;
    power_up();

    // slot 1 of the grid plays S, so the two grids' positions differ
    origin = 100;
    slot_start = origin + old_length;
    apb_write(ADDR_CP_LEN, old_cp);
    apb_write(ADDR_COARSE_DELAY, 32'(origin));
    send_symbol(1);
    wait_taken(1, BEATS);
    wait_count(slot_start - 200);
    apb_write(ADDR_CTRL, CTRL_PLAY);
    require_before(slot_start - 2, "PLAY before slot 1");

    wait_count(slot_start + 600);
    apb_write(ADDR_CTRL, 0);
    wait_count(write_done_count + delay);
    apb_write(ADDR_CP_LEN, new_cp);
    written = write_done_count;
    note($sformatf("CP_LEN %0d to %0d written at count %0d, slot position %0d", old_cp, new_cp, written,
                   written - slot_start));

    // The register changes a few samples before the access completes, so
    // samples just before the completion may come from either grid.
    check_slot(slot_start, old_cp, 1, 0, int'(written - slot_start) - 11, "slot 1 before the write");
    wait_count(written + 200);
    for (longint c = written - 10; c <= written + 200; c++) begin
      int old_index = played_index(int'((c - origin) % old_length), old_cp);
      int new_index = played_index(int'((c - origin) % new_length), new_cp);
      logic [31:0] old_word = symbol_word(1, old_index);
      logic [31:0] new_word = symbol_word(1, new_index);
      bit zero = seen_live[c] === 1'b0 && seen_data[c] === 32'h0;
      bit in_handshake = c <= written + 1;
      if (seen_live[c] === 1'b1 && seen_data[c] === new_word) begin
        if (cut && !resumed) begin
          resumed = 1'b1;
          note($sformatf("count %0d plays the new grid's sample again after a cut", c));
        end
        new_grid++;
      end else if (zero) begin
        cut = 1'b1;
      end else if (!(in_handshake && seen_live[c] === 1'b1 && seen_data[c] === old_word && new_grid == 0 && !cut)) begin
        misses++;
        if (misses <= 12)
          fail($sformatf("count %0d plays %s; new grid's sample %0d, old grid's %0d", c,
                         describe(seen_live[c], seen_data[c]), new_index, old_index));
      end
    end
    if (misses > 0)
      fail($sformatf("%0d samples from count %0d on are neither the new grid's nor a cut", misses, written - 10));
    if (cut)
      note($sformatf("after the write: %0d samples from the new grid, then a cut", new_grid));
    else
      note($sformatf("after the write: %0d samples from the new grid", new_grid));
  endtask

  task automatic run_test();
    case (test_name)
      "slot_order": test_slot_order();
      "early_tlast": test_early_tlast(1);
      "early_tlast_2046": test_early_tlast(2046);
      "grid_move": test_grid_move(1'b1);
      "grid_move_delay": test_grid_move(1'b0);
      "grid_shrink": test_grid_shrink();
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
    run_test();
    finish_run();
  end

  // Assertions start once the resets held from time zero have passed the
  // synchronizers (three pclk cycles, the slowest).
  initial begin
    $assertoff;
    repeat (4) @(posedge pclk);
    $asserton;
  end

  // watchdog
  initial begin
    real limit_ns;
    limit_ns = 150000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    fail($sformatf("watchdog: test still running after %0.0f ns", limit_ns));
    finish_run();
  end

endmodule
