// ==========================================================================
// awc_fir.sv
// Four-lane fractional-delay FIR with switched tap sets
// ==========================================================================

module awc_fir
  import awc_pkg::*;
(
  input  logic                           clk,
  input  logic                           scan_en,
  input  logic                           rst,

  input  logic                           tap_shift,
  input  logic [63:0]                    tap_word,

  input  logic [3:0][FIR_TAPS-1:0][11:0] window,
  input  logic                           window_valid,

  output logic [3:0][25:0]               filtered,
  output logic                           filtered_valid,
  output logic                           busy
);

  localparam int PRODUCT_W = TAP_W + 8;
  localparam int SUM_W     = 26;

  // --------------------------------------------------------------------------
  // Tap sets
  // --------------------------------------------------------------------------

  // The current set changes at the edge that loads a segment's first group.
  logic [FIR_TAPS-1:0][TAP_W-1:0] taps_current_q;
  logic [FIR_TAPS-1:0][TAP_W-1:0] taps_next_q;
  logic                           tap_clk;

  awc_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (tap_shift),
    .test_enable (scan_en),
    .gclk        (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    taps_current_q <= taps_next_q;
    taps_next_q    <= tap_word[FIR_TAPS*TAP_W-1:0];
  end

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------

  // Each of the four Booth digits of a sample selects the tap, twice the tap
  // or zero, inverted when negative, with the carry-in of the negation as a
  // separate row.
  logic [PRODUCT_W-1:0]                    tap_single;
  logic [PRODUCT_W-1:0]                    tap_double;
  logic [PRODUCT_W-1:0]                    row;
  logic [PRODUCT_W-1:0]                    negate;
  logic [PRODUCT_W-1:0]                    accumulate;
  logic [3:0][FIR_TAPS-1:0][PRODUCT_W-1:0] product;
  logic [3:0][FIR_TAPS-1:0][PRODUCT_W-1:0] product_q;
  logic                                    product_valid_q;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int tap = 0; tap < FIR_TAPS; tap++) begin
        tap_single = PRODUCT_W'(signed'(taps_current_q[tap]));
        tap_double = tap_single << 1;
        negate     = '0;
        accumulate = '0;
        for (int j = 0; j < 4; j++) begin
          if (window[lane][tap][3*j]) begin
            row = tap_single;
          end else if (window[lane][tap][3*j+1]) begin
            row = tap_double;
          end else begin
            row = '0;
          end
          if (window[lane][tap][3*j+2]) begin
            row = ~row;
          end
          accumulate    = accumulate + (row << (2 * j));
          negate[2 * j] = window[lane][tap][3*j+2];
        end
        product[lane][tap] = accumulate + negate;
      end
    end
  end

  always_ff @(posedge clk) begin
    product_q <= product;
  end

  // --------------------------------------------------------------------------
  // Carry-save compression
  // --------------------------------------------------------------------------

  logic [SUM_W-1:0]            partial_sum;
  logic [SUM_W-1:0]            partial_carry;
  logic [SUM_W-1:0]            addend;
  logic [SUM_W-1:0]            majority;
  logic [3:0][SUM_W-1:0]       compress_sum;
  logic [3:0][SUM_W-1:0]       compress_carry;
  logic [3:0][SUM_W-1:0]       sum_q;
  logic [3:0][SUM_W-1:0]       carry_q;
  logic                        compress_valid_q;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      partial_sum   = SUM_W'(signed'(product_q[lane][0]));
      partial_carry = SUM_W'(signed'(product_q[lane][1]));
      for (int tap = 2; tap < FIR_TAPS; tap++) begin
        addend        = SUM_W'(signed'(product_q[lane][tap]));
        majority      = (partial_sum & partial_carry) | (partial_sum & addend) | (partial_carry & addend);
        partial_sum   = partial_sum ^ partial_carry ^ addend;
        partial_carry = majority << 1;
      end
      compress_sum[lane]   = partial_sum;
      compress_carry[lane] = partial_carry;
    end
  end

  always_ff @(posedge clk) begin
    sum_q   <= compress_sum;
    carry_q <= compress_carry;
  end

  // --------------------------------------------------------------------------
  // Carry-propagate sum
  // --------------------------------------------------------------------------

  logic [3:0][SUM_W-1:0] filtered_q;
  logic                  filtered_valid_q;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      filtered_q[lane] <= sum_q[lane] + carry_q[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid_q  <= 1'b0;
      compress_valid_q <= 1'b0;
      filtered_valid_q <= 1'b0;
    end else begin
      product_valid_q  <= window_valid;
      compress_valid_q <= product_valid_q;
      filtered_valid_q <= compress_valid_q;
    end
  end

  assign filtered       = filtered_q;
  assign filtered_valid = filtered_valid_q;
  assign busy           = product_valid_q | compress_valid_q | filtered_valid_q;

endmodule
