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
  // Bit 0 of the transfer type is unused, because NONSEQ and SEQ transfers
  // are served alike.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]          ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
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

  localparam logic [31:0] ID_VALUE = 32'h4157_4300 + FIR_TAPS;

  typedef enum logic [2:0] {
    RESP_OKAY,
    RESP_ERROR_FIRST,
    RESP_ERROR_LAST,
    RESP_COMMAND,
    RESP_CROSSING
  } resp_t;

  typedef enum logic [3:0] {
    READ_ZERO,
    READ_ID,
    READ_IRQ_STATUS,
    READ_IRQ_ENABLE,
    READ_CONFLICT_COUNT,
    READ_XING_STATUS,
    READ_CTRL,
    READ_STATUS,
    READ_CROSSING
  } read_t;

  typedef enum logic [2:0] {
    WRITE_NONE,
    WRITE_IRQ_STATUS,
    WRITE_IRQ_ENABLE,
    WRITE_CTRL,
    WRITE_DESC
  } write_t;

  // --------------------------------------------------------------------------
  // Fabric registers
  // --------------------------------------------------------------------------

  logic [CHANNELS-1:0]      busy_q;
  logic [CHANNELS-1:0]      eligible_q;
  logic [CHANNELS-1:0]      armed_q;
  logic [CHANNELS-1:0][5:0] ctrl_q;
  logic [11:0]              irq_enable_q;
  logic [11:0]              irq_status_q;
  logic [CHANNELS-1:0]      conflict_prev_q;
  logic [CHANNELS-1:0]      underrun_prev_q;

  // latest snapshot fields
  logic [CHANNELS-1:0][2:0] snap_state;
  logic [CHANNELS-1:0]      snap_conflict;
  logic [CHANNELS-1:0]      snap_underrun;
  logic [15:0]              snap_count;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      snap_state[c]    = xing_snapshot[5*c +: 3];
      snap_conflict[c] = xing_snapshot[5*c + 3];
      snap_underrun[c] = xing_snapshot[5*c + 4];
    end
  end

  assign snap_count = xing_snapshot[SNAP_W-1 -: 16];

  // --------------------------------------------------------------------------
  // Address phase decode
  // --------------------------------------------------------------------------

  logic       accept;
  logic       legal;
  logic       in_global;
  logic       in_channel;
  logic       in_desc;
  logic       in_tap;
  logic [1:0] decode_channel;
  logic [6:0] decode_index;
  logic       space_open;
  resp_t      decode_resp;
  read_t      decode_read;
  write_t     decode_write;
  logic       decode_request;
  logic [2:0] decode_op;

  assign accept     = ~rst & ahb_hsel & ahb_hready & ahb_htrans[1];
  assign legal      = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);
  assign in_global  = ahb_haddr[13:8] == 6'd0;
  assign in_channel = ahb_haddr[13:7] == 7'd2;
  assign in_desc    = ahb_haddr[13:11] == 3'b100;
  assign in_tap     = ahb_haddr[13:12] == 2'b11;

  always_comb begin
    decode_channel = ahb_haddr[6:5];
    decode_index   = {1'b0, ahb_haddr[8:3]};
    if (in_desc) begin
      decode_channel = ahb_haddr[10:9];
    end
    if (in_tap) begin
      decode_channel = ahb_haddr[11:10];
      decode_index   = ahb_haddr[9:3];
    end
  end

  // The busy check also refuses space accesses while the crossing is not
  // ready, because every busy bit stays set until then. A stop in that time
  // is refused by the crossing.
  assign space_open = ~busy_q[decode_channel];

  always_comb begin
    decode_resp    = RESP_ERROR_FIRST;
    decode_read    = READ_ZERO;
    decode_write   = WRITE_NONE;
    decode_request = 1'b0;
    decode_op      = OP_TAP_READ;

    if (legal & in_global) begin
      case (ahb_haddr[7:2])
        6'h00: begin
          decode_resp = ahb_hwrite ? RESP_ERROR_FIRST : RESP_OKAY;
          decode_read = READ_ID;
        end
        6'h01: begin
          decode_resp  = RESP_OKAY;
          decode_read  = READ_IRQ_STATUS;
          decode_write = ahb_hwrite ? WRITE_IRQ_STATUS : WRITE_NONE;
        end
        6'h02: begin
          decode_resp  = RESP_OKAY;
          decode_read  = READ_IRQ_ENABLE;
          decode_write = ahb_hwrite ? WRITE_IRQ_ENABLE : WRITE_NONE;
        end
        6'h03: begin
          decode_resp = ahb_hwrite ? RESP_ERROR_FIRST : RESP_OKAY;
          decode_read = READ_CONFLICT_COUNT;
        end
        6'h04: begin
          decode_resp = ahb_hwrite ? RESP_ERROR_FIRST : RESP_OKAY;
          decode_read = READ_XING_STATUS;
        end
        default: begin
        end
      endcase
    end

    if (legal & in_channel) begin
      case (ahb_haddr[4:2])
        3'd0: begin
          decode_resp  = RESP_OKAY;
          decode_read  = READ_CTRL;
          decode_write = ahb_hwrite ? WRITE_CTRL : WRITE_NONE;
        end
        3'd1: begin
          decode_resp = ahb_hwrite ? RESP_COMMAND : RESP_OKAY;
        end
        3'd2: begin
          decode_resp = ahb_hwrite ? RESP_ERROR_FIRST : RESP_OKAY;
          decode_read = READ_STATUS;
        end
        default: begin
        end
      endcase
    end

    // Descriptor writes go to the macro directly and need no crossing.
    if (legal & in_desc & space_open & ahb_hwrite) begin
      decode_resp  = RESP_OKAY;
      decode_write = WRITE_DESC;
    end

    if (legal & in_desc & space_open & ~ahb_hwrite) begin
      decode_resp    = RESP_CROSSING;
      decode_read    = READ_CROSSING;
      decode_request = 1'b1;
      decode_op      = OP_DESC_READ;
    end

    if (legal & in_tap & space_open) begin
      decode_resp    = RESP_CROSSING;
      decode_read    = READ_CROSSING;
      decode_request = 1'b1;
      decode_op      = ahb_hwrite ? OP_TAP_WRITE : OP_TAP_READ;
    end
  end

  // --------------------------------------------------------------------------
  // Data phase
  // --------------------------------------------------------------------------

  resp_t      resp_q;
  read_t      read_q;
  write_t     write_q;
  logic [1:0] addr_channel_q;
  logic [6:0] addr_index_q;
  logic       addr_half_q;
  logic       data_ready;
  logic       data_error;

  always_comb begin
    data_ready = 1'b1;
    data_error = 1'b0;
    case (resp_q)
      RESP_ERROR_FIRST: begin
        data_ready = 1'b0;
        data_error = 1'b1;
      end
      RESP_ERROR_LAST: begin
        data_error = 1'b1;
      end
      RESP_COMMAND: begin
        data_ready = 1'b0;
      end
      RESP_CROSSING: begin
        data_ready = req_done & ~req_error;
        data_error = req_done & req_error;
      end
      default: begin
      end
    endcase
  end

  // The reset gates the response itself, because the state registers clear
  // only at the first edge of a fabric reset.
  assign ahb_hreadyout = rst | data_ready;
  assign ahb_hresp     = ~rst & data_error;

  // command decision on the write data
  logic command_stop;
  logic command_arm;
  logic command_refused;
  logic command_issue;

  assign command_stop    = ahb_hwdata[1];
  assign command_arm     = ahb_hwdata[0] & ~ahb_hwdata[1];
  assign command_refused = command_arm & busy_q[addr_channel_q];
  assign command_issue   = (resp_q == RESP_COMMAND) & (command_stop | command_arm) & ~command_refused;

  resp_t resp_next;

  always_comb begin
    resp_next = resp_q;
    case (resp_q)
      RESP_ERROR_FIRST: begin
        resp_next = RESP_ERROR_LAST;
      end
      RESP_COMMAND: begin
        if (~command_stop & ~command_arm) begin
          resp_next = RESP_OKAY;
        end else if (command_refused) begin
          resp_next = RESP_ERROR_FIRST;
        end else begin
          resp_next = RESP_CROSSING;
        end
      end
      RESP_CROSSING: begin
        if (req_done & req_error) begin
          resp_next = RESP_ERROR_LAST;
        end
      end
      default: begin
      end
    endcase

    if (data_ready) begin
      resp_next = accept ? decode_resp : RESP_OKAY;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      resp_q  <= RESP_OKAY;
      read_q  <= READ_ZERO;
      write_q <= WRITE_NONE;
    end else begin
      resp_q  <= resp_next;
      write_q <= accept ? decode_write : WRITE_NONE;
      if (accept) begin
        read_q <= decode_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      addr_channel_q <= decode_channel;
      addr_index_q   <= decode_index;
      addr_half_q    <= ahb_haddr[2];
    end
  end

  // --------------------------------------------------------------------------
  // Crossing request
  // --------------------------------------------------------------------------

  logic       req_valid_q;
  logic [2:0] req_op_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid_q <= 1'b0;
    end else if ((accept & decode_request) | command_issue) begin
      req_valid_q <= 1'b1;
    end else if (req_done) begin
      req_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept & decode_request) begin
      req_op_q <= decode_op;
    end else if (command_issue) begin
      req_op_q <= command_stop ? OP_STOP : OP_ARM;
    end
  end

  // The crossing takes its write payload straight from the bus, because the
  // master holds it through the wait states.
  assign req_valid    = req_valid_q;
  assign req_op       = req_op_q;
  assign req_channel  = addr_channel_q;
  assign req_index    = addr_index_q;
  assign req_half     = addr_half_q;
  assign req_wdata    = ahb_hwdata;
  assign req_seg_last = ctrl_q[addr_channel_q];

  // --------------------------------------------------------------------------
  // Busy bits
  // --------------------------------------------------------------------------

  logic [CHANNELS-1:0] arm_issue;
  logic [CHANNELS-1:0] busy_set;
  logic [CHANNELS-1:0] busy_clear;
  logic [CHANNELS-1:0] done_event;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      arm_issue[c]  = command_issue & command_arm & (addr_channel_q == 2'(c));
      busy_clear[c] = xing_complete & eligible_q[c] & (snap_state[c] == ST_IDLE);
    end
  end

  assign busy_set   = {CHANNELS{core_in_reset}} | arm_issue;
  assign done_event = busy_q & busy_clear & ~busy_set & armed_q;

  // A snapshot clears a busy bit only if its transaction was launched after
  // the bit was last set. This ignores a reply already in flight at an arm.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q     <= '1;
      eligible_q <= '0;
      armed_q    <= '0;
    end else begin
      busy_q     <= busy_set | (busy_q & ~busy_clear);
      eligible_q <= ~busy_set & (eligible_q | ({CHANNELS{xing_launch}} & busy_q));
      armed_q    <= ~{CHANNELS{core_in_reset}} & (arm_issue | armed_q);
    end
  end

  // --------------------------------------------------------------------------
  // Control and interrupt registers
  // --------------------------------------------------------------------------

  logic [CHANNELS-1:0] conflict_rise;
  logic [CHANNELS-1:0] underrun_rise;
  logic [11:0]         irq_clear;
  logic                irq_q;

  assign conflict_rise = {CHANNELS{xing_complete}} & snap_conflict & ~conflict_prev_q;
  assign underrun_rise = {CHANNELS{xing_complete}} & snap_underrun & ~underrun_prev_q;
  assign irq_clear     = (write_q == WRITE_IRQ_STATUS) ? ahb_hwdata[11:0] : 12'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status_q <= '0;
    end else begin
      irq_status_q <= {underrun_rise, conflict_rise, done_event} | (irq_status_q & ~irq_clear);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      conflict_prev_q <= '0;
      underrun_prev_q <= '0;
    end else if (xing_complete) begin
      conflict_prev_q <= snap_conflict;
      underrun_prev_q <= snap_underrun;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_enable_q <= '0;
    end else if (write_q == WRITE_IRQ_ENABLE) begin
      irq_enable_q <= ahb_hwdata[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_q <= '0;
    end else if (write_q == WRITE_CTRL) begin
      ctrl_q[addr_channel_q] <= ahb_hwdata[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(irq_status_q & irq_enable_q);
    end
  end

  assign irq = irq_q;

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  always_comb begin
    case (read_q)
      READ_ID:             ahb_hrdata = ID_VALUE;
      READ_IRQ_STATUS:     ahb_hrdata = {20'd0, irq_status_q};
      READ_IRQ_ENABLE:     ahb_hrdata = {20'd0, irq_enable_q};
      READ_CONFLICT_COUNT: ahb_hrdata = {16'd0, snap_count};
      READ_XING_STATUS:    ahb_hrdata = {31'd0, xing_ready};
      READ_CTRL:           ahb_hrdata = {26'd0, ctrl_q[addr_channel_q]};
      READ_STATUS:         ahb_hrdata = {26'd0,
                                         snap_underrun[addr_channel_q],
                                         snap_conflict[addr_channel_q],
                                         snap_state[addr_channel_q],
                                         busy_q[addr_channel_q]};
      READ_CROSSING:       ahb_hrdata = req_rdata;
      default:             ahb_hrdata = 32'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Descriptor write port
  // --------------------------------------------------------------------------

  // The write is registered once more at the end of the data phase, because
  // the macro pins are far from the bus pins.
  logic [CHANNELS-1:0] desc_wen_q;
  logic [5:0]          desc_waddr_q;
  logic [31:0]         desc_wdata_q;
  logic                desc_half_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_wen_q <= '0;
    end else begin
      desc_wen_q <= '0;
      if (write_q == WRITE_DESC) begin
        desc_wen_q[addr_channel_q] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_q == WRITE_DESC) begin
      desc_waddr_q <= addr_index_q[5:0];
      desc_wdata_q <= ahb_hwdata;
      desc_half_q  <= addr_half_q;
    end
  end

  assign desc_wen   = desc_wen_q;
  assign desc_waddr = desc_waddr_q;
  assign desc_wdata = {desc_wdata_q, desc_wdata_q};
  assign desc_wmask = {{32{desc_half_q}}, {32{~desc_half_q}}};

endmodule
