// ==========================================================================
// awc_gain.sv
// Per-lane gain product, rounding and saturation
// ==========================================================================

module awc_gain
  import awc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic [3:0][25:0]      filtered,
  input  logic                  filtered_valid,
  input  logic [3:0][11:0]      lane_gain,

  output logic [3:0][7:0]       sample,
  output logic                  sample_valid,
  output logic                  busy
);

  localparam int SHIFT = TAP_FRAC + 11;

  // --------------------------------------------------------------------------
  // Partial products of the two gain halves
  // --------------------------------------------------------------------------

  logic signed [31:0] value;
  logic signed [31:0] gain_low;
  logic signed [31:0] gain_high;
  logic [3:0][31:0]   low;
  logic [3:0][31:0]   high;
  logic [3:0][31:0]   low_q;
  logic [3:0][31:0]   high_q;
  logic               partial_valid_q;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      value      = 32'(signed'(filtered[lane]));
      gain_low   = {26'd0, lane_gain[lane][5:0]};
      gain_high  = {26'd0, lane_gain[lane][11:6]};
      low[lane]  = value * gain_low;
      high[lane] = value * gain_high;
    end
  end

  always_ff @(posedge clk) begin
    low_q  <= low;
    high_q <= high;
  end

  // --------------------------------------------------------------------------
  // Product
  // --------------------------------------------------------------------------

  logic [3:0][37:0] product_q;
  logic             product_valid_q;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      product_q[lane] <= 38'(signed'(low_q[lane])) + {high_q[lane], 6'd0};
    end
  end

  // --------------------------------------------------------------------------
  // Rounding and saturation
  // --------------------------------------------------------------------------

  logic signed [38:0] biased;
  logic signed [38:0] scaled;
  logic [3:0][7:0]    rounded;
  logic [3:0][7:0]    sample_q;
  logic               sample_valid_q;

  // halves round toward positive values
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      biased = 39'(signed'(product_q[lane])) + (39'sd1 <<< (SHIFT - 1));
      scaled = biased >>> SHIFT;
      if (scaled > 39'sd127) begin
        rounded[lane] = 8'h7f;
      end else if (scaled < -39'sd128) begin
        rounded[lane] = 8'h80;
      end else begin
        rounded[lane] = scaled[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    sample_q <= rounded;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
      sample_valid_q  <= 1'b0;
    end else begin
      partial_valid_q <= filtered_valid;
      product_valid_q <= partial_valid_q;
      sample_valid_q  <= product_valid_q;
    end
  end

  assign sample       = sample_q;
  assign sample_valid = sample_valid_q;
  assign busy         = partial_valid_q | product_valid_q | sample_valid_q;

endmodule
