// ==========================================================================
// survivor_env.sv
// Pin rules of the control unit proofs
// ==========================================================================

module survivor_env #(
  parameter bit HREADY_RULE = 1'b1
) (
  input  logic clk_core,
  input  logic clk_fabric,
  input  logic rst_core_n,
  input  logic rst_fabric_n,
  input  logic test_mode,
  input  logic ahb_hready,
  input  logic ahb_hreadyout
);

  // --------------------------------------------------------------------------
  // Functional mode
  // --------------------------------------------------------------------------

  // With test_mode high the reset pins bypass their synchronizers and reach
  // each domain unsynchronized.
  always_comb begin
    functional_mode: assume (!test_mode);
  end

  // --------------------------------------------------------------------------
  // Reset length
  // --------------------------------------------------------------------------

  // A reset that any edge has sampled stays asserted for 8 edges of each
  // clock, the minimum length with both clocks running. The clock ratio is
  // free, so 8 core edges stand for the 32 of the real ratio.
  logic [1:0] reset_n;

  assign reset_n = {rst_fabric_n, rst_core_n};

  for (genvar r = 0; r < 2; r++) begin : g_reset
    logic [3:0] fabric_edges = 4'd0;
    logic [3:0] core_edges   = 4'd0;

    always_ff @(posedge clk_fabric) begin
      if (reset_n[r]) begin
        fabric_edges <= 4'd0;
      end else if (fabric_edges != 4'd8) begin
        fabric_edges <= fabric_edges + 4'd1;
      end
    end

    always_ff @(posedge clk_core) begin
      if (reset_n[r]) begin
        core_edges <= 4'd0;
      end else if (core_edges != 4'd8) begin
        core_edges <= core_edges + 4'd1;
      end
    end

    always_comb begin
      if ((fabric_edges != 4'd0 || core_edges != 4'd0) &&
          (fabric_edges != 4'd8 || core_edges != 4'd8)) begin
        reset_length: assume (!reset_n[r]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bus rule
  // --------------------------------------------------------------------------

  // A single-slave AHB-Lite bus returns HREADYOUT as HREADY. HREADYOUT does
  // not depend on HREADY in the same cycle, so the rule needs no clock.
  if (HREADY_RULE) begin : g_hready_rule
    always_comb begin
      if (!ahb_hreadyout) begin
        hready_rule: assume (!ahb_hready);
      end
    end
  end

endmodule
