// ============================================================================
// mxu_reset_sync.sv
// Two-flop synchronizer for a reset pin
// ============================================================================

module mxu_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic meta;

  // Assertion also passes both flops, because no scan flop has an
  // asynchronous reset. The pin's minimum low time allows for it.
  always_ff @(posedge clk) begin
    meta       <= rst_async_n;
    rst_sync_n <= meta;
  end

endmodule
