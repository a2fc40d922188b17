// Cancellation on clk_d4
//
// Estimates from the filter wait in a queue of eight in tag order. A received
// sample drops every queued estimate older than its own tag, takes the head if
// the tags match and leaves the subtraction register one cycle later. The
// output register follows, so a received sample leaves the partition two
// cycles after its input register.
module ric_cancel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] estimate,
  input  logic [7:0]  estimate_tag,
  input  logic        estimate_toggle,
  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  input  logic [7:0]  rx_tag,
  output logic        tx_valid,
  output logic [31:0] tx_data,
  output logic        est_missing,
  output logic [31:0] cleaned_data,
  output logic [7:0]  cleaned_tag,
  output logic        cleaned_present,
  output logic        cleaned_toggle
);

  localparam int DEPTH = 8;

  // estimate arrival
  // The toggle and the estimate come from clk_root registers that change
  // together and then hold for ten clk_root cycles, so this single-cycle
  // clk_root to clk_d4 path is stable at every clk_d4 edge.
  logic toggle_seen;
  logic push;

  assign push = estimate_toggle ^ toggle_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= estimate_toggle;
    end
  end

  // queue, head is the oldest
  logic [DEPTH-1:0][31:0] queue_data;
  logic [DEPTH-1:0][7:0]  queue_tag;
  logic [2:0]             head;
  logic [3:0]             count;

  // entries in age order
  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0]       entry_older;
  logic [DEPTH-1:0]       entry_match;
  logic [DEPTH-1:0]       entry_remove;
  logic [DEPTH-1:0][31:0] entry_data;
  logic [DEPTH-1:0][7:0]  entry_age;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_valid[i] = 4'(i) < count;
      entry_data[i] = queue_data[3'(head + 3'(i))];
      entry_age[i] = rx_tag - queue_tag[3'(head + 3'(i))];
      entry_older[i] = entry_valid[i] & (entry_age[i] != 8'd0) & (entry_age[i] < 8'd128);
      entry_match[i] = entry_valid[i] & (entry_age[i] == 8'd0);
    end
  end

  // Older estimates form a prefix, then at most one match.
  logic        matched;
  logic [31:0] matched_data;
  logic [3:0]  removed;

  always_comb begin
    matched = 1'b0;
    matched_data = '0;
    removed = '0;
    for (int i = 0; i < DEPTH; i++) begin
      entry_remove[i] = rx_valid & (entry_older[i] | (entry_match[i] & ~matched)) & (4'(i) == removed);
      if (entry_remove[i]) begin
        removed = removed + 1'b1;
      end
      if (entry_remove[i] & entry_match[i]) begin
        matched = 1'b1;
        matched_data = entry_data[i];
      end
    end
  end

  // pointer update, a full queue drops its oldest estimate
  logic [2:0] head_after;
  logic [3:0] count_after;
  logic       full_after;

  assign head_after = head + removed[2:0];
  assign count_after = count - removed;
  assign full_after = count_after == 4'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      count <= '0;
    end else if (push & full_after) begin
      head <= head_after + 1'b1;
      count <= count_after;
    end else if (push) begin
      head <= head_after;
      count <= count_after + 1'b1;
    end else begin
      head <= head_after;
      count <= count_after;
    end
  end

  logic [2:0] write_slot;

  assign write_slot = head_after + count_after[2:0];

  always_ff @(posedge clk) begin
    if (push) begin
      queue_data[write_slot] <= estimate;
      queue_tag[write_slot] <= estimate_tag;
    end
  end

  // subtraction register
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic signed [15:0] clean_i;
  logic signed [15:0] clean_q;

  assign difference_i = $signed(rx_data[31:16]) - $signed(matched_data[31:16]);
  assign difference_q = $signed(rx_data[15:0]) - $signed(matched_data[15:0]);

  always_comb begin
    if (difference_i > 17'sd32767) begin
      clean_i = 16'sh7FFF;
    end else if (difference_i < -17'sd32768) begin
      clean_i = 16'sh8000;
    end else begin
      clean_i = difference_i[15:0];
    end
  end

  always_comb begin
    if (difference_q > 17'sd32767) begin
      clean_q = 16'sh7FFF;
    end else if (difference_q < -17'sd32768) begin
      clean_q = 16'sh8000;
    end else begin
      clean_q = difference_q[15:0];
    end
  end

  logic cleaned_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cleaned_valid <= 1'b0;
      cleaned_toggle <= 1'b0;
    end else begin
      cleaned_valid <= rx_valid;
      cleaned_toggle <= cleaned_toggle ^ rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_valid) begin
      cleaned_data <= {clean_i, clean_q};
      cleaned_tag <= rx_tag;
      cleaned_present <= matched;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      est_missing <= 1'b0;
    end else begin
      tx_valid <= cleaned_valid;
      est_missing <= cleaned_valid & ~cleaned_present;
    end
  end

  always_ff @(posedge clk) begin
    tx_data <= cleaned_data;
  end

endmodule
