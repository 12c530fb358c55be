// ==========================================================================
// awc_bank_array.sv
// Sixteen waveform banks with address and write select
// ==========================================================================

module awc_bank_array
  import awc_pkg::*;
(
  input  logic                      clk,
  input  logic [CHANNELS-1:0]       req_valid,
  input  logic [CHANNELS-1:0][3:0]  req_bank,
  input  logic [CHANNELS-1:0][7:0]  req_word,
  input  logic                      wr_valid,
  input  logic [3:0]                wr_bank,
  input  logic [7:0]                wr_word,
  input  logic [63:0]               wr_data,
  output logic [BANKS-1:0][63:0]    bank_rdata
);
endmodule
