// Clock dividers, sync strobe capture, scan clock muxes and reset synchronizers.
// The divide-by-2 and divide-by-4 counter counts freely and has no reset. A
// sync strobe only holds it for up to three clk_root cycles, so that clk_d4
// rises SYNC_TO_D4 edges after the edge that captured the strobe, and loads the
// one state that the hold sequence reaches anyway, which also clears an unknown
// counter in four-state simulation. The divider flops copy the counter.
module ric_clkgen (
  input  logic clk_root,
  input  logic pclk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_n,
  input  logic presetn,
  input  logic sync_in,

  output logic root_clk,
  output logic d2_clk,
  output logic d4_clk,
  output logic apb_clk,

  output logic rst_root_n,
  output logic rst_d2_n,
  output logic rst_d4_n,
  output logic rst_p_n,
  output logic preset_sync_n,

  output logic phase_d2,
  output logic phase_d4,
  output logic sync_mark
);

  // root and APB clocks
  ric_clock_mux u_mux_root (
    .clk_func (clk_root),
    .clk_scan (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (root_clk)
  );

  ric_clock_mux u_mux_pclk (
    .clk_func (pclk),
    .clk_scan (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (apb_clk)
  );

  // sync strobe pin register and edge detect
  // sync_mark is high from edge 5 to edge 7, so the divided domains take it at
  // edge 6 whichever side of that edge they sample, and at no other edge.
  logic       sync_pin;
  logic       sync_pin_last;
  logic [5:1] sync_step;
  logic       sync_rise;

  assign sync_rise = sync_pin & ~sync_pin_last & ~(|sync_step);

  always_ff @(posedge root_clk) begin
    sync_pin <= sync_in;
    sync_pin_last <= sync_pin;
    sync_step <= {sync_step[4:1], sync_rise};
    sync_mark <= sync_step[4] | sync_step[5];
  end

  // divider counter
  // The counter of the specification is {count_d4, ~count_d2}. Edges 1 and 2
  // after the capture count freely. Edge 3 counts only from state 2 and edge
  // 4 only from state 3, otherwise they hold. Edge 5 loads state 1, so clk_d4
  // and clk_d2 rise at edge 6.
  logic count_d2;
  logic count_d4;
  logic count_d2_next;
  logic count_d4_next;
  logic count_hold;
  logic hold_next;
  logic state_one_next;
  logic phase_d2_next;
  logic phase_d4_next;

  assign count_hold = (sync_step[2] & ~(count_d4 & count_d2))
                    | (sync_step[3] & ~(count_d4 & ~count_d2));

  always_comb begin
    if (sync_step[4]) begin
      count_d2_next = 1'b0;
      count_d4_next = 1'b0;
    end else if (count_hold) begin
      count_d2_next = count_d2;
      count_d4_next = count_d4;
    end else begin
      count_d2_next = ~count_d2;
      count_d4_next = count_d4 ^ ~count_d2;
    end
  end

  (* keep *)
  always_ff @(posedge root_clk) begin
    count_d2 <= count_d2_next;
    count_d4 <= count_d4_next;
  end

  // divider flops
  // These two flops drive the clock muxes and nothing else, and they are the
  // only clk_root registers that the layout clocks ahead of the balanced
  // tree. They load the counter's next state, so they always equal the
  // counter and their only inputs come from balanced registers. The keep on
  // both blocks stops synthesis from merging them with the counter.
  logic divider_d2;
  logic divider_d4;

  (* keep *)
  always_ff @(posedge root_clk) begin
    divider_d2 <= count_d2_next;
    divider_d4 <= count_d4_next;
  end

  // phase outputs
  // High in the cycle that ends with a rising edge, so they look one edge
  // ahead through the same hold rule.
  assign hold_next = (sync_step[1] & ~(count_d4_next & count_d2_next))
                   | (sync_step[2] & ~(count_d4_next & ~count_d2_next));
  assign state_one_next = ~count_d4_next & ~count_d2_next;
  assign phase_d2_next = ~count_d2_next & ~hold_next & ~sync_step[3];
  assign phase_d4_next = state_one_next & ~hold_next & ~sync_step[3];

  always_ff @(posedge root_clk) begin
    phase_d2 <= phase_d2_next;
    phase_d4 <= phase_d4_next;
  end

  // divided clocks
  ric_clock_mux u_mux_d2 (
    .clk_func (divider_d2),
    .clk_scan (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (d2_clk)
  );

  ric_clock_mux u_mux_d4 (
    .clk_func (divider_d4),
    .clk_scan (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (d4_clk)
  );

  // reset synchronizers
  ric_reset_sync u_reset_root (
    .clk    (root_clk),
    .pin_n  (rst_n),
    .reset_n(rst_root_n)
  );

  ric_reset_sync u_reset_d2 (
    .clk    (d2_clk),
    .pin_n  (rst_n),
    .reset_n(rst_d2_n)
  );

  ric_reset_sync u_reset_d4 (
    .clk    (d4_clk),
    .pin_n  (rst_n),
    .reset_n(rst_d4_n)
  );

  ric_reset_sync u_reset_p (
    .clk    (apb_clk),
    .pin_n  (rst_n),
    .reset_n(rst_p_n)
  );

  ric_reset_sync u_reset_preset (
    .clk    (apb_clk),
    .pin_n  (presetn),
    .reset_n(preset_sync_n)
  );

endmodule
