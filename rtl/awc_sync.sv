// ==========================================================================
// awc_sync.sv
// Two-flop level synchronizer
// ==========================================================================

module awc_sync (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);
endmodule
