// ==========================================================================
// survivor_lemma.sv
// Error replies of the original control unit
// ==========================================================================

module survivor_lemma (
  input  logic        clk_core,
  input  logic        clk_fabric,
  input  logic        rst_core_n,
  input  logic        rst_fabric_n,
  input  logic        test_mode,
  input  logic        trigger,
  input  logic        ahb_hsel,
  input  logic [13:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready
);

  logic       hreadyout;
  logic       finish;
  logic [1:0] channel;
  logic [3:0] error;

  awc_control_gold u_unit (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .test_mode     (test_mode),
    .trigger       (trigger),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (hreadyout),
    .check_finish  (finish),
    .check_channel (channel),
    .check_error   (error)
  );

  survivor_env u_env (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .test_mode     (test_mode),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (hreadyout)
  );

  // The mutant reads the even channel of the pair, so both must agree
  // whenever a command finishes.
  always_comb begin
    if (finish) begin
      error_pair: assert (error[channel] == error[{channel[1], 1'b0}]);
    end
  end

endmodule
