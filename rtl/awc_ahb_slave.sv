// ==========================================================================
// awc_ahb_slave.sv
// AHB-Lite slave, fabric registers and interrupt
// ==========================================================================

module awc_ahb_slave
  import awc_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                ahb_hsel,
  input  logic [13:0]         ahb_haddr,
  input  logic [1:0]          ahb_htrans,
  input  logic                ahb_hwrite,
  input  logic [2:0]          ahb_hsize,
  input  logic [31:0]         ahb_hwdata,
  input  logic                ahb_hready,
  output logic                ahb_hreadyout,
  output logic                ahb_hresp,
  output logic [31:0]         ahb_hrdata,
  output logic                irq,

  output logic                req_valid,
  output logic [2:0]          req_op,
  output logic [1:0]          req_channel,
  output logic [6:0]          req_index,
  output logic                req_half,
  output logic [31:0]         req_wdata,
  output logic [5:0]          req_seg_last,
  input  logic                req_done,
  input  logic                req_error,
  input  logic [31:0]         req_rdata,
  input  logic                xing_launch,
  input  logic                xing_complete,
  input  logic [SNAP_W-1:0]   xing_snapshot,
  input  logic                xing_ready,
  input  logic                core_in_reset,

  output logic [CHANNELS-1:0] desc_wen,
  output logic [5:0]          desc_waddr,
  output logic [63:0]         desc_wdata,
  output logic [63:0]         desc_wmask
);
endmodule
