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

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------

  logic        desc_ren;
  logic [5:0]  desc_raddr;
  logic [63:0] desc_rdata;
  logic        tap_ce;
  logic        tap_we;
  logic [6:0]  tap_addr;
  logic [63:0] tap_wdata;
  logic [63:0] tap_rdata;

  awc_desc_ram u_desc_ram (
    .test_enable (scan_en),
    .wclk  (clk_fabric),
    .wen   (desc_wen),
    .waddr (desc_waddr),
    .wdata (desc_wdata),
    .wmask (desc_wmask),
    .rclk  (clk),
    .ren   (desc_ren),
    .raddr (desc_raddr),
    .rdata (desc_rdata)
  );

  awc_tap_ram u_tap_ram (
    .clk   (clk),
    .test_enable (scan_en),
    .ce    (tap_ce),
    .we    (tap_we),
    .addr  (tap_addr),
    .wdata (tap_wdata),
    .rdata (tap_rdata)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic                          fetch_valid;
  logic [2:0]                    fetch_offset;
  logic [3:0]                    fetch_count;
  logic [3:0]                    fetch_masked;
  logic                          window_clear;
  logic                          window_load;
  logic                          fifo_low;
  logic                          tap_shift;
  logic [3:0][11:0]              lane_gain;

  awc_sequencer u_sequencer (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst           (rst),
    .trigger_event (trigger_event),
    .x_valid       (x_valid),
    .x_op          (x_op),
    .x_index       (x_index),
    .x_half        (x_half),
    .x_wdata       (x_wdata),
    .x_seg_last    (x_seg_last),
    .x_done        (x_done),
    .x_error       (x_error),
    .x_rdata       (x_rdata),
    .load_busy     (load_busy),
    .desc_ren      (desc_ren),
    .desc_raddr    (desc_raddr),
    .desc_rdata    (desc_rdata),
    .tap_ce        (tap_ce),
    .tap_we        (tap_we),
    .tap_addr      (tap_addr),
    .tap_wdata     (tap_wdata),
    .tap_rdata     (tap_rdata),
    .req_valid     (req_valid),
    .req_bank      (req_bank),
    .req_word      (req_word),
    .fetch_valid   (fetch_valid),
    .fetch_offset  (fetch_offset),
    .fetch_count   (fetch_count),
    .fetch_masked  (fetch_masked),
    .conflict      (conflict),
    .window_clear  (window_clear),
    .window_load   (window_load),
    .fifo_low      (fifo_low),
    .tap_shift     (tap_shift),
    .lane_gain     (lane_gain),
    .state         (state),
    .conflict_flag (conflict_flag),
    .underrun_flag (underrun_flag)
  );

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  // The gate also stays open while a group is in the pipeline, because a
  // stop makes the channel IDLE at once and its last groups must still play.
  logic clk_gated;
  logic gate_enable;
  logic window_busy;
  logic fir_busy;
  logic gain_busy;

  assign gate_enable = rst | (state != ST_IDLE) | window_busy | fir_busy | gain_busy;

  awc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (clk_gated)
  );

  // --------------------------------------------------------------------------
  // Window, filter and gain
  // --------------------------------------------------------------------------

  logic [3:0][FIR_TAPS-1:0][11:0] window;
  logic                          window_valid;
  logic [3:0][25:0]              filtered;
  logic                          filtered_valid;
  logic [3:0][7:0]               sample;
  logic                          sample_valid;

  awc_window u_window (
    .clk          (clk_gated),
    .scan_en      (scan_en),
    .rst          (rst),
    .clear        (window_clear),
    .fetch_valid  (fetch_valid),
    .fetch_offset (fetch_offset),
    .fetch_count  (fetch_count),
    .fetch_masked (fetch_masked),
    .read_data    (read_data),
    .load         (window_load),
    .fifo_low     (fifo_low),
    .window       (window),
    .window_valid (window_valid),
    .busy         (window_busy)
  );

  awc_fir u_fir (
    .clk            (clk_gated),
    .scan_en        (scan_en),
    .rst            (rst),
    .tap_shift      (tap_shift),
    .tap_word       (tap_rdata),
    .window         (window),
    .window_valid   (window_valid),
    .filtered       (filtered),
    .filtered_valid (filtered_valid),
    .busy           (fir_busy)
  );

  awc_gain u_gain (
    .clk            (clk_gated),
    .rst            (rst),
    .filtered       (filtered),
    .filtered_valid (filtered_valid),
    .lane_gain      (lane_gain),
    .sample         (sample),
    .sample_valid   (sample_valid),
    .busy           (gain_busy)
  );

  // --------------------------------------------------------------------------
  // Lane register
  // --------------------------------------------------------------------------

  // After an underrun the lane holds 0 until the next arm clears the flag.
  always_ff @(posedge clk) begin
    if (rst || !sample_valid || underrun_flag) begin
      dac_data <= '0;
    end else begin
      dac_data <= sample;
    end
  end

endmodule
