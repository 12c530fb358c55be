// ==========================================================================
// awc_crossbar.sv
// Per-channel bank read select and conflict detection
// ==========================================================================

module awc_crossbar
  import awc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic [CHANNELS-1:0]       req_valid,
  input  logic [CHANNELS-1:0][3:0]  req_bank,
  input  logic [CHANNELS-1:0][7:0]  req_word,
  input  logic [BANKS-1:0][63:0]    bank_rdata,
  output logic [CHANNELS-1:0][63:0] read_data,
  output logic [CHANNELS-1:0]       conflict,
  output logic [15:0]               conflict_count
);
endmodule
