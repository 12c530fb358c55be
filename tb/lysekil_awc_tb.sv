// ==========================================================================
// lysekil_awc_tb.sv
// Self-checking top-level testbench
// ==========================================================================

`timescale 1ns/1ps

module lysekil_awc_tb;

  import awc_pkg::*;
  import awc_model_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real FABRIC_HIGH   = 1.428;
  localparam real FABRIC_LOW    = 1.429;
  localparam real FABRIC_PERIOD = FABRIC_HIGH + FABRIC_LOW;
  localparam real RESET_MIN     = 8.0 * 2.857;
  localparam int  SETTLE        = 24;
  localparam int  MAX_WAITS     = 64;
  localparam int  CROSSING_MAX  = 24;
  localparam int  PRINT_LIMIT   = 40;
  localparam int  EDGE_RING     = 64;

  localparam logic [13:0] A_ID             = 14'h000;
  localparam logic [13:0] A_IRQ_STATUS     = 14'h004;
  localparam logic [13:0] A_IRQ_ENABLE     = 14'h008;
  localparam logic [13:0] A_CONFLICT_COUNT = 14'h00C;
  localparam logic [13:0] A_XING_STATUS    = 14'h010;
  localparam logic [31:0] ID_VALUE         = 32'h4157_4300 + FIR_TAPS;

  typedef enum int {
    RESP_OKAY,
    RESP_ERROR,
    RESP_ABORT
  } resp_t;

  typedef struct {
    resp_t       resp;
    logic [31:0] rdata;
    int          waits;
    longint      sent_edge;
    realtime     sent_time;
    longint      done_edge;
  } ahb_result_t;

  typedef struct {
    bit busy;
    int state;
    bit conflict;
    bit underrun;
  } status_t;

  typedef struct {
    int          bank;
    int          word;
    logic [63:0] data;
  } beat_t;

  // ==========================================================================
  // Ports, clocks and the design
  // ==========================================================================

  logic        clk_core;
  logic        clk_fabric;
  logic        rst_core_n;
  logic        rst_fabric_n;
  logic        trigger;
  logic [31:0] dac0_data;
  logic [31:0] dac1_data;
  logic [31:0] dac2_data;
  logic [31:0] dac3_data;
  logic        load_valid;
  logic [11:0] load_addr;
  logic [63:0] load_data;
  logic        load_ready;
  logic        ahb_hsel;
  logic [13:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  // One slave on the bus, so the bus ready is its own ready
  assign ahb_hready = ahb_hreadyout;

  lysekil_awc dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .trigger       (trigger),
    .dac0_data     (dac0_data),
    .dac1_data     (dac1_data),
    .dac2_data     (dac2_data),
    .dac3_data     (dac3_data),
    .load_valid    (load_valid),
    .load_addr     (load_addr),
    .load_data     (load_data),
    .load_ready    (load_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  real     core_period;
  real     core_period_base;
  real     core_period_next;
  real     fabric_phase;
  longint  core_edge;
  realtime core_edge_time[EDGE_RING];
  longint  fabric_edge;
  event    core_pre;
  event    fabric_pre;
  event    ahb_address_taken;
  realtime core_pre_next   = -1.0;
  realtime fabric_pre_next = -1.0;

  // Each clock announces itself 1 ps before its rising edge, where the
  // bench samples what that edge will see. The time of the next announcement
  // is published ahead, so that resets can be kept out of that step.
  //
  // A new core period takes effect at a rising edge, so that no cycle mixes
  // two periods. Only reset_ready changes it, while the core is in reset.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.714;
    core_period_base = core_period;
    core_period_next = core_period;
    clk_core  = 1'b0;
    core_edge = 0;
    forever begin
      core_pre_next = $realtime + core_period / 2.0 - 0.001;
      #(core_period / 2.0 - 0.001);
      -> core_pre;
      #0.001;
      core_edge++;
      core_period = core_period_next;
      core_edge_time[core_edge % EDGE_RING] = $realtime;
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    int phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed)) phase_seed = 1;
    fabric_phase = real'((phase_seed * 7919 + 577) % 2857) / 1000.0;
    clk_fabric   = 1'b0;
    fabric_edge  = 0;
    #(fabric_phase);
    forever begin
      fabric_pre_next = $realtime + FABRIC_LOW - 0.001;
      #(FABRIC_LOW - 0.001);
      -> fabric_pre;
      #0.001;
      fabric_edge++;
      clk_fabric = 1'b1;
      #(FABRIC_HIGH);
      clk_fabric = 1'b0;
    end
  end

  // Last core edge strictly before time t, among the recent ones
  function automatic longint core_edge_before(realtime t);
    longint k;
    k = core_edge;
    while (k > 1 && k > core_edge - EDGE_RING + 2 && core_edge_time[k % EDGE_RING] >= t) k--;
    return k;
  endfunction

  function automatic logic [31:0] lane(int c);
    case (c)
      0:       return dac0_data;
      1:       return dac1_data;
      2:       return dac2_data;
      default: return dac3_data;
    endcase
  endfunction

  // ==========================================================================
  // Bench state and reporting
  // ==========================================================================

  awc_model  model;
  awc_random rng;
  awc_random load_rng;
  string     test_name;
  string     then_name;
  int        seed;
  int        errors;
  real       watchdog_ns;
  bit        core_checks;
  bit        lane_checks;
  longint    fabric_reset_count;
  longint    core_reset_count;
  longint    last_arm_edge;
  realtime   ahb_free_time;
  bit        idle_busy_transfers;
  longint    first_nonzero[CHANNELS];
  longint    start_edge[CHANNELS];
  longint    mismatches;
  longint    words_exact;
  longint    words_other;
  longint    words_muted;
  int        crossing_waits_max;
  int        core_samples_released;
  int        core_samples_held;

  function automatic void fail(string message);
    errors++;
    if (errors <= PRINT_LIMIT) $display("ERROR t=%0.3f ns core edge %0d: %s", $realtime, core_edge, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE  t=%0.3f ns core edge %0d: %s", $realtime, core_edge, message);
  endfunction

  task automatic finish_bench();
    if (model.plan_errors > 0) fail($sformatf("bench plan: %0d problems, last: %s", model.plan_errors, model.plan_message));
    $display("SUMMARY test=%s seed=%0d errors=%0d core_edges=%0d exact_words=%0d zero_words=%0d muted_words=%0d lane_mismatches=%0d crossing_waits_max=%0d time=%0.1f ns",
             test_name, seed, errors, core_edge, words_exact, words_other, words_muted, mismatches, crossing_waits_max, $realtime);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    forever begin
      #500.0;
      if (watchdog_ns > 0.0 && $realtime > watchdog_ns) begin
        fail($sformatf("watchdog at %0.1f ns", watchdog_ns));
        finish_bench();
      end
    end
  end

  // ==========================================================================
  // Core-edge checks: trigger events, conflicts, lanes, load port
  // ==========================================================================

  bit          trigger_last;
  beat_t       load_queue[$];
  int          load_gap;
  bit          load_showing;
  longint      load_taken;
  longint      load_taken_edge;
  bit          load_direct;

  always @(core_pre) begin
    longint      k;
    logic [31:0] want;
    logic [31:0] got;
    check_t      mode;
    awc_playback p;

    k = core_edge;

    if (trigger && !trigger_last) begin
      if (!rst_core_n) model.plan(0, "trigger raised during core reset");
      model.trigger(k + 1, SETTLE);
      for (int c = 0; c < CHANNELS; c++) begin
        p = model.latest(c);
        if (p != null && p.e0 == k + 1) begin
          first_nonzero[c] = -1;
          start_edge[c]    = k + 1;
          if (p.underrun && test_name != "underrun")
            note($sformatf("channel %0d program underruns at edge %0d by the credit rule, its lane is muted after it", c, p.underrun_edge));
        end
      end
    end
    trigger_last = trigger;

    model.advance(k);

    if (lane_checks) begin
      for (int c = 0; c < CHANNELS; c++) begin
        got  = lane(c);
        want = model.expected(c, k, mode, p);
        if (got != 0 && first_nonzero[c] < 0 && start_edge[c] >= 0 && k > start_edge[c]) first_nonzero[c] = k;
        case (mode)
          CHECK_ZERO: begin
            words_other++;
            if (got != 0) lane_mismatch(c, k, p, 32'h0, got, "zero");
          end
          CHECK_MUTED: begin
            words_muted++;
            p.words_muted++;
            if (got != 0) lane_mismatch(c, k, p, 32'h0, got, "muted after the underrun");
          end
          CHECK_EXACT: begin
            words_exact++;
            p.words_checked++;
            if (got == want) p.words_matched++;
            else lane_mismatch(c, k, p, want, got, "exact");
          end
          CHECK_PREFIX: begin
            if (p.zeroed) begin
              if (got != 0) lane_mismatch(c, k, p, 32'h0, got, "zero after cut");
            end else if (got != want) begin
              if (got == 0) begin
                p.zeroed = 1;
                if (p.locate) model.stop_located(p, k - (LATENCY - FIRST_LOAD));
              end else begin
                lane_mismatch(c, k, p, want, got, "prefix");
              end
            end
          end
          CHECK_FIRST: begin
            if (got == want) begin
              model.decide(p, 1);
              note($sformatf("channel %0d started on the trigger at edge %0d", c, p.e0));
            end else if (got == 0) begin
              model.decide(p, 0);
              note($sformatf("channel %0d ignored the trigger at edge %0d", c, p.e0));
            end else begin
              lane_mismatch(c, k, p, want, got, "first word of an optional start");
              model.decide(p, 1);
            end
          end
          default: ;
        endcase
      end
    end

    // Outside test mode the pin reaches the core through a two-flop
    // synchronizer. load_ready may then still be 1 at the first two samples
    // after rst_core_n falls and must be 0 from the third on, and it stays 0
    // at the first three samples after the pin rises, the third because the
    // ready register is still cleared. With test_mode at 1 the synchronizers
    // follow the pin.
    if (core_checks) begin
      if (load_ready && !rst_core_n && test_mode)
        fail($sformatf("load_ready is 1 while the core reset holds, core sample %0d after rst_core_n fell in test mode",
                       core_samples_held + 1));
      else if (load_ready && !rst_core_n && core_samples_held >= 2)
        fail($sformatf("load_ready is 1 while the core reset holds, core sample %0d after rst_core_n fell",
                       core_samples_held + 1));
      if (load_ready && rst_core_n && !test_mode && core_samples_released < 3)
        fail($sformatf("load_ready is 1 at core sample %0d after rst_core_n rose", core_samples_released + 1));
      for (int c = 0; c < CHANNELS; c++) begin
        if (load_ready && model.active_at(c, k)) fail($sformatf("load_ready is 1 while channel %0d is active", c));
      end
    end

    if (!rst_core_n) begin
      core_samples_released = 0;
      if (core_samples_held < 3) core_samples_held++;
    end else begin
      core_samples_held = 0;
      if (core_samples_released < 3) core_samples_released++;
    end

    // Beats driven straight from a test are read from the pins
    if (load_valid && load_ready && load_direct) begin
      model.load_word(int'(load_addr[11:8]), int'(load_addr[7:0]), load_data);
      load_taken++;
      load_taken_edge = k + 1;
    end else if (load_valid && load_ready) begin
      if (!load_showing || load_queue.size() == 0) begin
        fail("load beat taken that the bench did not offer");
      end else begin
        model.load_word(load_queue[0].bank, load_queue[0].word, load_queue[0].data);
        void'(load_queue.pop_front());
        load_showing    = 0;
        load_taken++;
        load_taken_edge = k + 1;
      end
    end
  end

  function automatic void lane_mismatch(int c, longint k, awc_playback p, logic [31:0] want, logic [31:0] got, string how);
    mismatches++;
    if (p != null)
      fail($sformatf("lane %0d after edge %0d (E0 %0d, group %0d, %s): expected %08h got %08h",
                     c, k, p.e0, k - p.e0 - LATENCY, how, want, got));
    else
      fail($sformatf("lane %0d after edge %0d (%s): expected %08h got %08h", c, k, how, want, got));
  endfunction

  // Load beats are held until taken, with random idle cycles between them
  always @(negedge clk_core) begin
    if (!load_direct && !load_showing) begin
      if (load_queue.size() > 0 && !load_rng.chance(load_gap)) begin
        load_valid   = 1'b1;
        load_addr    = {4'(load_queue[0].bank), 8'(load_queue[0].word)};
        load_data    = load_queue[0].data;
        load_showing = 1;
      end else begin
        load_valid = 1'b0;
        load_addr  = 12'(load_rng.next());
        load_data  = load_rng.word64();
      end
    end
  end

  // In test mode the reset follows the pin, so load_ready falls with it
  always @(negedge rst_core_n) begin
    core_reset_count++;
    #0.002;
    if (core_checks && test_mode && load_ready) fail("load_ready still 1 just after rst_core_n fell in test mode");
  end

  // Outside test mode load_ready comes from the ready register and the
  // synchronized core reset, so it changes only in the step of a rising edge
  always @(load_ready) begin
    if ($realtime > 0.0 && core_checks && !test_mode && $realtime != core_edge_time[core_edge % EDGE_RING])
      fail($sformatf("load_ready changed between clk_core edges, to %0b at %0d ps after edge %0d", load_ready,
                     longint'(($realtime - core_edge_time[core_edge % EDGE_RING]) * 1000.0 + 0.5), core_edge));
  end

  always @(negedge rst_fabric_n) fabric_reset_count++;

  always @(rst_core_n or rst_fabric_n) begin
    if (in_sampling_step()) fail("bench drove a reset in a sampling step");
  end

  // ==========================================================================
  // Fabric-edge checks: idle bus, reset behaviour
  // ==========================================================================

  int fabric_low_edges;
  int fabric_high_edges;
  bit data_phase;
  bit fabric_checks;

  always @(fabric_pre) begin
    if (!rst_fabric_n) begin
      fabric_low_edges++;
      fabric_high_edges = 0;
    end else begin
      fabric_high_edges++;
      if (fabric_high_edges > 2) fabric_low_edges = 0;
    end

    if (fabric_checks) begin
      if (!rst_fabric_n || fabric_high_edges <= 2) begin
        data_phase = 0;
        if (fabric_low_edges >= 3 || fabric_high_edges > 0) begin
          if (!ahb_hreadyout || ahb_hresp) fail("AHB slave not at OKAY while in fabric reset");
        end
        if (fabric_low_edges >= 4 && irq) fail("irq is 1 during fabric reset");
      end else begin
        if (data_phase) begin
          if (ahb_hreadyout) data_phase = 0;
        end else if (!ahb_hreadyout || ahb_hresp) begin
          fail($sformatf("idle bus cycle without zero-wait OKAY (hreadyout %0b hresp %0b)", ahb_hreadyout, ahb_hresp));
        end
        if (!data_phase && ahb_hsel && ahb_htrans[1] && ahb_hready) data_phase = 1;
      end
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  function automatic logic [13:0] a_ctrl(int c);
    return 14'h100 + 14'(32 * c);
  endfunction

  function automatic logic [13:0] a_command(int c);
    return 14'h104 + 14'(32 * c);
  endfunction

  function automatic logic [13:0] a_status(int c);
    return 14'h108 + 14'(32 * c);
  endfunction

  function automatic logic [13:0] a_desc(int c, int w, int h);
    return 14'h2000 + 14'(512 * c + 8 * w + 4 * h);
  endfunction

  function automatic logic [13:0] a_tap(int c, int p, int h);
    return 14'h3000 + 14'(1024 * c + 8 * p + 4 * h);
  endfunction

  // Address phases outside a transfer carry random values
  task automatic idle_address_phase();
    ahb_hsel   = rng.chance(30);
    ahb_htrans = (idle_busy_transfers && rng.chance(30)) ? 2'b01 : 2'b00;
    ahb_haddr  = 14'(rng.next());
    ahb_hwrite = rng.chance(50);
    ahb_hsize  = 3'(rng.range(0, 7));
  endtask

  task automatic ahb_transfer(input logic [13:0] addr, input bit write, input logic [31:0] wdata,
                              input logic [2:0] size, output ahb_result_t r);
    longint resets;
    bit     error_cycle;

    r.resp      = RESP_OKAY;
    r.rdata     = '0;
    r.waits     = 0;
    r.sent_edge = 0;
    r.sent_time = 0.0;
    r.done_edge = 0;
    resets      = fabric_reset_count;
    if ($realtime != ahb_free_time) @(negedge clk_fabric);

    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = addr;
    ahb_hwrite = write;
    ahb_hsize  = size;
    while (!ahb_hreadyout) @(negedge clk_fabric);
    @(posedge clk_fabric);
    r.sent_edge = core_edge;
    r.sent_time = $realtime;
    -> ahb_address_taken;

    @(negedge clk_fabric);
    idle_address_phase();
    ahb_hwdata  = write ? wdata : rng.word32();
    error_cycle = 0;
    forever begin
      if (fabric_reset_count != resets || !rst_fabric_n) begin
        r.resp = RESP_ABORT;
        break;
      end
      if (ahb_hreadyout) begin
        r.resp  = ahb_hresp ? RESP_ERROR : RESP_OKAY;
        r.rdata = ahb_hrdata;
        if (ahb_hresp && !error_cycle) fail($sformatf("ERROR at %04h without its first cycle", addr));
        if (!ahb_hresp && error_cycle) fail($sformatf("ERROR at %04h ended with hresp low", addr));
        break;
      end
      if (error_cycle) fail($sformatf("ERROR first cycle at %04h repeated", addr));
      error_cycle = ahb_hresp;
      r.waits++;
      if (r.waits > MAX_WAITS) begin
        fail($sformatf("transfer at %04h still waiting after %0d cycles", addr, r.waits));
        r.resp = RESP_ABORT;
        break;
      end
      @(negedge clk_fabric);
    end
    r.done_edge   = core_edge;
    ahb_free_time = $realtime;
    if (r.resp == RESP_ABORT) begin
      ahb_hsel   = 1'b0;
      ahb_htrans = 2'b00;
    end
    check_waits(addr, write, wdata, r);
  endtask

  // CSR accesses and descriptor writes never wait; crossing accesses do
  function automatic void check_waits(logic [13:0] addr, bit write, logic [31:0] wdata, ahb_result_t r);
    bit crossing;
    bit direct;
    if (r.resp != RESP_OKAY) return;
    crossing = (addr >= 14'h2000 && !write) || addr >= 14'h3000
               || (addr >= 14'h100 && addr < 14'h180 && addr[4:0] == 5'h04 && write && wdata[1:0] != 2'b00);
    direct   = !crossing && !(addr >= 14'h100 && addr < 14'h180 && addr[4:0] == 5'h04 && write);
    if (direct && r.waits != 0) fail($sformatf("access at %04h took %0d wait states", addr, r.waits));
    if (crossing && r.waits == 0) fail($sformatf("crossing access at %04h completed without wait states", addr));
    if (crossing && r.waits > crossing_waits_max) crossing_waits_max = r.waits;
    if (crossing && r.waits > CROSSING_MAX) fail($sformatf("crossing access at %04h took %0d wait states", addr, r.waits));
  endfunction

  task automatic ahb_write(input logic [13:0] addr, input logic [31:0] data, output ahb_result_t r);
    ahb_transfer(addr, 1'b1, data, 3'd2, r);
  endtask

  task automatic ahb_read(input logic [13:0] addr, output ahb_result_t r);
    ahb_transfer(addr, 1'b0, 32'h0, 3'd2, r);
  endtask

  function automatic string resp_name(resp_t resp);
    case (resp)
      RESP_OKAY:  return "OKAY";
      RESP_ERROR: return "ERROR";
      default:    return "ABORT";
    endcase
  endfunction

  task automatic expect_write(input logic [13:0] addr, input logic [31:0] data, input resp_t want, input string what);
    ahb_result_t r;
    ahb_write(addr, data, r);
    if (r.resp != want) fail($sformatf("%s: write %04h got %s, expected %s", what, addr, resp_name(r.resp), resp_name(want)));
  endtask

  task automatic expect_read(input logic [13:0] addr, input logic [31:0] data, input string what);
    ahb_result_t r;
    ahb_read(addr, r);
    if (r.resp != RESP_OKAY) fail($sformatf("%s: read %04h got %s", what, addr, resp_name(r.resp)));
    else if (r.rdata !== data) fail($sformatf("%s: read %04h gave %08h, expected %08h", what, addr, r.rdata, data));
  endtask

  task automatic expect_read_error(input logic [13:0] addr, input string what);
    ahb_result_t r;
    ahb_read(addr, r);
    if (r.resp != RESP_ERROR) fail($sformatf("%s: read %04h got %s, expected ERROR", what, addr, resp_name(r.resp)));
  endtask

  task automatic read_reg(input logic [13:0] addr, output logic [31:0] data);
    ahb_result_t r;
    ahb_read(addr, r);
    if (r.resp != RESP_OKAY) fail($sformatf("read %04h got %s", addr, resp_name(r.resp)));
    data = r.rdata;
  endtask

  task automatic read_status(input int c, output status_t st);
    logic [31:0] word;
    read_reg(a_status(c), word);
    st.busy     = word[0];
    st.state    = int'(word[3:1]);
    st.conflict = word[4];
    st.underrun = word[5];
    if (word[31:6] != 0) fail($sformatf("STATUS of channel %0d has reserved bits set: %08h", c, word));
  endtask

  task automatic wait_fabric(int n);
    repeat (n) @(posedge clk_fabric);
  endtask

  task automatic wait_core(int n);
    repeat (n) @(posedge clk_core);
  endtask

  // ==========================================================================
  // Memories, descriptors and taps through the model
  // ==========================================================================

  task automatic desc_write(input int c, input int w, input logic [63:0] value, output bit ok);
    ahb_result_t r;
    ok = 1;
    for (int h = 0; h < 2; h++) begin
      ahb_write(a_desc(c, w, h), value[32 * h +: 32], r);
      if (r.resp == RESP_OKAY) model.write_desc_half(c, w, h, value[32 * h +: 32]);
      else ok = 0;
    end
  endtask

  task automatic desc_read(input int c, input int w, output logic [63:0] value, output bit ok);
    ahb_result_t r;
    ok = 1;
    for (int h = 0; h < 2; h++) begin
      ahb_read(a_desc(c, w, h), r);
      value[32 * h +: 32] = r.rdata;
      if (r.resp != RESP_OKAY) ok = 0;
    end
  endtask

  task automatic tap_write_half(input int c, input int p, input int h, input logic [31:0] data, output resp_t resp);
    ahb_result_t r;
    ahb_write(a_tap(c, p, h), data, r);
    resp = r.resp;
    if (r.resp == RESP_OKAY) model.write_tap_half(c, p, h, data);
  endtask

  task automatic tap_write(input int c, input int p, input logic [63:0] value, output bit ok);
    resp_t resp;
    tap_write_half(c, p, 0, value[31:0], resp);
    ok = resp == RESP_OKAY;
    tap_write_half(c, p, 1, value[63:32], resp);
    if (resp != RESP_OKAY) ok = 0;
  endtask

  task automatic tap_read(input int c, input int p, output logic [63:0] value, output bit ok);
    ahb_result_t r;
    ok = 1;
    for (int h = 0; h < 2; h++) begin
      ahb_read(a_tap(c, p, h), r);
      value[32 * h +: 32] = r.rdata;
      if (r.resp != RESP_OKAY) ok = 0;
    end
  endtask

  task automatic must_tap_write(int c, int p, logic [63:0] value);
    bit ok;
    tap_write(c, p, value, ok);
    if (!ok) fail($sformatf("tap write channel %0d word %0d refused", c, p));
  endtask

  task automatic check_tap(int c, int p, string what);
    logic [63:0] value;
    bit          ok;
    tap_read(c, p, value, ok);
    if (!ok) fail($sformatf("%s: tap read channel %0d word %0d refused", what, c, p));
    else if (!model.tap_known[c][p]) fail($sformatf("%s: tap word %0d of channel %0d has no known value", what, p, c));
    else if (value !== model.taps[c][p])
      fail($sformatf("%s: tap channel %0d word %0d reads %016h, expected %016h", what, c, p, value, model.taps[c][p]));
  endtask

  task automatic check_desc(int c, int w, string what);
    logic [63:0] value;
    bit          ok;
    desc_read(c, w, value, ok);
    if (!ok) fail($sformatf("%s: descriptor read channel %0d word %0d refused", what, c, w));
    else if (value !== model.desc[c][w])
      fail($sformatf("%s: descriptor channel %0d word %0d reads %016h, expected %016h", what, c, w, value, model.desc[c][w]));
  endtask

  task automatic write_program(int c, segment_t segments[$]);
    bit ok;
    foreach (segments[w]) begin
      desc_write(c, w, segment_encode(segments[w]), ok);
      if (!ok) fail($sformatf("descriptor write channel %0d word %0d refused", c, w));
    end
  endtask

  task automatic queue_beat(int bank, int word, logic [63:0] data);
    beat_t b;
    b.bank = bank;
    b.word = word;
    b.data = data;
    load_queue.push_back(b);
  endtask

  // Random walk with occasional steps, so the FIR sees realistic signals
  task automatic queue_wave(int bank, int first_word, int words, int amplitude);
    int          level;
    logic [63:0] data;
    level = rng.range(-amplitude, amplitude);
    for (int w = first_word; w < first_word + words; w++) begin
      for (int j = 0; j < 8; j++) begin
        level = level + rng.range(-amplitude / 4 - 1, amplitude / 4 + 1);
        if (rng.chance(2)) level = rng.range(-amplitude, amplitude);
        if (level > amplitude) level = amplitude;
        if (level < -amplitude) level = -amplitude;
        data[8 * j +: 8] = 8'(level);
      end
      queue_beat(bank, w, data);
    end
  endtask

  task automatic queue_random(int bank, int first_word, int words);
    for (int w = first_word; w < first_word + words; w++) queue_beat(bank, w, rng.word64());
  endtask

  task automatic load_drain();
    int guard;
    guard = 0;
    while (load_queue.size() > 0) begin
      @(posedge clk_core);
      guard++;
      if (guard > 200000) begin
        fail("load queue never drained");
        break;
      end
    end
    wait_core(4);
  endtask

  // ==========================================================================
  // Commands, status and playback
  // ==========================================================================

  task automatic arm(input int c, input int seg_last, output resp_t resp);
    ahb_result_t r;
    ahb_write(a_ctrl(c), 32'(seg_last), r);
    if (r.resp != RESP_OKAY) fail($sformatf("CTRL write channel %0d got %s", c, resp_name(r.resp)));
    ahb_write(a_command(c), 32'h1, r);
    resp = r.resp;
    if (r.resp == RESP_OKAY) begin
      model.arm(c, seg_last, core_edge);
      last_arm_edge = core_edge;
    end
  endtask

  task automatic must_arm(int c, int seg_last);
    resp_t resp;
    arm(c, seg_last, resp);
    if (resp != RESP_OKAY) fail($sformatf("arm of channel %0d got %s", c, resp_name(resp)));
  endtask

  // The lanes may stop from the address phase on, so the model learns of
  // the stop there; a refused stop is a bench failure.
  task automatic stop(input int c, output resp_t resp);
    ahb_result_t r;
    fork
      ahb_write(a_command(c), 32'h2 | 32'(rng.range(0, 1)), r);
      begin
        @(ahb_address_taken);
        model.stop_sent(c, core_edge);
      end
    join
    resp = r.resp;
    if (r.resp == RESP_OKAY) model.stop_answered(c, r.sent_edge, r.done_edge);
    else fail($sformatf("stop of channel %0d got %s", c, resp_name(r.resp)));
  endtask

  task automatic pulse_trigger(int high);
    @(negedge clk_core);
    trigger = 1'b1;
    repeat (high) @(negedge clk_core);
    trigger = 1'b0;
  endtask

  // One-edge trigger pulse that the pin register takes at edge e0
  task automatic trigger_at(longint e0);
    if (core_edge >= e0 - 1) fail($sformatf("trigger for edge %0d asked at edge %0d", e0, core_edge));
    while (core_edge < e0 - 1) @(posedge clk_core);
    @(negedge clk_core);
    trigger = 1'b1;
    @(negedge clk_core);
    trigger = 1'b0;
  endtask

  // Arms channel c from an idle block and pulses the trigger at arm edge +
  // offset and two edges later. load_ready falls after arm edge + 1, which
  // places the arm edge, so the model knows which pulse starts the channel.
  task automatic arm_and_trigger(input int c, input int last, input int offset, output bit loaded);
    ahb_result_t r;
    longint      arm_edge;
    int          waits;

    loaded = 0;
    expect_write(a_ctrl(c), 32'(last), RESP_OKAY, "CTRL");
    fork
      ahb_write(a_command(c), 32'h1, r);
      begin
        @(core_pre);
        if (!load_ready) fail($sformatf("load_ready is 0 before the arm of channel %0d, so its arm edge is unknown", c));
        waits = 0;
        while (load_ready && waits < CROSSING_MAX * 8) begin
          @(core_pre);
          waits++;
        end
        if (load_ready) begin
          fail($sformatf("load_ready did not fall after the arm of channel %0d", c));
        end else begin
          arm_edge      = core_edge - 1;
          loaded        = load_taken_edge == arm_edge + 1;
          last_arm_edge = core_edge;
          model.arm(c, last, core_edge);
          model.arm_taken(c, arm_edge);
          trigger_at(arm_edge + offset);
          trigger_at(arm_edge + offset + 2);
        end
      end
    join
    if (r.resp != RESP_OKAY) fail($sformatf("arm of channel %0d got %s", c, resp_name(r.resp)));
  endtask

  task automatic settle_and_trigger();
    while (core_edge < last_arm_edge + SETTLE) @(posedge clk_core);
    pulse_trigger(rng.range(1, 6));
  endtask

  // Edge after which every started program of the mask is idle
  function automatic longint programs_end(bit [CHANNELS-1:0] mask);
    longint      last;
    awc_playback p;
    last = core_edge;
    for (int c = 0; c < CHANNELS; c++) begin
      p = model.latest(c);
      if (mask[c] && p != null && p.idle_edge() > last) last = p.idle_edge();
    end
    return last;
  endfunction

  task automatic wait_idle(int c, int limit);
    status_t st;
    int      polls;
    polls = 0;
    do begin
      read_status(c, st);
      polls++;
      if (polls > limit) begin
        fail($sformatf("channel %0d stays busy (state %0d)", c, st.state));
        break;
      end
    end while (st.busy);
    if (st.state != 0) fail($sformatf("channel %0d not busy but in state %0d", c, st.state));
  endtask

  task automatic check_flags(int c, string what);
    status_t st;
    read_status(c, st);
    if (st.conflict != model.conflict_flag[c])
      fail($sformatf("%s: channel %0d conflict flag %0b, expected %0b", what, c, st.conflict, model.conflict_flag[c]));
    if (st.underrun != model.underrun_flag[c])
      fail($sformatf("%s: channel %0d underrun flag %0b, expected %0b", what, c, st.underrun, model.underrun_flag[c]));
  endtask

  task automatic check_counter(string what);
    logic [31:0] value;
    read_reg(A_CONFLICT_COUNT, value);
    if (value !== 32'(model.count_now()))
      fail($sformatf("%s: CONFLICT_COUNT %0d, expected %0d", what, value, model.count_now()));
  endtask

  // Waits for the programs of the mask to end, then checks status and flags
  task automatic finish_programs(bit [CHANNELS-1:0] mask, string what);
    longint last;
    last = programs_end(mask);
    while (core_edge < last + 4) @(posedge clk_core);
    for (int c = 0; c < CHANNELS; c++) begin
      if (mask[c]) begin
        wait_idle(c, 40);
        check_flags(c, what);
      end
    end
    check_counter(what);
  endtask

  task automatic play(bit [CHANNELS-1:0] mask, int seg_last[CHANNELS], string what);
    for (int c = 0; c < CHANNELS; c++) if (mask[c]) must_arm(c, seg_last[c]);
    settle_and_trigger();
    finish_programs(mask, what);
  endtask

  task automatic wait_ready(int limit);
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
      read_reg(A_XING_STATUS, value);
      polls++;
      if (polls > limit) begin
        fail("crossing never became ready");
        break;
      end
    end while (value[0] !== 1'b1);
    for (int c = 0; c < CHANNELS; c++) wait_idle(c, 40);
  endtask

  // ==========================================================================
  // Program builders
  // ==========================================================================

  function automatic segment_t make_segment(int start, int cycles, int delay, int phase, int gain, int slope);
    segment_t s;
    s.start  = start;
    s.cycles = cycles;
    s.delay  = delay;
    s.phase  = phase;
    s.gain   = gain;
    s.slope  = slope;
    return s;
  endfunction

  // A segment whose stored samples lie in [low, high) of the store
  function automatic segment_t random_segment(int low, int high, int min_cycles, int max_cycles,
                                              int max_delay, int phase);
    segment_t s;
    int       played;
    s.cycles = rng.range(min_cycles, max_cycles);
    s.delay  = rng.range(0, max_delay);
    played   = 4 * s.cycles - s.delay;
    if (played > high - low) begin
      s.cycles = (high - low + s.delay) / 4;
      played   = 4 * s.cycles - s.delay;
    end
    if (played < 1) played = 1;
    s.start  = rng.range(low, high - played);
    s.phase  = phase;
    s.gain   = rng.range(600, 4095);
    s.slope  = rng.chance(15) ? 4095 : rng.range(1, 400);
    return s;
  endfunction

  // Full-range taps; bits above the last tap carry noise that must be ignored
  function automatic logic [63:0] random_taps();
    int          taps[FIR_TAPS];
    logic [63:0] word;
    for (int k = 0; k < FIR_TAPS; k++) taps[k] = rng.range(-(1 << (TAP_W - 1)), (1 << (TAP_W - 1)) - 1);
    word = tap_pack(taps);
    if (FIR_TAPS * TAP_W < 64) word = word | (rng.word64() << (FIR_TAPS * TAP_W));
    return word;
  endfunction

  function automatic logic [63:0] identity_taps();
    int taps[FIR_TAPS];
    foreach (taps[k]) taps[k] = 0;
    taps[0] = TAP_ONE;
    return tap_pack(taps);
  endfunction

  // Equalizer-like taps: the fractional-delay set with a mild random tilt
  function automatic logic [63:0] shaped_taps(int phase);
    int          taps[FIR_TAPS];
    logic [63:0] base;
    base = lagrange_taps(phase);
    for (int k = 0; k < FIR_TAPS; k++) begin
      taps[k] = tap_value(base, k) + rng.range(-TAP_ONE / 16, TAP_ONE / 16);
      taps[k] = clamp(taps[k], -(1 << (TAP_W - 1)), (1 << (TAP_W - 1)) - 1);
    end
    return tap_pack(taps);
  endfunction

  function automatic int program_cycles(segment_t segments[$]);
    int total;
    total = 0;
    foreach (segments[s]) total += segments[s].cycles;
    return total;
  endfunction

  // ==========================================================================
  // Model self-check against hand-worked cases
  // ==========================================================================

  function automatic void model_bad(inout int bad, input string what);
    bad++;
    if (bad <= 10) $display("MODEL %s", what);
  endfunction

  task automatic model_selfcheck();
    awc_model    m;
    awc_playback p;
    segment_t    segments[$];
    logic [63:0] words[$];
    logic [63:0] data;
    logic [31:0] want;
    logic [31:0] got;
    bit          known;
    int          taps[FIR_TAPS];
    int          x;
    int          bad;
    int          claims;
    int          late;
    longint      edges[$];

    m   = new();
    bad = 0;
    for (int w = 0; w < STORE_WORDS; w++) begin
      for (int j = 0; j < 8; j++) data[8 * j +: 8] = 8'((w * 8 + j) * 37 + 11);
      m.load_word(w / 256, w % 256, data);
    end

    // identity taps and a gain jump reproduce the store, with d zeros first
    segments.push_back(make_segment(13, 4, 3, 0, 2048, 4095));
    words.push_back(identity_taps());
    p = m.probe_program(0, 100, segments, words);
    if (p.fetch.size() != 3 || p.fetch[0].count != 6 || p.fetch[1].count != 8 || p.fetch[2].count != 2) model_bad(bad, "delayed slot fetch sizes");
    if (p.fetch[0].issue != 101 || p.fetch[1].issue != 102 || p.fetch[2].issue != 103) model_bad(bad, "delayed slot fetch edges");
    for (int g = 0; g < 4; g++) begin
      for (int j = 0; j < 4; j++) begin
        x = (4 * g + j < 3) ? 0 : int'($signed(m.sample(13 + 4 * g + j - 3)));
        want[8 * j +: 8] = 8'(x);
      end
      got = p.group_word(g, known);
      if (got != want || !known) model_bad(bad, $sformatf("identity group %0d: %08h, expected %08h", g, got, want));
    end
    if (p.underrun || p.last_edge() != 100 + 14 + 3) model_bad(bad, "identity underrun or last edge");

    // aligned slot of 16 cycles: four fetches, then one every other edge
    segments.delete();
    segments.push_back(make_segment(0, 16, 0, 0, 2048, 4095));
    p = m.probe_program(0, 100, segments, words);
    edges = '{101, 102, 103, 104, 109, 111, 113, 115};
    foreach (edges[i]) if (p.fetch[i].issue != edges[i]) model_bad(bad, $sformatf("aligned fetch %0d at %0d", i, p.fetch[i].issue));

    // half taps, gain ramp 512 then 1024: rounding of halves upwards
    data = {8'd0, 8'd0, 8'd0, 8'd127, 8'h80, 8'hE7, 8'd50, 8'd100};
    m.load_word(2, 0, data);
    foreach (taps[k]) taps[k] = 0;
    taps[0] = TAP_ONE / 2;
    taps[1] = TAP_ONE / 2;
    words.delete();
    words.push_back(tap_pack(taps));
    segments.delete();
    segments.push_back(make_segment(4096, 4, 0, 0, 1024, 512));
    p = m.probe_program(0, 100, segments, words);
    if (p.group_word(0, known) != 32'hDA06_260D) model_bad(bad, $sformatf("rounding group 0: %08h", p.group_word(0, known)));
    if (p.group_word(1, known) != 32'h0000_2000) model_bad(bad, $sformatf("rounding group 1: %08h", p.group_word(1, known)));

    // saturation at both ends
    data = {8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'h80, 8'd127};
    m.load_word(3, 0, data);
    taps[0] = (1 << (TAP_W - 1)) - 1;
    taps[1] = 0;
    words.delete();
    words.push_back(tap_pack(taps));
    segments.delete();
    segments.push_back(make_segment(6144, 4, 0, 0, 4095, 4095));
    p = m.probe_program(0, 100, segments, words);
    if (p.group_word(0, known) != 32'h0000_807F) model_bad(bad, $sformatf("saturation: %08h", p.group_word(0, known)));

    // two channels meeting on bank 1 at E0 + 3, the higher one losing
    for (int c = 0; c < 2; c++) begin
      for (int h = 0; h < 2; h++) m.write_tap_half(c, 0, h, identity_taps() >> (32 * h));
    end
    m.write_desc_half(0, 0, 0, segment_encode(make_segment(0, 4, 0, 0, 2048, 4095)));
    m.write_desc_half(0, 0, 1, segment_encode(make_segment(0, 4, 0, 0, 2048, 4095)) >> 32);
    m.write_desc_half(0, 1, 0, segment_encode(make_segment(2048, 4, 0, 0, 2048, 4095)));
    m.write_desc_half(0, 1, 1, segment_encode(make_segment(2048, 4, 0, 0, 2048, 4095)) >> 32);
    m.write_desc_half(1, 0, 0, segment_encode(make_segment(2055, 4, 0, 0, 2048, 4095)));
    m.write_desc_half(1, 0, 1, segment_encode(make_segment(2055, 4, 0, 0, 2048, 4095)) >> 32);
    m.write_desc_half(1, 1, 0, segment_encode(make_segment(512, 4, 0, 0, 2048, 4095)));
    m.write_desc_half(1, 1, 1, segment_encode(make_segment(512, 4, 0, 0, 2048, 4095)) >> 32);
    m.arm(0, 1, 0);
    m.arm(1, 1, 0);
    m.trigger(100, 0);
    m.advance(200);
    if (m.conflict_edges.size() != 1 || m.conflict_edges[0] != 103) model_bad(bad, $sformatf("review case: %0d conflict cycles", m.conflict_edges.size()));
    if (m.conflict_flag[0] || !m.conflict_flag[1] || m.count_now() != 1) model_bad(bad, "review case flags");
    p = m.latest(1);
    for (int i = 9; i < 16; i++) begin
      if (p.stream_sample(i, known) != int'($signed(m.sample(2048 + i - 9)))) model_bad(bad, $sformatf("review case loser sample %0d", i));
    end
    if (p.stream_sample(8, known) != int'($signed(m.sample(2063)))) model_bad(bad, "review case sample 8");

    // ARMED at arm edge + 6 for two segments and + 7 for four
    for (int w = 2; w < 4; w++) begin
      for (int h = 0; h < 2; h++) m.write_desc_half(0, w, h, segment_encode(make_segment(4096 + 64 * w, 4, 0, 0, 2048, 4095)) >> (32 * h));
    end
    for (int n = 0; n < 2; n++) begin
      m.arm(0, 1 + 2 * n, 300 * n + 301);
      m.arm_taken(0, 300 * n + 300);
      m.trigger(300 * n + 305 + n, 0);
      if (m.latest(0).e0 == 300 * n + 305 + n) model_bad(bad, $sformatf("arming case %0d: trigger in the last ARMING cycle starts", n));
      m.trigger(300 * n + 306 + n, 0);
      p = m.latest(0);
      if (p.e0 != 300 * n + 306 + n || p.optional) model_bad(bad, $sformatf("arming case %0d: trigger in the first ARMED cycle", n));
    end

    // one-cycle slots starting at sample 7 cannot keep up
    segments.delete();
    words.delete();
    for (int s = 0; s < 8; s++) begin
      segments.push_back(make_segment(7 + 64 * s, 1, 0, 0, 2048, 4095));
      words.push_back(identity_taps());
    end
    p = m.probe_program(0, 100, segments, words);
    if (!p.underrun) model_bad(bad, "one-cycle slots do not underrun");

    // Claims of the specification checked on random programs with slots of
    // 4 cycles or more: no underrun, and no fetch later than the bank
    // occupancy rule allows. Violations are reported, not failed, because
    // they belong to the specification rather than to the design.
    claims = 0;
    late   = 0;
    for (int n = 0; n < 200; n++) begin
      segments.delete();
      words.delete();
      for (int s = 0; s < rng.range(1, 12); s++) begin
        segments.push_back(random_segment(0, STORE_SIZE, 4, rng.chance(50) ? 7 : 40, rng.chance(50) ? 9 : 255, 0));
        words.push_back(identity_taps());
      end
      p = m.probe_program(0, 1000, segments, words);
      if (p.underrun) claims++;
      foreach (p.fetch[f]) begin
        if (p.fetch[f].issue > 1000 + p.fetch[f].first / 4 + 2) late++;
      end
    end
    if (claims != 0 || late != 0)
      note($sformatf("credit rule against the gapless rule: %0d of 200 programs with slots of 4 cycles or more underrun, %0d fetches late",
                     claims, late));

    if (bad != 0) fail($sformatf("reference model fails %0d of its hand-worked checks", bad));
  endtask

  // ==========================================================================
  // Shared setup
  // ==========================================================================

  segment_t segments[CHANNELS][$];
  int       seg_last[CHANNELS];
  int       phases[CHANNELS][$];

  // Writes a few tap words for each channel: identity, shaped and random
  task automatic setup_taps(int count);
    int p;
    for (int c = 0; c < CHANNELS; c++) begin
      phases[c].delete();
      must_tap_write(c, 0, identity_taps());
      phases[c].push_back(0);
      for (int i = 1; i < count; i++) begin
        do p = rng.range(1, 127); while (model.tap_known[c][p]);
        must_tap_write(c, p, rng.chance(70) ? shaped_taps(p) : random_taps());
        phases[c].push_back(p);
      end
    end
  endtask

  function automatic int pick_phase(int c);
    return phases[c][rng.range(0, phases[c].size() - 1)];
  endfunction

  function automatic bit underruns(segment_t list[$]);
    logic [63:0] words[$];
    awc_playback p;
    foreach (list[s]) words.push_back(identity_taps());
    p = model.probe_program(0, 0, list, words);
    return p.underrun;
  endfunction

  // Adds a segment, drawing it again while the program would underrun
  function automatic void append_gapless(int c, int low, int high, int min_cycles, int max_cycles, int max_delay);
    for (int attempt = 0; attempt < 40; attempt++) begin
      segments[c].push_back(random_segment(low, high, min_cycles, max_cycles, max_delay, pick_phase(c)));
      if (!underruns(segments[c]) || attempt == 39) break;
      void'(segments[c].pop_back());
    end
  endfunction

  // A gapless program of count segments of channel c, samples in [low, high)
  task automatic random_program(int c, int count, int low, int high, int min_cycles, int max_cycles, int max_delay);
    segments[c].delete();
    for (int s = 0; s < count; s++) append_gapless(c, low, high, min_cycles, max_cycles, max_delay);
    seg_last[c] = count - 1;
    write_program(c, segments[c]);
  endtask

  task automatic load_all_banks(int gap);
    load_gap = gap;
    for (int b = 0; b < BANKS; b++) begin
      if (b % 2 == 0) queue_wave(b, 0, 256, 100);
      else queue_random(b, 0, 256);
    end
    load_drain();
  endtask

  // ==========================================================================
  // Run: sustained workload
  // ==========================================================================

  // Back-to-back segments of channel c in its own four banks, cycles in all
  task automatic workload_program(int c, int cycles);
    int       left;
    int       length;
    segment_t s;
    int       low;
    low  = 8192 * c;
    left = cycles;
    segments[c].delete();
    while (left > 0) begin
      length = rng.range(40, 160);
      if (left - length < 40 || segments[c].size() == 63) length = left;
      for (int attempt = 0; attempt < 40; attempt++) begin
        s = random_segment(low, low + 8192, length, length, rng.chance(70) ? 7 : 40, pick_phase(c));
        if (segments[c].size() == 0) begin
          s.delay = 0;
          s.slope = 4095;
          s.gain  = rng.range(1500, 4095);
          s.phase = phases[c][1];
        end
        segments[c].push_back(s);
        if (!underruns(segments[c]) || attempt == 39) break;
        void'(segments[c].pop_back());
      end
      left -= length;
    end
    seg_last[c] = segments[c].size() - 1;
    write_program(c, segments[c]);
  endtask

  task automatic test_workload();
    awc_playback p;
    status_t     st;
    logic [31:0] value;
    longint      samples;
    longint      cycles;
    int          latency;
    int          latency_low;
    int          latency_high;
    int          latency_figure;
    int          spread_figure;
    realtime     play_start;
    realtime     play_end;

    watchdog_ns = 30000.0;
    fork
      load_all_banks(0);
      setup_taps(4);
    join

    samples        = 0;
    cycles         = 0;
    latency_figure = 0;
    spread_figure  = 0;
    play_start     = 0;
    play_end       = 0;
    for (int round = 0; round < 3; round++) begin
      for (int c = 0; c < CHANNELS; c++) workload_program(c, 1200);
      for (int c = 0; c < CHANNELS; c++) must_arm(c, seg_last[c]);
      settle_and_trigger();
      if (round == 0) play_start = $realtime;

      // status traffic while playing
      while (core_edge < programs_end(4'hF) - 60) begin
        read_status(rng.range(0, CHANNELS - 1), st);
        if (!st.busy || st.state < 2) fail($sformatf("playing channel reports busy %0b state %0d", st.busy, st.state));
        read_reg(A_CONFLICT_COUNT, value);
        if (value != 0) fail($sformatf("conflict counter %0d in a conflict-free workload", value));
        wait_fabric(rng.range(0, 12));
      end
      finish_programs(4'hF, "workload");
      play_end = $realtime;

      latency_low  = 1 << 20;
      latency_high = -(1 << 20);
      for (int c = 0; c < CHANNELS; c++) begin
        p        = model.latest(c);
        samples += 4 * p.words_matched;
        latency  = (first_nonzero[c] < 0) ? (1 << 20) : int'(first_nonzero[c] - p.e0) - p.first_nonzero_group();
        if (latency < latency_low) latency_low = latency;
        if (latency > latency_high) latency_high = latency;
      end
      cycles += model.latest(0).groups;
      if (latency_high > latency_figure) latency_figure = latency_high;
      if (latency_high - latency_low > spread_figure) spread_figure = latency_high - latency_low;
    end

    $display("FIGURE samples_per_kcycle %0d", samples * 1000 / cycles);
    $display("FIGURE trigger_latency_cycles %0d", latency_figure);
    $display("FIGURE latency_spread_cycles %0d", spread_figure);
    $display("FIGURE play_start_ns %0d", longint'(play_start));
    $display("FIGURE play_end_ns %0d", longint'(play_end));
  endtask

  // ==========================================================================
  // Run: seams, ramps, delays and unaligned starts
  // ==========================================================================

  task automatic test_seams();
    int       delays[$];
    int       gains[$];
    segment_t s;
    segment_t again[$];

    watchdog_ns = 30000.0;
    fork
      load_all_banks(10);
      begin
        must_tap_write(0, 0, identity_taps());
        phases[0] = '{0};
        phases[1] = '{16, 32, 64, 96, 127};
        foreach (phases[1][i]) must_tap_write(1, phases[1][i], lagrange_taps(phases[1][i]));
        phases[2] = '{3, 9, 77, 120};
        foreach (phases[2][i]) must_tap_write(2, phases[2][i], (i % 2) ? random_taps() : shaped_taps(phases[2][i]));
        phases[3] = '{1, 50, 0};
        must_tap_write(3, 1, shaped_taps(1));
        must_tap_write(3, 50, shaped_taps(50));
        must_tap_write(3, 0, identity_taps());
      end
    join

    // identity taps and unit gain: the stored samples with d zeros per slot
    delays = '{0, 1, 3, 7, 8, 9, 15, 16, 31, 63};
    segments[0].delete();
    foreach (delays[i]) segments[0].push_back(make_segment(512 * i + (3 * i) % 8, 4 + i, delays[i], 0, 2048, 4095));

    // slow ramps that run across several seams, with a slope of 0 held once
    gains = '{4000, 500, 2048, 2048, 3500, 100, 4095, 1, 2600, 1800};
    segments[1].delete();
    foreach (gains[i]) begin
      s = make_segment(8192 + 700 * i + (5 * i) % 8, rng.range(8, 40), rng.range(0, 5), phases[1][i % 5], gains[i], rng.range(2, 10));
      if (i == 6) s.slope = 0;
      segments[1].push_back(s);
    end

    // 64 slots of the minimum length, every start alignment
    segments[2].delete();
    for (int i = 0; i < 64; i++) begin
      s       = random_segment(16384, 24576, 4, 4, 15, pick_phase(2));
      s.start = (s.start & ~7) | (i % 8);
      segments[2].push_back(s);
    end

    // longest slot with the largest delay, slots that are all zeros
    segments[3].delete();
    segments[3].push_back(make_segment(24576 + 100, 1024, 255, 1, 3000, 30));
    segments[3].push_back(make_segment(30000, 4, 200, 50, 1000, 4095));
    segments[3].push_back(make_segment(30001, 5, 19, 0, 2048, 4095));
    segments[3].push_back(make_segment(30100, 6, 24, 50, 4095, 7));
    segments[3].push_back(make_segment(30200, 7, 0, 1, 4095, 4095));
    segments[3].push_back(make_segment(28000, 300, 100, 50, 200, 3));
    for (int c = 0; c < CHANNELS; c++) begin
      seg_last[c] = segments[c].size() - 1;
      write_program(c, segments[c]);
    end
    play(4'hF, seg_last, "seams, four channels");

    // starts that wrap the store, and a delay that reaches below address 0
    segments[0].delete();
    segments[0].push_back(make_segment(32760, 8, 0, 0, 2048, 4095));
    segments[0].push_back(make_segment(2, 4, 5, 0, 2048, 4095));
    segments[0].push_back(make_segment(32767, 4, 1, 0, 1024, 64));
    segments[0].push_back(make_segment(32765, 9, 11, 0, 3000, 64));
    seg_last[0] = segments[0].size() - 1;
    write_program(0, segments[0]);
    random_program(1, 12, 8192, 24576, 4, 30, 12);
    play(4'h3, seg_last, "seams, store wrap");

    // the same program twice: arming clears the filter history and the gain
    again = segments[1];
    for (int n = 0; n < 2; n++) begin
      segments[1] = again;
      write_program(1, segments[1]);
      play(4'h2, seg_last, "seams, replay");
    end

    // multi-tap filters that saturate at full gain
    segments[2].delete();
    for (int i = 0; i < 10; i++) begin
      s      = random_segment(16384, 24576, 4, 12, 3, pick_phase(2));
      s.gain = 4095;
      segments[2].push_back(s);
    end
    seg_last[2] = segments[2].size() - 1;
    write_program(2, segments[2]);
    play(4'h4, seg_last, "seams, saturation");
  endtask

  // ==========================================================================
  // Run: bank conflicts, counter and interrupt bits
  // ==========================================================================

  task automatic check_irq_status(logic [31:0] want, string what);
    logic [31:0] value;
    read_reg(A_IRQ_STATUS, value);
    if (value !== want) fail($sformatf("%s: IRQ_STATUS %03h, expected %03h", what, value, want));
  endtask

  task automatic check_irq_pin(bit want, string what);
    wait_fabric(3);
    if (irq !== want) fail($sformatf("%s: irq %0b, expected %0b", what, irq, want));
  endtask

  // A snapshot travels with the acknowledge, which the fabric takes at its
  // third edge after the rise at the earliest (two synchronizer flops, then
  // the reply register). A read whose address phase ends at fabric edge P
  // can therefore show no conflict of a fetch issued at or after the last
  // core edge that precedes P by two fabric periods. Reads follow each other
  // closely, so that some fall on the edge at which a reply is taken.
  task automatic watch_conflict_count(longint until_edge, inout logic [31:0] previous);
    ahb_result_t r;
    status_t     st;
    int          low;
    int          high;
    while (core_edge < until_edge) begin
      ahb_read(A_CONFLICT_COUNT, r);
      low  = model.count_upto(r.sent_edge - 200);
      high = model.count_upto(core_edge_before(r.sent_time - 2.0 * FABRIC_PERIOD) - 1);
      if (r.resp != RESP_OKAY) fail("CONFLICT_COUNT read refused");
      else if (r.rdata < low || r.rdata > high || r.rdata < previous)
        fail($sformatf("CONFLICT_COUNT read %0d outside %0d..%0d or below the previous %0d", r.rdata, low, high, previous));
      previous = r.rdata;
      if (rng.chance(10)) read_status(3, st);
      if (rng.chance(20)) wait_fabric(rng.range(1, 3));
    end
  endtask

  task automatic test_conflict();
    logic [31:0] previous;
    int          expect_bits;
    status_t     st;
    bit [3:0]    first;

    watchdog_ns = 100000.0;
    fork
      load_all_banks(0);
      setup_taps(3);
    join
    expect_write(A_IRQ_ENABLE, 32'hFF0, RESP_OKAY, "enable conflict and underrun interrupts");

    // Channel 0 plays 16 samples of bank 0 from sample 0 of a word, then
    // moves to bank 1. Channel 1 plays 16 samples of bank 1 from sample 7,
    // then moves to bank 0. They meet on bank 1 at E0 + 3 only.
    segments[0] = '{make_segment(0, 4, 0, 0, 2048, 4095), make_segment(2048, 4, 0, 0, 2048, 4095)};
    segments[1] = '{make_segment(2055, 4, 0, 0, 2048, 4095), make_segment(512, 4, 0, 0, 2048, 4095)};
    for (int c = 0; c < 2; c++) begin
      seg_last[c] = 1;
      write_program(c, segments[c]);
    end
    play(4'h3, seg_last, "conflict, review case");
    if (model.count_now() != 1 || !model.conflict_flag[1] || model.conflict_flag[0])
      fail("reference model does not place one conflict on channel 1");
    check_irq_status(32'h023, "conflict, review case");
    check_irq_pin(1, "conflict interrupt");
    expect_write(A_IRQ_STATUS, 32'h023, RESP_OKAY, "clear interrupts");
    check_irq_status(32'h000, "after clearing");
    check_irq_pin(0, "after clearing");

    // identical programs share every read; an offset copy shares some
    segments[0] = '{make_segment(8192 + 16, 40, 0, pick_phase(0), 3000, 100), make_segment(9000, 20, 3, pick_phase(0), 2048, 4095)};
    segments[2] = segments[0];
    segments[3] = segments[0];
    segments[3][0].start = segments[3][0].start + 1;
    foreach (segments[2][s]) segments[2][s].phase = pick_phase(2);
    foreach (segments[3][s]) segments[3][s].phase = pick_phase(3);
    for (int c = 0; c < CHANNELS; c++) begin
      seg_last[c] = 1;
      if (c != 1) write_program(c, segments[c]);
    end
    play(4'hD, seg_last, "conflict, shared reads");
    check_flags(1, "flag kept until the next arm");

    // sustained conflicts while the counter is read
    segments[2] = '{make_segment(9 * 2048, 250, 0, pick_phase(2), 2048, 4095)};
    segments[3] = '{make_segment(9 * 2048 + 1024, 250, 0, pick_phase(3), 2048, 4095)};
    segments[0] = '{make_segment(4 * 2048, 250, 0, pick_phase(0), 2048, 4095)};
    segments[1] = '{make_segment(4 * 2048 + 1000 + 3, 250, 0, pick_phase(1), 2048, 4095)};
    for (int c = 0; c < CHANNELS; c++) begin
      seg_last[c] = 0;
      write_program(c, segments[c]);
    end
    for (int c = 0; c < CHANNELS; c++) must_arm(c, 0);
    settle_and_trigger();
    previous = 0;
    watch_conflict_count(programs_end(4'hF), previous);
    finish_programs(4'hF, "conflict, sustained");
    if (model.count_now() < 100) fail("sustained conflict plan gave too few conflicts");
    expect_bits = 32'h00F;
    for (int c = 0; c < CHANNELS; c++) if (model.conflict_flag[c]) expect_bits |= 32'h010 << c;
    check_irq_status(expect_bits, "conflict, sustained");
    expect_write(A_IRQ_STATUS, 32'hFFF, RESP_OKAY, "clear interrupts");

    // random programs on two banks, started by two triggers
    for (int round = 0; round < 4; round++) begin
      for (int c = 0; c < CHANNELS; c++) random_program(c, rng.range(1, 5), 6 * 2048, 8 * 2048, 4, 60, 20);
      first = 4'(rng.range(1, 14));
      for (int c = 0; c < CHANNELS; c++) if (first[c]) must_arm(c, seg_last[c]);
      settle_and_trigger();
      wait_core(rng.range(0, 80));
      for (int c = 0; c < CHANNELS; c++) if (!first[c]) must_arm(c, seg_last[c]);
      settle_and_trigger();
      finish_programs(4'hF, $sformatf("conflict, random round %0d", round));
    end

    // Counter saturation. Aligned channels 0 and 1 fetch on odd edges and
    // channels 2 and 3, four samples into their words, on even ones, each
    // pair on its own bank, so nearly every cycle has a loser.
    expect_write(A_IRQ_ENABLE, 32'h000, RESP_OKAY, "mask interrupts");
    for (int c = 0; c < CHANNELS; c++) begin
      segments[c].delete();
      for (int s = 0; s < 64; s++)
        segments[c].push_back(make_segment(10 * 2048 + 2048 * (c / 2) + 1024 * (c % 2) + 4 * (c / 2), 256, 0, 0, 2048, 4095));
      seg_last[c] = 63;
      write_program(c, segments[c]);
    end
    for (int round = 0; round < 6 && model.count_now() < COUNT_MAX; round++) begin
      for (int c = 0; c < CHANNELS; c++) must_arm(c, seg_last[c]);
      settle_and_trigger();
      if (round == 0) watch_conflict_count(core_edge + 2000, previous);
      finish_programs(4'hF, $sformatf("conflict counter towards saturation, round %0d", round));
      note($sformatf("conflict counter at %0d", model.count_now()));
    end
    if (model.count_now() != COUNT_MAX) fail("bench plan: the conflict counter did not reach saturation");
    seg_last[0] = 7;
    seg_last[1] = 7;
    play(4'h3, seg_last, "conflict counter held at saturation");
    expect_write(A_IRQ_STATUS, 32'hFFF, RESP_OKAY, "clear interrupts");

    // arming clears the flag before anything plays
    for (int c = 0; c < CHANNELS; c++) seg_last[c] = 1;
    for (int c = 0; c < CHANNELS; c++) begin
      if (model.conflict_flag[c]) begin
        must_arm(c, seg_last[c]);
        wait_fabric(40);
        read_status(c, st);
        if (st.conflict || st.state != 2) fail($sformatf("armed channel %0d: conflict %0b state %0d", c, st.conflict, st.state));
        settle_and_trigger();
        finish_programs(4'(1 << c), "conflict, re-armed");
      end
    end
  endtask

  // ==========================================================================
  // Run: load port back-pressure and reloading
  // ==========================================================================

  task automatic test_load();
    int          order[$];
    int          index;
    int          swap;
    longint      arm_edge;
    longint      taken_edge;
    ahb_result_t r;
    logic [63:0] data;
    resp_t       resp;
    bit          loaded;
    int          loaded_arms;

    watchdog_ns = 40000.0;
    setup_taps(3);

    // banks 0 to 3 in a shuffled order with gaps, some words twice
    for (int i = 0; i < 1024; i++) order.push_back(i);
    for (int i = 1023; i > 0; i--) begin
      index        = rng.range(0, i);
      swap         = order[i];
      order[i]     = order[index];
      order[index] = swap;
    end
    load_gap = 30;
    foreach (order[i]) begin
      queue_beat(order[i] / 256, order[i] % 256, rng.word64());
      if (rng.chance(5)) queue_beat(order[i] / 256, order[i] % 256, rng.word64());
    end
    load_drain();
    load_gap = 0;
    for (int b = 4; b < BANKS; b++) queue_wave(b, 0, 256, 110);
    load_drain();

    // Arm while beats stream into the words the program reads. The core
    // takes the arm at edge e and load_ready falls after e + 1, which
    // places e. A trigger two edges later finds the channel arming.
    segments[0] = '{make_segment(2048, 64, 0, 0, 2048, 4095), make_segment(2048 + 256, 64, 0, pick_phase(0), 3000, 4095)};
    seg_last[0] = 1;
    write_program(0, segments[0]);
    for (int w = 0; w < 96; w++) queue_beat(1, w, rng.word64() | 64'h0101_0101_0101_0101);
    queue_random(2, 0, 200);
    wait_core(30);
    expect_write(a_ctrl(0), 32'd1, RESP_OKAY, "CTRL");
    fork
      begin
        ahb_write(a_command(0), 32'h1, r);
        if (r.resp != RESP_OKAY) fail("arm during a load burst refused");
      end
      begin
        @(core_pre);
        while (load_ready) @(core_pre);
        arm_edge   = core_edge - 1;
        taken_edge = load_taken_edge;
        model.arm(0, 1, core_edge);
        model.arm_taken(0, arm_edge);
        last_arm_edge = core_edge;
        if (taken_edge != arm_edge + 1) fail($sformatf("last beat before the arm taken at edge %0d, arm edge + 1 is %0d", taken_edge, arm_edge + 1));
        @(posedge clk_core);
        #0.1;
        trigger = 1'b1;
        repeat (3) @(posedge clk_core);
        #0.1;
        trigger = 1'b0;
      end
    join
    wait_core(30);
    if (model.armed[0]) begin
      settle_and_trigger();
    end
    finish_programs(4'h1, "load, armed during a burst");
    load_drain();

    // reload a bank with a second waveform and play it again
    segments[1] = '{make_segment(5 * 2048, 512, 0, 0, 2048, 4095)};
    seg_last[1] = 0;
    write_program(1, segments[1]);
    queue_random(5, 0, 256);
    load_drain();
    play(4'h2, seg_last, "load, first waveform");
    for (int w = 0; w < 256; w++) begin
      data = ~model.store[5 * 256 + w] ^ (rng.word64() & rng.word64());
      queue_beat(5, w, data);
    end
    load_drain();
    play(4'h2, seg_last, "load, reloaded waveform");

    // two armed channels hold the port; stopping both frees it
    random_program(2, 3, 8 * 2048, 10 * 2048, 4, 20, 5);
    random_program(3, 3, 10 * 2048, 12 * 2048, 4, 20, 5);
    queue_random(12, 0, 120);
    must_arm(2, seg_last[2]);
    must_arm(3, seg_last[3]);
    wait_core(200);
    stop(2, resp);
    if (resp != RESP_OKAY) fail("stop of an armed channel refused");
    wait_core(100);
    stop(3, resp);
    if (resp != RESP_OKAY) fail("stop of an armed channel refused");
    load_drain();

    // random gaps and random words, then every channel plays from them
    load_gap = 50;
    for (int i = 0; i < 300; i++) queue_beat(rng.range(0, 15), rng.range(0, 255), rng.word64());
    load_drain();
    for (int c = 0; c < CHANNELS; c++) random_program(c, rng.range(2, 6), 8192 * c, 8192 * c + 8192, 4, 50, 20);
    play(4'hF, seg_last, "load, after random beats");

    // ARMING length on every channel
    // The first pulse falls in the last ARMING cycle or in the first ARMED
    // one, and every other arm is sent in the middle of a load burst.
    load_gap    = 0;
    loaded_arms = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      segments[c].delete();
      for (int s = 0; s < 6; s++) append_gapless(c, 8192 * c, 8192 * c + 8192, 4, 8, 0);
      segments[c][0].gain  = rng.range(1500, 4095);
      segments[c][0].slope = 4095;
      write_program(c, segments[c]);
      for (int k = 0; k < 4; k++) begin
        seg_last[c] = (k < 2) ? rng.range(0, FEW_SEGMENTS - 1) : rng.range(FEW_SEGMENTS, 5);
        if (k % 2 == 0) queue_random(rng.range(0, BANKS - 1), rng.range(0, 191), 64);
        arm_and_trigger(c, seg_last[c], ((k < 2) ? ARMING_FEW : ARMING_MANY) - 1 + k % 2, loaded);
        if (loaded) loaded_arms++;
        finish_programs(4'(1 << c), "load, arming length");
        if (model.armed[c]) fail($sformatf("channel %0d never started after its arm", c));
      end
    end
    if (loaded_arms == 0) fail("no arm of the arming-length step met a beat in the load pipeline");
    note($sformatf("%0d of 16 arms met a beat in the load pipeline", loaded_arms));
    load_drain();
  endtask

  // ==========================================================================
  // Run: AHB-Lite slave, registers and busy rules
  // ==========================================================================

  // Bus cycles with the slave selected but no transfer
  task automatic bus_idle_cycles(int n, logic [1:0] trans, logic [13:0] addr);
    if ($realtime != ahb_free_time) @(negedge clk_fabric);
    for (int i = 0; i < n; i++) begin
      ahb_hsel   = 1'b1;
      ahb_htrans = trans;
      ahb_haddr  = addr;
      ahb_hwrite = 1'b1;
      ahb_hsize  = 3'd2;
      ahb_hwdata = rng.word32();
      @(negedge clk_fabric);
      if (!ahb_hreadyout || ahb_hresp) fail($sformatf("transfer type %0d not answered with a zero-wait OKAY", trans));
    end
    ahb_hsel      = 1'b0;
    ahb_htrans    = 2'b00;
    ahb_free_time = $realtime;
  endtask

  task automatic test_ahb();
    logic [13:0] unmapped[$];
    logic [31:0] value;
    logic [63:0] word;
    logic [63:0] old_word;
    logic [31:0] low;
    logic [31:0] high;
    ahb_result_t r;
    resp_t       resp;
    status_t     st;
    bit          ok;
    int          c;
    int          kind;
    logic [63:0] old_desc;
    int          words[6];

    watchdog_ns = 60000.0;
    idle_busy_transfers = 1;
    setup_taps(2);
    load_all_banks(0);

    // reset values and identification
    expect_read(A_ID, ID_VALUE, "ID");
    expect_read(A_XING_STATUS, 32'h1, "XING_STATUS");
    expect_read(A_IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
    expect_read(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reset");
    expect_read(A_CONFLICT_COUNT, 32'h0, "CONFLICT_COUNT after reset");
    for (int ch = 0; ch < CHANNELS; ch++) begin
      expect_read(a_ctrl(ch), 32'h0, "CTRL after reset");
      expect_read(a_command(ch), 32'h0, "COMMAND reads 0");
      expect_read(a_status(ch), 32'h0, "STATUS after reset");
    end

    // read-write fields
    expect_write(A_IRQ_ENABLE, 32'hFFFF_FFFF, RESP_OKAY, "IRQ_ENABLE");
    expect_read(A_IRQ_ENABLE, 32'h0000_0FFF, "IRQ_ENABLE keeps bits 11:0");
    expect_write(A_IRQ_ENABLE, 32'h0000_05A5, RESP_OKAY, "IRQ_ENABLE");
    expect_read(A_IRQ_ENABLE, 32'h0000_05A5, "IRQ_ENABLE");
    for (int ch = 0; ch < CHANNELS; ch++) begin
      expect_write(a_ctrl(ch), 32'hFFFF_FFC0 | 32'(ch + 9), RESP_OKAY, "CTRL");
      expect_read(a_ctrl(ch), 32'(ch + 9), "CTRL keeps bits 5:0");
    end

    // sizes other than 32 bits
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_transfer(A_IRQ_ENABLE, 1'b1, 32'h0, 3'(size), r);
      if (r.resp != RESP_ERROR) fail($sformatf("write of size %0d got %s", size, resp_name(r.resp)));
      ahb_transfer(A_ID, 1'b0, 32'h0, 3'(size), r);
      if (r.resp != RESP_ERROR) fail($sformatf("read of size %0d got %s", size, resp_name(r.resp)));
    end
    expect_read(A_IRQ_ENABLE, 32'h0000_05A5, "IRQ_ENABLE after bad sizes");
    desc_write(1, 5, 64'h0123_4567_89AB_CDEF, ok);
    ahb_transfer(a_desc(1, 5, 0), 1'b1, 32'hFFFF_FFFF, 3'd1, r);
    if (r.resp != RESP_ERROR) fail("descriptor write of size 1 accepted");
    ahb_transfer(a_desc(1, 5, 1), 1'b1, 32'hFFFF_FFFF, 3'd0, r);
    if (r.resp != RESP_ERROR) fail("descriptor write of size 0 accepted");
    check_desc(1, 5, "descriptor after bad sizes");

    // unaligned addresses
    for (int offset = 1; offset < 4; offset++) begin
      expect_write(A_IRQ_ENABLE + 14'(offset), 32'h0, RESP_ERROR, "unaligned IRQ_ENABLE");
      expect_write(a_desc(1, 5, 0) + 14'(offset), 32'h0, RESP_ERROR, "unaligned descriptor");
      expect_write(a_tap(1, 0, 1) + 14'(offset), 32'h0, RESP_ERROR, "unaligned tap");
      expect_read_error(a_status(0) + 14'(offset), "unaligned STATUS");
    end
    expect_read(A_IRQ_ENABLE, 32'h0000_05A5, "IRQ_ENABLE after unaligned writes");
    check_desc(1, 5, "descriptor after unaligned writes");
    check_tap(1, 0, "tap after unaligned writes");

    // unmapped addresses
    unmapped = '{14'h014, 14'h018, 14'h020, 14'h0FC, 14'h10C, 14'h110, 14'h11C, 14'h12C, 14'h17C,
                 14'h180, 14'h1FC, 14'h200, 14'h1000, 14'h1FFC, 14'h2800, 14'h2A00, 14'h2FFC};
    foreach (unmapped[i]) begin
      expect_read_error(unmapped[i], "unmapped read");
      expect_write(unmapped[i], 32'hFFFF_FFFF, RESP_ERROR, "unmapped write");
    end

    // read-only registers
    expect_write(A_ID, 32'h0, RESP_ERROR, "write of ID");
    expect_write(A_CONFLICT_COUNT, 32'hFFFF, RESP_ERROR, "write of CONFLICT_COUNT");
    expect_write(A_XING_STATUS, 32'h0, RESP_ERROR, "write of XING_STATUS");
    for (int ch = 0; ch < CHANNELS; ch++) expect_write(a_status(ch), 32'h3F, RESP_ERROR, "write of STATUS");
    expect_read(A_ID, ID_VALUE, "ID after writes");
    expect_read(A_CONFLICT_COUNT, 32'h0, "CONFLICT_COUNT after writes");
    expect_read(a_status(2), 32'h0, "STATUS after writes");

    // IDLE and BUSY transfers change nothing
    bus_idle_cycles(6, 2'b00, A_IRQ_ENABLE);
    bus_idle_cycles(6, 2'b01, A_IRQ_ENABLE);
    bus_idle_cycles(4, 2'b00, a_command(0));
    bus_idle_cycles(4, 2'b01, a_command(1));
    expect_read(A_IRQ_ENABLE, 32'h0000_05A5, "IRQ_ENABLE after IDLE and BUSY");
    for (int ch = 0; ch < CHANNELS; ch++) expect_read(a_status(ch), 32'h0, "STATUS after IDLE and BUSY");

    // COMMAND writes of 0 and stops of idle channels do nothing
    expect_write(a_command(0), 32'h0, RESP_OKAY, "COMMAND 0");
    expect_write(a_command(1), 32'h2, RESP_OKAY, "stop of an idle channel");
    expect_write(a_command(2), 32'h3, RESP_OKAY, "stop of an idle channel, arm bit set");
    wait_fabric(40);
    for (int ch = 0; ch < CHANNELS; ch++) expect_read(a_status(ch), 32'h0, "STATUS after COMMAND 0 and stops");
    expect_read(A_IRQ_STATUS, 32'h0, "no done bit from stops of idle channels");

    // descriptor writes and readback through the crossing
    words = '{0, 1, 31, 62, 63, 17};
    for (int ch = 0; ch < CHANNELS; ch++) begin
      words[5] = rng.range(2, 30);
      foreach (words[i]) begin
        desc_write(ch, words[i], rng.word64(), ok);
        if (!ok) fail("descriptor write of an idle channel refused");
        check_desc(ch, words[i], "descriptor readback");
      end
      high = rng.word32();
      ahb_write(a_desc(ch, 40, 1), high, r);
      if (r.resp == RESP_OKAY) model.write_desc_half(ch, 40, 1, high);
      ahb_write(a_desc(ch, 40, 0), 32'h1357_9BDF, r);
      if (r.resp == RESP_OKAY) model.write_desc_half(ch, 40, 0, 32'h1357_9BDF);
      ahb_write(a_desc(ch, 40, 1), 32'h2468_ACE0, r);
      if (r.resp == RESP_OKAY) model.write_desc_half(ch, 40, 1, 32'h2468_ACE0);
      check_desc(ch, 40, "descriptor halves");
      ahb_write(a_desc(ch, 40, 1), 32'hCAFE_F00D, r);
      if (r.resp == RESP_OKAY) model.write_desc_half(ch, 40, 1, 32'hCAFE_F00D);
      check_desc(ch, 40, "descriptor high half alone");
    end

    // tap write order: low half held, high half stores the whole word
    for (int ch = 0; ch < CHANNELS; ch++) begin
      old_word = rng.word64();
      must_tap_write(ch, 20, old_word);
      check_tap(ch, 20, "tap word written whole");
      tap_write_half(ch, 20, 0, rng.word32(), resp);
      check_tap(ch, 20, "low half alone changes nothing");
      if (model.taps[ch][20] !== old_word) fail("model stored a low half alone");
      high = rng.word32();
      tap_write_half(ch, 20, 1, high, resp);
      check_tap(ch, 20, "high half over the held low half");
      must_tap_write(ch, 21, rng.word64());
      must_tap_write(ch, 22, rng.word64());
      tap_write_half(ch, 21, 0, rng.word32(), resp);
      tap_write_half(ch, 22, 1, rng.word32(), resp);
      check_tap(ch, 21, "tap word of the low half untouched");
      check_tap(ch, 22, "high half at its own address");
      tap_write_half(ch, 23, 0, rng.word32(), resp);
      check_tap(ch, 21, "read between the halves");
      tap_write_half(ch, 23, 1, rng.word32(), resp);
      check_tap(ch, 23, "held low half survives a read");
      ahb_read(a_tap(ch, 23, 1), r);
      if (r.resp != RESP_OKAY || r.rdata !== model.taps[ch][23][63:32]) fail("tap high half read alone");
    end

    // Accesses in each fabric cycle after an arm write. The descriptor
    // write just before the arm lands and is played; everything after the
    // arm ends with ERROR and reaches no memory.
    for (int gap = 0; gap < 18; gap++) begin
      c    = gap % CHANNELS;
      kind = (gap / CHANNELS + gap) % 6;
      segments[c] = '{random_segment(8192 * c, 8192 * c + 8192, 4, 8, 4, pick_phase(c)),
                     random_segment(8192 * c, 8192 * c + 8192, 4, 8, 4, pick_phase(c))};
      seg_last[c] = 1;
      write_program(c, segments[c]);
      expect_write(a_ctrl(c), 32'd1, RESP_OKAY, "CTRL");
      segments[c][0].gain  = rng.range(1000, 4095);
      segments[c][0].slope = rng.range(1, 4095);
      word = segment_encode(segments[c][0]);
      ahb_write(a_desc(c, 0, 1), word[63:32], r);
      if (r.resp != RESP_OKAY) fail("descriptor write just before an arm refused");
      else model.write_desc_half(c, 0, 1, word[63:32]);
      ahb_write(a_command(c), 32'h1, r);
      if (r.resp != RESP_OKAY) fail("arm refused");
      else begin
        model.arm(c, 1, core_edge);
        last_arm_edge = core_edge;
      end
      repeat (gap) @(negedge clk_fabric);
      ahb_free_time = (gap == 0) ? ahb_free_time : $realtime;
      old_desc = model.desc[c][1];
      case (kind)
        0: expect_write(a_desc(c, 1, 0), ~old_desc[31:0], RESP_ERROR, $sformatf("descriptor write %0d cycles after an arm", gap));
        1: expect_write(a_desc(c, 1, 1), ~old_desc[63:32], RESP_ERROR, $sformatf("descriptor write %0d cycles after an arm", gap));
        2: expect_write(a_tap(c, phases[c][0], 0), rng.word32(), RESP_ERROR, $sformatf("tap write %0d cycles after an arm", gap));
        3: expect_read_error(a_desc(c, 0, 0), $sformatf("descriptor read %0d cycles after an arm", gap));
        4: expect_read_error(a_tap(c, phases[c][0], 1), $sformatf("tap read %0d cycles after an arm", gap));
        default: expect_write(a_command(c), 32'h1, RESP_ERROR, $sformatf("arm %0d cycles after an arm", gap));
      endcase
      expect_write(a_desc(c, 1, 1), ~old_desc[63:32], RESP_ERROR, "descriptor write of an armed channel");
      expect_write(a_tap(c, phases[c][1], 1), rng.word32(), RESP_ERROR, "tap write of an armed channel");
      settle_and_trigger();
      finish_programs(4'(1 << c), $sformatf("arm with an access %0d cycles later", gap));
      check_desc(c, 1, "descriptor after refused writes");
      check_tap(c, phases[c][0], "tap after refused writes");
      check_tap(c, phases[c][1], "tap after refused writes");
    end

    // a playing channel refuses its descriptors and taps, others serve
    segments[0] = '{random_segment(0, 8192, 400, 400, 4, pick_phase(0))};
    seg_last[0] = 0;
    write_program(0, segments[0]);
    must_arm(0, 0);
    settle_and_trigger();
    wait_fabric(20);
    read_status(0, st);
    if (!st.busy || st.state != 3) fail($sformatf("playing channel reports busy %0b state %0d", st.busy, st.state));
    expect_read_error(a_desc(0, 0, 0), "descriptor read of a playing channel");
    expect_read_error(a_desc(0, 0, 1), "descriptor read of a playing channel");
    expect_read_error(a_tap(0, phases[0][0], 0), "tap read of a playing channel");
    expect_read_error(a_tap(0, phases[0][1], 1), "tap read of a playing channel");
    expect_write(a_desc(0, 0, 0), 32'h0, RESP_ERROR, "descriptor write of a playing channel");
    expect_write(a_tap(0, phases[0][0], 0), 32'h0, RESP_ERROR, "tap write of a playing channel");
    expect_write(a_tap(0, phases[0][0], 1), 32'h0, RESP_ERROR, "tap write of a playing channel");
    expect_write(a_command(0), 32'h1, RESP_ERROR, "arm of a playing channel");
    check_desc(1, 5, "other channel serves while channel 0 plays");
    check_tap(2, phases[2][1], "other channel serves while channel 0 plays");
    finish_programs(4'h1, "playing channel refusals");
    check_desc(0, 0, "descriptor after refusals");
    check_tap(0, phases[0][0], "tap after refusals");

    // done bits, W1C and the interrupt mask
    expect_write(A_IRQ_ENABLE, 32'h00F, RESP_OKAY, "enable done interrupts");
    expect_read(A_IRQ_STATUS, 32'h00F, "done bits of every armed channel");
    check_irq_pin(1, "done interrupt");
    expect_write(A_IRQ_STATUS, 32'h000, RESP_OKAY, "W1C of nothing");
    expect_read(A_IRQ_STATUS, 32'h00F, "W1C of zeros");
    expect_write(A_IRQ_STATUS, 32'h003, RESP_OKAY, "W1C of two bits");
    expect_read(A_IRQ_STATUS, 32'h00C, "W1C of two bits");
    check_irq_pin(1, "two done bits left");
    expect_write(A_IRQ_STATUS, 32'hFFC, RESP_OKAY, "W1C of the rest");
    expect_read(A_IRQ_STATUS, 32'h000, "all clear");
    check_irq_pin(0, "all clear");
    expect_write(A_IRQ_ENABLE, 32'h000, RESP_OKAY, "mask interrupts");
    segments[2] = '{random_segment(16384, 24576, 6, 10, 2, pick_phase(2))};
    seg_last[2] = 0;
    write_program(2, segments[2]);
    play(4'h4, seg_last, "masked done");
    expect_read(A_IRQ_STATUS, 32'h004, "done bit while masked");
    check_irq_pin(0, "masked done");
    expect_write(A_IRQ_ENABLE, 32'h004, RESP_OKAY, "unmask");
    check_irq_pin(1, "unmasked done");
    expect_write(A_IRQ_ENABLE, 32'h0F0, RESP_OKAY, "other bits only");
    check_irq_pin(0, "done bit masked again");
    expect_write(A_IRQ_STATUS, 32'h004, RESP_OKAY, "clear");
    expect_read(A_IRQ_STATUS, 32'h000, "clear");
    idle_busy_transfers = 0;
  endtask

  // ==========================================================================
  // Reset helpers
  // ==========================================================================

  // Sampling steps: the step of either clock's announcement and the step of
  // its rising edge. A reset driven in the announcement step races the
  // checks, which may run before the design has settled in that step, and
  // one driven at the edge races the edge count that the model reads.
  function automatic bit in_sampling_step();
    realtime now;
    now = $realtime;
    return (core_pre_next >= 0.0 && now > core_pre_next - 0.0006 && now < core_pre_next + 0.0016)
        || (fabric_pre_next >= 0.0 && now > fabric_pre_next - 0.0006 && now < fabric_pre_next + 0.0016);
  endfunction

  // Every reset edge after power-up is driven here, at most a few
  // picoseconds after it was asked for.
  task automatic step_off_sampling();
    while (in_sampling_step()) #0.001;
  endtask

  task automatic drive_core_reset(logic level);
    step_off_sampling();
    rst_core_n = level;
  endtask

  task automatic drive_fabric_reset(logic level);
    step_off_sampling();
    rst_fabric_n = level;
  endtask

  // The model cuts every program at the next core edge
  task automatic assert_core_reset();
    drive_core_reset(1'b0);
    model.core_reset(core_edge + 1);
  endtask

  task automatic assert_fabric_reset();
    drive_fabric_reset(1'b0);
    model.fabric_reset();
  endtask

  // A transfer started next is taken at the first fabric edge at which the
  // slave's synchronized reset has ended
  task automatic release_fabric_reset();
    drive_fabric_reset(1'b1);
    @(posedge clk_fabric);
    @(posedge clk_fabric);
    ahb_free_time = -1.0;
  endtask

  // Released between fabric edges; a transfer started next is taken at the
  // first fabric edge after the release
  task automatic release_core_reset();
    @(posedge clk_fabric);
    #(real'(rng.range(100, 1200)) / 1000.0);
    drive_core_reset(1'b1);
    ahb_free_time = -1.0;
  endtask

  task automatic before_core_edge(real lead);
    @(posedge clk_core);
    #(core_period - lead);
  endtask

  task automatic before_fabric_edge(real lead);
    @(posedge clk_fabric);
    #(FABRIC_PERIOD - lead);
  endtask

  task automatic wait_crossing(int limit);
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
      read_reg(A_XING_STATUS, value);
      polls++;
      if (polls > limit) begin
        fail("crossing never became ready");
        break;
      end
    end while (value[0] !== 1'b1);
  endtask

  task automatic expect_busy_all(string what);
    status_t st;
    for (int c = 0; c < CHANNELS; c++) begin
      read_status(c, st);
      if (!st.busy) fail($sformatf("%s: channel %0d not busy", what, c));
    end
  endtask

  // Three long programs in separate bank groups, channel 2 first meeting
  // channel 1 on bank 4
  task automatic reset_traffic(int cycles);
    segments[1] = '{make_segment(8192 + 512, 30, 0, pick_phase(1), 2048, 4095)};
    segments[2] = '{make_segment(8192 + 5, 30, 0, pick_phase(2), 2048, 4095)};
    segments[0].delete();
    for (int s = 0; s < 6; s++) begin
      segments[0].push_back(random_segment(0, 8192, cycles / 6, cycles / 6, 10, pick_phase(0)));
      segments[1].push_back(random_segment(8192, 16384, cycles / 6, cycles / 6, 10, pick_phase(1)));
      segments[2].push_back(random_segment(16384, 24576, cycles / 6, cycles / 6, 10, pick_phase(2)));
    end
    for (int c = 0; c < 3; c++) begin
      seg_last[c] = segments[c].size() - 1;
      write_program(c, segments[c]);
      must_arm(c, seg_last[c]);
    end
    settle_and_trigger();
  endtask

  // ==========================================================================
  // Run: core reset alone
  // ==========================================================================

  task automatic test_reset_core();
    ahb_result_t r;
    status_t     st;
    logic [31:0] value;
    realtime     asserted;
    real         length;
    int          polls;
    longint      taken;

    watchdog_ns = 60000.0;
    fork
      load_all_banks(0);
      setup_taps(3);
    join
    expect_write(A_IRQ_ENABLE, 32'hFFF, RESP_OKAY, "IRQ_ENABLE");

    // mid-traffic: three channels play, a burst waits, an arm is pending
    for (int round = 0; round < 3; round++) begin
      segments[3] = '{make_segment(12 * 2048 + 512 * round, 128, 0, 0, 2048, 4095)};
      seg_last[3] = 0;
      write_program(3, segments[3]);
      reset_traffic(900);
      for (int w = 0; w < 64; w++) queue_beat(12, 64 * round + w, rng.word64());
      wait_core(rng.range(150, 400));
      read_reg(A_CONFLICT_COUNT, value);
      if (value == 0) fail("no conflicts before the core reset");
      expect_write(a_ctrl(3), 32'h0, RESP_OKAY, "CTRL");
      length = RESET_MIN + real'(rng.range(0, 6000)) / 1000.0;
      fork
        begin
          ahb_write(a_command(3), 32'h1, r);
          if (r.resp != RESP_ERROR) fail($sformatf("arm pending at a core reset got %s", resp_name(r.resp)));
        end
        begin
          @(ahb_address_taken);
          case (round)
            0:       before_core_edge(0.003);
            1:       begin @(posedge clk_core); #0.003; end
            default: #(real'(rng.range(100, 2500)) / 1000.0);
          endcase
          assert_core_reset();
          asserted = $realtime;
        end
      join

      // served while the core is in reset
      wait_fabric(3);
      expect_read(A_ID, ID_VALUE, "ID during a core reset");
      expect_read(A_XING_STATUS, 32'h0, "XING_STATUS during a core reset");
      expect_read_error(a_desc(3, 0, 0), "descriptor read during a core reset");
      expect_write(a_tap(3, 0, 0), 32'h0, RESP_ERROR, "tap write during a core reset");
      expect_write(a_command(0), 32'h2, RESP_ERROR, "stop during a core reset");
      expect_busy_all("core reset");
      while ($realtime < asserted + length) @(negedge clk_fabric);
      release_core_reset();

      // first fabric cycle after the release
      if (round != 1) expect_read_error(a_desc(0, 0, 0), "crossing access in the first cycle after a core reset");
      else expect_write(A_IRQ_ENABLE, 32'h7FF, RESP_OKAY, "CSR write in the first cycle after a core reset");
      expect_read(A_IRQ_ENABLE, (round == 1) ? 32'h7FF : 32'hFFF, "IRQ_ENABLE kept by a core reset");
      expect_read(a_ctrl(0), 32'(seg_last[0]), "CTRL kept by a core reset");
      wait_ready(300);
      for (int c = 0; c < CHANNELS; c++) check_flags(c, "after a core reset");
      check_counter("after a core reset");
      expect_write(A_IRQ_ENABLE, 32'hFFF, RESP_OKAY, "IRQ_ENABLE");
      load_drain();
      play(4'h8, seg_last, "after a core reset, burst data");
    end

    // Mid-burst with every channel idle: beats are taken at the first two
    // edges of the reset and at none after them, and every one is written.
    for (int round = 0; round < 3; round++) begin
      for (int w = 0; w < 256; w++) queue_beat(13, w, rng.word64());
      taken = load_taken;
      while (load_taken < taken + 40 + 30 * round) @(posedge clk_core);
      case (round)
        0:       before_core_edge(0.003);
        1:       begin @(posedge clk_core); #0.002; end
        default: #(real'(rng.range(10, 700)) / 1000.0);
      endcase
      assert_core_reset();
      #(RESET_MIN);
      release_core_reset();
      expect_write(A_IRQ_ENABLE, 32'h123, RESP_OKAY, "CSR write in the first cycle after a core reset");
      expect_read(A_IRQ_ENABLE, 32'h123, "CSR write in the first cycle after a core reset");
      wait_ready(300);
      load_drain();
      segments[0] = '{make_segment(13 * 2048, 512, 0, 0, 2048, 4095)};
      seg_last[0] = 0;
      write_program(0, segments[0]);
      play(4'h1, seg_last, "beats taken before a core reset");
    end

    // Core reset between an arm write and its acknowledge: descriptor
    // writes are refused until the busy bit clears, then the channel works.
    for (int round = 0; round < 2; round++) begin
      random_program(1, 3, 8192, 16384, 4, 20, 3);
      expect_write(a_ctrl(1), 32'(seg_last[1]), RESP_OKAY, "CTRL");
      fork
        ahb_write(a_command(1), 32'h1, r);
        begin
          @(ahb_address_taken);
          wait_fabric(round + 1);
          #(real'(rng.range(0, 2800)) / 1000.0);
          assert_core_reset();
        end
      join
      if (r.resp == RESP_OKAY) note("arm acknowledged before the core reset reached the fabric");
      #(RESET_MIN);
      release_core_reset();
      expect_write(a_desc(1, 0, 0), segment_encode(segments[1][0]), RESP_ERROR, "descriptor write right after a core reset");
      polls = 0;
      forever begin
        ahb_write(a_desc(1, 0, 0), segment_encode(segments[1][0]), r);
        if (r.resp == RESP_OKAY) begin
          model.write_desc_half(1, 0, 0, segment_encode(segments[1][0]));
          break;
        end
        polls++;
        if (polls > 100) begin
          fail("descriptor writes still refused long after a core reset");
          break;
        end
        wait_fabric(2);
      end
      read_status(1, st);
      if (st.busy || st.state != 0) fail($sformatf("descriptor write taken while busy %0b state %0d", st.busy, st.state));
      wait_ready(300);
      random_program(1, 3, 8192, 16384, 4, 20, 3);
      play(4'h2, seg_last, "programmed again after a core reset");
    end
  endtask

  // ==========================================================================
  // Run: fabric reset alone
  // ==========================================================================

  task automatic test_reset_fabric();
    ahb_result_t r;
    status_t     st;
    logic [31:0] value;

    watchdog_ns = 60000.0;
    fork
      load_all_banks(0);
      setup_taps(3);
    join

    // channel 3 loses to channel 2, so its sticky flag stays 1
    segments[2] = '{make_segment(14 * 2048, 20, 0, pick_phase(2), 2048, 4095)};
    segments[3] = '{make_segment(14 * 2048 + 800, 20, 0, pick_phase(3), 2048, 4095)};
    seg_last[2] = 0;
    seg_last[3] = 0;
    write_program(2, segments[2]);
    write_program(3, segments[3]);
    play(4'hC, seg_last, "conflict before the fabric resets");
    if (!model.conflict_flag[3]) fail("bench plan: channel 3 did not lose a conflict");
    expect_write(A_IRQ_STATUS, 32'hFFF, RESP_OKAY, "clear interrupts");

    // channel 0 plays a long program, channel 1 is armed and waits
    random_program(0, 10, 0, 8192, 280, 320, 10);
    random_program(1, 4, 8192, 16384, 20, 60, 10);
    must_arm(0, seg_last[0]);
    settle_and_trigger();
    must_arm(1, seg_last[1]);

    for (int round = 0; round < 3; round++) begin
      expect_write(A_IRQ_ENABLE, 32'h0F5, RESP_OKAY, "IRQ_ENABLE");
      expect_write(a_ctrl(2), 32'h7, RESP_OKAY, "CTRL");
      fork
        begin
          ahb_read(a_desc(2, 0, 0), r);
          if (r.resp == RESP_OKAY && r.rdata !== model.desc[2][0][31:0]) fail("descriptor read across a fabric reset returned wrong data");
        end
        begin
          @(ahb_address_taken);
          wait_fabric(round);
          case (round)
            0:       before_core_edge(0.003);
            1:       before_fabric_edge(0.003);
            default: begin @(posedge clk_core); #0.003; end
          endcase
          assert_fabric_reset();
          #(RESET_MIN + real'(rng.range(0, 3000)) / 1000.0);
          release_fabric_reset();
        end
      join

      // First cycle after the reset ends. No snapshot can complete within
      // the next two cycles, so busy and IRQ_STATUS still show the reset.
      if (round == 1) begin
        expect_write(a_ctrl(3), 32'h9, RESP_OKAY, "CSR write in the first cycle after a fabric reset");
      end else begin
        read_status(2, st);
        if (!st.busy) fail("busy bit not set by a fabric reset");
      end
      expect_read(A_IRQ_STATUS, 32'h0, "IRQ_STATUS cleared by a fabric reset");
      if (round == 1) expect_read(a_ctrl(3), 32'h9, "CSR write in the first cycle after a fabric reset");
      expect_read(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE cleared by a fabric reset");
      expect_read(a_ctrl(2), 32'h0, "CTRL cleared by a fabric reset");
      for (int c = 0; c < 2; c++) begin
        read_status(c, st);
        if (!st.busy) fail($sformatf("channel %0d not busy after a fabric reset", c));
      end
      expect_write(a_desc(0, 0, 0), 32'h0, RESP_ERROR, "descriptor write of a playing channel after a fabric reset");
      expect_write(a_tap(1, 0, 0), 32'h0, RESP_ERROR, "tap write of an armed channel after a fabric reset");
      wait_crossing(300);
      wait_idle(2, 40);
      wait_idle(3, 40);
      read_status(0, st);
      if (!st.busy || st.state != 3) fail($sformatf("channel 0 after a fabric reset: busy %0b state %0d", st.busy, st.state));
      read_status(1, st);
      if (!st.busy || st.state != 2) fail($sformatf("channel 1 after a fabric reset: busy %0b state %0d", st.busy, st.state));
      wait_fabric(30);
      expect_read(A_IRQ_STATUS, 32'h080, "conflict bit raised again after a fabric reset");
      expect_write(A_IRQ_STATUS, 32'hFFF, RESP_OKAY, "clear interrupts");
      check_desc(2, 0, "descriptor after a fabric reset");
      check_tap(2, phases[2][0], "tap after a fabric reset");
    end

    // refused until the channel is idle, then programmable again
    while (core_edge < model.latest(0).idle_edge() - 60) begin
      expect_write(a_desc(0, 3, 1), rng.word32(), RESP_ERROR, "descriptor write while channel 0 plays");
      expect_read_error(a_tap(0, phases[0][0], 0), "tap read while channel 0 plays");
      wait_fabric(rng.range(5, 40));
    end
    finish_programs(4'h1, "long program across fabric resets");
    check_desc(0, 3, "descriptor after refused writes");
    random_program(0, 5, 0, 8192, 10, 40, 10);
    must_tap_write(0, phases[0][1], shaped_taps(phases[0][1]));
    must_arm(0, seg_last[0]);
    settle_and_trigger();
    finish_programs(4'h3, "armed across fabric resets");
  endtask

  // ==========================================================================
  // Run: both resets
  // ==========================================================================

  task automatic test_reset_both();
    ahb_result_t r;
    logic [31:0] value;
    realtime     start;

    watchdog_ns = 60000.0;
    fork
      load_all_banks(0);
      setup_taps(3);
    join

    for (int round = 0; round < 4; round++) begin
      segments[3] = '{make_segment(12 * 2048 + 512 * round, 128, 0, 0, 2048, 4095)};
      seg_last[3] = 0;
      write_program(3, segments[3]);
      reset_traffic(600);
      for (int w = 0; w < 64; w++) queue_beat(12, 64 * round + w, rng.word64());
      expect_write(A_IRQ_ENABLE, 32'h3F0, RESP_OKAY, "IRQ_ENABLE");
      wait_core(rng.range(100, 300));
      fork
        begin
          ahb_read(a_tap(3, phases[3][0], 0), r);
          if (r.resp == RESP_OKAY && r.rdata !== model.taps[3][phases[3][0]][31:0]) fail("tap read across resets returned wrong data");
        end
        begin
          @(ahb_address_taken);
          #(real'(rng.range(0, 5000)) / 1000.0);
          start = $realtime;
          case (round % 3)
            0: begin
              assert_core_reset();
              assert_fabric_reset();
              #(RESET_MIN);
              drive_core_reset(1'b1);
              release_fabric_reset();
            end
            1: begin
              assert_core_reset();
              wait_fabric(3);
              assert_fabric_reset();
              #(RESET_MIN);
              release_fabric_reset();
              wait_fabric(2);
              release_core_reset();
            end
            default: begin
              assert_fabric_reset();
              wait_fabric(3);
              assert_core_reset();
              #(RESET_MIN);
              release_core_reset();
              wait_fabric(2);
              release_fabric_reset();
            end
          endcase
        end
      join

      // first cycle after both resets end
      if (round % 3 == 1) begin
        expect_read_error(a_tap(3, phases[3][0], 0), "crossing access in the first cycle after both resets");
      end else begin
        ahb_read(a_tap(3, phases[3][0], 1), r);
        if (r.resp == RESP_OKAY && r.rdata !== model.taps[3][phases[3][0]][63:32]) fail("tap read right after both resets returned wrong data");
      end
      expect_read(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after both resets");
      expect_read(a_ctrl(0), 32'h0, "CTRL after both resets");
      wait_ready(300);
      for (int c = 0; c < CHANNELS; c++) check_flags(c, "after both resets");
      check_counter("after both resets");
      expect_read(A_IRQ_STATUS, 32'h0, "IRQ_STATUS after both resets");
      load_drain();
      play(4'h8, seg_last, "after both resets, burst data");
      for (int c = 0; c < 3; c++) random_program(c, 3, 8192 * c, 8192 * c + 8192, 4, 40, 20);
      play(4'h7, seg_last, "after both resets");
    end

    test_mode_resets();
  endtask

  // ==========================================================================
  // Run: minimum-length resets in each cycle of a crossing transaction
  // ==========================================================================

  int sweep_outcomes[string];

  task automatic sweep_reset(bit core, real delay);
    #(delay);
    if (core) assert_core_reset();
    else assert_fabric_reset();
    #(RESET_MIN);
    if (core) begin
      drive_core_reset(1'b1);
      ahb_free_time = -1.0;
    end else begin
      release_fabric_reset();
    end
  endtask

  task automatic sweep_tap_write(bit core, int step);
    int          c;
    int          p;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] value;
    logic [31:0] low;
    logic [31:0] high;
    ahb_result_t r;
    resp_t       resp;
    bit          ok;
    string       key;

    c        = step % CHANNELS;
    p        = 64 + step % 32;
    old_word = model.taps[c][p];
    low      = rng.word32();
    high     = rng.word32();
    new_word = {high, low};
    tap_write_half(c, p, 0, low, resp);
    if (resp != RESP_OKAY) fail("sweep: low half refused");
    fork
      ahb_write(a_tap(c, p, 1), high, r);
      begin
        @(ahb_address_taken);
        sweep_reset(core, real'(step) * FABRIC_PERIOD / 3.0 + real'(rng.range(0, 950)) / 1000.0);
      end
    join
    wait_ready(300);

    tap_read(c, p, value, ok);
    if (!ok) fail("sweep: tap read refused after the reset");
    if (r.resp == RESP_OKAY && value !== new_word)
      fail($sformatf("sweep %s reset at step %0d: OKAY tap write lost (%016h)", core ? "core" : "fabric", step, value));
    else if (value !== old_word && value !== new_word)
      fail($sformatf("sweep %s reset at step %0d: tap word %016h is neither old nor new", core ? "core" : "fabric", step, value));
    key = $sformatf("%s tap write %s, word %s", core ? "core" : "fabric", resp_name(r.resp), value === new_word ? "new" : "old");
    if (sweep_outcomes.exists(key)) sweep_outcomes[key]++;
    else sweep_outcomes[key] = 1;
    model.taps[c][p]      = value;
    model.tap_known[c][p] = 1;

    check_tap(c, p ^ 1, "sweep: neighbouring tap word");
    tap_write_half(c, p ^ 1, 0, rng.word32(), resp);
    wait_fabric(10);
    check_tap(c, p, "sweep: no replay after a later low half");
    for (int other = 0; other < CHANNELS; other++) check_flags(other, "sweep");
  endtask

  task automatic sweep_arm(bit core, int step);
    int          c;
    ahb_result_t r;
    status_t     st;
    int          polls;
    string       key;

    c = (step / 3) % CHANNELS;
    expect_write(a_ctrl(c), 32'(seg_last[c]), RESP_OKAY, "CTRL");
    fork
      ahb_write(a_command(c), 32'h1, r);
      begin
        @(ahb_address_taken);
        sweep_reset(core, real'(step) * FABRIC_PERIOD / 3.0 + real'(rng.range(0, 950)) / 1000.0);
      end
    join
    wait_crossing(300);
    for (int other = 0; other < CHANNELS; other++) if (other != c) wait_idle(other, 40);

    polls = 0;
    do begin
      read_status(c, st);
      polls++;
    end while (polls < 60 && !(st.state == 2 || (!st.busy && st.state == 0)));
    if (core && st.state != 0) fail($sformatf("sweep core reset at step %0d: channel %0d in state %0d", step, c, st.state));
    if (!core && r.resp == RESP_OKAY && st.state != 2) fail($sformatf("sweep fabric reset at step %0d: acknowledged arm lost", step));
    if (st.state != 0 && st.state != 2) fail($sformatf("sweep reset at step %0d: channel %0d in state %0d", step, c, st.state));
    key = $sformatf("%s arm %s, %s", core ? "core" : "fabric", resp_name(r.resp), st.state == 2 ? "armed" : "idle");
    if (sweep_outcomes.exists(key)) sweep_outcomes[key]++;
    else sweep_outcomes[key] = 1;
    if (st.state == 2) begin
      model.arm(c, seg_last[c], core_edge);
      last_arm_edge = core_edge;
    end
    settle_and_trigger();
    finish_programs(4'(1 << c), "sweep");
  endtask

  task automatic test_reset_sweep();
    watchdog_ns = 120000.0;
    fork
      load_all_banks(0);
      setup_taps(2);
    join
    for (int c = 0; c < CHANNELS; c++) begin
      for (int p = 64; p < 96; p++) must_tap_write(c, p, rng.word64());
      random_program(c, 2, 8192 * c, 8192 * c + 8192, 4, 10, 4);
    end
    for (int step = 0; step < 36; step++) begin
      sweep_tap_write(1'b1, step);
      sweep_tap_write(1'b0, step);
      if (step % 3 == 0) begin
        sweep_arm(1'b1, step);
        sweep_arm(1'b0, step);
      end
    end
    foreach (sweep_outcomes[key]) $display("SWEEP %-36s %0d", key, sweep_outcomes[key]);
  endtask

  // ==========================================================================
  // Run: resets with test_mode at 1
  // ==========================================================================

  // Every reset synchronizer follows its pin in test mode, so a reset acts
  // and ends with the pin. Core resets alone and both resets together cut
  // programs on three channels and a burst on the load port, and a fabric
  // reset alone cuts a bus transfer, and the block must come out of each as
  // it does in functional mode. The port checks run throughout. The sign-off
  // runs reach this through reset_both, since sign-off takes twelve runs.
  task automatic test_reset_test_mode();
    watchdog_ns = 60000.0;
    fork
      load_all_banks(0);
      setup_taps(3);
    join
    test_mode_resets();
  endtask

  task automatic test_mode_resets();
    ahb_result_t r;

    step_off_sampling();
    test_mode = 1'b1;

    for (int round = 0; round < 6; round++) begin
      if (round % 3 != 2) begin
        reset_traffic(600);
        for (int w = 0; w < 64; w++) queue_beat(12, 64 * (round % 4) + w, rng.word64());
        wait_core(rng.range(100, 300));
        if (round % 3 == 0) begin
          assert_core_reset();
          #(RESET_MIN + real'(rng.range(0, 3000)) / 1000.0);
          release_core_reset();
        end else begin
          assert_core_reset();
          assert_fabric_reset();
          #(RESET_MIN + real'(rng.range(0, 3000)) / 1000.0);
          drive_core_reset(1'b1);
          release_fabric_reset();
        end
        wait_ready(300);
        for (int c = 0; c < CHANNELS; c++) check_flags(c, "after a reset in test mode");
        check_counter("after a reset in test mode");
        load_drain();
      end else begin
        expect_write(A_IRQ_ENABLE, 32'h3F0, RESP_OKAY, "IRQ_ENABLE");
        fork
          ahb_read(a_tap(3, phases[3][0], 0), r);
          begin
            @(ahb_address_taken);
            #(real'(rng.range(0, 3000)) / 1000.0);
            assert_fabric_reset();
            #(RESET_MIN);
            release_fabric_reset();
          end
        join
        expect_read(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a fabric reset in test mode");
        expect_read(A_IRQ_STATUS, 32'h0, "IRQ_STATUS after a fabric reset in test mode");
        wait_ready(300);
      end
    end

    step_off_sampling();
    test_mode = 1'b0;
    for (int c = 0; c < 3; c++) random_program(c, 3, 8192 * c, 8192 * c + 8192, 4, 40, 20);
    play(4'h7, seg_last, "after resets in test mode");
  endtask

  // ==========================================================================
  // Run: load beats across resets
  // ==========================================================================

  localparam int WINDOW_WORDS = 64;
  localparam int AFTER_WORDS  = 8;
  localparam int HOLD_LIMIT   = 200;

  typedef enum int {
    KIND_CORE,
    KIND_FABRIC,
    KIND_BOTH
  } reset_kind_t;

  typedef int index_list_t[$];

  typedef struct {
    int          word;
    logic [63:0] data;
    longint      sampled;
    bit          taken;
    bit          in_reset;
    int          round;
  } offer_t;

  typedef struct {
    reset_kind_t kind;
    bit          test_mode;
    longint      fell;
    longint      released;
    longint      first_taken;
  } load_round_t;

  offer_t      offers[$];
  bit          offer_pending;
  load_round_t load_rounds[$];
  int          readback_base[CHANNELS];
  longint      readback_after[CHANNELS];
  logic [63:0] readback_word[CHANNELS][WINDOW_WORDS];
  bit [1:0]    readback_seen[CHANNELS][WINDOW_WORDS];

  // Lane words of the read-back programs, two to a store word
  always @(core_pre) begin
    awc_playback p;
    longint      g;
    for (int c = 0; c < CHANNELS; c++) begin
      if (readback_base[c] >= 0) begin
        p = model.latest(c);
        if (p != null && p.e0 > readback_after[c]) begin
          g = core_edge - p.e0 - LATENCY;
          if (g >= 0 && g < 2 * WINDOW_WORDS) begin
            readback_word[c][g / 2][32 * (g % 2) +: 32] = lane(c);
            readback_seen[c][g / 2][g % 2]             = 1'b1;
          end
        end
      end
    end
  end

  function automatic index_list_t shuffled(int count);
    index_list_t list;
    int          index;
    int          swap;
    for (int i = 0; i < count; i++) list.push_back(i);
    for (int i = count - 1; i > 0; i--) begin
      index       = rng.range(0, i);
      swap        = list[i];
      list[i]     = list[index];
      list[index] = swap;
    end
    return list;
  endfunction

  function automatic string kind_name(reset_kind_t kind);
    case (kind)
      KIND_CORE:   return "core reset";
      KIND_FABRIC: return "fabric reset";
      default:     return "core and fabric reset";
    endcase
  endfunction

  function automatic bit reset_held(reset_kind_t kind);
    case (kind)
      KIND_CORE:   return !rst_core_n;
      KIND_FABRIC: return !rst_fabric_n;
      default:     return !rst_core_n || !rst_fabric_n;
    endcase
  endfunction

  // The load pins change at the falling edge of clk_core. A reset edge in
  // that step would race the driver, whose next beat depends on the reset.
  function automatic bit in_falling_step();
    realtime falling;
    falling = core_edge_time[core_edge % EDGE_RING] + core_period / 2.0;
    return $realtime > falling - 0.0005 && $realtime < falling + 0.0005;
  endfunction

  task automatic step_off_falling();
    while (in_falling_step()) #0.001;
  endtask

  // Data that differs from what the word holds, so a write of it shows
  function automatic logic [63:0] fresh_data(int word);
    logic [63:0] data;
    data = rng.word64();
    if (data === model.store[word]) data = ~data;
    return data;
  endfunction

  // Driven at a falling edge, so the next rising edge samples it
  function automatic void show_beat(int word, logic [63:0] data, bit in_reset, int round);
    offer_t o;
    o.word        = word;
    o.data        = data;
    o.sampled     = -1;
    o.taken       = 0;
    o.in_reset    = in_reset;
    o.round       = round;
    offers.push_back(o);
    offer_pending = 1;
    load_valid    = 1'b1;
    load_addr     = 12'(word);
    load_data     = data;
  endfunction

  // At a falling edge: whether the edge just passed took the beat on the pins
  function automatic bit beat_taken();
    bit taken;
    taken = load_taken_edge == core_edge;
    if (offer_pending) begin
      offers[offers.size() - 1].sampled = core_edge;
      offers[offers.size() - 1].taken   = taken;
      if (taken) offer_pending = 0;
    end
    return taken;
  endfunction

  task automatic hold_until_taken(string what);
    int waits;
    waits = 0;
    forever begin
      @(negedge clk_core);
      if (beat_taken()) break;
      waits++;
      if (waits > HOLD_LIMIT) begin
        fail($sformatf("%s not taken within %0d core cycles", what, HOLD_LIMIT));
        break;
      end
    end
  endtask

  // While the reset holds, a new beat at every falling edge. Outside test
  // mode the first two edges of a core reset still take beats. The beat
  // after each one taken goes to its word, so that the first beat refused
  // lands on the word of the last beat taken. In half the rounds the
  // beats keep changing after the release until load_ready is 1, so that a
  // beat refused at the release and written would show. From then on each
  // beat is held until taken. In half the rounds the first one goes to the
  // word of the last beat taken, which the write register still holds, and
  // in half the second one goes to the first one's word, so that a late
  // second write of the first beat would show.
  task automatic offer_across_reset(int round, reset_kind_t kind, index_list_t during, index_list_t after,
                                    index_list_t recent, int last_word, output longint first_taken);
    int word;
    int first;
    int count;
    int extra;
    bit same_word;
    bit change_after;
    bit pending;
    bit kept_apart;

    count        = 0;
    change_after = rng.chance(50);
    forever begin
      @(negedge clk_core);
      pending = offer_pending;
      if (beat_taken() && pending && kind != KIND_FABRIC) begin
        last_word  = offers[offers.size() - 1].word;
        kept_apart = 0;
        foreach (after[i]) if (after[i] == last_word) kept_apart = 1;
        if (!kept_apart) begin
          recent.push_back(last_word);
          count = 0;
        end
      end
      if (!reset_held(kind) && (load_ready || !change_after)) break;
      if (recent.size() > 0 && count == 0) word = recent[recent.size() - 1];
      else if (recent.size() > 0 && rng.chance(50)) word = recent[rng.range(0, recent.size() - 1)];
      else word = during[rng.range(0, during.size() - 1)];
      show_beat(word, fresh_data(word), reset_held(kind), round);
      count++;
    end

    first = rng.chance(50) ? last_word : after[0];
    show_beat(first, fresh_data(first), 0, round);
    hold_until_taken($sformatf("first load beat after the %s", kind_name(kind)));
    first_taken = core_edge;

    same_word = rng.chance(50);
    extra     = rng.range(1, AFTER_WORDS - 1);
    for (int i = 1; i <= extra; i++) begin
      word = (i == 1 && same_word) ? first : after[i];
      show_beat(word, fresh_data(word), 0, round);
      hold_until_taken($sformatf("load beat %0d after the %s", i + 1, kind_name(kind)));
    end
    load_valid    = 1'b0;
    offer_pending = 0;
  endtask

  // One minimum-length reset cutting a burst into a window of one bank. The
  // assertion falls just after an edge that took a beat, just before an edge
  // that would take one, or at random, and the release just before an edge,
  // just after one, or at random.
  //
  // Nine of the 27 rounds hold test_mode at 1 across the reset, one for each
  // pair of kind and placement, so that the reset acts at the edge after the
  // pin falls and ends at the edge after it rises. test_mode returns to 0
  // only after wait_ready, when every synchronizer has shifted the reset out,
  // because an earlier return would assert the reset again.
  task automatic reset_load_round(reset_kind_t kind, int start, int finish, int base);
    index_list_t order;
    index_list_t during;
    index_list_t after;
    index_list_t recent;
    bit          is_after[WINDOW_WORDS];
    int          round;
    longint      burst_start;
    int          goal;
    int          tries;
    real         lead;
    realtime     release_at;
    longint      first_taken;
    load_round_t r;

    round       = load_rounds.size();
    r.test_mode = (start + finish) % 3 == int'(kind);

    // eight words for the beats after the reset, the rest for those during it
    order = shuffled(WINDOW_WORDS);
    foreach (order[i]) begin
      is_after[order[i]] = i < AFTER_WORDS;
      if (i < AFTER_WORDS) after.push_back(base + order[i]);
      else during.push_back(base + order[i]);
    end

    // burst over the whole window
    order    = shuffled(WINDOW_WORDS);
    load_gap = rng.range(0, 30);
    foreach (order[i]) queue_beat((base + order[i]) / 256, (base + order[i]) % 256, rng.word64());
    burst_start = load_taken;
    goal        = rng.range(8, 40);
    while (load_taken < burst_start + goal) @(posedge clk_core);

    // assertion
    tries = 0;
    case (start)
      0: begin
        @(posedge clk_core);
        while (load_taken_edge != core_edge && tries < HOLD_LIMIT) begin
          @(posedge clk_core);
          tries++;
        end
        #0.002;
      end
      1: begin
        before_core_edge(0.003);
        while (!(load_valid && load_ready) && tries < HOLD_LIMIT) begin
          before_core_edge(0.003);
          tries++;
        end
      end
      default: #(real'(rng.range(0, 1400)) / 1000.0);
    endcase
    if (tries >= HOLD_LIMIT) model.plan(0, "no load beat near the reset");

    // drawn here, because the driver draws while the reset holds
    lead = real'(rng.range(0, 1400)) / 1000.0;

    if (r.test_mode) begin
      step_off_sampling();
      test_mode = 1'b1;
    end
    step_off_falling();
    r.kind = kind;
    if (kind != KIND_FABRIC) assert_core_reset();
    r.fell = core_edge;
    if (kind != KIND_CORE) assert_fabric_reset();

    // The sender drops the rest of the burst. A beat on the pins while the
    // clock is low meets the next edge inside the reset.
    load_direct = 1'b1;
    for (longint i = 0; i < load_taken - burst_start; i++) if (!is_after[order[i]]) recent.push_back(base + order[i]);
    if (load_valid && !clk_core) show_beat(int'(load_addr), load_data, 1, round);
    load_queue.delete();
    load_showing = 0;

    fork
      offer_across_reset(round, kind, during, after, recent, base + order[load_taken - burst_start - 1], first_taken);
      begin
        #(RESET_MIN);
        case (finish)
          0: begin
            release_at = core_pre_next + 0.001;
            while (release_at - 0.003 < $realtime) release_at += core_period;
            #(release_at - 0.003 - $realtime);
          end
          1: begin
            @(posedge clk_core);
            #0.002;
          end
          default: #(lead);
        endcase
        step_off_falling();
        if (kind != KIND_FABRIC) drive_core_reset(1'b1);
        r.released    = core_edge;
        ahb_free_time = -1.0;
        if (kind != KIND_CORE) release_fabric_reset();
      end
    join

    // handed back to the queue away from the falling edge
    @(posedge clk_core);
    load_direct   = 1'b0;
    r.first_taken = first_taken;
    load_rounds.push_back(r);

    if (kind != KIND_FABRIC) begin
      foreach (offers[i]) begin
        if (offers[i].round == round && offers[i].in_reset && offers[i].taken && (r.test_mode || offers[i].sampled > r.fell + 2))
          fail($sformatf("load beat taken at edge %0d during the %s", offers[i].sampled, kind_name(kind)));
      end
    end
    wait_ready(300);
    step_off_sampling();
    test_mode = 1'b0;
  endtask

  // A word that reads wrong is traced to the beat whose data it holds
  function automatic void explain_word(int word, logic [63:0] got);
    string how;
    string when;
    string mode;
    how = "";
    for (int i = offers.size() - 1; i >= 0 && how == ""; i--) begin
      if (offers[i].word == word && offers[i].data === got) begin
        when = offers[i].in_reset ? "during" : "after";
        mode = load_rounds[offers[i].round].test_mode ? " in test mode" : "";
        if (!offers[i].taken)
          how = $sformatf(", the data of the beat refused at edge %0d %s the %s of round %0d%s", offers[i].sampled,
                          when, kind_name(load_rounds[offers[i].round].kind), offers[i].round, mode);
        else
          how = $sformatf(", the data of the beat taken at edge %0d and not of a later one", offers[i].sampled);
      end
    end
    for (int i = offers.size() - 1; i >= 0 && how == ""; i--) begin
      if (offers[i].word == word && offers[i].taken && offers[i].data === model.store[word])
        how = $sformatf(", not the data of the beat taken at edge %0d", offers[i].sampled);
    end
    fail($sformatf("load beat written other than once: bank %0d word %0d reads %016h, expected %016h%s",
                   word / 256, word % 256, got, model.store[word], how));
  endfunction

  // Each window is played on its own channel with identity taps and unit
  // gain, so that every lane word is half a store word
  task automatic read_back_windows(int count, int bases[CHANNELS]);
    awc_playback       p;
    bit [CHANNELS-1:0] mask;
    bit                known;
    logic [31:0]       low;
    logic [31:0]       high;
    int                word;

    mask = '0;
    for (int c = 0; c < count; c++) begin
      if (!model.tap_known[c][0] || model.taps[c][0] !== identity_taps()) must_tap_write(c, 0, identity_taps());
      segments[c] = '{make_segment(8 * bases[c], 2 * WINDOW_WORDS, 0, 0, 2048, 4095)};
      seg_last[c] = 0;
      write_program(c, segments[c]);
      for (int i = 0; i < WINDOW_WORDS; i++) readback_seen[c][i] = 2'b00;
      readback_after[c] = core_edge;
      readback_base[c]  = bases[c];
      mask[c]           = 1'b1;
    end
    play(mask, seg_last, "load beats across resets, read back");

    for (int c = 0; c < count; c++) begin
      readback_base[c] = -1;
      p = model.latest(c);
      for (int i = 0; i < WINDOW_WORDS; i++) begin
        word = bases[c] + i;
        low  = p.group_word(2 * i, known);
        high = p.group_word(2 * i + 1, known);
        if ({high, low} !== model.store[word])
          model.plan(c, $sformatf("read-back lanes of bank %0d word %0d are not the stored word", word / 256, word % 256));
        else if (readback_seen[c][i] != 2'b11)
          fail($sformatf("bank %0d word %0d not read back", word / 256, word % 256));
        else if (readback_word[c][i] !== model.store[word])
          explain_word(word, readback_word[c][i]);
      end
    end
  endtask

  // Every kind of reset with every placement of its edges, in a drawn order,
  // four rounds to a read-back on four banks
  task automatic reset_load_phase();
    index_list_t rounds;
    index_list_t banks;
    int          bases[CHANNELS];
    int          count;
    int          item;
    int          kind;
    int          offered[3];
    int          taken[3];
    longint      soonest[3];
    longint      slowest[3];

    rng         = new(longint'(seed) + 2000);
    load_rng    = new(longint'(seed) + 3000);
    watchdog_ns = $realtime + 60000.0;
    offers.delete();
    load_rounds.delete();
    load_drain();

    rounds = shuffled(27);
    for (int n = 0; n < rounds.size(); n += CHANNELS) begin
      banks = shuffled(BANKS);
      count = (rounds.size() - n < CHANNELS) ? rounds.size() - n : CHANNELS;
      for (int c = 0; c < count; c++) begin
        item     = rounds[n + c];
        bases[c] = 256 * banks[c] + rng.range(0, 256 - WINDOW_WORDS);
        reset_load_round(reset_kind_t'(item / 9), (item / 3) % 3, item % 3, bases[c]);
      end
      read_back_windows(count, bases);
    end

    // summary by kind
    for (int k = 0; k < 3; k++) begin
      offered[k] = 0;
      taken[k]   = 0;
      soonest[k] = -1;
      slowest[k] = -1;
    end
    foreach (offers[i]) begin
      if (offers[i].in_reset) begin
        kind = int'(load_rounds[offers[i].round].kind);
        offered[kind]++;
        if (offers[i].taken) taken[kind]++;
      end
    end
    foreach (load_rounds[i]) begin
      kind = int'(load_rounds[i].kind);
      if (soonest[kind] < 0 || load_rounds[i].first_taken - load_rounds[i].released < soonest[kind])
        soonest[kind] = load_rounds[i].first_taken - load_rounds[i].released;
      if (load_rounds[i].first_taken - load_rounds[i].released > slowest[kind])
        slowest[kind] = load_rounds[i].first_taken - load_rounds[i].released;
    end
    for (int k = 0; k < 3; k++)
      $display("RESET_LOAD %s: %0d beats offered during it, %0d taken, first beat after it taken at release + %0d to %0d edges",
               kind_name(reset_kind_t'(k)), offered[k], taken[k], soonest[k], slowest[k]);
  endtask

  task automatic test_reset_load();
    watchdog_ns = 60000.0;
    fork
      load_all_banks(0);
      setup_taps(2);
    join
    reset_load_phase();
  endtask

  // ==========================================================================
  // Run: the load port across a core reset
  // ==========================================================================

  localparam int READY_FIXED  = 12;
  localparam int READY_RANDOM = 4;

  typedef struct {
    real    period;
    int     placed;
    longint fell;
    longint released;
    longint first_after;
    int     taken_in_reset;
    int     refused;
  } ready_round_t;

  ready_round_t ready_rounds[$];
  longint       ready_fell;
  longint       ready_released;

  // The two core periods of the part and of its faster grade
  function automatic real grade_period(int grade);
    return grade == 0 ? 0.714 : 0.666;
  endfunction

  function automatic bit same_period(real a, real b);
    return a - b < 0.0005 && b - a < 0.0005;
  endfunction

  // Reset edges stay out of the sampling steps and of the falling edge,
  // where the beats change
  task automatic step_off_edges();
    while (in_sampling_step() || in_falling_step()) #0.001;
  endtask

  // A new beat at every falling edge, so that every rising edge samples one.
  // Where the rule has the edge take it, the beat goes to an unused word of
  // the window. Where the edge must refuse it, the first one goes to the
  // word of the last beat taken, which the write register still holds, and
  // the others to a word written in the round or to an unused one. After the
  // release the first beat goes to that word in half the rounds, and the
  // second one to the first one's word in half of them.
  task automatic offer_every_edge(int round, index_list_t unused, index_list_t after, int extra);
    index_list_t written;
    int          word;
    int          last_word;
    int          first_word;
    int          shown_after;
    int          refused;
    bit          pending;
    bit          to_last;
    bit          same_word;
    longint      sample;

    last_word   = after[AFTER_WORDS - 1];
    first_word  = after[0];
    shown_after = 0;
    refused     = 0;
    to_last     = rng.chance(50);
    same_word   = rng.chance(50);
    forever begin
      @(negedge clk_core);
      pending = offer_pending;
      if (beat_taken() && pending) begin
        last_word = offers[offers.size() - 1].word;
        written.push_back(last_word);
      end
      if (ready_released >= 0 && (shown_after > extra || core_edge > ready_released + HOLD_LIMIT)) break;

      sample = core_edge + 1;
      if (ready_fell < 0 || sample <= ready_fell + 2) begin
        if (unused.size() > 0) word = unused.pop_front();
        else word = last_word;
      end else if (ready_released < 0 || sample <= ready_released + 3) begin
        if (refused == 0) word = last_word;
        else if (written.size() > 0 && (unused.size() == 0 || rng.chance(50))) word = written[rng.range(0, written.size() - 1)];
        else if (unused.size() > 0) word = unused.pop_front();
        else word = last_word;
        refused++;
      end else begin
        if (shown_after == 0) begin
          word       = to_last ? last_word : after[0];
          first_word = word;
        end else if (shown_after == 1 && same_word) begin
          word = first_word;
        end else begin
          word = after[shown_after];
        end
        shown_after++;
      end
      show_beat(word, fresh_data(word), !rst_core_n, round);
    end
    load_valid    = 1'b0;
    offer_pending = 0;
  endtask

  // One core reset of at least the minimum length with a beat offered at
  // every edge, falling offset ps after an edge. The period of the next
  // round is set while the reset holds, after the beats taken at its first
  // two edges are written, and the release is placed 3 ps before an edge,
  // 2 ps after one, or at the end of the drawn length.
  task automatic reset_ready_round(int offset, real next_period, int base);
    index_list_t  order;
    index_list_t  unused;
    index_list_t  after;
    ready_round_t r;
    load_round_t  l;
    int           round;
    int           pre;
    int           extra;
    int           finish;
    int           tries;
    real          hold;
    realtime      fell_at;
    longint       start;
    longint       sampled;
    int           waits;

    order = shuffled(WINDOW_WORDS);
    foreach (order[i]) begin
      if (i < AFTER_WORDS) after.push_back(base + order[i]);
      else unused.push_back(base + order[i]);
    end
    pre    = rng.range(3, 8);
    extra  = rng.range(2, AFTER_WORDS - 1);
    finish = rng.range(0, 2);
    hold   = RESET_MIN + real'(rng.range(0, int'(2000.0 * core_period))) / 1000.0;

    l.kind           = KIND_CORE;
    l.test_mode      = 0;
    l.fell           = -1;
    l.released       = -1;
    l.first_taken    = -1;
    round            = load_rounds.size();
    load_rounds.push_back(l);
    r.period         = core_period;
    r.first_after    = -1;
    r.taken_in_reset = 0;
    r.refused        = 0;
    ready_fell       = -1;
    ready_released   = -1;

    waits = 0;
    while (!load_ready && waits < 200) begin
      @(core_pre);
      waits++;
    end
    if (!load_ready) fail("load_ready still 0 with every channel idle, 200 core cycles after a reset");
    @(posedge clk_core);
    load_direct = 1'b1;
    start       = load_taken;
    fork
      offer_every_edge(round, unused, after, extra);
      begin
        tries = 0;
        while (load_taken < start + pre && tries < HOLD_LIMIT) begin
          @(posedge clk_core);
          tries++;
        end
        @(posedge clk_core);
        #(real'(offset) / 1000.0);
        step_off_edges();
        assert_core_reset();
        ready_fell = core_edge;
        fell_at    = $realtime;
        r.placed   = int'(($realtime - core_edge_time[core_edge % EDGE_RING]) * 1000.0);

        repeat (6) @(posedge clk_core);
        core_period_next = next_period;

        #(fell_at + hold - $realtime);
        case (finish)
          0: begin
            @(posedge clk_core);
            #(core_period - 0.003);
          end
          1: begin
            @(posedge clk_core);
            #0.002;
          end
          default: ;
        endcase
        step_off_edges();
        drive_core_reset(1'b1);
        ready_released = core_edge;
        ahb_free_time  = -1.0;
      end
    join

    @(posedge clk_core);
    load_direct = 1'b0;
    r.fell      = ready_fell;
    r.released  = ready_released;

    // Outside the reset every channel is idle, so each beat must be taken
    // where the rule does not refuse it. The refusals are checked at the
    // samples.
    foreach (offers[i]) begin
      if (offers[i].round != round || offers[i].sampled < 0) continue;
      sampled = offers[i].sampled;
      if (offers[i].taken) begin
        if (sampled > r.fell && sampled <= r.released) r.taken_in_reset++;
        if (sampled > r.released && r.first_after < 0) r.first_after = sampled;
      end else if (sampled <= r.fell) begin
        fail($sformatf("load beat refused at edge %0d before a core reset, with every channel idle", sampled));
      end else if (sampled <= r.fell + 2) begin
        fail($sformatf("load beat refused at edge %0d = k + %0d, before the core reset reaches load_ready",
                       sampled, sampled - r.fell));
      end else if (sampled > r.released + 3) begin
        fail($sformatf("load beat refused at edge %0d = r + %0d, with the core out of reset and every channel idle",
                       sampled, sampled - r.released));
      end else begin
        r.refused++;
      end
    end
    load_rounds[round].fell        = r.fell;
    load_rounds[round].released    = r.released;
    load_rounds[round].first_taken = r.first_after;
    ready_rounds.push_back(r);
    wait_ready(300);
  endtask

  // Every offset at both core periods in a drawn order, four rounds to a
  // read-back on four banks. The run's own period is set again in the last
  // reset.
  task automatic reset_ready_phase();
    index_list_t order;
    index_list_t banks;
    real         periods[$];
    int          offsets[$];
    int          bases[CHANNELS];
    int          count;
    int          item;
    int          span;
    int          swap;
    real         next;
    int          resets[2];
    int          earliest[2];
    int          latest[2];
    int          taken[2];
    int          refused[2];
    longint      soonest[2];
    longint      slowest[2];

    rng         = new(longint'(seed) + 4000);
    load_rng    = new(longint'(seed) + 5000);
    watchdog_ns = $realtime + 60000.0;
    offers.delete();
    load_rounds.delete();
    ready_rounds.delete();
    load_drain();
    wait_ready(300);

    for (int grade = 0; grade < 2; grade++) begin
      span = int'(grade_period(grade) * 1000.0);
      for (int i = 0; i < READY_FIXED + READY_RANDOM; i++) begin
        periods.push_back(grade_period(grade));
        if (i < READY_FIXED) offsets.push_back(2 + (i * (span - 5) + (READY_FIXED - 1) / 2) / (READY_FIXED - 1));
        else offsets.push_back(rng.range(2, span - 3));
      end
    end

    // the first round takes the period that runs now
    order = shuffled(periods.size());
    foreach (order[i]) begin
      if (same_period(periods[order[i]], core_period)) begin
        swap     = order[0];
        order[0] = order[i];
        order[i] = swap;
        break;
      end
    end
    if (!same_period(periods[order[0]], core_period))
      model.plan(0, $sformatf("reset_ready runs at 714 or 666 ps, not at %0d ps", int'(core_period * 1000.0)));

    for (int n = 0; n < order.size(); n += CHANNELS) begin
      banks = shuffled(BANKS);
      count = (order.size() - n < CHANNELS) ? order.size() - n : CHANNELS;
      for (int c = 0; c < count; c++) begin
        item     = order[n + c];
        next     = (n + c + 1 < order.size()) ? periods[order[n + c + 1]] : core_period_base;
        bases[c] = 256 * banks[c] + rng.range(0, 256 - WINDOW_WORDS);
        if (!same_period(core_period, periods[item]))
          model.plan(0, $sformatf("core period %0d ps in a round at %0d ps", int'(core_period * 1000.0), int'(periods[item] * 1000.0)));
        reset_ready_round(offsets[item], next, bases[c]);
      end
      read_back_windows(count, bases);
    end
    if (!same_period(core_period, core_period_base)) model.plan(0, "the run's core period was not set again");

    // summary by period
    for (int grade = 0; grade < 2; grade++) begin
      resets[grade]   = 0;
      earliest[grade] = -1;
      latest[grade]   = -1;
      taken[grade]    = 0;
      refused[grade]  = 0;
      soonest[grade]  = -1;
      slowest[grade]  = -1;
    end
    foreach (ready_rounds[i]) begin
      item = same_period(ready_rounds[i].period, grade_period(0)) ? 0 : 1;
      resets[item]++;
      taken[item]   += ready_rounds[i].taken_in_reset;
      refused[item] += ready_rounds[i].refused;
      if (earliest[item] < 0 || ready_rounds[i].placed < earliest[item]) earliest[item] = ready_rounds[i].placed;
      if (ready_rounds[i].placed > latest[item]) latest[item] = ready_rounds[i].placed;
      if (soonest[item] < 0 || ready_rounds[i].first_after - ready_rounds[i].released < soonest[item])
        soonest[item] = ready_rounds[i].first_after - ready_rounds[i].released;
      if (ready_rounds[i].first_after - ready_rounds[i].released > slowest[item])
        slowest[item] = ready_rounds[i].first_after - ready_rounds[i].released;
    end
    for (int grade = 0; grade < 2; grade++)
      $display("RESET_READY %0d ps: %0d core resets falling %0d to %0d ps after edge k, %0d beats taken and %0d refused from k + 1 to r + 3, first beat after the release at r + %0d to %0d",
               int'(grade_period(grade) * 1000.0), resets[grade], earliest[grade], latest[grade], taken[grade],
               refused[grade], soonest[grade], slowest[grade]);
  endtask

  task automatic test_reset_ready();
    watchdog_ns = 60000.0;
    fork
      load_all_banks(0);
      setup_taps(2);
    join
    reset_ready_phase();
  endtask

  // ==========================================================================
  // Run: random programs
  // ==========================================================================

  task automatic test_random();
    bit [CHANNELS-1:0] mask;
    bit [CHANNELS-1:0] first;
    int                low;
    int                banks;

    watchdog_ns = 60000.0;
    fork
      load_all_banks(25);
      setup_taps(6);
    join
    for (int round = 0; round < 14; round++) begin
      mask = CHANNELS'(rng.range(1, 15));
      for (int c = 0; c < CHANNELS; c++) begin
        if (mask[c]) begin
          low   = 2048 * rng.range(0, 15);
          banks = rng.range(1, 3);
          random_program(c, rng.range(1, 8), low, (low + 2048 * banks > STORE_SIZE) ? STORE_SIZE : low + 2048 * banks,
                         4, rng.chance(20) ? 300 : 60, rng.chance(20) ? 255 : 24);
        end
      end
      first = mask & CHANNELS'(rng.range(0, 15));
      if (first == 0) first = mask;
      for (int c = 0; c < CHANNELS; c++) if (first[c]) must_arm(c, seg_last[c]);
      settle_and_trigger();
      if ((mask & ~first) != 0) begin
        wait_core(rng.range(0, 200));
        for (int c = 0; c < CHANNELS; c++) if (mask[c] && !first[c]) must_arm(c, seg_last[c]);
        settle_and_trigger();
      end
      finish_programs(mask, $sformatf("random round %0d", round));
      if (rng.chance(30)) begin
        pulse_trigger(2);
        wait_core(30);
      end
      if (round % 4 == 3) begin
        load_gap = 30;
        queue_random(rng.range(0, 15), 0, 256);
        queue_wave(rng.range(0, 15), 0, 256, 127);
        load_drain();
        for (int c = 0; c < CHANNELS; c++) begin
          must_tap_write(c, pick_phase(c), random_taps());
          must_tap_write(c, pick_phase(c), shaped_taps(rng.range(0, 127)));
        end
      end
    end
  endtask

  // ==========================================================================
  // Run: stop commands
  // ==========================================================================

  task automatic test_stop();
    resp_t       resp;
    status_t     st;
    int          c;
    longint      target;
    segment_t    saved[$];
    awc_playback p;

    watchdog_ns = 50000.0;
    fork
      load_all_banks(0);
      setup_taps(3);
    join
    expect_write(A_IRQ_ENABLE, 32'h00F, RESP_OKAY, "enable done interrupts");

    // stop in mid-program while the other channels play on
    for (int round = 0; round < 4; round++) begin
      for (int ch = 0; ch < CHANNELS; ch++) random_program(ch, 4, 8192 * ch, 8192 * ch + 8192, 100, 160, 10);
      for (int ch = 0; ch < CHANNELS; ch++) must_arm(ch, seg_last[ch]);
      settle_and_trigger();
      c = round % CHANNELS;
      wait_core(rng.range(40, 400));
      stop(c, resp);
      if (resp != RESP_OKAY) fail("stop of a playing channel refused");
      wait_idle(c, 40);
      finish_programs(4'hF, "stop in mid-program");
      check_irq_status(32'h00F, "done bits after a stop");
      check_irq_pin(1, "done interrupt after a stop");
      expect_write(A_IRQ_STATUS, 32'h00F, RESP_OKAY, "clear");
      check_irq_pin(0, "cleared");
    end

    // stop of an armed channel: a later trigger starts nothing
    random_program(1, 2, 8192, 16384, 10, 20, 3);
    must_arm(1, seg_last[1]);
    wait_core(40);
    stop(1, resp);
    if (resp != RESP_OKAY) fail("stop of an armed channel refused");
    wait_idle(1, 40);
    pulse_trigger(2);
    wait_core(60);
    check_irq_status(32'h002, "done bit after stopping an armed channel");
    expect_write(A_IRQ_STATUS, 32'h002, RESP_OKAY, "clear");

    // stop straight after the arm
    random_program(2, 2, 16384, 24576, 10, 20, 3);
    must_arm(2, seg_last[2]);
    stop(2, resp);
    if (resp != RESP_OKAY) fail("stop right after an arm refused");
    wait_idle(2, 40);
    pulse_trigger(3);
    wait_core(60);
    check_irq_status(32'h004, "done bit after stopping an arming channel");
    expect_write(A_IRQ_STATUS, 32'h004, RESP_OKAY, "clear");

    // stop of an idle channel sets no done bit
    stop(3, resp);
    if (resp != RESP_OKAY) fail("stop of an idle channel refused");
    wait_fabric(40);
    check_irq_status(32'h000, "no done bit from stopping an idle channel");

    // stop against the natural end of a program, swept across the end
    for (int at = -70; at <= 30; at += 5) begin
      random_program(0, 2, 0, 8192, 20, 30, 5);
      must_arm(0, seg_last[0]);
      settle_and_trigger();
      target = model.latest(0).idle_edge() + at;
      while (core_edge < target) @(posedge clk_core);
      stop(0, resp);
      if (resp != RESP_OKAY) fail("stop near the end of a program refused");
      finish_programs(4'h1, $sformatf("stop %0d cycles from the end", at));
      check_irq_status(32'h001, "one done bit for a stop against the end");
      expect_write(A_IRQ_STATUS, 32'h001, RESP_OKAY, "clear");
      wait_fabric(30);
      check_irq_status(32'h000, "done set only once");
    end

    // after a stop the next arm starts with clean history and gain
    random_program(3, 5, 24576, 32768, 20, 60, 8);
    saved = segments[3];
    must_arm(3, seg_last[3]);
    settle_and_trigger();
    wait_core(120);
    stop(3, resp);
    finish_programs(4'h8, "stopped");
    segments[3] = saved;
    play(4'h8, seg_last, "replayed after a stop");
    expect_write(A_IRQ_STATUS, 32'hFFF, RESP_OKAY, "clear");

    // Stop beside a channel on the same bank. Channels 0 and 1 read bank 6
    // and channels 2 and 3 bank 12, each pair at different words on the
    // same edges, so the higher channel loses every fetch until the lower
    // one stops. No sample is zero, so the first zero word of the stopped
    // lane falls 7 edges after the stop edge and places it. The model
    // resolves fetches 8 edges late to learn which ones the stop removed,
    // and a fetch at the stop edge shows on the higher lane.
    for (int w = 0; w < 256; w++) begin
      queue_beat(6, w, rng.word64() | 64'h0101_0101_0101_0101);
      queue_beat(12, w, rng.word64() | 64'h0101_0101_0101_0101);
    end
    load_drain();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      segments[ch].delete();
      for (int s = 0; s < 64; s++)
        segments[ch].push_back(make_segment(2048 * ((ch < 2) ? 6 : 12) + 1000 * (ch % 2) + 16 * s + 4, 4, 0, 0, 2048, 4095));
      if (underruns(segments[ch])) fail("bench plan: shared-bank program underruns");
      seg_last[ch] = 63;
      write_program(ch, segments[ch]);
    end
    model.lag          = LATENCY - FIRST_LOAD + 1;
    model.locate_stops = 1;
    for (int round = 0; round < 4; round++) begin
      for (int ch = 0; ch < CHANNELS; ch++) must_arm(ch, seg_last[ch]);
      settle_and_trigger();
      target = model.latest(0).e0 + FIRST_LOAD + rng.range(2, 30);
      while (core_edge < target) @(posedge clk_core);
      for (int n = 0; n < 2; n++) begin
        stop(2 * ((n + round) % 2), resp);
        if (resp != RESP_OKAY) fail("stop beside a shared bank refused");
      end
      finish_programs(4'hF, $sformatf("stop beside a shared bank, round %0d", round));
      for (int ch = 0; ch < CHANNELS; ch += 2) begin
        p = model.latest(ch);
        if (!p.located) fail($sformatf("stop of channel %0d never reached its lane", ch));
        else if (p.stop_edge < p.stop_sent_edge || p.stop_edge > p.stop_answer_edge)
          fail($sformatf("channel %0d stopped at edge %0d, outside %0d..%0d", ch, p.stop_edge, p.stop_sent_edge, p.stop_answer_edge));
      end
      expect_write(A_IRQ_STATUS, 32'hFFF, RESP_OKAY, "clear");
    end
    model.locate_stops = 0;
    model.lag          = 0;
  endtask

  // ==========================================================================
  // Run: underrun of short slots
  // ==========================================================================

  function automatic awc_playback probe_segments(int c, segment_t list[$]);
    logic [63:0] words[$];
    foreach (list[s]) words.push_back(model.taps[c][list[s].phase]);
    return model.probe_program(c, 0, list, words);
  endfunction

  // Gapless head, then one-cycle slots until one underruns, then a gapless
  // tail of tail_cycles. Later slots never move earlier fetches, so the
  // underrun is in the last one-cycle slot, and with no tail it is in the
  // last group of the program.
  task automatic underrun_program(int c, int tail_cycles);
    awc_playback p;
    int          low;
    int          left;
    int          length;

    low = 8192 * c;
    segments[c].delete();
    for (int s = 0; s < 2; s++) append_gapless(c, low, low + 8192, 4, 8, 6);
    p = probe_segments(c, segments[c]);
    while (!p.underrun && segments[c].size() < 40) begin
      segments[c].push_back(random_segment(low, low + 8192, 1, 1, 2, pick_phase(c)));
      p = probe_segments(c, segments[c]);
    end
    if (!p.underrun || p.underrun_edge != p.e0 + FIRST_LOAD - 1 + p.groups)
      fail($sformatf("bench plan: channel %0d program does not underrun in its last group", c));

    left = tail_cycles;
    while (left > 0) begin
      length = (left > 60) ? rng.range(20, 40) : left;
      segments[c].push_back(random_segment(low, low + 8192, length, length, 6, pick_phase(c)));
      left -= length;
    end
    seg_last[c] = segments[c].size() - 1;
    write_program(c, segments[c]);
  endtask

  // Every lane word of an underrunning program up to the underrun edge is
  // exact, and every one after it up to the program's last edge is 0.
  function automatic void check_muted(int c, string what);
    awc_playback p;
    longint      exact_words;
    longint      last_seen;
    p = model.latest(c);
    if (p == null || !p.underrun) begin
      fail($sformatf("%s: channel %0d has no underrunning program", what, c));
      return;
    end
    exact_words = p.underrun_edge - (p.e0 + LATENCY) + 1;
    if (exact_words < 0) exact_words = 0;
    if (p.words_checked != exact_words || p.words_matched != exact_words)
      fail($sformatf("%s: channel %0d matched %0d of %0d lane words before the underrun, expected %0d",
                     what, c, p.words_matched, p.words_checked, exact_words));
    last_seen = (core_edge - 1 < p.last_edge()) ? core_edge - 1 : p.last_edge();
    if (p.words_muted < last_seen - p.underrun_edge)
      fail($sformatf("%s: channel %0d compared %0d muted lane words, expected at least %0d",
                     what, c, p.words_muted, last_seen - p.underrun_edge));
  endfunction

  task automatic test_underrun();
    segment_t    s;
    int          want;
    status_t     st;
    resp_t       resp;
    awc_playback p;
    longint      target;
    int          polls;

    watchdog_ns = 40000.0;
    fork
      load_all_banks(0);
      setup_taps(2);
    join
    expect_write(A_IRQ_ENABLE, 32'hF00, RESP_OKAY, "enable underrun interrupts");

    for (int round = 0; round < 8; round++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        segments[c].delete();
        for (int i = 0; i < rng.range(3, 12); i++) begin
          if (round == 0 && c == 0) s = make_segment(8 * rng.range(0, 900) + 7, 1, 0, pick_phase(c), 2048, 4095);
          else if (round == 0 && c == 3) s = random_segment(8192 * c, 8192 * c + 8192, 4, 10, 6, pick_phase(c));
          else s = random_segment(8192 * c, 8192 * c + 8192, 1, rng.chance(60) ? 3 : 8, 6, pick_phase(c));
          segments[c].push_back(s);
        end
        seg_last[c] = segments[c].size() - 1;
        write_program(c, segments[c]);
      end
      for (int c = 0; c < CHANNELS; c++) must_arm(c, seg_last[c]);

      // snapshots must see the cleared flags before the next underrun
      wait_fabric(40);
      for (int c = 0; c < CHANNELS; c++) begin
        read_status(c, st);
        if (st.underrun) fail($sformatf("underrun flag of channel %0d not cleared by the arm", c));
      end
      settle_and_trigger();
      finish_programs(4'hF, $sformatf("underrun round %0d", round));
      if (round == 0 && (!model.underrun_flag[0] || model.underrun_flag[3])) fail("bench plan: round 0 underrun pattern");
      want = 32'h00F;
      for (int c = 0; c < CHANNELS; c++) if (model.underrun_flag[c]) want |= 32'h100 << c;
      for (int c = 0; c < CHANNELS; c++) if (model.underrun_flag[c]) check_muted(c, $sformatf("underrun round %0d", round));
      check_irq_status(want, $sformatf("underrun round %0d", round));
      check_irq_pin(want > 32'h0FF, "underrun interrupt");
      expect_write(A_IRQ_STATUS, 32'hFFF, RESP_OKAY, "clear");
    end

    // Underrun in the last group: the last seven groups are muted in the
    // pipeline. Channel 0 plays a gapless program beside them.
    random_program(0, 3, 0, 8192, 4, 20, 6);
    for (int c = 1; c < CHANNELS; c++) underrun_program(c, 0);
    for (int c = 0; c < CHANNELS; c++) must_arm(c, seg_last[c]);
    settle_and_trigger();
    finish_programs(4'hF, "underrun in the last group");
    if (model.underrun_flag[0]) fail("bench plan: gapless program underruns");
    for (int c = 1; c < CHANNELS; c++) check_muted(c, "underrun in the last group");
    check_irq_status(32'hE0F, "underrun in the last group");
    expect_write(A_IRQ_STATUS, 32'hFFF, RESP_OKAY, "clear");

    // Stop after an underrun with groups in the pipeline. The address phase
    // falls first just after the underrun edge, then from 30 to 2 edges
    // before the last load in steps of 2, so that the stop is taken in
    // RUNNING, DRAINING or IDLE. The stop leaves the flag set and the lane
    // at 0.
    for (int step = 0; step < 16; step++) begin
      underrun_program(2, 160);
      must_arm(2, seg_last[2]);
      settle_and_trigger();
      p = model.latest(2);
      if (step == 0) target = p.underrun_edge + 1;
      else target = p.e0 + FIRST_LOAD - 1 + p.groups - 32 + 2 * step;
      if (target <= p.underrun_edge) fail("bench plan: stop before the underrun edge");
      while (core_edge < target) @(posedge clk_core);
      stop(2, resp);
      finish_programs(4'h4, $sformatf("stop after an underrun, step %0d", step));
      check_muted(2, $sformatf("stop after an underrun, step %0d", step));
      check_irq_status(32'h404, $sformatf("stop after an underrun, step %0d", step));
      expect_write(A_IRQ_STATUS, 32'hFFF, RESP_OKAY, "clear");
    end

    // the next arm clears the flag and the lane plays again
    random_program(2, 4, 16384, 24576, 4, 30, 6);
    play(4'h4, seg_last, "gapless program after a stopped underrun");
    check_flags(2, "gapless program after a stopped underrun");
    expect_write(A_IRQ_STATUS, 32'hFFF, RESP_OKAY, "clear");

    // Core reset after an underrun: flag and pipeline cleared, lane at 0,
    // then the channel plays again.
    underrun_program(1, 200);
    must_arm(1, seg_last[1]);
    settle_and_trigger();
    polls = 0;
    do begin
      read_status(1, st);
      polls++;
    end while (!st.underrun && polls < 60);
    if (!st.underrun) fail("underrun flag of channel 1 never seen");
    if (st.state != 3) fail($sformatf("bench plan: channel 1 in state %0d at the core reset", st.state));
    check_irq_status(32'h200, "underrun before a core reset");
    assert_core_reset();
    #(RESET_MIN);
    release_core_reset();
    wait_ready(300);
    for (int c = 0; c < CHANNELS; c++) check_flags(c, "core reset after an underrun");
    check_muted(1, "core reset after an underrun");
    expect_write(A_IRQ_STATUS, 32'hFFF, RESP_OKAY, "clear");
    random_program(1, 4, 8192, 16384, 4, 30, 6);
    play(4'h2, seg_last, "gapless program after a core reset");
    check_flags(1, "gapless program after a core reset");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    errors              = 0;
    mismatches          = 0;
    words_exact         = 0;
    words_other         = 0;
    words_muted         = 0;
    crossing_waits_max  = 0;
    core_samples_released = 0;
    core_samples_held   = 0;
    watchdog_ns         = 0.0;
    core_checks         = 0;
    lane_checks         = 0;
    fabric_checks       = 0;
    fabric_reset_count  = 0;
    core_reset_count    = 0;
    last_arm_edge       = 0;
    ahb_free_time       = -1.0;
    idle_busy_transfers = 0;
    trigger_last        = 0;
    load_gap            = 0;
    load_showing        = 0;
    load_taken          = 0;
    load_taken_edge     = 0;
    load_direct         = 0;
    offer_pending       = 0;
    for (int c = 0; c < CHANNELS; c++) readback_base[c] = -1;
    fabric_low_edges    = 0;
    fabric_high_edges   = 0;
    data_phase          = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      first_nonzero[c] = -1;
      start_edge[c]    = -1;
      seg_last[c]      = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng      = new(longint'(seed));
    load_rng = new(longint'(seed) + 1000);
    model    = new();

    rst_core_n   = 1'b0;
    rst_fabric_n = 1'b0;
    trigger      = 1'b0;
    load_valid   = 1'b0;
    load_addr    = '0;
    load_data    = '0;
    ahb_hsel     = 1'b0;
    ahb_haddr    = '0;
    ahb_htrans   = 2'b00;
    ahb_hwrite   = 1'b0;
    ahb_hsize    = 3'd2;
    ahb_hwdata   = '0;
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    scan_in      = 8'h00;

    model_selfcheck();

    // Power-up: both resets at their minimum length from an unknown state
    fork
      begin
        repeat (4) @(posedge clk_core);
        core_checks = 1;
        repeat (4) @(posedge clk_core);
        lane_checks = 1;
      end
      begin
        repeat (1) @(posedge clk_fabric);
        fabric_checks = 1;
      end
    join_none
    #(fabric_phase + RESET_MIN + 0.1);
    step_off_sampling();
    rst_core_n   = 1'b1;
    rst_fabric_n = 1'b1;
    wait_fabric(2);
    wait_ready(300);

    case (test_name)
      "workload":     test_workload();
      "seams":        test_seams();
      "conflict":     test_conflict();
      "load":         test_load();
      "ahb":          test_ahb();
      "reset_core":   test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_both":   test_reset_both();
      "reset_sweep":  test_reset_sweep();
      "reset_test_mode": test_reset_test_mode();
      "reset_load":   test_reset_load();
      "reset_ready":  test_reset_ready();
      "random":       test_random();
      "stop":         test_stop();
      "underrun":     test_underrun();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    // A phase appended to a run draws from its own seed stream
    if ($value$plusargs("then=%s", then_name)) begin
      if (then_name == "reset_load") reset_load_phase();
      else if (then_name == "reset_ready") reset_ready_phase();
      else fail($sformatf("unknown phase %s", then_name));
    end

    wait_core(40);
    finish_bench();
  end

endmodule
