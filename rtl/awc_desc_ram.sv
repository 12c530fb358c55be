// ==========================================================================
// awc_desc_ram.sv
// Two-clock descriptor memory wrapper, 64 words of 64 bits
// ==========================================================================

module awc_desc_ram (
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

  fakeregfile_64x64 u_macro (
    .rdata_out (rdata),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .rclk      (rclk),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .wclk      (wclk)
  );

endmodule
