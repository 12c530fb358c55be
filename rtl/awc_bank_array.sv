// ==========================================================================
// awc_bank_array.sv
// Sixteen waveform banks with address and write select
// ==========================================================================

module awc_bank_array
  import awc_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic [CHANNELS-1:0]       req_valid,
  input  logic [CHANNELS-1:0][3:0]  req_bank,
  input  logic [CHANNELS-1:0][7:0]  req_word,
  input  logic                      wr_valid,
  input  logic [3:0]                wr_bank,
  input  logic [7:0]                wr_word,
  input  logic [63:0]               wr_data,
  output logic [BANKS-1:0][63:0]    bank_rdata
);

  // bank decode
  logic [BANKS-1:0]                write_select;
  logic [CHANNELS-1:0][BANKS-1:0]  channel_select;

  assign write_select = {BANKS{wr_valid}} & (BANKS'(1) << wr_bank);

  for (genvar c = 0; c < CHANNELS; c++) begin : g_decode
    assign channel_select[c] = {BANKS{req_valid[c]}} & (BANKS'(1) << req_bank[c]);
  end

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank

    logic                write_hit;
    logic [CHANNELS-1:0] channel_hit;
    logic [CHANNELS-1:0] winner;
    logic                taken;
    logic [7:0]          bank_addr;

    assign write_hit = write_select[b];

    for (genvar c = 0; c < CHANNELS; c++) begin : g_hit
      assign channel_hit[c] = channel_select[c][b];
    end

    // The load port is given priority although loads and fetches never
    // meet, so a stray fetch can never steer a write to another word.
    always_comb begin
      taken = write_hit;
      for (int c = 0; c < CHANNELS; c++) begin
        winner[c] = channel_hit[c] & ~taken;
        taken     = taken | channel_hit[c];
      end
    end

    always_comb begin
      bank_addr = {8{write_hit}} & wr_word;
      for (int c = 0; c < CHANNELS; c++) begin
        bank_addr = bank_addr | ({8{winner[c]}} & req_word[c]);
      end
    end

    awc_bank_ram u_bank_ram (
      .clk   (clk),
      .test_enable (scan_en),
      .ce    (taken),
      .we    (write_hit),
      .addr  (bank_addr),
      .wdata (wr_data),
      .rdata (bank_rdata[b])
    );

  end

endmodule
