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

  // --------------------------------------------------------------------------
  // Read select
  // --------------------------------------------------------------------------

  logic [CHANNELS-1:0][BANKS-1:0] select_d;
  logic [CHANNELS-1:0][BANKS-1:0] select_q;
  logic [CHANNELS-1:0][63:0]      read_data_d;
  logic [CHANNELS-1:0][63:0]      read_data_q;

  // An idle channel gets an all-zero select, so its read data is 0.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_decode
    assign select_d[c] = {BANKS{req_valid[c]}} & (BANKS'(1) << req_bank[c]);
  end

  always_ff @(posedge clk) begin
    select_q <= select_d;
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_select

    logic [BANKS-1:0] bank_select;
    logic [63:0]      channel_data;

    assign bank_select = select_q[c];

    always_comb begin
      channel_data = '0;
      for (int b = 0; b < BANKS; b++) begin
        channel_data = channel_data | ({64{bank_select[b]}} & bank_rdata[b]);
      end
    end

    assign read_data_d[c] = channel_data;

  end

  always_ff @(posedge clk) begin
    read_data_q <= read_data_d;
  end

  assign read_data = read_data_q;

  // --------------------------------------------------------------------------
  // Conflicts
  // --------------------------------------------------------------------------

  // losers against the lowest channel of each bank
  logic [CHANNELS-1:0] lose;
  logic [CHANNELS-1:0] conflict_q;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic shadowed;
      logic same_bank;
      lose[c]  = 1'b0;
      shadowed = 1'b0;
      for (int w = 0; w < CHANNELS; w++) begin
        if (w < c) begin
          same_bank = req_valid[w] & (req_bank[w] == req_bank[c]);
          lose[c]   = lose[c] | (same_bank & ~shadowed & (req_word[w] != req_word[c]));
          shadowed  = shadowed | same_bank;
        end
      end
      lose[c] = lose[c] & req_valid[c];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      conflict_q <= '0;
    end else begin
      conflict_q <= lose;
    end
  end

  assign conflict = conflict_q;

  // saturating counter, one edge after the flags
  logic [15:0] count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
    end else if ((|conflict_q) && (count_q != 16'hFFFF)) begin
      count_q <= count_q + 16'd1;
    end
  end

  assign conflict_count = count_q;

endmodule
