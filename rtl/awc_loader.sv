// ==========================================================================
// awc_loader.sv
// Load port and bank write pipeline
// ==========================================================================

module awc_loader (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_async,
  input  logic        load_valid,
  input  logic [11:0] load_addr,
  input  logic [63:0] load_data,
  output logic        load_ready,
  input  logic        channels_idle,
  output logic        wr_valid,
  output logic [3:0]  wr_bank,
  output logic [7:0]  wr_word,
  output logic [63:0] wr_data,
  output logic        load_busy
);
endmodule
