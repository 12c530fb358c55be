// ==========================================================================
// awc_bank_ram.sv
// Waveform bank macro wrapper
// ==========================================================================

module awc_bank_ram (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic clk_gated;

  // The macro draws its clock energy on every edge, enabled or not, so its
  // clock only runs in the cycles that it is accessed.
  awc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gclk        (clk_gated)
  );

  fakeram_256x64 u_macro (
    .clk     (clk_gated),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
