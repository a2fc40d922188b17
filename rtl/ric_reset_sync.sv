// Reset synchronizer that asserts with its pin and releases on the second edge
module ric_reset_sync (
  input  logic clk,
  input  logic pin_n,
  output logic reset_n
);

  // Plain flops with no reset, so that the flow can swap both for scan flops.
  // The pin clears the output through the gate at once, before any edge and
  // whatever the flops hold, and only the second stage can release it.
  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= pin_n;
    sync_stage2 <= sync_stage1;
  end

  assign reset_n = sync_stage2 & pin_n;

endmodule
