// ============================================================================
// bfc_reset_sync.sv  Two-flop reset synchronizer with test bypass
// ============================================================================

module bfc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // Both edges of the reset are synchronized, so the plain flops need no
  // reset of their own. Scan flops have no asynchronous reset pin.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
