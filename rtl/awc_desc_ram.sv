// ==========================================================================
// awc_desc_ram.sv
// Descriptor register file macro wrapper
// ==========================================================================

module awc_desc_ram (
  input  logic        test_enable,

  input  logic        wclk,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,

  input  logic        rclk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  logic wclk_gated;
  logic rclk_gated;

  awc_clock_gate u_write_gate (
    .clk         (wclk),
    .enable      (wen),
    .test_enable (test_enable),
    .gclk        (wclk_gated)
  );

  awc_clock_gate u_read_gate (
    .clk         (rclk),
    .enable      (ren),
    .test_enable (test_enable),
    .gclk        (rclk_gated)
  );

  fakeregfile_64x64 u_macro (
    .rdata_out (rdata),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .rclk      (rclk_gated),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .wclk      (wclk_gated)
  );

endmodule
