// APB slave with the pclk registers (ID, SCRATCH) and the clk_d2 registers
// behind a four-phase request and acknowledge handshake. The pclk side holds
// address and data stable while the request is high, and the clk_d2 side
// holds read data stable while the acknowledge is high. While rst_p_n is low a
// clk_d2 access is refused in its first access cycle, and one that waits for
// its acknowledge ends with apb_pslverr instead, so it completes exactly once.
// A new request waits until the last acknowledge has fallen, which keeps a
// stale acknowledge from ending it.
module ric_apb_regs (
  // APB side
  input  logic                pclk,
  input  logic                preset_n,
  input  logic                rst_p_n,
  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [11:0]         apb_paddr,
  input  logic [31:0]         apb_pwdata,
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr,

  // clk_d2 side
  input  logic                clk,
  input  logic                rst_n,
  output logic                play_enable,
  output logic                engine_enable,
  output logic                init_request,
  output logic [3:0]          lambda_shift,
  output logic [31:0]         delta_inv,
  output logic [15:0]         coarse_delay,
  output logic [9:0]          cp_len,
  output logic [23:0]         power_threshold,
  output logic [3:0][3:0]     int_delay,
  output logic [3:0][7:0]     frac_delay,
  output logic                mem_request,
  output logic [9:0]          mem_addr,
  input  logic [63:0]         mem_data,
  input  logic                mem_done,
  input  logic [3:0]          stat_est_missing,
  input  logic [3:0]          stat_restored,
  input  logic [3:0]          stat_skipped,
  input  logic [3:0]          stat_reinit,
  input  logic                agg_framing,
  input  logic                busy,
  input  logic                round_done,
  input  logic [15:0]         round_cycles
);

  // register map, word offsets
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] SCRATCH_WORD = 10'h001;
  localparam logic [9:0] CTRL_WORD = 10'h002;
  localparam logic [9:0] CMD_WORD = 10'h003;
  localparam logic [9:0] LAMBDA_WORD = 10'h004;
  localparam logic [9:0] DELTA_WORD = 10'h005;
  localparam logic [9:0] COARSE_WORD = 10'h006;
  localparam logic [9:0] CP_WORD = 10'h007;
  localparam logic [9:0] THRESHOLD_WORD = 10'h008;
  localparam logic [9:0] DELAY0_WORD = 10'h009;
  localparam logic [9:0] DELAY3_WORD = 10'h00C;
  localparam logic [9:0] STATUS_WORD = 10'h010;
  localparam logic [9:0] ROUND_COUNT_WORD = 10'h011;
  localparam logic [9:0] ROUND_CYCLES_WORD = 10'h012;
  localparam logic [9:0] MEM_ADDR_WORD = 10'h014;
  localparam logic [9:0] MEM_I_WORD = 10'h015;
  localparam logic [9:0] MEM_Q_WORD = 10'h016;
  localparam logic [9:0] MEM_STATUS_WORD = 10'h017;

  // pclk side decode
  logic [9:0] apb_word;
  logic       setup;
  logic       pclk_register;
  logic       d2_register;

  assign apb_word = apb_paddr[11:2];
  // An access counts from its first selected cycle not yet taken, so one
  // whose setup phase fell in the last cycles of presetn is still served.
  logic taken;

  assign setup = apb_psel && !taken;
  assign pclk_register = (apb_word == ID_WORD) || (apb_word == SCRATCH_WORD);
  assign d2_register = ((apb_word >= CTRL_WORD) && (apb_word <= DELAY3_WORD))
                    || ((apb_word >= STATUS_WORD) && (apb_word <= ROUND_CYCLES_WORD))
                    || ((apb_word >= MEM_ADDR_WORD) && (apb_word <= MEM_STATUS_WORD));

  // pclk side
  logic [31:0] scratch;
  logic        pending;
  logic        request;
  logic [9:0]  held_word;
  logic        held_write;
  logic [31:0] held_data;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic [31:0] d2_read_data;

  ric_sync u_sync_acknowledge (
    .clk(pclk),
    .d  (acknowledge),
    .q  (acknowledge_sync)
  );

  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      scratch <= '0;
      taken <= 1'b0;
      pending <= 1'b0;
      request <= 1'b0;
      held_word <= '0;
      held_write <= 1'b0;
      held_data <= '0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      if (setup) begin
        taken <= 1'b1;
      end

      if (apb_pready) begin
        taken <= 1'b0;
        apb_pready <= 1'b0;
        apb_pslverr <= 1'b0;
        apb_prdata <= '0;
      end

      if (setup && pclk_register) begin
        apb_pready <= 1'b1;
        apb_prdata <= (apb_word == ID_WORD) ? ric_pkg::CHIP_ID : scratch;
        if (apb_pwrite && (apb_word == SCRATCH_WORD)) begin
          scratch <= apb_pwdata;
        end
      end else if (setup && (!d2_register || !rst_p_n)) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (setup) begin
        pending <= 1'b1;
        held_word <= apb_word;
        held_write <= apb_pwrite;
        held_data <= apb_pwdata;
      end

      if (pending && !rst_p_n) begin
        pending <= 1'b0;
        request <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (pending && !request && !acknowledge_sync) begin
        request <= 1'b1;
      end else if (pending && request && acknowledge_sync) begin
        pending <= 1'b0;
        request <= 1'b0;
        apb_pready <= 1'b1;
        apb_prdata <= d2_read_data;
      end
    end
  end

  // clk_d2 side
  logic request_sync;
  logic access;

  ric_sync u_sync_request (
    .clk(clk),
    .d  (request),
    .q  (request_sync)
  );

  // The reset clears the acknowledge while the request may still be high, so
  // an access counts only out of reset. The read data then holds the word
  // that the pclk side may still take on the acknowledge it has seen.
  assign access = request_sync && !acknowledge && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  logic        write_access;
  logic [31:0] write_data;

  assign write_access = access && held_write;
  assign write_data = held_data;

  // configuration
  logic [1:0]  control;
  logic [3:0]  lambda_field;
  logic [3:0][11:0] ant_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= '0;
      lambda_field <= 4'd7;
      delta_inv <= 32'h0100_0000;
      coarse_delay <= '0;
      cp_len <= 10'(ric_pkg::CP_DEFAULT);
      power_threshold <= 24'h00_0100;
      ant_delay <= '0;
      init_request <= 1'b0;
    end else begin
      init_request <= write_access && (held_word == CMD_WORD) && write_data[0];
      if (write_access) begin
        case (held_word)
          CTRL_WORD: control <= write_data[1:0];
          LAMBDA_WORD: lambda_field <= write_data[3:0];
          DELTA_WORD: delta_inv <= write_data;
          COARSE_WORD: coarse_delay <= write_data[15:0];
          CP_WORD: cp_len <= write_data[9:0];
          THRESHOLD_WORD: power_threshold <= write_data[23:0];
          default: begin
            for (int a = 0; a < 4; a++) begin
              if (held_word == DELAY0_WORD + 10'(a)) begin
                ant_delay[a] <= write_data[11:0];
              end
            end
          end
        endcase
      end
    end
  end

  assign play_enable = control[0];
  assign engine_enable = control[1];

  always_comb begin
    if (lambda_field < 4'd3) begin
      lambda_shift = 4'd3;
    end else if (lambda_field > 4'd10) begin
      lambda_shift = 4'd10;
    end else begin
      lambda_shift = lambda_field;
    end
  end

  for (genvar a = 0; a < 4; a++) begin : g_delay
    assign int_delay[a] = ant_delay[a][11:8];
    assign frac_delay[a] = ant_delay[a][7:0];
  end

  // status, write one to clear, a set in the same cycle wins
  logic [3:0]  missing_seen;
  logic [16:0] status;
  logic [16:0] status_set;
  logic [16:0] status_clear;

  always_ff @(posedge clk) begin
    missing_seen <= stat_est_missing;
  end

  assign status_set = {agg_framing, stat_reinit, stat_skipped, stat_restored, missing_seen};
  assign status_clear = (write_access && (held_word == STATUS_WORD)) ? write_data[16:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // round figures
  logic [31:0] round_count;
  logic [15:0] round_last;
  logic [15:0] round_longest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_count <= '0;
      round_last <= '0;
      round_longest <= '0;
    end else if (round_done) begin
      round_count <= round_count + 32'd1;
      round_last <= round_cycles;
      if (round_cycles > round_longest) begin
        round_longest <= round_cycles;
      end
    end
  end

  // SRAM read-back
  // DONE follows the engine's level only after it has been seen low once
  // since the last MEM_ADDR write, because the engine lowers it a cycle late.
  logic [1:0]  mem_state;
  logic        mem_ready;
  logic [63:0] mem_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_addr <= '0;
      mem_request <= 1'b0;
      mem_state <= 2'd0;
      mem_ready <= 1'b0;
      mem_word <= '0;
    end else begin
      mem_request <= write_access && (held_word == MEM_ADDR_WORD);
      if (write_access && (held_word == MEM_ADDR_WORD)) begin
        mem_addr <= write_data[9:0];
        mem_state <= 2'd1;
        mem_ready <= 1'b0;
      end else if ((mem_state == 2'd1) && !mem_done) begin
        mem_state <= 2'd2;
      end else if ((mem_state == 2'd2) && mem_done) begin
        mem_state <= 2'd0;
        mem_ready <= 1'b1;
        mem_word <= mem_data;
      end
    end
  end

  // read data
  always_ff @(posedge clk) begin
    if (access) begin
      case (held_word)
        CTRL_WORD: d2_read_data <= {30'd0, control};
        LAMBDA_WORD: d2_read_data <= {28'd0, lambda_field};
        DELTA_WORD: d2_read_data <= delta_inv;
        COARSE_WORD: d2_read_data <= {16'd0, coarse_delay};
        CP_WORD: d2_read_data <= {22'd0, cp_len};
        THRESHOLD_WORD: d2_read_data <= {8'd0, power_threshold};
        STATUS_WORD: d2_read_data <= {busy, 14'd0, status};
        ROUND_COUNT_WORD: d2_read_data <= round_count;
        ROUND_CYCLES_WORD: d2_read_data <= {round_longest, round_last};
        MEM_ADDR_WORD: d2_read_data <= {22'd0, mem_addr};
        MEM_I_WORD: d2_read_data <= mem_word[63:32];
        MEM_Q_WORD: d2_read_data <= mem_word[31:0];
        MEM_STATUS_WORD: d2_read_data <= {31'd0, mem_ready};
        default: begin
          d2_read_data <= '0;
          for (int a = 0; a < 4; a++) begin
            if (held_word == DELAY0_WORD + 10'(a)) begin
              d2_read_data <= {20'd0, ant_delay[a]};
            end
          end
        end
      endcase
    end
  end

  // handshake buses are stable while they are sampled across the crossing
  held_stable: assert property (@(posedge pclk) disable iff (!preset_n)
    !(request && $past(request)) || ({held_word, held_write, held_data} == $past({held_word, held_write, held_data})));

  read_stable: assert property (@(posedge clk) disable iff (!rst_n)
    !(acknowledge && $past(acknowledge)) || (d2_read_data == $past(d2_read_data)));

  // an access ends exactly once
  single_end: assert property (@(posedge pclk) disable iff (!preset_n)
    !apb_pready || (apb_psel && apb_penable));

endmodule
