// Snapshot of reference vector and error for the engine
//
// A strobe arms the snapshot, and the next sample boundary copies the new
// reference vector into a clock-gated store. The power is then summed one
// vector entry per cycle while we wait for the cleaned sample with the same
// tag. Both complete the snapshot and raise done, which holds until the next
// strobe. The engine reads words through a registered address and data port.
module ric_snapshot
  import ric_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  strobe,
  input  logic [4:0]            read_addr,
  input  logic [23:0]           power_threshold,
  input  logic [TAPS-1:0][31:0] vector,
  input  logic                  vector_live,
  input  logic [7:0]            vector_tag,
  input  logic                  boundary,
  input  logic [31:0]           cleaned_data,
  input  logic [7:0]            cleaned_tag,
  input  logic                  cleaned_present,
  input  logic                  cleaned_toggle,
  output logic [31:0]           read_data,
  output logic                  done
);

  localparam int INDEX_BITS = $clog2(TAPS);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(TAPS - 1);

  // arm and capture
  logic armed;
  logic capture;
  logic stored;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      capture <= 1'b0;
      stored <= 1'b0;
    end else if (strobe) begin
      armed <= 1'b1;
      capture <= 1'b0;
      stored <= 1'b0;
    end else begin
      armed <= armed & ~boundary;
      capture <= armed & boundary;
      stored <= stored | capture;
    end
  end

  // store, clocked only at the capture
  logic                  store_clk;
  logic [TAPS-1:0][31:0] store_vector;
  logic [7:0]            store_tag;
  logic                  store_live;

  ric_clock_gate u_store_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_vector <= vector;
    store_tag <= vector_tag;
    store_live <= vector_live;
  end

  // power, one entry a cycle
  logic                  power_busy;
  logic [INDEX_BITS-1:0] power_index;
  logic                  square_valid;
  logic                  square_last;
  logic                  power_ready;
  logic [30:0]           square_i;
  logic [30:0]           square_q;
  logic [36:0]           power;
  logic signed [15:0]    entry_i;
  logic signed [15:0]    entry_q;

  // The power sum and the read port share one word select. The engine reads
  // only after done, and done waits for the power sum.
  logic [INDEX_BITS-1:0] word_index;
  logic [31:0]           word;

  assign word_index = power_busy ? power_index : read_addr[INDEX_BITS-1:0];
  assign word = store_vector[word_index];
  assign entry_i = word[31:16];
  assign entry_q = word[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_busy <= 1'b0;
      power_index <= '0;
      square_valid <= 1'b0;
      square_last <= 1'b0;
      power_ready <= 1'b0;
    end else if (strobe) begin
      power_busy <= 1'b0;
      power_index <= '0;
      square_valid <= 1'b0;
      square_last <= 1'b0;
      power_ready <= 1'b0;
    end else begin
      square_valid <= power_busy;
      square_last <= power_busy & (power_index == LAST_INDEX);
      power_ready <= power_ready | square_last;
      if (capture) begin
        power_busy <= 1'b1;
        power_index <= '0;
      end else if (power_busy) begin
        power_busy <= power_index != LAST_INDEX;
        power_index <= power_index + 1'b1;
      end
    end
  end

  logic signed [31:0] product_i;
  logic signed [31:0] product_q;

  assign product_i = entry_i * entry_i;
  assign product_q = entry_q * entry_q;

  always_ff @(posedge clk) begin
    square_i <= product_i[30:0];
    square_q <= product_q[30:0];
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      power <= '0;
    end else if (square_valid) begin
      power <= power + 37'(square_i) + 37'(square_q);
    end
  end

  // cleaned sample from clk_d4, registered once before use
  logic        cleaned_toggle_q;
  logic        cleaned_seen;
  logic [31:0] cleaned_data_q;
  logic [7:0]  cleaned_tag_q;
  logic        cleaned_present_q;
  logic        cleaned_new;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cleaned_toggle_q <= 1'b0;
      cleaned_seen <= 1'b0;
    end else begin
      cleaned_toggle_q <= cleaned_toggle;
      cleaned_seen <= cleaned_toggle_q;
    end
  end

  always_ff @(posedge clk) begin
    cleaned_data_q <= cleaned_data;
    cleaned_tag_q <= cleaned_tag;
    cleaned_present_q <= cleaned_present;
  end

  assign cleaned_new = cleaned_toggle_q ^ cleaned_seen;

  // error of the snapshot's sample
  logic        have_error;
  logic [31:0] error;
  logic        present;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      have_error <= 1'b0;
      error <= '0;
      present <= 1'b0;
    end else if (strobe) begin
      have_error <= 1'b0;
    end else if (stored & ~have_error & cleaned_new & (cleaned_tag_q == store_tag)) begin
      have_error <= 1'b1;
      error <= cleaned_data_q;
      present <= cleaned_present_q;
    end
  end

  // validity
  logic valid;
  logic live_and_present;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      valid <= 1'b0;
      live_and_present <= 1'b0;
    end else if (strobe) begin
      done <= 1'b0;
      valid <= 1'b0;
      live_and_present <= 1'b0;
    end else if (power_ready & have_error & ~done) begin
      done <= 1'b1;
      valid <= store_live & present & ({3'd0, power[36:16]} > power_threshold);
      live_and_present <= store_live & present;
    end
  end

  // read port
  always_ff @(posedge clk) begin
    if (read_addr < 5'(TAPS)) begin
      read_data <= stored ? word : '0;
    end else if (read_addr == 5'(TAPS)) begin
      read_data <= error;
    end else if (read_addr == 5'(TAPS + 1)) begin
      read_data <= {30'd0, live_and_present, valid};
    end else begin
      read_data <= '0;
    end
  end

endmodule
