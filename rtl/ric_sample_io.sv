// DFE input and fronthaul output registers, received-sample tags
module ric_sample_io (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             sync_mark,

  input  logic             dfe_valid,
  input  logic [127:0]     dfe_data,
  output logic             fh_valid,
  output logic [127:0]     fh_data,

  output logic             rx_valid,
  output logic [3:0][31:0] rx_data,
  output logic [7:0]       rx_tag,
  input  logic [3:0]       tx_valid,
  input  logic [3:0][31:0] tx_data
);

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= dfe_valid;
    end
    rx_data <= dfe_data;
  end

  // received-sample tags
  // The count follows the sync event only. It also runs through a datapath
  // reset, so received and reference tags stay paired across it.
  logic [7:0] next_tag;

  always_ff @(posedge clk) begin
    if (sync_mark) begin
      rx_tag <= 8'd0;
      next_tag <= {7'd0, dfe_valid};
    end else begin
      rx_tag <= next_tag;
      next_tag <= next_tag + {7'd0, dfe_valid};
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fh_valid <= 1'b0;
    end else begin
      fh_valid <= tx_valid[0];
    end
    fh_data <= tx_data;
  end

  // The four partitions see the same rx_valid, so their outputs move together
  // and fh_valid can follow antenna 0.
  tx_valid_aligned: assert property (@(posedge clk) disable iff (!rst_n)
    (tx_valid == 4'b0000) || (tx_valid == 4'b1111));

endmodule
