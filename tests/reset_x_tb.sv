// ==========================================================================
// reset_x_tb.sv
// Known control outputs after a minimum-length reset
// ==========================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CORE_PERIOD   = 0.714;
  localparam realtime FABRIC_PERIOD = 2.857;
  localparam int      RESET_PERIODS = 8;
  localparam int      WATCH_PERIODS = 16;

  logic clk_core   = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n   = 1'b0;
  logic rst_fabric_n = 1'b0;

  logic [31:0] dac0_data;
  logic [31:0] dac1_data;
  logic [31:0] dac2_data;
  logic [31:0] dac3_data;
  logic        load_ready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;
  logic [7:0]  scan_out;

  bit watching = 1'b0;
  int checks   = 0;
  int unknowns = 0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(FABRIC_PERIOD / 2) clk_fabric = ~clk_fabric;

  // Idle inputs, functional mode
  lysekil_awc dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .trigger       (1'b0),
    .dac0_data     (dac0_data),
    .dac1_data     (dac1_data),
    .dac2_data     (dac2_data),
    .dac3_data     (dac3_data),
    .load_valid    (1'b0),
    .load_addr     (12'h000),
    .load_data     (64'h0),
    .load_ready    (load_ready),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (14'h0000),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  task automatic check_outputs(string when);
    checks++;
    if ($isunknown({dac0_data, dac1_data, dac2_data, dac3_data})) begin
      unknowns++;
      $error("reset: DAC lanes unknown %s: %h %h %h %h", when, dac0_data, dac1_data, dac2_data, dac3_data);
    end
    if ($isunknown(load_ready)) begin
      unknowns++;
      $error("reset: load_ready unknown %s", when);
    end
    if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
      unknowns++;
      $error("reset: ahb_hreadyout %b ahb_hresp %b %s", ahb_hreadyout, ahb_hresp, when);
    end
    if ($isunknown(ahb_hrdata)) begin
      unknowns++;
      $error("reset: ahb_hrdata unknown %s: %h", when, ahb_hrdata);
    end
    if ($isunknown(irq)) begin
      unknowns++;
      $error("reset: irq unknown %s", when);
    end
    if ($isunknown(scan_out)) begin
      unknowns++;
      $error("reset: scan_out unknown %s: %b", when, scan_out);
    end
  endtask

  // Outputs are sampled just ahead of every rising edge once the resets end
  always @(posedge clk_core) begin
    if (watching) begin
      check_outputs($sformatf("at core edge, %0.3f ns", $realtime));
    end
  end

  always @(posedge clk_fabric) begin
    if (watching) begin
      check_outputs($sformatf("at fabric edge, %0.3f ns", $realtime));
    end
  end

  // Both resets together for the minimum length, from an unknown state
  initial begin
    #(RESET_PERIODS * FABRIC_PERIOD);
    rst_core_n   = 1'b1;
    rst_fabric_n = 1'b1;
    #0.001;
    check_outputs("as the resets end");
    watching = 1'b1;
    #(WATCH_PERIODS * FABRIC_PERIOD);
    watching = 1'b0;
    if (unknowns > 0) begin
      $fatal(1, "reset: %0d of %0d checks found an unknown output", unknowns, checks);
    end
    $display("reset: PASS, %0d checks over %0d fabric periods, no unknown output", checks, WATCH_PERIODS);
    $finish;
  end

endmodule
