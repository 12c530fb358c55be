// ==========================================================================
// awc_channel.sv
// One playback channel with its memories and lane register
// ==========================================================================

module awc_channel
  import awc_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        trigger_event,

  input  logic        x_valid,
  input  logic [2:0]  x_op,
  input  logic [6:0]  x_index,
  input  logic        x_half,
  input  logic [31:0] x_wdata,
  input  logic [5:0]  x_seg_last,
  output logic        x_done,
  output logic        x_error,
  output logic [31:0] x_rdata,

  input  logic        clk_fabric,
  input  logic        desc_wen,
  input  logic [5:0]  desc_waddr,
  input  logic [63:0] desc_wdata,
  input  logic [63:0] desc_wmask,

  input  logic        load_busy,

  output logic        req_valid,
  output logic [3:0]  req_bank,
  output logic [7:0]  req_word,
  input  logic [63:0] read_data,
  input  logic        conflict,

  output logic [2:0]  state,
  output logic        conflict_flag,
  output logic        underrun_flag,
  output logic [31:0] dac_data
);
endmodule
