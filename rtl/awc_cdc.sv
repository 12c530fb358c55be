// ==========================================================================
// awc_cdc.sv
// Request channel between the fabric and core domains
// ==========================================================================

module awc_cdc
  import awc_pkg::*;
(
  input  logic                       clk_fabric,
  input  logic                       fabric_rst,
  input  logic                       core_rst_in_fabric,
  input  logic                       f_req_valid,
  input  logic [2:0]                 f_req_op,
  input  logic [1:0]                 f_req_channel,
  input  logic [6:0]                 f_req_index,
  input  logic                       f_req_half,
  input  logic [31:0]                f_req_wdata,
  input  logic [5:0]                 f_req_seg_last,
  output logic                       f_req_done,
  output logic                       f_req_error,
  output logic [31:0]                f_req_rdata,
  output logic                       f_launch,
  output logic                       f_complete,
  output logic [SNAP_W-1:0]          f_snapshot,
  output logic                       f_xing_ready,
  output logic                       f_core_in_reset,

  input  logic                       clk_core,
  input  logic                       core_rst,
  input  logic                       fabric_rst_in_core,
  output logic [CHANNELS-1:0]        c_valid,
  output logic [2:0]                 c_op,
  output logic [6:0]                 c_index,
  output logic                       c_half,
  output logic [31:0]                c_wdata,
  output logic [5:0]                 c_seg_last,
  input  logic [CHANNELS-1:0]        c_done,
  input  logic [CHANNELS-1:0]        c_error,
  input  logic [CHANNELS-1:0][31:0]  c_rdata,
  input  logic [SNAP_W-1:0]          c_snapshot
);
endmodule
