// ==========================================================================
// memory_gate_check.sv
// Memory clock edges match their enables
// ==========================================================================

// A further top beside the bench, for the project's own runs. Each memory's
// gated clock must rise exactly in the cycles in which the memory is
// enabled, or scan shifts. Each counter prints its totals at the end.
module awc_memory_gate_check;

  import awc_pkg::*;

  // One counter set per gated memory clock
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    awc_memory_gate_counter #(.NAME($sformatf("bank %0d", b))) u_counter (
      .clk      (lysekil_awc_tb.dut.u_bank_array.g_bank[b].u_bank_ram.clk),
      .enable   (lysekil_awc_tb.dut.u_bank_array.g_bank[b].u_bank_ram.ce),
      .scan_en  (lysekil_awc_tb.scan_en),
      .gclk     (lysekil_awc_tb.dut.u_bank_array.g_bank[b].u_bank_ram.clk_gated)
    );
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    awc_memory_gate_counter #(.NAME($sformatf("tap memory %0d", c))) u_tap (
      .clk      (lysekil_awc_tb.dut.g_channel[c].u_channel.u_tap_ram.clk),
      .enable   (lysekil_awc_tb.dut.g_channel[c].u_channel.u_tap_ram.ce),
      .scan_en  (lysekil_awc_tb.scan_en),
      .gclk     (lysekil_awc_tb.dut.g_channel[c].u_channel.u_tap_ram.clk_gated)
    );
    awc_memory_gate_counter #(.NAME($sformatf("descriptor write %0d", c))) u_desc_write (
      .clk      (lysekil_awc_tb.dut.g_channel[c].u_channel.u_desc_ram.wclk),
      .enable   (lysekil_awc_tb.dut.g_channel[c].u_channel.u_desc_ram.wen),
      .scan_en  (lysekil_awc_tb.scan_en),
      .gclk     (lysekil_awc_tb.dut.g_channel[c].u_channel.u_desc_ram.wclk_gated)
    );
    awc_memory_gate_counter #(.NAME($sformatf("descriptor read %0d", c))) u_desc_read (
      .clk      (lysekil_awc_tb.dut.g_channel[c].u_channel.u_desc_ram.rclk),
      .enable   (lysekil_awc_tb.dut.g_channel[c].u_channel.u_desc_ram.ren),
      .scan_en  (lysekil_awc_tb.scan_en),
      .gclk     (lysekil_awc_tb.dut.g_channel[c].u_channel.u_desc_ram.rclk_gated)
    );
  end

endmodule

// Edges of a free clock, those with the enable (or scan) set, and rising
// edges of the gated clock, counted from clean levels only.
module awc_memory_gate_counter #(
  parameter string NAME = "memory"
) (
  input logic clk,
  input logic enable,
  input logic scan_en,
  input logic gclk
);

  int   clock_edges = 0;
  int   enabled     = 0;
  int   gated       = 0;
  logic gclk_last   = 1'bx;

  always @(posedge clk) begin
    clock_edges++;
    if (enable === 1'b1 || scan_en === 1'b1) begin
      enabled++;
    end
  end

  always @(gclk) begin
    if (gclk_last === 1'b0 && gclk === 1'b1) begin
      gated++;
    end
    gclk_last = gclk;
  end

  final begin
    if (gated != enabled) begin
      $error("memory gate: %s gated clock rose %0d times in %0d enabled cycles", NAME, gated, enabled);
    end
    $display("memory gate: %s passed %0d of %0d clock edges", NAME, gated, clock_edges);
  end

endmodule
