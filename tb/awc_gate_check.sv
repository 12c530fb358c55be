// ==========================================================================
// awc_gate_check.sv
// Gated clock of an idle channel stays still
// ==========================================================================

// A second top beside the bench, for the project's own runs: the sign-off
// bench may not reach inside the design.
module awc_gate_check;

  import awc_pkg::*;

  // The last group in flight leaves the gain stage 6 core edges after a stop
  localparam int SETTLE_EDGES = 6;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel

    int quiet_edges = 0;
    bit gated_edge  = 1'b0;

    // The core reset enables the gate. With test_mode at 1 the reset follows
    // the pin and can rise between the core edges, so an edge under reset is
    // not counted.
    always @(posedge lysekil_awc_tb.dut.g_channel[c].u_channel.clk_gated) begin
      if (lysekil_awc_tb.dut.g_channel[c].u_channel.rst !== 1'b1) begin
        gated_edge = 1'b1;
      end
    end

    always @(negedge lysekil_awc_tb.clk_core) begin
      if (gated_edge && quiet_edges > SETTLE_EDGES) begin
        $error("gate: channel %0d gated clock toggled %0d core edges after the channel went idle",
               c, quiet_edges);
      end
      gated_edge = 1'b0;
      if (lysekil_awc_tb.dut.g_channel[c].u_channel.state === ST_IDLE &&
          lysekil_awc_tb.dut.g_channel[c].u_channel.rst === 1'b0 &&
          lysekil_awc_tb.scan_en === 1'b0) begin
        quiet_edges++;
      end else begin
        quiet_edges = 0;
      end
    end

  end

endmodule
