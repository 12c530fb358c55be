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

  logic meta_q;
  logic sync_q;

  // The clear acts on the first stage alone and the second stage holds the
  // complement, so it takes the first stage's QN pin to pin with no cell
  // between them. The output clears one clock after the first stage.
  always_ff @(posedge clk) begin
    meta_q <= d & ~rst;
    sync_q <= ~meta_q;
  end

  assign q = ~sync_q;

endmodule
