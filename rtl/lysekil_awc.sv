// ==========================================================================
// lysekil_awc.sv
// Four-channel stacked-pulse waveform combiner, top level
// ==========================================================================

module lysekil_awc
  import awc_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_fabric,
  input  logic        rst_core_n,
  input  logic        rst_fabric_n,

  input  logic        trigger,

  output logic [31:0] dac0_data,
  output logic [31:0] dac1_data,
  output logic [31:0] dac2_data,
  output logic [31:0] dac3_data,

  input  logic        load_valid,
  input  logic [11:0] load_addr,
  input  logic [63:0] load_data,
  output logic        load_ready,

  input  logic        ahb_hsel,
  input  logic [13:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst;
  logic fabric_rst;
  logic fabric_rst_in_core;
  logic core_rst_in_fabric;

  awc_reset_sync u_core_rst (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_out   (core_rst)
  );

  awc_reset_sync u_fabric_rst (
    .clk       (clk_fabric),
    .rst_n_in  (rst_fabric_n),
    .test_mode (test_mode),
    .rst_out   (fabric_rst)
  );

  awc_reset_sync u_fabric_rst_in_core (
    .clk       (clk_core),
    .rst_n_in  (rst_fabric_n),
    .test_mode (test_mode),
    .rst_out   (fabric_rst_in_core)
  );

  awc_reset_sync u_core_rst_in_fabric (
    .clk       (clk_fabric),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_out   (core_rst_in_fabric)
  );

  // --------------------------------------------------------------------------
  // Trigger pin register and event
  // --------------------------------------------------------------------------

  logic trigger_q;
  logic trigger_prev;
  logic trigger_event;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      trigger_q    <= 1'b0;
      trigger_prev <= 1'b0;
    end else begin
      trigger_q    <= trigger;
      trigger_prev <= trigger_q;
    end
  end

  assign trigger_event = trigger_q & ~trigger_prev;

  // --------------------------------------------------------------------------
  // Fabric side: AHB slave and crossing
  // --------------------------------------------------------------------------

  logic                  f_req_valid;
  logic [2:0]            f_req_op;
  logic [1:0]            f_req_channel;
  logic [6:0]            f_req_index;
  logic                  f_req_half;
  logic [31:0]           f_req_wdata;
  logic [5:0]            f_req_seg_last;
  logic                  f_req_done;
  logic                  f_req_error;
  logic [31:0]           f_req_rdata;
  logic                  f_launch;
  logic                  f_complete;
  logic [SNAP_W-1:0]     f_snapshot;
  logic                  f_xing_ready;
  logic                  f_core_in_reset;

  logic [CHANNELS-1:0]   desc_wen;
  logic [5:0]            desc_waddr;
  logic [63:0]           desc_wdata;
  logic [63:0]           desc_wmask;

  awc_ahb_slave u_ahb_slave (
    .clk             (clk_fabric),
    .rst             (fabric_rst),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .irq             (irq),
    .req_valid       (f_req_valid),
    .req_op          (f_req_op),
    .req_channel     (f_req_channel),
    .req_index       (f_req_index),
    .req_half        (f_req_half),
    .req_wdata       (f_req_wdata),
    .req_seg_last    (f_req_seg_last),
    .req_done        (f_req_done),
    .req_error       (f_req_error),
    .req_rdata       (f_req_rdata),
    .xing_launch     (f_launch),
    .xing_complete   (f_complete),
    .xing_snapshot   (f_snapshot),
    .xing_ready      (f_xing_ready),
    .core_in_reset   (f_core_in_reset),
    .desc_wen        (desc_wen),
    .desc_waddr      (desc_waddr),
    .desc_wdata      (desc_wdata),
    .desc_wmask      (desc_wmask)
  );

  // core side of the crossing
  logic [CHANNELS-1:0]       x_valid;
  logic [2:0]                x_op;
  logic [6:0]                x_index;
  logic                      x_half;
  logic [31:0]               x_wdata;
  logic [5:0]                x_seg_last;
  logic [CHANNELS-1:0]       x_done;
  logic [CHANNELS-1:0]       x_error;
  logic [CHANNELS-1:0][31:0] x_rdata;
  logic [SNAP_W-1:0]         core_snapshot;

  awc_cdc u_cdc (
    .clk_fabric          (clk_fabric),
    .fabric_rst          (fabric_rst),
    .core_rst_in_fabric  (core_rst_in_fabric),
    .f_req_valid         (f_req_valid),
    .f_req_op            (f_req_op),
    .f_req_channel       (f_req_channel),
    .f_req_index         (f_req_index),
    .f_req_half          (f_req_half),
    .f_req_wdata         (f_req_wdata),
    .f_req_seg_last      (f_req_seg_last),
    .f_req_done          (f_req_done),
    .f_req_error         (f_req_error),
    .f_req_rdata         (f_req_rdata),
    .f_launch            (f_launch),
    .f_complete          (f_complete),
    .f_snapshot          (f_snapshot),
    .f_xing_ready        (f_xing_ready),
    .f_core_in_reset     (f_core_in_reset),
    .clk_core            (clk_core),
    .core_rst            (core_rst),
    .fabric_rst_in_core  (fabric_rst_in_core),
    .c_valid             (x_valid),
    .c_op                (x_op),
    .c_index             (x_index),
    .c_half              (x_half),
    .c_wdata             (x_wdata),
    .c_seg_last          (x_seg_last),
    .c_done              (x_done),
    .c_error             (x_error),
    .c_rdata             (x_rdata),
    .c_snapshot          (core_snapshot)
  );

  // --------------------------------------------------------------------------
  // Core side: loader, banks, crossbar, channels
  // --------------------------------------------------------------------------

  logic                      wr_valid;
  logic [3:0]                wr_bank;
  logic [7:0]                wr_word;
  logic [63:0]               wr_data;
  logic                      load_busy;
  logic                      channels_idle;

  logic [CHANNELS-1:0]       req_valid;
  logic [CHANNELS-1:0][3:0]  req_bank;
  logic [CHANNELS-1:0][7:0]  req_word;
  logic [BANKS-1:0][63:0]    bank_rdata;
  logic [CHANNELS-1:0][63:0] read_data;
  logic [CHANNELS-1:0]       conflict;
  logic [15:0]               conflict_count;

  logic [CHANNELS-1:0][2:0]  chan_state;
  logic [CHANNELS-1:0]       chan_conflict;
  logic [CHANNELS-1:0]       chan_underrun;
  logic [CHANNELS-1:0][31:0] dac_data;

  awc_loader u_loader (
    .clk            (clk_core),
    .rst            (core_rst),
    .load_valid     (load_valid),
    .load_addr      (load_addr),
    .load_data      (load_data),
    .load_ready     (load_ready),
    .channels_idle  (channels_idle),
    .wr_valid       (wr_valid),
    .wr_bank        (wr_bank),
    .wr_word        (wr_word),
    .wr_data        (wr_data),
    .load_busy      (load_busy)
  );

  awc_bank_array u_bank_array (
    .clk        (clk_core),
    .scan_en    (scan_en),
    .req_valid  (req_valid),
    .req_bank   (req_bank),
    .req_word   (req_word),
    .wr_valid   (wr_valid),
    .wr_bank    (wr_bank),
    .wr_word    (wr_word),
    .wr_data    (wr_data),
    .bank_rdata (bank_rdata)
  );

  awc_crossbar u_crossbar (
    .clk            (clk_core),
    .rst            (core_rst),
    .req_valid      (req_valid),
    .req_bank       (req_bank),
    .req_word       (req_word),
    .bank_rdata     (bank_rdata),
    .read_data      (read_data),
    .conflict       (conflict),
    .conflict_count (conflict_count)
  );

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    awc_channel #(.CHANNEL(c)) u_channel (
      .clk           (clk_core),
      .rst           (core_rst),
      .scan_en       (scan_en),
      .trigger_event (trigger_event),
      .x_valid       (x_valid[c]),
      .x_op          (x_op),
      .x_index       (x_index),
      .x_half        (x_half),
      .x_wdata       (x_wdata),
      .x_seg_last    (x_seg_last),
      .x_done        (x_done[c]),
      .x_error       (x_error[c]),
      .x_rdata       (x_rdata[c]),
      .clk_fabric    (clk_fabric),
      .desc_wen      (desc_wen[c]),
      .desc_waddr    (desc_waddr),
      .desc_wdata    (desc_wdata),
      .desc_wmask    (desc_wmask),
      .load_busy     (load_busy),
      .req_valid     (req_valid[c]),
      .req_bank      (req_bank[c]),
      .req_word      (req_word[c]),
      .read_data     (read_data[c]),
      .conflict      (conflict[c]),
      .state         (chan_state[c]),
      .conflict_flag (chan_conflict[c]),
      .underrun_flag (chan_underrun[c]),
      .dac_data      (dac_data[c])
    );
  end

  always_comb begin
    channels_idle = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      if (chan_state[c] != ST_IDLE) channels_idle = 1'b0;
    end
  end

  // snapshot: channel c at bits 5c+4:5c, counter on top
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      core_snapshot[5*c +: 5] = {chan_underrun[c], chan_conflict[c], chan_state[c]};
    end
    core_snapshot[SNAP_W-1 -: 16] = conflict_count;
  end

  assign dac0_data = dac_data[0];
  assign dac1_data = dac_data[1];
  assign dac2_data = dac_data[2];
  assign dac3_data = dac_data[3];

  // Chains are stitched after placement, so the outputs are tied until then
  assign scan_out = 8'h00;

endmodule
