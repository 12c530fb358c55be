// ==========================================================================
// scan_shift_tb.sv
// Shift test through the eight scan chains
// ==========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 128;
  localparam int MAX_BITS = 8192;

  logic       clock = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][MAX_BITS];
  bit observed [CHAINS][MAX_BITS];
  int cycles;
  int failures;

  // Shift clock of 100 MHz on both clock ports
  always #5 clock = ~clock;

  lysekil_awc dut (
    .clk_core      (clock),
    .clk_fabric    (clock),
    .rst_core_n    (1'b1),
    .rst_fabric_n  (1'b1),
    .trigger       (1'b0),
    .dac0_data     (),
    .dac1_data     (),
    .dac2_data     (),
    .dac3_data     (),
    .load_valid    (1'b0),
    .load_addr     (12'h000),
    .load_data     (64'h0),
    .load_ready    (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (14'h0000),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b000),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .irq           (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Chain lengths and polarity
  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "scan shift: no length given for chain %0d", chain);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $fatal(1, "scan shift: no polarity given for chain %0d", chain);
      end
      if (length[chain] < 1 || length[chain] + MARGIN > MAX_BITS) begin
        $fatal(1, "scan shift: chain %0d length %0d out of range", chain, length[chain]);
      end
      if (length[chain] + MARGIN > cycles) begin
        cycles = length[chain] + MARGIN;
      end
    end
  end

  // Patterns from a 16-bit LFSR, seeded apart for each chain
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] state;
      state = 16'hace1 ^ 16'(chain * 16'h1234);
      for (int bit_index = 0; bit_index < MAX_BITS; bit_index++) begin
        pattern[chain][bit_index] = state[0];
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
    end
  end

  // Bit k is taken at edge k + 1, and scan_out is sampled after each edge
  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      @(posedge clock);
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][edge_index] = scan_out[chain];
      end
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][edge_index + 1];
      end
    end
    check_chains();
    if (failures > 0) begin
      $fatal(1, "scan shift: %0d of %0d chains failed", failures, CHAINS);
    end
    $display("scan shift: all %0d chains pass", CHAINS);
    $finish;
  end

  // Bit k arrives after edge k + length, inverted where the chain inverts
  function automatic int mismatches(int chain, int delay, bit flip);
    int count = 0;
    for (int edge_index = delay - 1; edge_index < cycles; edge_index++) begin
      if (observed[chain][edge_index] != (pattern[chain][edge_index + 1 - delay] ^ flip)) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic check_chains();
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int checked;
      checked = cycles - length[chain] + 1;
      errors = mismatches(chain, length[chain], invert[chain]);
      if (errors == 0) begin
        $display("chain %0d pass: %0d bits after %0d clocks, inverted %0d",
                 chain, checked, length[chain], invert[chain]);
      end else begin
        failures++;
        $display("chain %0d FAIL: %0d of %0d bits wrong after %0d clocks, inverted %0d",
                 chain, errors, checked, length[chain], invert[chain]);
        find_delay(chain);
      end
    end
  endtask

  // Delay and polarity that the chain shows, to locate a break
  task automatic find_delay(int chain);
    for (int delay = 1; delay <= cycles - MARGIN / 2; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        if (mismatches(chain, delay, flip[0]) == 0) begin
          $display("chain %0d shifts in %0d clocks, inverted %0d", chain, delay, flip);
          return;
        end
      end
    end
    $display("chain %0d passes no pattern at any length", chain);
  endtask

endmodule
