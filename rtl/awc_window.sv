// ==========================================================================
// awc_window.sv
// Transport register, gather FIFO and filter window
// ==========================================================================

module awc_window
  import awc_pkg::*;
(
  input  logic                           clk,
  input  logic                           scan_en,
  input  logic                           rst,
  input  logic                           clear,

  input  logic                           fetch_valid,
  input  logic [2:0]                     fetch_offset,
  input  logic [3:0]                     fetch_count,
  input  logic [3:0]                     fetch_masked,
  input  logic [63:0]                    read_data,

  input  logic                           load,
  output logic                           fifo_low,
  output logic [3:0][FIR_TAPS-1:0][11:0] window,
  output logic                           window_valid,
  output logic                           busy
);

  // --------------------------------------------------------------------------
  // Fetch tags beside the bank read
  // --------------------------------------------------------------------------

  logic [7:0]      keep;
  logic [3:0]      keep_limit;
  logic [2:0]      tag_valid_q;
  logic [2:0][2:0] tag_offset_q;
  logic [2:0][3:0] tag_count_q;
  logic [2:0][7:0] tag_keep_q;
  logic [63:0]     transport_q;

  // Samples below the offset are never written, so one bound covers them
  // and the masked positions.
  always_comb begin
    keep_limit = {1'b0, fetch_offset} + fetch_masked;
    for (int j = 0; j < 8; j++) begin
      keep[j] = 4'(j) >= keep_limit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      tag_valid_q <= '0;
    end else begin
      tag_valid_q <= {tag_valid_q[1:0], fetch_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_offset_q <= {tag_offset_q[1:0], fetch_offset};
    tag_count_q  <= {tag_count_q[1:0], fetch_count};
    tag_keep_q   <= {tag_keep_q[1:0], keep};
    transport_q  <= read_data;
  end

  // --------------------------------------------------------------------------
  // Gather FIFO
  // --------------------------------------------------------------------------

  logic [31:0][7:0] fifo_q;
  logic [4:0]       tail_q;
  logic [2:0]       head_q;
  logic [5:0]       count_q;
  logic [7:0][7:0]  kept;
  logic [7:0][7:0]  rotated;
  logic [2:0]       rotate;
  logic [2:0]       source;
  logic [7:0]       span;
  logic [63:0]      span_shifted;
  logic [31:0]      write_mask;
  logic             write;

  assign write = tag_valid_q[2];

  // align sample offset to the tail, then enable the count places from it
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      kept[j] = tag_keep_q[2][j] ? transport_q[8*j +: 8] : 8'd0;
    end

    rotate = tag_offset_q[2] - tail_q[2:0];
    for (int p = 0; p < 8; p++) begin
      source     = 3'(p) + rotate;
      rotated[p] = kept[source];
    end

    span         = 8'hff >> (4'd8 - tag_count_q[2]);
    span_shifted = {56'd0, span} << tail_q;
    write_mask   = span_shifted[31:0] | span_shifted[63:32];
  end

  // A group writes at most 8 of the 32 places, so each place has a clock
  // gate of its own in place of a hold multiplexer on every bit.
  for (genvar i = 0; i < 32; i++) begin : g_fifo
    logic       place_clk;
    logic [7:0] place_q;

    awc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write && write_mask[i]),
      .test_enable (scan_en),
      .gclk        (place_clk)
    );

    always_ff @(posedge place_clk) begin
      place_q <= rotated[i % 8];
    end

    assign fifo_q[i] = place_q;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      tail_q  <= '0;
      head_q  <= '0;
      count_q <= '0;
    end else begin
      if (write) begin
        tail_q <= tail_q + {1'b0, tag_count_q[2]};
      end
      if (load) begin
        head_q <= head_q + 3'd1;
      end
      count_q <= count_q + (write ? {2'd0, tag_count_q[2]} : 6'd0) - (load ? 6'd4 : 6'd0);
    end
  end

  assign fifo_low = (count_q < 6'd4);

  // --------------------------------------------------------------------------
  // Window, one copy for each lane
  // --------------------------------------------------------------------------

  // Samples are held as radix-4 Booth digits, each {negative, double, single},
  // so the encoding is done here and not in the product stage.
  logic [3:0][7:0]                group;
  logic [3:0][11:0]               digits;
  logic [3:0][FIR_TAPS-1:0][11:0] window_q;
  logic [3:0][FIR_TAPS-1:0][11:0] window_next;
  logic                           window_valid_q;
  logic                           high;
  logic                           middle;
  logic                           low;

  assign group = fifo_q[{head_q, 2'b00} +: 4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        high   = group[k][2*j+1];
        middle = group[k][2*j];
        low    = (j == 0) ? 1'b0 : group[k][2*j-1];
        digits[k][3*j]   = middle ^ low;
        digits[k][3*j+1] = (high & ~middle & ~low) | (~high & middle & low);
        digits[k][3*j+2] = high;
      end
    end
  end

  // lane k takes x[4c+k-j]; samples before the group come from lane 3
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int tap = 0; tap < FIR_TAPS; tap++) begin
        if (lane >= tap) begin
          window_next[lane][tap] = digits[lane - tap];
        end else begin
          window_next[lane][tap] = window_q[3][tap - lane - 1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      window_q       <= '0;
      window_valid_q <= 1'b0;
    end else begin
      window_valid_q <= load;
      if (load) begin
        window_q <= window_next;
      end
    end
  end

  assign window       = window_q;
  assign window_valid = window_valid_q;
  assign busy         = window_valid_q;

endmodule
