// Aggressor symbol buffer: two halves of one symbol each in eight 256x128
// SRAMs, half h in banks 4h to 4h+3, four samples a word. The receiver writes
// one half while the waveform reads the other, so a bank never sees a read and
// a write in the same cycle. Each half is free, loading, complete or playing,
// and complete halves are handed out in the order in which they completed.
module ric_agg_buffer (
  input  logic         clk,
  input  logic         rst_n,

  // receiver
  input  logic         word_valid,
  input  logic         word_half,
  input  logic [9:0]   word_index,
  input  logic [127:0] word_data,
  input  logic         claim_valid,
  input  logic         claim_half,
  input  logic         complete_valid,
  input  logic         drop_valid,
  output logic [1:0]   half_free,

  // waveform
  output logic         symbol_waiting,
  output logic         waiting_half,
  input  logic         take_valid,
  input  logic         release_valid,
  input  logic         release_half,
  input  logic         read_valid,
  input  logic         read_half,
  input  logic [11:0]  read_index,
  output logic [31:0]  read_data
);

  // half states
  logic [1:0] loading;
  logic [1:0] complete;
  logic [1:0] playing;
  logic       oldest;

  // The receiver may claim a dropped half in the cycle of drop_valid, for the
  // beat that follows an early agg_tlast, so the half counts as free from then.
  assign half_free = ~((loading & ~{2{drop_valid}}) | complete | playing);
  assign symbol_waiting = |complete;
  assign waiting_half = (complete == 2'b11) ? oldest : complete[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= '0;
      complete <= '0;
      playing <= '0;
      oldest <= 1'b0;
    end else begin
      if (claim_valid) begin
        loading[claim_half] <= 1'b1;
      end
      if (complete_valid || drop_valid) begin
        loading <= '0;
      end
      if (complete_valid) begin
        complete <= complete | loading;
        // a complete half beside the new symbol is the older one
        oldest <= !loading[1];
      end
      if (take_valid) begin
        complete[waiting_half] <= 1'b0;
        playing[waiting_half] <= 1'b1;
      end
      if (release_valid) begin
        playing[release_half] <= 1'b0;
      end
    end
  end

  // SRAM interface registers
  logic [7:0]        bank_ce;
  logic [7:0]        bank_we;
  logic [7:0][7:0]   bank_addr;
  logic [127:0]      bank_wdata;
  logic [7:0][127:0] bank_rdata;
  logic [2:0]        write_bank;
  logic [2:0]        read_bank;

  assign write_bank = {word_half, word_index[9:8]};
  assign read_bank = {read_half, read_index[11:10]};

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (!rst_n) begin
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
      end else begin
        bank_ce[b] <= (word_valid && (write_bank == 3'(b)))
                   || (read_valid && (read_bank == 3'(b)));
        bank_we[b] <= word_valid && (write_bank == 3'(b));
      end
      if (word_valid && (write_bank == 3'(b))) begin
        bank_addr[b] <= word_index[7:0];
      end else if (read_valid && (read_bank == 3'(b))) begin
        bank_addr[b] <= read_index[9:2];
      end
    end
    if (word_valid) begin
      bank_wdata <= word_data;
    end
  end

  // banks

  ric_sram_256x128 u_bank0 (
    .clk  (clk),
    .ce   (bank_ce[0]),
    .we   (bank_we[0]),
    .addr (bank_addr[0]),
    .wdata(bank_wdata),
    .rdata(bank_rdata[0])
  );

  ric_sram_256x128 u_bank1 (
    .clk  (clk),
    .ce   (bank_ce[1]),
    .we   (bank_we[1]),
    .addr (bank_addr[1]),
    .wdata(bank_wdata),
    .rdata(bank_rdata[1])
  );

  ric_sram_256x128 u_bank2 (
    .clk  (clk),
    .ce   (bank_ce[2]),
    .we   (bank_we[2]),
    .addr (bank_addr[2]),
    .wdata(bank_wdata),
    .rdata(bank_rdata[2])
  );

  ric_sram_256x128 u_bank3 (
    .clk  (clk),
    .ce   (bank_ce[3]),
    .we   (bank_we[3]),
    .addr (bank_addr[3]),
    .wdata(bank_wdata),
    .rdata(bank_rdata[3])
  );

  ric_sram_256x128 u_bank4 (
    .clk  (clk),
    .ce   (bank_ce[4]),
    .we   (bank_we[4]),
    .addr (bank_addr[4]),
    .wdata(bank_wdata),
    .rdata(bank_rdata[4])
  );

  ric_sram_256x128 u_bank5 (
    .clk  (clk),
    .ce   (bank_ce[5]),
    .we   (bank_we[5]),
    .addr (bank_addr[5]),
    .wdata(bank_wdata),
    .rdata(bank_rdata[5])
  );

  ric_sram_256x128 u_bank6 (
    .clk  (clk),
    .ce   (bank_ce[6]),
    .we   (bank_we[6]),
    .addr (bank_addr[6]),
    .wdata(bank_wdata),
    .rdata(bank_rdata[6])
  );

  ric_sram_256x128 u_bank7 (
    .clk  (clk),
    .ce   (bank_ce[7]),
    .we   (bank_we[7]),
    .addr (bank_addr[7]),
    .wdata(bank_wdata),
    .rdata(bank_rdata[7])
  );

  // read data select, two cycles behind the request
  logic [2:0] select_bank;
  logic [1:0] select_lane;
  logic [2:0] output_bank;
  logic [1:0] output_lane;
  logic [1023:0] read_bits;

  assign read_bits = bank_rdata;

  always_ff @(posedge clk) begin
    select_bank <= read_bank;
    select_lane <= read_index[1:0];
    output_bank <= select_bank;
    output_lane <= select_lane;
    read_data <= read_bits[{output_bank, output_lane, 5'd0} +: 32];
  end

  // the receiver and the waveform never share a half
  no_bank_conflict: assert property (@(posedge clk) disable iff (!rst_n)
    !(word_valid && read_valid && (write_bank == read_bank)));

endmodule
