// ==========================================================================
// survivor_check.sv
// Environment and checks around the control unit miter
// ==========================================================================

module survivor_check #(
  parameter bit HREADY_RULE = 1'b1,
  parameter bit USE_LEMMA   = 1'b1,
  parameter bit NARROW      = 1'b0
) (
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

  // --------------------------------------------------------------------------
  // Miter
  // --------------------------------------------------------------------------

  logic        gold_hreadyout;
  logic        gate_hreadyout;
  logic        gold_hresp;
  logic        gate_hresp;
  logic [31:0] gold_hrdata;
  logic [31:0] gate_hrdata;
  logic        gold_irq;
  logic        gate_irq;
  logic        finish;
  logic [1:0]  channel;
  logic [3:0]  error;
  logic        mismatch;

  awc_control_miter u_miter (
    .in_clk_core        (clk_core),
    .in_clk_fabric      (clk_fabric),
    .in_rst_core_n      (rst_core_n),
    .in_rst_fabric_n    (rst_fabric_n),
    .in_test_mode       (test_mode),
    .in_trigger         (trigger),
    .in_ahb_hsel        (ahb_hsel),
    .in_ahb_haddr       (ahb_haddr),
    .in_ahb_htrans      (ahb_htrans),
    .in_ahb_hwrite      (ahb_hwrite),
    .in_ahb_hsize       (ahb_hsize),
    .in_ahb_hwdata      (ahb_hwdata),
    .in_ahb_hready      (ahb_hready),
    .gold_ahb_hreadyout (gold_hreadyout),
    .gate_ahb_hreadyout (gate_hreadyout),
    .gold_ahb_hresp     (gold_hresp),
    .gate_ahb_hresp     (gate_hresp),
    .gold_ahb_hrdata    (gold_hrdata),
    .gate_ahb_hrdata    (gate_hrdata),
    .gold_irq           (gold_irq),
    .gate_irq           (gate_irq),
    .gold_check_finish  (finish),
    .gold_check_channel (channel),
    .gold_check_error   (error),
    .trigger            (mismatch)
  );

  survivor_env #(.HREADY_RULE(HREADY_RULE)) u_env (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .test_mode     (test_mode),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (gold_hreadyout)
  );

  // --------------------------------------------------------------------------
  // Lemma
  // --------------------------------------------------------------------------

  // Proved on the original unit alone under the same environment
  // (survivor_lemma), so it may constrain the original copy here.
  if (USE_LEMMA) begin : g_lemma
    always_comb begin
      if (finish) begin
        error_pair: assume (error[channel] == error[{channel[1], 1'b0}]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Trace search
  // --------------------------------------------------------------------------

  // Narrows the search for a counterexample only, so a trace found here is
  // also a trace of the free model. The search task also runs both clocks
  // in lockstep.
  if (NARROW) begin : g_narrow
    always_comb begin
      no_reset: assume (rst_core_n && rst_fabric_n);
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The AHB outputs alone, so that a failure names a port. The miter output
  // covers every output of the unit, scan_out and the lemma's signals too.
  always_comb begin
    port_equal: assert (gold_hreadyout == gate_hreadyout && gold_hresp == gate_hresp &&
                        gold_hrdata == gate_hrdata && gold_irq == gate_irq);
    unit_equal: assert (!mismatch);
  end

endmodule
