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

  // Test bypass from kit cells, so that synthesis keeps the select as
  // written and case analysis on test_mode cuts the pin in functional mode.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  // The flops have only an inverting output, so each second stage holds the
  // complement of the first and takes its QN pin to pin. No cell then sits
  // between the stages to shorten the resolution time.
  if (ASYNC_ASSERT) begin : g_async

    // These are the only flops with an asynchronous reset. The first is
    // cleared and the second set by the pin, so the reset asserts at once.
    // release_q[1] is low once the reset is released.
    logic [1:0] release_q;
    logic       released;

    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        release_q <= 2'b10;
      end else begin
        release_q <= {~release_q[0], 1'b1};
      end
    end

    // The bypass inverts, so that it takes the second stage's QN directly
    // and load_ready keeps the output path of the plain bypass.
    assign released = ~release_q[1];

    AOI22x1_ASAP7_75t_R u_bypass (
      .A1 (test_mode),
      .A2 (rst_n_in),
      .B1 (test_mode_n),
      .B2 (released),
      .Y  (rst_out)
    );

  end else begin : g_sync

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
