// ==========================================================================
// awc_reset_sync.sv
// Reset synchronizer with test bypass
// ==========================================================================

module awc_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);
endmodule
