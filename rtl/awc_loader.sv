// ==========================================================================
// awc_loader.sv
// Load port and bank write pipeline
// ==========================================================================

module awc_loader (
  input  logic        clk,
  input  logic        rst,
  input  logic        load_valid,
  input  logic [11:0] load_addr,
  input  logic [63:0] load_data,
  output logic        load_ready,
  input  logic        channels_idle,
  output logic        wr_valid,
  output logic [3:0]  wr_bank,
  output logic [7:0]  wr_word,
  output logic [63:0] wr_data,
  output logic        load_busy
);

  // ready register at the pin
  logic ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= channels_idle;
    end
  end

  // The synchronized core reset gates the register, so load_ready falls
  // at the edge after which the reset holds the core, one edge before the
  // register itself would clear. Both inputs change only at clk_core edges.
  // The beat register below samples this same net, so the block and the
  // parent see one value of load_ready at every edge.
  assign load_ready = ready_q & ~rst;

  // beat registers
  logic        beat_valid_q;
  logic [11:0] beat_addr_q;
  logic [63:0] beat_data_q;

  // The valid bit needs no reset, because load_ready is 0 while rst is 1.
  // Nothing in the write pipeline has a reset, so a beat taken at the last
  // edge before the reset holds the core is still written, at the second
  // edge after it.
  always_ff @(posedge clk) begin
    beat_valid_q <= load_valid & load_ready;
  end

  // Address and data are taken at every edge, straight from the pins, and
  // only a beat with beat_valid_q set is written. An enable here put the
  // valid-and-ready term, its fanout buffers and a hold mux on the port
  // paths, which at 666 ps missed their 320 ps budget (specification,
  // section 12).
  always_ff @(posedge clk) begin
    beat_addr_q <= load_addr;
    beat_data_q <= load_data;
  end

  // Write register in the middle of the bank band, so that the beat crosses
  // the die in two cycles. The bank writes one edge after it.
  logic        write_valid_q;
  logic [11:0] write_addr_q;
  logic [63:0] write_data_q;

  always_ff @(posedge clk) begin
    write_valid_q <= beat_valid_q;
  end

  // The write register takes only valid beats, because its outputs run to
  // all 16 banks: following the pins at every edge cost 1.6 mW in those
  // wires at 1.4 GHz.
  always_ff @(posedge clk) begin
    if (beat_valid_q) begin
      write_addr_q <= beat_addr_q;
      write_data_q <= beat_data_q;
    end
  end

  // bank write
  assign wr_valid  = write_valid_q;
  assign wr_bank   = write_addr_q[11:8];
  assign wr_word   = write_addr_q[7:0];
  assign wr_data   = write_data_q;
  assign load_busy = beat_valid_q | write_valid_q;

endmodule
