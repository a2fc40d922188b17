`timescale 1ns/1ps
// Self-checking top-level testbench of aarau_ric, one test per +test= run
module aarau_ric_tb;
  import ric_pkg::*;

  // APB map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_SCRATCH = 12'h004;
  localparam logic [11:0] ADDR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_CMD = 12'h00C;
  localparam logic [11:0] ADDR_LAMBDA_SHIFT = 12'h010;
  localparam logic [11:0] ADDR_DELTA_INV = 12'h014;
  localparam logic [11:0] ADDR_COARSE_DELAY = 12'h018;
  localparam logic [11:0] ADDR_CP_LEN = 12'h01C;
  localparam logic [11:0] ADDR_POWER_THRESHOLD = 12'h020;
  localparam logic [11:0] ADDR_ANT_DELAY0 = 12'h024;
  localparam logic [11:0] ADDR_STATUS = 12'h040;
  localparam logic [11:0] ADDR_ROUND_COUNT = 12'h044;
  localparam logic [11:0] ADDR_ROUND_CYCLES = 12'h048;
  localparam logic [11:0] ADDR_MEM_ADDR = 12'h050;
  localparam logic [11:0] ADDR_MEM_DATA_I = 12'h054;
  localparam logic [11:0] ADDR_MEM_DATA_Q = 12'h058;
  localparam logic [11:0] ADDR_MEM_STATUS = 12'h05C;

  localparam logic [31:0] CTRL_PLAY = 32'h1;
  localparam logic [31:0] CTRL_ENGINE = 32'h2;
  localparam int IMAGE_WORDS = MARK_ADDR + 1;
  localparam int ROUND_CYCLES_SPEC = 5 * ROUND_SAMPLES + 2;
  localparam int BEATS = SYMBOL_SAMPLES / 2;
  localparam int ECHO_SAMPLES = 180;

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
  string test_name = "workload";
  string case_root = "tests/cases";
  int seed = 1;
  real root_period = 0.813802;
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

  // case data
  logic [31:0] params [0:31];
  localparam int MAX_SAMPLES = 16384;
  localparam int MAX_BEATS = 4 * (SYMBOL_SAMPLES / 2);
  logic [127:0] dfe_in [0:MAX_SAMPLES-1];
  logic [127:0] fh_expected [0:MAX_SAMPLES-1];
  logic [63:0] agg_beats [0:MAX_BEATS-1];
  logic [63:0] mem_expected [0:4*(MARK_ADDR+1)-1];
  logic [31:0] rounds_expected [0:511];
  int num_samples = 0;

  // clock and phase model
  //
  // The bench keeps its own copy of the dividers, phased from the sync strobe
  // the way a neighbour on the same strobe would be: clk_d4 rises SYNC_TO_D4
  // clk_root edges after the edge that captured sync_in. Between that capture
  // and the first new edge the block may stretch a cycle, so the bench then
  // follows phase_d2 and phase_d4 and only checks that no cycle is shortened.
  longint edge_count = 0;
  longint d2_count = 0;
  longint d4_count = 0;
  bit phase_known = 1'b0;
  longint phase_ref = 0;
  bit window_open = 1'b0;
  longint window_low = 0;
  longint window_high = 0;
  longint window_ref = 0;
  bit phase_checks = 1'b0;
  int rephases = 0;
  longint last_d2_edge = -1;
  longint last_d4_edge = -1;
  bit up_d2 = 1'b0;
  bit up_d4 = 1'b0;
  event d2_rise;
  event d4_rise;
  event root_rise;

  // sampled outputs, taken at the clk_root falling edge before the edge that captures them
  bit tready_sample = 1'b0;
  bit fh_valid_sample = 1'b0;
  logic [127:0] fh_data_sample = '0;

  // reset bookkeeping in divided cycles
  int rst_low_d2 = 0;
  int rst_low_d4 = 0;
  int since_rise_d4 = 1000;
  bit judge_outputs = 1'b0;

  // received samples waiting for their cleaned output
  typedef struct packed {
    logic [127:0] expected;
    int tag;
    longint captured;
    bit optional;
  } pending_t;
  pending_t pending [$];
  int sent_mandatory = 0;
  int received_outputs = 0;
  int lost_samples = 0;
  int corrupted_samples = 0;
  int max_latency = 0;
  int min_latency = 1000;

  // DFE source: 0 idle, 1 random data returned unchanged, 2 case stream
  int dfe_mode = 0;
  int dfe_pattern = 0;
  int case_tag = 0;
  int case_end = 0;
  int driven_tag = -1;
  int driven_count = 0;
  logic [127:0] driven_expected = '0;
  bit capture_ready = 1'b0;
  longint stream_start_edge = -1;

  // AXI4-Stream source
  logic [64:0] axi_queue [$];
  int axi_gap_percent = 0;
  int beats_accepted = 0;
  int tlasts_accepted = 0;

  // clocks
  initial begin
    forever begin
      #(root_half);
      clk_root = 1'b0;
      at_fall();
      #(root_half);
      clk_root = 1'b1;
      edge_count++;
      at_rise();
    end
  end

  initial begin
    #3.137;
    forever begin
      #(pclk_half);
      pclk = ~pclk;
    end
  end

  // phase of the coming clk_root edge
  function automatic void classify(longint e, output bit relaxed);
    relaxed = 1'b0;
    if (window_open && e >= window_high) begin
      window_open = 1'b0;
      phase_known = 1'b1;
      phase_ref = window_ref;
    end
    if (window_open && e > window_low) begin
      up_d2 = phase_d2;
      up_d4 = phase_d4;
      relaxed = 1'b1;
    end else if (phase_known) begin
      up_d2 = ((((e - phase_ref) % 2) + 2) % 2) == 0;
      up_d4 = ((((e - phase_ref) % 4) + 4) % 4) == 0;
    end else begin
      up_d2 = phase_d2;
      up_d4 = phase_d4;
      relaxed = 1'b1;
    end
  endfunction

  function automatic void at_fall();
    longint e;
    bit relaxed;
    e = edge_count + 1;
    classify(e, relaxed);

    // phase outputs at the boundary
    if (phase_checks) begin
      if (!relaxed && (phase_d2 !== up_d2 || phase_d4 !== up_d4))
        fail($sformatf("phase_d2/phase_d4 = %b/%b before clk_root edge %0d, expected %b/%b",
                       phase_d2, phase_d4, e, up_d2, up_d4));
      if (phase_d4 === 1'b1 && phase_d2 !== 1'b1)
        fail($sformatf("phase_d4 without phase_d2 before edge %0d", e));
      if (phase_d4 === 1'b1 && last_d4_edge >= 0 && e - last_d4_edge < 4)
        fail($sformatf("clk_d4 cycle shortened to %0d clk_root cycles at edge %0d", e - last_d4_edge, e));
      if (phase_d2 === 1'b1 && last_d2_edge >= 0 && e - last_d2_edge < 2)
        fail($sformatf("clk_d2 cycle shortened to %0d clk_root cycles at edge %0d", e - last_d2_edge, e));
    end
    if (phase_d4 === 1'b1)
      last_d4_edge = e;
    if (phase_d2 === 1'b1)
      last_d2_edge = e;

    if (up_d2)
      tready_sample = agg_tready;
    if (up_d4) begin
      fh_valid_sample = fh_valid;
      fh_data_sample = fh_data;
    end
  endfunction

  function automatic void at_rise();
    ->root_rise;
    if (up_d2) begin
      d2_count++;
      rst_low_d2 = rst_n ? 0 : rst_low_d2 + 1;
      if (rst_low_d2 >= 6 && tready_sample)
        fail("agg_tready high while the datapath is in reset");
      if (agg_tvalid && tready_sample && axi_queue.size() > 0)
        axi_accept();
      ->d2_rise;
    end
    if (up_d4) begin
      d4_count++;
      rst_low_d4 = rst_n ? 0 : rst_low_d4 + 1;
      since_rise_d4 = !rst_n ? 0 : since_rise_d4 + 1;
      if (dfe_valid && capture_ready)
        dfe_capture();
      if (fh_valid_sample && judge_outputs) begin
        if (rst_low_d4 >= 6)
          fail("fh_valid high while the datapath is in reset");
        fh_output(fh_data_sample);
      end
      ->d4_rise;
    end
  endfunction

  // scoreboard
  function automatic void dfe_capture();
    pending_t entry;
    if (!rst_n && rst_low_d4 >= 4)
      return;
    entry.expected = driven_expected;
    entry.tag = driven_tag;
    entry.captured = d4_count;
    entry.optional = !rst_n || since_rise_d4 < 8;
    if (!entry.optional)
      sent_mandatory++;
    pending.push_back(entry);
  endfunction

  function automatic string antenna_diff(logic [127:0] got, logic [127:0] expected);
    string text = "";
    for (int a = 0; a < 4; a++)
      if (got[32*a +: 32] !== expected[32*a +: 32])
        text = {text, $sformatf(" ant%0d %08h/%08h", a, got[32*a +: 32], expected[32*a +: 32])};
    return text;
  endfunction

  function automatic void fh_output(logic [127:0] data);
    int match = -1;
    int limit;
    int latency;
    received_outputs++;
    limit = pending.size();
    for (int i = 0; i < pending.size(); i++) begin
      if (pending[i].expected === data) begin
        match = i;
        break;
      end
      if (!pending[i].optional) begin
        limit = i;
        break;
      end
    end
    if (match < 0 && limit < pending.size()) begin
      corrupted_samples++;
      fail($sformatf("fh sample for tag %0d differs (got/expected):%s",
                     pending[limit].tag, antenna_diff(data, pending[limit].expected)));
      match = limit;
    end
    if (match < 0) begin
      corrupted_samples++;
      fail($sformatf("fh sample %032h matches no received sample", data));
      return;
    end
    latency = int'(d4_count - pending[match].captured);
    if (latency > max_latency)
      max_latency = latency;
    if (latency < min_latency)
      min_latency = latency;
    if (latency > 6)
      fail($sformatf("received-to-cleaned latency %0d clk_d4 cycles for tag %0d", latency, pending[match].tag));
    for (int i = 0; i <= match; i++)
      void'(pending.pop_front());
  endfunction

  // entries in flight when rst_n falls may be dropped by the reset
  function automatic void release_pending();
    for (int i = 0; i < pending.size(); i++)
      if (!pending[i].optional) begin
        pending[i].optional = 1'b1;
        sent_mandatory--;
      end
  endfunction

  function automatic int count_mandatory();
    int count = 0;
    foreach (pending[i])
      if (!pending[i].optional)
        count++;
    return count;
  endfunction

  // DFE source
  function automatic real dfe_delay();
    int pick = $urandom_range(0, 3);
    if (pick == 0)
      return 0.10;
    if (pick == 1)
      return 1.30;
    return 0.10 + 1.20 * real'($urandom_range(0, 1000)) / 1000.0;
  endfunction

  initial begin
    forever begin
      @(d4_rise);
      #(dfe_delay());
      dfe_data = {$urandom, $urandom, $urandom, $urandom};
      dfe_valid = 1'b0;
      capture_ready = 1'b0;
      if (dfe_mode != 0 && (stream_start_edge < 0 || edge_count >= stream_start_edge)) begin
        if (dfe_pattern == 0 || dfe_pattern == 2) begin
          if (dfe_mode == 1) begin
            dfe_valid = 1'b1;
            driven_expected = dfe_data;
            driven_tag = -1;
            capture_ready = 1'b1;
          end else if (case_tag < case_end) begin
            dfe_valid = 1'b1;
            dfe_data = dfe_in[case_tag];
            driven_expected = fh_expected[case_tag];
            driven_tag = case_tag;
            capture_ready = 1'b1;
            case_tag++;
          end
        end
        if (dfe_valid)
          driven_count++;
        dfe_pattern = (dfe_pattern + 1) % 5;
      end
    end
  end

  // AXI4-Stream source; a beat, once offered, is held until it is taken
  bit axi_holding = 1'b0;

  function automatic void axi_accept();
    logic [64:0] beat;
    beat = axi_queue.pop_front();
    beats_accepted++;
    if (beat[64])
      tlasts_accepted++;
    axi_holding = 1'b0;
  endfunction

  initial begin
    forever begin
      @(d2_rise);
      #(0.05 + 0.60 * real'($urandom_range(0, 100)) / 100.0);
      if (agg_tvalid && axi_queue.size() > 0 && axi_holding) begin
        agg_tdata = axi_queue[0][63:0];
        agg_tlast = axi_queue[0][64];
      end else if (axi_queue.size() > 0 && $urandom_range(1, 100) > axi_gap_percent) begin
        agg_tvalid = 1'b1;
        agg_tdata = axi_queue[0][63:0];
        agg_tlast = axi_queue[0][64];
        axi_holding = 1'b1;
      end else begin
        agg_tvalid = 1'b0;
        agg_tdata = {$urandom, $urandom};
        agg_tlast = 1'(($urandom_range(0, 3)) == 0);
        axi_holding = 1'b0;
      end
    end
  end

  function automatic void push_symbol_from_case(int symbol);
    for (int b = 0; b < BEATS; b++)
      axi_queue.push_back({1'(b == BEATS - 1), agg_beats[symbol * BEATS + b]});
  endfunction

  function automatic void push_random_beats(int count, int tlast_at);
    for (int b = 0; b < count; b++)
      axi_queue.push_back({1'(b == tlast_at), $urandom, $urandom});
  endfunction

  // waits
  task automatic wait_root(int cycles);
    repeat (cycles) @(root_rise);
  endtask

  task automatic wait_d2(int cycles);
    repeat (cycles) @(d2_rise);
  endtask

  task automatic wait_d4(int cycles);
    repeat (cycles) @(d4_rise);
  endtask

  task automatic wait_pclk(int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  task automatic wait_samples(int samples);
    wait_root(10 * samples);
  endtask

  // APB master; outputs are sampled at the falling pclk edge before the completing edge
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
    error = apb_pslverr;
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

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register 0x%03h reads %08h, expected %08h (mask %08h)", what, address, data, value, mask));
  endtask

  // an access that must be refused at once
  task automatic apb_expect_refused(input bit write, input logic [11:0] address, input string what);
    logic [31:0] rdata;
    bit error;
    int waits;
    apb_access(write, address, 32'hDEAD_BEEF, rdata, error, waits);
    if (!error || waits != 0 || (!write && rdata !== 32'h0))
      fail($sformatf("%s: access to 0x%03h gave pslverr %0b after %0d wait states, prdata %08h",
                     what, address, error, waits, rdata));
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

  // resets and sync
  task automatic datapath_reset(int cycles);
    @(root_rise);
    #0.1;
    rst_n = 1'b0;
    release_pending();
    wait_root(cycles);
    #0.1;
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(int cycles);
    @(posedge pclk);
    #2;
    presetn = 1'b0;
    wait_pclk(cycles);
    #2;
    presetn = 1'b1;
  endtask

  // sync_in rises after one clk_root edge and is captured at the next
  task automatic sync_strobe(int high_cycles, output longint capture);
    @(root_rise);
    #0.05;
    sync_in = 1'b1;
    capture = edge_count + 1;
    window_ref = capture + SYNC_TO_D4;
    if (phase_known && ((((window_ref - phase_ref) % 4) + 4) % 4) == 0) begin
      window_open = 1'b0;
    end else begin
      window_low = capture;
      window_high = capture + SYNC_TO_D4;
      window_open = 1'b1;
      rephases++;
    end
    wait_root(high_cycles);
    #0.05;
    sync_in = 1'b0;
    wait_root(SYNC_TO_D4 + 2);
    phase_checks = 1'b1;
  endtask

  // sync so that the capture edge sits at clk_root phase 'offset' of the current clk_d4 cycle
  task automatic sync_at_phase(int offset, int high_cycles, output longint capture);
    do
      @(root_rise);
    while (((((edge_count + 2 - phase_ref) % 4) + 4) % 4) != offset);
    sync_strobe(high_cycles, capture);
  endtask

  // case stream begins with the first sample received after the sync event
  task automatic start_case_stream(longint capture, int count);
    case_tag = 0;
    case_end = count;
    dfe_pattern = 0;
    stream_start_edge = capture + SYNC_TO_D4;
    dfe_mode = 2;
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_root(20);
    begin
      longint capture;
      sync_strobe(1, capture);
    end
    wait_root(80);
    judge_outputs = 1'b1;
    #0.1;
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_pclk(6);
    apb_expect(ADDR_ID, 32'hFFFF_FFFF, CHIP_ID, "ID after power-up");
  endtask

  task automatic load_params(string directory);
    foreach (params[i])
      params[i] = '0;
    $readmemh({directory, "/params.memh"}, params);
    if (params[10] == 0 || int'(params[11]) != TAPS)
      fail($sformatf("%s: no case for N = %0d (samples %0d, N %0d); run make cases", directory, TAPS,
                     params[10], params[11]));
  endtask

  task automatic configure_from_params();
    apb_write(ADDR_COARSE_DELAY, params[0]);
    apb_write(ADDR_CP_LEN, params[1]);
    apb_write(ADDR_LAMBDA_SHIFT, params[2]);
    apb_write(ADDR_DELTA_INV, params[3]);
    apb_write(ADDR_POWER_THRESHOLD, params[4]);
    for (int a = 0; a < 4; a++)
      apb_write(ADDR_ANT_DELAY0 + 12'(4 * a), params[5 + a]);
  endtask

  task automatic load_stream(string directory, int samples);
    if (samples > MAX_SAMPLES)
      fail($sformatf("case of %0d samples, bench holds %0d", samples, MAX_SAMPLES));
    num_samples = samples;
    $readmemh({directory, "/dfe_in.memh"}, dfe_in);
    $readmemh({directory, "/fh_expected.memh"}, fh_expected);
  endtask

  task automatic load_beats(string directory, int symbols);
    $readmemh({directory, "/agg_beats.memh"}, agg_beats);
  endtask

  // waits until every sample sent has come out, or reports what is missing
  task automatic drain(int d4_cycles);
    int waited = 0;
    while (count_mandatory() > 0 && waited < d4_cycles) begin
      wait_d4(1);
      waited++;
    end
    if (count_mandatory() > 0) begin
      lost_samples += count_mandatory();
      fail($sformatf("%0d received samples never came out, first tag %0d", count_mandatory(), pending[0].tag));
    end
    pending.delete();
  endtask

  task automatic check_d2_reset_values(string what);
    apb_expect(ADDR_CTRL, 32'h3, 32'h0, what);
    apb_expect(ADDR_LAMBDA_SHIFT, 32'hF, 32'd7, what);
    apb_expect(ADDR_DELTA_INV, 32'hFFFF_FFFF, 32'h0100_0000, what);
    apb_expect(ADDR_COARSE_DELAY, 32'hFFFF, 32'h0, what);
    apb_expect(ADDR_CP_LEN, 32'h3FF, 32'd288, what);
    apb_expect(ADDR_POWER_THRESHOLD, 32'hFF_FFFF, 32'h100, what);
    apb_expect(ADDR_ANT_DELAY0, 32'hFFF, 32'h0, what);
    apb_expect(ADDR_ROUND_COUNT, 32'hFFFF_FFFF, 32'h0, what);
    apb_expect(ADDR_ROUND_CYCLES, 32'hFFFF_FFFF, 32'h0, what);
  endtask

  // tests
  // workload and late delivery
  task automatic load_rounds(string directory, output int rounds_listed, output logic [3:0] skipped_any,
                             output logic [3:0] reinit_any);
    rounds_listed = 0;
    skipped_any = '0;
    reinit_any = '0;
    $readmemh({directory, "/mem_expected.memh"}, mem_expected);
    foreach (rounds_expected[r])
      rounds_expected[r] = '0;
    $readmemh({directory, "/rounds.memh"}, rounds_expected);
    foreach (rounds_expected[r])
      if (rounds_expected[r] != 0) begin
        rounds_listed++;
        skipped_any |= rounds_expected[r][7:4];
        reinit_any |= rounds_expected[r][11:8];
      end
  endtask

  int mem_words_mode = 0;

  task automatic read_back_memory();
    logic [63:0] value;
    int words [$];
    for (int a = 0; a < 4; a++) begin
      words.delete();
      for (int w = TAP_BASE; w <= MARK_ADDR; w++)
        words.push_back(w);
      if (mem_words_mode == 1 || a == 0) begin
        for (int w = 0; w < MATRIX_WORDS; w++)
          words.push_back(w);
      end else begin
        for (int i = 0; i < TAPS; i++)
          words.push_back(i * TAPS - i * (i - 1) / 2);
      end
      foreach (words[k]) begin
        mem_read(a, words[k], value);
        if (value !== mem_expected[a * IMAGE_WORDS + words[k]])
          fail($sformatf("SRAM antenna %0d word %0d reads %016h, model %016h", a, words[k], value,
                         mem_expected[a * IMAGE_WORDS + words[k]]));
      end
    end
  endtask

  task automatic test_workload(bit late);
    string directory = {case_root, "/workload"};
    longint capture;
    int symbols;
    int samples;
    int rounds_listed = 0;
    logic [3:0] skipped_any = '0;
    logic [3:0] reinit_any = '0;

    load_params(directory);
    symbols = int'(params[9]);
    samples = int'(params[10]);
    load_stream(directory, samples);
    load_beats(directory, symbols);
    $readmemh({directory, "/mem_expected.memh"}, mem_expected);
    $readmemh({directory, "/rounds.memh"}, rounds_expected);
    foreach (rounds_expected[r])
      rounds_expected[r] = '0;
    $readmemh({directory, "/rounds.memh"}, rounds_expected);
    foreach (rounds_expected[r])
      if (rounds_expected[r] != 0) begin
        rounds_listed++;
        skipped_any |= rounds_expected[r][7:4];
        reinit_any |= rounds_expected[r][11:8];
      end
    if (late) begin
      samples = 6000;
      void'($value$plusargs("samples=%d", samples));
    end

    power_up();
    configure_from_params();

    // after a reset the receiver drops beats through the first tlast
    axi_queue.push_back({1'b1, 64'h0});
    apb_write(ADDR_CTRL, CTRL_PLAY);
    apb_write(ADDR_CMD, 32'h1);
    wait_root(5000);
    if (beats_accepted != 1)
      fail($sformatf("%0d beats taken before the stream, expected the one flush beat", beats_accepted));

    sync_strobe(1, capture);
    start_case_stream(capture, samples);
    if (late) begin
      // The received stream starts three samples late as well, so the queue in
      // ric_cancel runs deeper than usual. The estimate of a sample can't be ready
      // sooner than 11 clk_d2 cycles after its reference, so even then it holds at
      // most seven.
      stream_start_edge += 30;
      axi_gap_percent = 20;
      fork
        begin
          wait_d2(40);
          for (int s = 0; s < symbols; s++)
            push_symbol_from_case(s);
        end
      join_none
    end else begin
      for (int s = 0; s < symbols; s++)
        push_symbol_from_case(s);
    end
    apb_write(ADDR_CTRL, CTRL_PLAY | CTRL_ENGINE);

    wait (case_tag == samples);
    drain(100);
    note($sformatf("%0d samples sent, %0d cleaned samples out, latency %0d to %0d clk_d4",
                   sent_mandatory, received_outputs, min_latency, max_latency));
    if (late) begin
      $display("FIGURE clean_latency %0d", max_latency);
      return;
    end

    final_checks(directory, rounds_listed, skipped_any, reinit_any);
  endtask

  // after the stream: round length and count, status, SRAM read back over APB
  task automatic final_checks(string directory, int rounds_listed, logic [3:0] skipped_any, logic [3:0] reinit_any);
    logic [31:0] data;
    logic [63:0] mark;

    // let the last listed round commit, then stop rounds before reading back
    wait_samples(2 * ROUND_SAMPLES);
    apb_write(ADDR_CTRL, CTRL_PLAY);
    wait_samples(ROUND_SAMPLES + 20);

    apb_read(ADDR_ROUND_CYCLES, data);
    $display("FIGURE update_cycles %0d", data[31:16]);
    if (data[31:16] != 16'(ROUND_CYCLES_SPEC) || data[15:0] != 16'(ROUND_CYCLES_SPEC))
      fail($sformatf("ROUND_CYCLES %08h, every round should take %0d clk_d2 cycles", data, ROUND_CYCLES_SPEC));
    apb_read(ADDR_ROUND_COUNT, data);
    if (int'(data) < rounds_listed || int'(data) > rounds_listed + 3)
      fail($sformatf("ROUND_COUNT %0d, model has %0d rounds in the stream", data, rounds_listed));
    apb_read(ADDR_STATUS, data);
    note($sformatf("STATUS %08h", data));
    if (data[11:8] !== skipped_any || data[15:12] !== reinit_any || data[16] !== 1'b0)
      fail($sformatf("STATUS %08h, expected SKIPPED %04b, REINIT %04b, no AGG_FRAMING", data, skipped_any, reinit_any));

    mem_read(0, MARK_ADDR, mark);
    $display("FIGURE taps %0d", mark[31:0]);
    if (mark[63:32] !== COMPLETE_MARK[63:32])
      fail($sformatf("completion word of antenna 0 reads %016h", mark));
    read_back_memory();

    $display("FIGURE samples_lost %0d", lost_samples);
    $display("FIGURE clean_latency %0d", max_latency);
  endtask

  // resets
  task automatic start_echo_traffic();
    dfe_mode = 1;
    stream_start_edge = -1;
  endtask

  task automatic check_rst_n_alone(int cycles, string what);
    logic [31:0] rdata;
    bit error;
    int waits;
    apb_write(ADDR_SCRATCH, 32'hA5A5_0000 | 32'(cycles));
    apb_write(ADDR_COARSE_DELAY, 32'h0000_1234);
    apb_write(ADDR_CP_LEN, 32'd100);
    fork
      datapath_reset(cycles);
      begin
        // pclk side stays up, clk_d2 side refused at once
        wait_pclk(4);
        if (cycles >= 250) begin
          apb_expect(ADDR_SCRATCH, 32'hFFFF_FFFF, 32'hA5A5_0000 | 32'(cycles), {what, ", SCRATCH during rst_n"});
          apb_expect_refused(1'b0, ADDR_COARSE_DELAY, {what, ", clk_d2 read during rst_n"});
          apb_expect_refused(1'b1, ADDR_CTRL, {what, ", clk_d2 write during rst_n"});
        end
      end
    join
    // first pclk cycle after the release: refused or served, nothing else
    apb_access(1'b0, ADDR_CP_LEN, '0, rdata, error, waits);
    if (error ? rdata !== 32'h0 : rdata[9:0] !== 10'd288)
      fail($sformatf("%s: CP_LEN read right after rst_n gave pslverr %0b data %08h", what, error, rdata));
    wait_pclk(4);
    check_d2_reset_values({what, ", after rst_n"});
    apb_expect(ADDR_SCRATCH, 32'hFFFF_FFFF, 32'hA5A5_0000 | 32'(cycles), {what, ", SCRATCH kept over rst_n"});
    apb_write(ADDR_COARSE_DELAY, 32'h0000_0077);
    apb_expect(ADDR_COARSE_DELAY, 32'hFFFF, 32'h77, {what, ", write after rst_n"});
  endtask

  task automatic check_presetn_alone(int cycles, string what);
    logic [31:0] rdata;
    bit error;
    int waits;
    apb_write(ADDR_SCRATCH, 32'h0000_5A5A);
    apb_write(ADDR_COARSE_DELAY, 32'h0000_0321);
    fork
      apb_reset(cycles);
      begin
        // an access held during presetn must not complete
        @(negedge presetn);
        @(posedge pclk);
        #1;
        apb_psel = 1'b1;
        apb_paddr = ADDR_ID;
        apb_pwrite = 1'b0;
        @(posedge pclk);
        #1;
        apb_penable = 1'b1;
        for (int c = 0; c < cycles - 3; c++) begin
          @(negedge pclk);
          if (c >= 2 && apb_pready === 1'b1)
            fail($sformatf("%s: apb_pready high while presetn is low", what));
        end
        @(posedge pclk);
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
    join
    // first pclk cycle after the release
    apb_access(1'b0, ADDR_SCRATCH, '0, rdata, error, waits);
    if (error || rdata !== 32'h0)
      fail($sformatf("%s: SCRATCH right after presetn gave pslverr %0b data %08h", what, error, rdata));
    apb_expect(ADDR_ID, 32'hFFFF_FFFF, CHIP_ID, {what, ", ID after presetn"});
    apb_expect(ADDR_COARSE_DELAY, 32'hFFFF, 32'h0321, {what, ", clk_d2 register kept over presetn"});
  endtask

  task automatic random_state();
    apb_write(ADDR_LAMBDA_SHIFT, 32'($urandom_range(3, 10)));
    apb_write(ADDR_DELTA_INV, $urandom);
    apb_write(ADDR_POWER_THRESHOLD, 32'($urandom_range(0, 32'hFF_FFFF)));
    apb_write(ADDR_ANT_DELAY0 + 12'(4 * $urandom_range(0, 3)), 32'($urandom_range(0, 12'hFFF)));
    apb_write(ADDR_SCRATCH, $urandom);
    axi_gap_percent = $urandom_range(0, 50);
    push_random_beats($urandom_range(10, 300), $urandom_range(0, 400));
    wait_root($urandom_range(0, 600));
  endtask

  // rst_n asserted at every clk_d2 step across one clk_d2-side write
  task automatic reset_during_handshake();
    logic [31:0] rdata;
    bit error;
    int waits;
    int completed;
    int steps;

    // span the whole handshake, measured on an undisturbed access, plus three pclk cycles
    apb_access(1'b0, ADDR_COARSE_DELAY, '0, rdata, error, waits);
    steps = int'((waits + 5) * 10.0 / 1.627604) + 1;
    note($sformatf("clk_d2-side read takes %0d wait states, %0d reset steps", waits, steps));
    for (int step = 0; step < steps; step++) begin
      completed = 0;
      fork
        begin
          apb_access(1'b1, ADDR_COARSE_DELAY, 32'h100 + 32'(step), rdata, error, waits);
          completed = 1;
        end
        begin
          @(posedge pclk);
          #1;
          #(1.627604 * step);
          rst_n = 1'b0;
          release_pending();
          wait_root(64);
          #0.1;
          rst_n = 1'b1;
        end
      join
      if (!completed)
        fail($sformatf("handshake step %0d: write never completed", step));
      wait_pclk(4);
      apb_expect(ADDR_COARSE_DELAY, 32'hFFFF, 32'h0, $sformatf("handshake step %0d, after the reset", step));
      wait_pclk(10);
      apb_expect(ADDR_COARSE_DELAY, 32'hFFFF, 32'h0, $sformatf("handshake step %0d, write not repeated", step));
      apb_write(ADDR_CP_LEN, 32'd300 + 32'(step));
      apb_expect(ADDR_CP_LEN, 32'h3FF, 32'd300 + 32'(step), $sformatf("handshake step %0d, next access", step));
    end
  endtask

  // rst_n falling around the acknowledge's return during a clk_d2-side read
  task automatic read_across_reset();
    localparam logic [31:0] WRITTEN = 32'h0000_C3A5;
    logic [31:0] rdata;
    bit error;
    int waits;
    int served = 0;
    int refused = 0;
    real take_ns;
    real offset;

    // The offsets are counted from the setup edge plus 1 ns. The pclk side takes
    // the read data at the edge after 'waits' wait states, so the sweep runs from
    // two pclk cycles before that edge to half a cycle after it, in steps that
    // walk across the clk_d2 phase.
    apb_write(ADDR_COARSE_DELAY, WRITTEN);
    apb_access(1'b0, ADDR_COARSE_DELAY, '0, rdata, error, waits);
    if (error || rdata !== WRITTEN)
      fail($sformatf("undisturbed COARSE_DELAY read gave pslverr %0b data %08h", error, rdata));
    take_ns = 10.0 * (waits + 1) - 1.0;
    for (int step = 0; step < 14; step++) begin
      offset = take_ns - 20.0 + 1.9 * step;
      fork
        apb_access(1'b0, ADDR_COARSE_DELAY, '0, rdata, error, waits);
        begin
          @(posedge pclk);
          #1;
          #(offset);
          rst_n = 1'b0;
          release_pending();
          wait_root(64);
          #0.1;
          rst_n = 1'b1;
        end
      join
      if (error)
        refused++;
      else if (rdata === WRITTEN)
        served++;
      else
        fail($sformatf("COARSE_DELAY read with rst_n falling %0.1f ns after setup returned %08h with OKAY, written %08h",
                       offset + 1.0, rdata, WRITTEN));
      wait_pclk(4);
      apb_expect(ADDR_COARSE_DELAY, 32'hFFFF, 32'h0, $sformatf("read across reset, step %0d, after the reset", step));
      apb_write(ADDR_COARSE_DELAY, WRITTEN);
    end
    note($sformatf("reads across rst_n: %0d served, %0d refused", served, refused));

    // the sweep must straddle the edge that takes the read data
    if (served == 0 || refused == 0)
      fail($sformatf("reads across rst_n: %0d served and %0d refused, the sweep misses the completing edge",
                     served, refused));
  endtask

  task automatic test_resets();
    power_up();
    phase_checks = 1'b1;
    start_echo_traffic();
    push_random_beats(1, 0);
    push_random_beats(BEATS, BEATS - 1);
    wait_d4(40);

    // each reset alone in mid-traffic
    check_rst_n_alone(300, "rst_n alone");
    wait_d4(30);
    check_presetn_alone(8, "presetn alone");
    wait_d4(30);

    // minimum lengths, alone and together, from a random state
    for (int k = 0; k < 3; k++) begin
      random_state();
      check_rst_n_alone(64, $sformatf("rst_n at 64 cycles, pass %0d", k));
      random_state();
      check_presetn_alone(4, $sformatf("presetn at 4 cycles, pass %0d", k));
      random_state();
      apb_write(ADDR_COARSE_DELAY, 32'h55);
      fork
        datapath_reset(64);
        apb_reset(4);
      join
      wait_pclk(4);
      apb_expect(ADDR_SCRATCH, 32'hFFFF_FFFF, 32'h0, $sformatf("both resets, pass %0d", k));
      check_d2_reset_values($sformatf("both resets, pass %0d", k));
    end

    // rst_n in every cycle of the APB to clk_d2 handshake
    reset_during_handshake();
    read_across_reset();

    // shift mode with scan_clk held stops every domain, and func needs a strobe again
    axi_queue.delete();
    dfe_mode = 0;
    drain(40);
    phase_checks = 1'b0;
    wait_root(4);
    scan_mode = 1'b1;
    wait_root(8);
    begin
      logic phase_d2_held;
      logic phase_d4_held;
      phase_d2_held = phase_d2;
      phase_d4_held = phase_d4;
      repeat (40) begin
        @(root_rise);
        if (phase_d2 !== phase_d2_held || phase_d4 !== phase_d4_held || fh_valid !== 1'b0)
          fail("phase outputs or fh_valid moved in shift mode with scan_clk held");
      end
    end
    scan_mode = 1'b0;
    begin
      longint capture;
      sync_strobe(1, capture);
    end
    datapath_reset(64);
    wait_pclk(5);
    check_d2_reset_values("after shift mode");
    start_echo_traffic();

    // traffic still passes
    wait_d4(40);
    dfe_mode = 0;
    drain(40);
    if (sent_mandatory == 0)
      fail("no sample sent outside the resets");
  endtask

  // sync strobe in mid-traffic, and rst_n alone after it
  task automatic test_sync();
    longint capture;
    power_up();
    phase_checks = 1'b1;
    start_echo_traffic();
    push_random_beats(1, 0);
    wait_d4(30);

    // every clk_root phase against the running clk_d4, twice, one strobe held high
    for (int pass = 0; pass < 2; pass++)
      for (int offset = 0; offset < 4; offset++) begin
        sync_at_phase(offset, pass == 1 && offset == 3 ? 7 : 1, capture);
        note($sformatf("sync captured at edge %0d, clk_root phase %0d", capture, offset));
        wait_d4(25 + $urandom_range(0, 7));
      end

    // the phase set by the strobe survives rst_n alone
    for (int offset = 0; offset < 4; offset++) begin
      do
        @(root_rise);
      while (((((edge_count + 1 - phase_ref) % 4) + 4) % 4) != offset);
      #0.1;  
      rst_n = 1'b0;
      release_pending();
      wait_root(64 + offset);
      #0.1;
      rst_n = 1'b1;
      wait_d4(40);
    end

    // one more strobe after the resets, then traffic to the end
    sync_at_phase(1, 1, capture);
    wait_d4(40);
    dfe_mode = 0;
    drain(40);
    // power-up, six of the eight strobes above (clk_root phase 2 finds the phase right) and the last
    if (rephases != 8)
      fail($sformatf("%0d strobes moved the phase, expected 8 of 10", rephases));
    note($sformatf("%0d samples sent, %0d cleaned samples out, latency %0d to %0d clk_d4",
                   sent_mandatory, received_outputs, min_latency, max_latency));

    // estimates left across a strobe, with one, two and five older ones ahead
    stale_across_strobe(1, 0);
    stale_across_strobe(2, 2);
    stale_across_strobe(5, 4);
  endtask

  // A strobe restarts the received tags, but the estimates already queued or in
  // flight keep the tags of the old count, and ric_cancel pairs them by tag
  // alone. We stop a case stream 'ahead' samples short of a count whose tag is
  // 0, wait 'pause' samples so that more estimates queue up, and strobe. The one
  // sample sent after the strobe repeats the received sample of that count, so
  // it must come out as the model's cleaned sample of that count, with the
  // older estimates ahead of it dropped and EST_MISSING left clear. The pauses
  // leave two more estimates behind the match and at most eight in the queue.
  task automatic stale_across_strobe(int ahead, int pause);
    string directory = {case_root, "/restore/before"};
    longint capture;
    int wrap_count;
    load_params(directory);
    load_stream(directory, int'(params[10]));
    load_beats(directory, int'(params[9]));
    wrap_count = 256 * ((num_samples - 1) / 256);
    if (fh_expected[wrap_count] === dfe_in[wrap_count])
      fail($sformatf("bench: %s has no estimate at count %0d to tell a match by", directory, wrap_count));

    datapath_reset(64);
    wait_pclk(5);
    axi_queue.push_back({1'b1, 64'h0});
    case_tag = 0;
    case_end = 0;
    configure_from_params();
    apb_write(ADDR_CMD, 32'h1);
    push_symbol_from_case(0);
    wait (axi_queue.size() == 0);
    wait_root(200);
    sync_strobe(1, capture);
    start_case_stream(capture, wrap_count - ahead);
    apb_write(ADDR_CTRL, CTRL_PLAY | CTRL_ENGINE);
    wait (case_tag >= 4 * LEAD);
    apb_write(ADDR_STATUS, 32'h0000_000F);
    wait (case_tag == case_end);
    wait_d4(1);
    dfe_mode = 0;
    wait_samples(pause);

    sync_strobe(1, capture);
    start_case_stream(capture, wrap_count + 1);
    case_tag = wrap_count;
    wait (case_tag == case_end);
    wait_d4(1);
    dfe_mode = 0;
    drain(40);
    apb_expect(ADDR_STATUS, 32'h0000_000F, 32'h0,
               $sformatf("EST_MISSING after the strobe with %0d older estimates ahead", ahead));
  endtask

  // AXI4-Stream back-pressure and framing, and APB errors
  task automatic expect_buffer_full(int accepted_before, string what);
    // two whole symbols loaded and nothing played, so the third waits
    wait (beats_accepted >= accepted_before + 2 * BEATS || axi_queue.size() == 0);
    wait_d2(400);
    if (beats_accepted != accepted_before + 2 * BEATS)
      fail($sformatf("%s: %0d beats taken, expected %0d before the buffer is full", what,
                     beats_accepted - accepted_before, 2 * BEATS));
    if (tready_sample)
      fail($sformatf("%s: agg_tready high with both halves holding symbols", what));
  endtask

  task automatic framing_status(bit expected, string what);
    logic [31:0] data;
    apb_read(ADDR_STATUS, data);
    if (data[16] !== expected)
      fail($sformatf("%s: STATUS %08h, AGG_FRAMING expected %0b", what, data, expected));
    if (expected) begin
      apb_write(ADDR_STATUS, 32'h0001_0000);
      apb_expect(ADDR_STATUS, 32'h0001_0000, 32'h0, {what, ", AGG_FRAMING cleared by writing one"});
    end
  endtask

  task automatic clean_restart();
    axi_queue.delete();
    wait_d2(4);
    datapath_reset(80);
    wait_pclk(5);
  endtask

  task automatic test_axi();
    int start;
    logic [11:0] unmapped [6] = '{12'h034, 12'h038, 12'h04C, 12'h060, 12'h800, 12'hFFC};
    power_up();
    phase_checks = 1'b1;

    // APB errors
    foreach (unmapped[i]) begin
      apb_expect_refused(1'b0, unmapped[i], "unmapped read");
      apb_expect_refused(1'b1, unmapped[i], "unmapped write");
    end
    fork
      datapath_reset(400);
      begin
        wait_pclk(5);
        apb_expect_refused(1'b0, ADDR_STATUS, "STATUS during rst_n");
        apb_expect_refused(1'b1, ADDR_MEM_ADDR, "MEM_ADDR during rst_n");
        apb_expect_refused(1'b0, ADDR_ROUND_CYCLES, "ROUND_CYCLES during rst_n");
        apb_expect(ADDR_ID, 32'hFFFF_FFFF, CHIP_ID, "ID during rst_n");
      end
    join
    wait_pclk(5);

    // back-pressure with random gaps: flush beat, two symbols, then a full buffer
    axi_gap_percent = 30;
    start = beats_accepted;
    push_random_beats(1, 0);
    wait (beats_accepted == start + 1);
    start = beats_accepted;
    push_random_beats(BEATS, BEATS - 1);
    push_random_beats(BEATS, BEATS - 1);
    push_random_beats(BEATS, BEATS - 1);
    expect_buffer_full(start, "back-pressure");
    framing_status(1'b0, "two whole symbols");

    // rst_n in mid-symbol: the rest through its tlast is dropped, quietly
    clean_restart();
    axi_gap_percent = 10;
    push_random_beats(1, 0);
    wait (axi_queue.size() == 0);
    push_random_beats(BEATS, BEATS - 1);
    wait (axi_queue.size() == BEATS / 2);
    datapath_reset(70);
    wait (axi_queue.size() == 0);
    start = beats_accepted;
    push_random_beats(BEATS, BEATS - 1);
    push_random_beats(BEATS, BEATS - 1);
    push_random_beats(BEATS, BEATS - 1);
    expect_buffer_full(start, "after rst_n in mid-symbol");
    framing_status(1'b0, "rest of a symbol after rst_n");

    // early tlast: dropped, the next symbol starts after it
    clean_restart();
    axi_gap_percent = 0;
    push_random_beats(1, 0);
    wait (axi_queue.size() == 0);
    push_random_beats(300, 299);
    wait (axi_queue.size() == 0);
    wait_d2(8);
    framing_status(1'b1, "early tlast");
    push_random_beats(1, 0);
    wait (axi_queue.size() == 0);
    wait_d2(8);
    framing_status(1'b1, "tlast on the first beat");
    start = beats_accepted;
    push_random_beats(BEATS, BEATS - 1);
    push_random_beats(BEATS, BEATS - 1);
    push_random_beats(BEATS, BEATS - 1);
    expect_buffer_full(start, "after an early tlast");

    // missing tlast: dropped through the next tlast
    clean_restart();
    push_random_beats(1, 0);
    wait (axi_queue.size() == 0);
    push_random_beats(BEATS + 37, BEATS + 36);
    wait (axi_queue.size() == 0);
    wait_d2(8);
    framing_status(1'b1, "missing tlast");
    start = beats_accepted;
    axi_gap_percent = 40;
    push_random_beats(BEATS, BEATS - 1);
    push_random_beats(BEATS, BEATS - 1);
    push_random_beats(BEATS, BEATS - 1);
    expect_buffer_full(start, "after a missing tlast");
    axi_queue.delete();
  endtask

  // engine state held over a stopped and late reference
  logic [63:0] extra [0:63];

  task automatic check_words(int first, int count, string what);
    logic [63:0] value;
    for (int k = 0; k < count; k++) begin
      mem_read(int'(extra[first + 2 * k][9:8]), int'(extra[first + 2 * k][7:0]), value);
      if (value !== extra[first + 2 * k + 1])
        fail($sformatf("%s: SRAM antenna %0d word %0d reads %016h, held value %016h", what,
                       extra[first + 2 * k][9:8], extra[first + 2 * k][7:0], value, extra[first + 2 * k + 1]));
    end
  endtask

  // symbol preloaded with PLAY low, then the sync and the stream
  task automatic start_case(int symbols_now, output longint capture);
    configure_from_params();
    for (int s = 0; s < symbols_now; s++)
      push_symbol_from_case(s);
    apb_write(ADDR_CMD, 32'h1);
    wait (axi_queue.size() == 0);
    wait_root(3000);
    sync_strobe(1, capture);
    start_case_stream(capture, num_samples);
    apb_write(ADDR_CTRL, CTRL_PLAY | CTRL_ENGINE);
  endtask

  task automatic test_stall();
    string directory = {case_root, "/stall"};
    longint capture;
    logic [31:0] data;
    load_params(directory);
    load_stream(directory, int'(params[10]));
    load_beats(directory, int'(params[9]));
    $readmemh({directory, "/extra.memh"}, extra);

    power_up();
    axi_queue.push_back({1'b1, 64'h0});
    start_case(1, capture);

    wait (case_tag >= int'(extra[0]));
    push_symbol_from_case(1);
    wait (case_tag >= int'(extra[1]));
    apb_write(ADDR_CTRL, CTRL_ENGINE);
    wait (case_tag >= int'(extra[2]));
    check_words(6, int'(extra[5]), "start of the stall");
    apb_read(ADDR_STATUS, data);
    if (data[11:8] !== 4'hF)
      fail($sformatf("STATUS %08h during the stall, SKIPPED expected on every antenna", data));
    apb_write(ADDR_STATUS, 32'h0000_0F00);
    wait (case_tag >= int'(extra[3]));
    check_words(6, int'(extra[5]), "end of the stall");
    apb_read(ADDR_STATUS, data);
    if (data[11:8] !== 4'hF || data[15:12] !== 4'h0)
      fail($sformatf("STATUS %08h at the end of the stall, expected SKIPPED on every antenna, no REINIT", data));
    if (case_tag >= int'(extra[4]))
      fail("stall read-back took too long to set PLAY before the next slot");
    wait (case_tag >= int'(extra[4]));
    apb_write(ADDR_CTRL, CTRL_PLAY | CTRL_ENGINE);

    wait (case_tag == num_samples);
    drain(100);
    note($sformatf("%0d samples sent, %0d cleaned samples out, latency %0d to %0d clk_d4",
                   sent_mandatory, received_outputs, min_latency, max_latency));
  endtask

  // narrow-band reference: the diagonal of P stops at its limit, no reinitialisation
  task automatic test_narrowband();
    string directory = {case_root, "/narrowband"};
    longint capture;
    int rounds_listed;
    logic [3:0] skipped_any;
    logic [3:0] reinit_any;
    load_params(directory);
    load_stream(directory, int'(params[10]));
    load_beats(directory, int'(params[9]));
    load_rounds(directory, rounds_listed, skipped_any, reinit_any);

    power_up();
    axi_queue.push_back({1'b1, 64'h0});
    start_case(1, capture);
    wait (case_tag == num_samples);
    drain(100);
    note($sformatf("%0d samples sent, %0d cleaned samples out, latency %0d to %0d clk_d4",
                   sent_mandatory, received_outputs, min_latency, max_latency));
    final_checks(directory, rounds_listed, skipped_any, reinit_any);
    test_extremes();
  endtask

  // a case after a datapath reset: flush beat, configuration, symbol, strobe, stream
  task automatic run_case_after_reset(string directory, output int rounds_listed, output logic [3:0] skipped_any,
                                      output logic [3:0] reinit_any);
    longint capture;
    load_params(directory);
    load_stream(directory, int'(params[10]));
    load_beats(directory, int'(params[9]));
    load_rounds(directory, rounds_listed, skipped_any, reinit_any);
    case_tag = 0;
    case_end = 0;
    configure_from_params();
    apb_write(ADDR_CMD, 32'h1);
    push_symbol_from_case(0);
    wait (axi_queue.size() == 0);
    wait_root(200);
    sync_strobe(1, capture);
    start_case_stream(capture, num_samples);
    apb_write(ADDR_CTRL, CTRL_PLAY | CTRL_ENGINE);
    wait (case_tag == num_samples);
    drain(100);
    note($sformatf("%s: %0d samples sent, %0d cleaned samples out", directory, sent_mandatory, received_outputs));
  endtask

  // status, taps, completion words and the diagonal of P after a case
  task automatic case_checks(string what, logic [3:0] skipped_any, logic [3:0] reinit_any);
    logic [31:0] data;
    logic [63:0] value;
    wait_samples(ROUND_SAMPLES);
    apb_write(ADDR_CTRL, CTRL_PLAY);
    wait_samples(ROUND_SAMPLES + 20);
    apb_read(ADDR_STATUS, data);
    if (data[11:8] !== skipped_any || data[15:12] !== reinit_any || data[16] !== 1'b0)
      fail($sformatf("%s: STATUS %08h, expected SKIPPED %04b, REINIT %04b, no AGG_FRAMING", what, data, skipped_any,
                     reinit_any));
    apb_read(ADDR_ROUND_CYCLES, data);
    if (data[15:0] != 16'(ROUND_CYCLES_SPEC))
      fail($sformatf("%s: ROUND_CYCLES %08h, every round should take %0d clk_d2 cycles", what, data,
                     ROUND_CYCLES_SPEC));
    check_taps_and_marks();
    for (int a = 0; a < 4; a++)
      for (int i = 0; i < TAPS; i++) begin
        mem_read(a, i * TAPS - i * (i - 1) / 2, value);
        if (value !== mem_expected[a * IMAGE_WORDS + i * TAPS - i * (i - 1) / 2])
          fail($sformatf("%s: P(%0d,%0d) of antenna %0d reads %016h, model %016h", what, i, i, a, value,
                         mem_expected[a * IMAGE_WORDS + i * TAPS - i * (i - 1) / 2]));
      end
  endtask

  // Full-scale streams through gains above one with P near its limit, then INIT
  // written again and again across restore passes, then rounds from P = -I.
  task automatic test_extremes();
    string directory = {case_root, "/extremes"};
    int rounds_listed;
    logic [3:0] skipped_any;
    logic [3:0] reinit_any;
    logic [31:0] delta;
    logic [63:0] value;
    $readmemh({directory, "/extra.memh"}, extra);

    datapath_reset(64);
    wait_pclk(5);
    axi_queue.push_back({1'b1, 64'h0});
    run_case_after_reset({directory, "/hot"}, rounds_listed, skipped_any, reinit_any);
    case_checks("full-scale case", skipped_any, reinit_any);

    // each pass reads DELTA_INV at its start, and an INIT during a pass gets a pass of its own
    datapath_reset(64);
    wait_pclk(5);
    axi_queue.push_back({1'b1, 64'h0});
    for (int k = 0; k < int'(extra[0]); k++) begin
      apb_write(ADDR_DELTA_INV, extra[1 + k][31:0]);
      repeat (6)
        apb_write(ADDR_CMD, 32'h1);
    end
    delta = extra[int'(extra[0])][31:0];
    wait_root(3000);
    for (int a = 0; a < 4; a++) begin
      mem_read(a, 0, value);
      if (value !== {delta, 32'h0})
        fail($sformatf("INIT sequence: P(0,0) of antenna %0d reads %016h, DELTA_INV was %08h", a, value, delta));
      mem_read(a, MATRIX_WORDS - 1, value);
      if (value !== {delta, 32'h0})
        fail($sformatf("INIT sequence: P(N-1,N-1) of antenna %0d reads %016h, DELTA_INV was %08h", a, value, delta));
      mem_read(a, 1, value);
      if (value !== 64'h0)
        fail($sformatf("INIT sequence: P(0,1) of antenna %0d reads %016h", a, value));
      mem_read(a, TAP_BASE + TAPS - 1, value);
      if (value !== 64'h0)
        fail($sformatf("INIT sequence: last tap of antenna %0d reads %016h", a, value));
      mem_read(a, MARK_ADDR, value);
      if (value !== COMPLETE_MARK)
        fail($sformatf("INIT sequence: completion word of antenna %0d reads %016h", a, value));
    end

    // One received sample ahead of the case, so that the count of cleaned samples
    // since the reset has the other parity at each snapshot than in the first part.
    stream_start_edge = -1;
    driven_count = 0;
    dfe_pattern = 0;
    dfe_mode = 1;
    wait (driven_count == 1);
    dfe_mode = 0;
    drain(20);

    run_case_after_reset({directory, "/negative"}, rounds_listed, skipped_any, reinit_any);
    if (reinit_any != 4'hF)
      fail($sformatf("bench: the negative DELTA_INV case reinitialises only %04b", reinit_any));
    case_checks("P = -I case", skipped_any, reinit_any);
  endtask

  // rst_n in mid-update, the restore pass, and a fresh start on the restored taps
  //
  // The reset goes in after the latest start of a lane's first update and before
  // the earliest end of its second, so each lane has begun its round's work and not
  // finished it. The RESTORED bits then say which antennas were torn, and the case
  // holds the expected data for each outcome that the schedule allows.
  task automatic test_restore();
    string directory = {case_root, "/restore"};
    string after;
    longint capture;
    longint snapshot_edge;
    longint reset_edge;
    int update_low;
    int update_high;
    logic [31:0] data;
    logic [3:0] restored;
    bit known;
    int rounds_listed;
    logic [3:0] skipped_any;
    logic [3:0] reinit_any;
    load_params({directory, "/before"});
    load_stream({directory, "/before"}, int'(params[10]));
    load_beats({directory, "/before"}, int'(params[9]));
    $readmemh({directory, "/extra.memh"}, extra);

    update_low = ROUND_CYCLES_SPEC - 2 * TAPS * (TAPS + 1);
    update_high = 5 * (LEAD + 4) + TAPS * TAPS + 2 * TAPS * (TAPS + 1);
    if (update_high - update_low < 40)
      fail($sformatf("no margin for the reset between the updates' bounds (%0d, %0d)", update_low, update_high));

    power_up();
    axi_queue.push_back({1'b1, 64'h0});
    start_case(1, capture);
    snapshot_edge = capture + SYNC_TO_D4 + 10 * (longint'(extra[0]) - LEAD);
    reset_edge = snapshot_edge + (update_low + update_high);
    wait (edge_count >= reset_edge - 2 * 1100);
    push_symbol_from_case(1);
    wait (case_tag == num_samples);
    drain(100);
    if (edge_count >= reset_edge)
      fail("bench: stream ended after the planned reset");
    wait (edge_count >= reset_edge);
    if (beats_accepted < BEATS + 100 || axi_queue.size() < 100)
      fail($sformatf("bench: reset not in mid-symbol, %0d beats taken, %0d waiting", beats_accepted, axi_queue.size()));
    // Received samples go on across the reset and the restore pass. The buffer
    // is freed, so the reference is zero and every sample must come out unchanged,
    // before and after the restored taps take effect.
    fork
      datapath_reset(64);
      begin
        wait_root(8);
        start_echo_traffic();
      end
    join
    wait_root(4000);
    dfe_mode = 0;
    drain(20);

    // restore pass: antennas without the completion word restart
    apb_read(ADDR_STATUS, data);
    restored = data[7:4];
    known = 1'b0;
    for (int k = 0; k < int'(extra[1]); k++)
      if (restored === 4'(extra[2 + k]))
        known = 1'b1;
    note($sformatf("RESTORED %04b after rst_n in mid-update", restored));
    if (!known) begin
      fail($sformatf("STATUS %08h after rst_n in mid-update, RESTORED %04b is no outcome of one round", data,
                     restored));
      return;
    end
    after = $sformatf("%s/after_%04b", directory, restored);

    // the source finishes its symbol, which is dropped, then sends a whole one
    wait (axi_queue.size() == 0);
    load_params(after);
    load_stream(after, int'(params[10]));
    load_beats(after, int'(params[9]));
    load_rounds(after, rounds_listed, skipped_any, reinit_any);
    case_tag = 0;
    case_end = 0;
    configure_from_params();
    apb_write(ADDR_COARSE_DELAY, 32'hFFFF);
    push_symbol_from_case(0);
    wait (axi_queue.size() == 0);
    wait_root(200);
    apb_expect(ADDR_STATUS, 32'h0001_0000, 32'h0, "rest of the symbol after rst_n");

    // The case's slot starts at the first reference tag, so PLAY must be set
    // before the strobe that starts it. A first strobe with no slot near lets us
    // set it. Received samples then move the tags on to ECHO_SAMPLES, so that every
    // estimate still queued at the second strobe is older than the tags after it.
    sync_strobe(1, capture);
    dfe_pattern = 0;
    stream_start_edge = capture + SYNC_TO_D4;
    driven_count = 0;
    dfe_mode = 1;
    apb_write(ADDR_COARSE_DELAY, params[0]);
    apb_write(ADDR_CTRL, CTRL_PLAY);
    wait (driven_count == ECHO_SAMPLES);
    dfe_mode = 0;
    sync_strobe(1, capture);
    start_case_stream(capture, num_samples);
    apb_write(ADDR_CTRL, CTRL_PLAY | CTRL_ENGINE);
    wait (case_tag == num_samples);
    drain(100);
    note($sformatf("%0d samples sent, %0d cleaned samples out, latency %0d to %0d clk_d4",
                   sent_mandatory, received_outputs, min_latency, max_latency));

    // taps and completion words of every antenna against the model
    apb_write(ADDR_CTRL, CTRL_PLAY);
    check_taps_and_marks();
  endtask

  task automatic check_taps_and_marks();
    logic [63:0] value;
    for (int a = 0; a < 4; a++)
      for (int w = TAP_BASE; w <= MARK_ADDR; w++) begin
        mem_read(a, w, value);
        if (value !== mem_expected[a * IMAGE_WORDS + w])
          fail($sformatf("SRAM antenna %0d word %0d reads %016h, model %016h", a, w, value,
                         mem_expected[a * IMAGE_WORDS + w]));
      end
  endtask

  task automatic run_test();
    void'($value$plusargs("mem_words=%d", mem_words_mode));
    case (test_name)
      "workload": test_workload(1'b0);
      "late": test_workload(1'b1);
      "resets": test_resets();
      "sync": test_sync();
      "axi": test_axi();
      "stall": test_stall();
      "restore": test_restore();
      "narrowband": test_narrowband();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // verdict
  task automatic finish_run();
    if (errors == 0 && received_outputs == 0 && sent_mandatory > 0)
      fail("no cleaned sample seen");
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
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("period_ns=%f", root_period));
    root_half = root_period / 2.0;
    void'($urandom(seed));
    run_test();
    finish_run();
  end

  // assertions from the first reset on
  // Every assertion in the design is disabled by a synchronized reset, which is
  // unknown until the resets held from time zero have passed the synchronizers
  // (three cycles of pclk, the slowest). From a random start state the checks
  // therefore begin after four pclk cycles, while both resets are still low.
  initial begin
    $assertoff;
    repeat (4) @(posedge pclk);
    $asserton;
  end

  // watchdog
  initial begin
    real limit_ns;
    limit_ns = 400000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    fail($sformatf("watchdog: test still running after %0.0f ns", limit_ns));
    finish_run();
  end

endmodule
