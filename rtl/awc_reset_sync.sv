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

  logic synced;

  if (ASYNC_ASSERT) begin : g_async

    // These are the only flops with an asynchronous clear. They hold the
    // release, so the clear asserts the reset at once.
    logic [1:0] release_q;

    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        release_q <= 2'b00;
      end else begin
        release_q <= {release_q[0], 1'b1};
      end
    end

    assign synced = ~release_q[1];

  end else begin : g_sync

    // The pin level is sampled without a clear, so assertion is synchronized
    // as well as release and every flop on this reset sees it at one edge.
    logic [1:0] stage_q;

    always_ff @(posedge clk) begin
      stage_q <= {stage_q[0], ~rst_n_in};
    end

    assign synced = stage_q[1];

  end

  // Test bypass from kit cells, so that synthesis keeps the select as
  // written and case analysis on test_mode cuts the pin in functional mode.
  logic test_mode_n;
  logic rst_pin;

  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  INVx1_ASAP7_75t_R u_rst_pin_inv (
    .A (rst_n_in),
    .Y (rst_pin)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_pin),
    .B1 (test_mode_n),
    .B2 (synced),
    .Y  (rst_out)
  );

endmodule
