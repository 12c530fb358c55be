// ==========================================================================
// awc_reset_sync.sv
// Reset synchronizer with test bypass
// ==========================================================================

module awc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  // Test bypass from kit cells, so that synthesis keeps the select as
  // written and case analysis on test_mode cuts the pin in functional mode.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  // The flops have only an inverting output, so the second stage holds the
  // complement of the first and takes its QN pin to pin. No cell then sits
  // between the stages to shorten the resolution time. The block keeps the
  // name g_sync, by which the constraints, the crossing list and the MTBF
  // account find the stages.
  if (1) begin : g_sync

    // The pin level is sampled without a clear, so assertion is synchronized
    // as well as release and every flop on this reset sees it at one edge.
    // stage_q[1] holds the complement of the reset.
    logic [1:0] stage_q;
    logic       rst_pin;

    always_ff @(posedge clk) begin
      stage_q <= {~stage_q[0], ~rst_n_in};
    end

    INVx1_ASAP7_75t_R u_rst_pin_inv (
      .A (rst_n_in),
      .Y (rst_pin)
    );

    AO22x1_ASAP7_75t_R u_bypass (
      .A1 (test_mode),
      .A2 (rst_pin),
      .B1 (test_mode_n),
      .B2 (~stage_q[1]),
      .Y  (rst_out)
    );

  end

endmodule
