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

  // --------------------------------------------------------------------------
  // Crossing registers
  // --------------------------------------------------------------------------

  // request and payload to the core
  logic              req_q;
  logic [2:0]        payload_op_q;
  logic [1:0]        payload_channel_q;
  logic [6:0]        payload_index_q;
  logic              payload_half_q;
  logic [31:0]       payload_wdata_q;
  logic [5:0]        payload_seg_last_q;

  // acknowledge and reply to the fabric
  logic              ack_q;
  logic [SNAP_W-1:0] reply_snapshot_q;
  logic [31:0]       reply_rdata_q;
  logic              reply_error_q;

  // fabric crossing reset
  logic              fabric_xrst;
  logic              fabric_xrst_q;

  // --------------------------------------------------------------------------
  // Fabric side
  // --------------------------------------------------------------------------

  assign fabric_xrst = fabric_rst | core_rst_in_fabric;

  // The core synchronizes this copy rather than the OR gate, which can
  // glitch when one reset rises as the other falls.
  always_ff @(posedge clk_fabric) begin
    fabric_xrst_q <= fabric_xrst;
  end

  logic ack_sync;

  awc_sync u_ack_sync (
    .clk (clk_fabric),
    .rst (fabric_xrst),
    .d   (ack_q),
    .q   (ack_sync)
  );

  // handshake steps
  logic launch;
  logic take_reply;
  logic pending;
  logic ready_q;
  logic launch_access;
  logic abort;

  assign launch        = ~fabric_xrst & ~req_q & ~ack_sync;
  assign take_reply    = ~fabric_xrst & req_q & ack_sync;
  assign pending       = f_req_valid & ~f_req_done;
  assign launch_access = launch & pending & ready_q;
  assign abort         = pending & (fabric_xrst | ~ready_q);

  always_ff @(posedge clk_fabric) begin
    if (fabric_xrst) begin
      req_q <= 1'b0;
    end else if (launch) begin
      req_q <= 1'b1;
    end else if (take_reply) begin
      req_q <= 1'b0;
    end
  end

  // access in flight
  logic access_q;

  always_ff @(posedge clk_fabric) begin
    if (fabric_xrst) begin
      access_q <= 1'b0;
    end else if (launch) begin
      access_q <= launch_access;
    end
  end

  // request payload
  always_ff @(posedge clk_fabric) begin
    if (launch_access) begin
      payload_op_q <= f_req_op;
    end else if (launch) begin
      payload_op_q <= OP_STATUS;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (launch_access) begin
      payload_channel_q  <= f_req_channel;
      payload_index_q    <= f_req_index;
      payload_half_q     <= f_req_half;
      payload_wdata_q    <= f_req_wdata;
      payload_seg_last_q <= f_req_seg_last;
    end
  end

  // ready after the first reply
  always_ff @(posedge clk_fabric) begin
    if (fabric_xrst) begin
      ready_q <= 1'b0;
    end else if (take_reply) begin
      ready_q <= 1'b1;
    end
  end

  // reply capture
  logic [SNAP_W-1:0] snapshot_q;
  logic [31:0]       rdata_q;
  logic              done_q;
  logic              error_q;
  logic              complete_q;

  always_ff @(posedge clk_fabric) begin
    if (fabric_rst) begin
      snapshot_q <= '0;
    end else if (take_reply) begin
      snapshot_q <= reply_snapshot_q;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (take_reply) begin
      rdata_q <= reply_rdata_q;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (abort) begin
      error_q <= 1'b1;
    end else if (take_reply) begin
      error_q <= reply_error_q;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (fabric_rst) begin
      done_q <= 1'b0;
    end else begin
      done_q <= abort | (take_reply & access_q);
    end
  end

  always_ff @(posedge clk_fabric) begin
    complete_q <= take_reply;
  end

  assign f_req_done      = done_q;
  assign f_req_error     = error_q;
  assign f_req_rdata     = rdata_q;
  assign f_launch        = launch;
  assign f_complete      = complete_q;
  assign f_snapshot      = snapshot_q;
  assign f_xing_ready    = ready_q;
  assign f_core_in_reset = core_rst_in_fabric;

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  // reset exchange
  logic exchange_start;
  logic exchange_end;
  logic exchange_q;
  logic fabric_xrst_sync;
  logic fabric_xrst_seen_q;
  logic core_xrst;

  // No reset here, because the exchange must see the fabric side's reset
  // while the core's own reset is asserted.
  awc_sync u_exchange_sync (
    .clk (clk_core),
    .rst (1'b0),
    .d   (fabric_xrst_q),
    .q   (fabric_xrst_sync)
  );

  always_ff @(posedge clk_core) begin
    fabric_xrst_seen_q <= fabric_xrst_sync;
  end

  assign exchange_start = core_rst | fabric_rst_in_core;
  assign exchange_end   = fabric_xrst_seen_q & ~fabric_xrst_sync;

  always_ff @(posedge clk_core) begin
    if (exchange_start) begin
      exchange_q <= 1'b1;
    end else if (exchange_end) begin
      exchange_q <= 1'b0;
    end
  end

  assign core_xrst = exchange_start | exchange_q;

  logic req_sync;

  awc_sync u_req_sync (
    .clk (clk_core),
    .rst (core_xrst),
    .d   (req_q),
    .q   (req_sync)
  );

  // command steps
  logic       command_q;
  logic       active_q;
  logic       accept;
  logic       reply_status;
  logic       issue;
  logic       finish;
  logic [2:0] command_op_q;
  logic [1:0] command_channel_q;

  assign accept       = req_sync & ~command_q & ~active_q & ~ack_q;
  assign reply_status = command_q & (command_op_q == OP_STATUS);
  assign issue        = command_q & (command_op_q != OP_STATUS);
  assign finish       = active_q & c_done[command_channel_q];

  // command registers
  always_ff @(posedge clk_core) begin
    if (accept) begin
      command_op_q      <= payload_op_q;
      command_channel_q <= payload_channel_q;
      c_index           <= payload_index_q;
      c_half            <= payload_half_q;
      c_wdata           <= payload_wdata_q;
      c_seg_last        <= payload_seg_last_q;
    end
  end

  assign c_op = command_op_q;

  always_ff @(posedge clk_core) begin
    if (core_xrst) begin
      command_q <= 1'b0;
      active_q  <= 1'b0;
      ack_q     <= 1'b0;
      c_valid   <= '0;
    end else begin
      command_q <= accept;

      if (issue) begin
        active_q <= 1'b1;
      end else if (finish) begin
        active_q <= 1'b0;
      end

      if (reply_status | finish) begin
        ack_q <= 1'b1;
      end else if (~req_sync) begin
        ack_q <= 1'b0;
      end

      c_valid <= '0;
      if (issue) begin
        c_valid[command_channel_q] <= 1'b1;
      end
    end
  end

  // reply registers
  always_ff @(posedge clk_core) begin
    if (reply_status | finish) begin
      reply_snapshot_q <= c_snapshot;
    end
  end

  always_ff @(posedge clk_core) begin
    if (finish) begin
      reply_rdata_q <= c_rdata[command_channel_q];
    end
  end

  always_ff @(posedge clk_core) begin
    if (reply_status) begin
      reply_error_q <= 1'b0;
    end else if (finish) begin
      reply_error_q <= c_error[command_channel_q];
    end
  end

endmodule
