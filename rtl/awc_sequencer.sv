// ==========================================================================
// awc_sequencer.sv
// Channel control, descriptor queues, fetches and gain ramp
// ==========================================================================

module awc_sequencer
  import awc_pkg::*;
(
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst,
  input  logic             trigger_event,

  input  logic             x_valid,
  input  logic [2:0]       x_op,
  input  logic [6:0]       x_index,
  input  logic             x_half,
  input  logic [31:0]      x_wdata,
  input  logic [5:0]       x_seg_last,
  output logic             x_done,
  output logic             x_error,
  output logic [31:0]      x_rdata,

  input  logic             load_busy,

  output logic             desc_ren,
  output logic [5:0]       desc_raddr,
  input  logic [63:0]      desc_rdata,

  output logic             tap_ce,
  output logic             tap_we,
  output logic [6:0]       tap_addr,
  output logic [63:0]      tap_wdata,
  input  logic [63:0]      tap_rdata,

  output logic             req_valid,
  output logic [3:0]       req_bank,
  output logic [7:0]       req_word,
  output logic             fetch_valid,
  output logic [2:0]       fetch_offset,
  output logic [3:0]       fetch_count,
  output logic [3:0]       fetch_masked,
  input  logic             conflict,

  output logic             window_clear,
  output logic             window_load,
  input  logic             fifo_low,
  output logic             tap_shift,
  output logic [3:0][11:0] lane_gain,

  output logic [2:0]       state,
  output logic             conflict_flag,
  output logic             underrun_flag
);

  // --------------------------------------------------------------------------
  // Sizes and types
  // --------------------------------------------------------------------------

  // Three first fetches cover the three-cycle loop from a pop to the refill
  // landing, and sixteen segments cover the window trailing the fetches by up
  // to twelve one-cycle slots, so the fetch schedule never waits for a read.
  localparam int FETCH_QUEUE = 3;
  localparam int FETCH_BITS  = 44;
  localparam int SEG_BITS    = 4;
  localparam int SEG_QUEUE   = 1 << SEG_BITS;

  // one fetch, with what is left of its slot after it
  typedef struct packed {
    logic [11:0] word;
    logic [2:0]  offset;
    logic [3:0]  count;
    logic [3:0]  masked;
    logic [11:0] remain;
    logic [7:0]  masked_left;
    logic        last;
  } fetch_t;

  // --------------------------------------------------------------------------
  // State decode
  // --------------------------------------------------------------------------

  logic [2:0] state_q;
  logic       idle;
  logic       arming;
  logic       armed;
  logic       running;
  logic       draining;

  assign idle     = (state_q == ST_IDLE);
  assign arming   = (state_q == ST_ARMING);
  assign armed    = (state_q == ST_ARMED);
  assign running  = (state_q == ST_RUNNING);
  assign draining = (state_q == ST_DRAINING);

  assign state = state_q;

  // --------------------------------------------------------------------------
  // Commands from the crossing
  // --------------------------------------------------------------------------

  // The command is decoded into flops first and acts one edge later, so
  // the crossing never drives the fetch and load logic directly.
  logic command_valid_q;
  logic command_arm_q;
  logic command_stop_q;
  logic command_desc_read_q;
  logic command_tap_read_q;
  logic command_tap_write_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid_q     <= 1'b0;
      command_arm_q       <= 1'b0;
      command_stop_q      <= 1'b0;
      command_desc_read_q <= 1'b0;
      command_tap_read_q  <= 1'b0;
      command_tap_write_q <= 1'b0;
    end else begin
      command_valid_q     <= x_valid;
      command_arm_q       <= x_valid & (x_op == OP_ARM);
      command_stop_q      <= x_valid & (x_op == OP_STOP);
      command_desc_read_q <= x_valid & (x_op == OP_DESC_READ);
      command_tap_read_q  <= x_valid & (x_op == OP_TAP_READ);
      command_tap_write_q <= x_valid & (x_op == OP_TAP_WRITE);
    end
  end

  logic command_space;
  logic arm_taken;
  logic desc_read_taken;
  logic tap_read_taken;
  logic tap_low_taken;
  logic tap_high_taken;

  assign command_space   = command_desc_read_q | command_tap_read_q | command_tap_write_q;
  assign arm_taken       = command_arm_q & idle;
  assign desc_read_taken = command_desc_read_q & idle;
  assign tap_read_taken  = command_tap_read_q & idle;
  assign tap_low_taken   = command_tap_write_q & idle & ~x_half;
  assign tap_high_taken  = command_tap_write_q & idle & x_half;

  // reply one edge after the memory access
  logic reply_pending_q;
  logic reply_error_q;
  logic reply_desc_q;
  logic reply_tap_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      reply_pending_q <= 1'b0;
      reply_error_q   <= 1'b0;
      reply_desc_q    <= 1'b0;
      reply_tap_q     <= 1'b0;
      x_done          <= 1'b0;
      x_error         <= 1'b0;
      x_rdata         <= '0;
    end else begin
      reply_pending_q <= command_valid_q;
      reply_error_q   <= (command_arm_q | command_space) & ~idle;
      reply_desc_q    <= desc_read_taken;
      reply_tap_q     <= tap_read_taken;
      x_done          <= reply_pending_q;
      x_error         <= reply_error_q;
      if (reply_desc_q) begin
        x_rdata <= x_half ? desc_rdata[63:32] : desc_rdata[31:0];
      end else if (reply_tap_q) begin
        x_rdata <= x_half ? tap_rdata[63:32] : tap_rdata[31:0];
      end
    end
  end

  // low half of a tap word, held until its high half
  logic [31:0] tap_low_q;

  always_ff @(posedge clk) begin
    if (tap_low_taken) begin
      tap_low_q <= x_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Channel state
  // --------------------------------------------------------------------------

  logic [5:0] seg_last_q;
  logic [2:0] drain_q;
  logic [2:0] lead_q;
  logic       armed_ready;
  logic       start;
  logic       final_load;

  assign start = armed & trigger_event & ~command_stop_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= ST_IDLE;
    end else if (command_stop_q) begin
      state_q <= ST_IDLE;
    end else begin
      case (state_q)
        ST_IDLE: begin
          if (arm_taken) begin
            state_q <= ST_ARMING;
          end
        end
        ST_ARMING: begin
          if (armed_ready) begin
            state_q <= ST_ARMED;
          end
        end
        ST_ARMED: begin
          if (start) begin
            state_q <= ST_RUNNING;
          end
        end
        ST_RUNNING: begin
          if (final_load) begin
            state_q <= ST_DRAINING;
          end
        end
        ST_DRAINING: begin
          if (drain_q == 3'd0) begin
            state_q <= ST_IDLE;
          end
        end
        default: begin
          state_q <= ST_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (arm_taken) begin
      seg_last_q <= x_seg_last;
    end
  end

  // DRAINING holds until the last group has left the rounding stage
  always_ff @(posedge clk) begin
    if (final_load) begin
      drain_q <= 3'd6;
    end else if (draining) begin
      drain_q <= drain_q - 3'd1;
    end
  end

  // the first group enters the window six edges after the start
  always_ff @(posedge clk) begin
    if (rst) begin
      lead_q <= 3'd0;
    end else if (start) begin
      lead_q <= 3'd5;
    end else if (running && lead_q != 3'd0) begin
      lead_q <= lead_q - 3'd1;
    end
  end

  assign window_load  = running & (lead_q == 3'd0) & ~command_stop_q;
  assign window_clear = arming;

  // --------------------------------------------------------------------------
  // Descriptor reader
  // --------------------------------------------------------------------------

  logic [6:0]  read_index_q;
  logic        read_busy_q;
  logic        raw_valid_q;
  logic [63:0] raw_q;
  logic [6:0]  write_index_q;
  logic [6:0]  play_index_q;
  logic [1:0]  fetch_fill_q;
  logic        fetch_take;
  logic [2:0]  fetch_pending;
  logic        fetch_room;
  logic [6:0]  seg_fill;
  logic        seg_room;
  logic        program_read;
  logic        sequencer_read;

  // Count the pop at this edge, so the queue refills at one entry a cycle.
  assign fetch_pending  = {1'b0, fetch_fill_q} + {2'b0, read_busy_q} + {2'b0, raw_valid_q};
  assign fetch_room     = fetch_pending < (3'(FETCH_QUEUE) + {2'b0, fetch_take});
  assign seg_fill       = read_index_q - play_index_q;
  assign seg_room       = seg_fill < 7'(SEG_QUEUE);
  assign program_read   = read_index_q <= {1'b0, seg_last_q};
  assign sequencer_read = (arming | armed | running) & program_read & fetch_room & seg_room;

  always_ff @(posedge clk) begin
    if (rst || arm_taken) begin
      read_index_q  <= '0;
      read_busy_q   <= 1'b0;
      raw_valid_q   <= 1'b0;
      write_index_q <= '0;
    end else begin
      read_busy_q <= sequencer_read;
      raw_valid_q <= read_busy_q;
      if (sequencer_read) begin
        read_index_q <= read_index_q + 7'd1;
      end
      if (raw_valid_q) begin
        write_index_q <= write_index_q + 7'd1;
      end
    end
  end

  // The memory holds its output until the next read, so no enable is needed.
  always_ff @(posedge clk) begin
    raw_q <= desc_rdata;
  end

  assign desc_ren   = desc_read_taken | sequencer_read;
  assign desc_raddr = idle ? x_index[5:0] : read_index_q[5:0];

  // descriptor fields
  logic [14:0] raw_start;
  logic [9:0]  raw_length;
  logic [7:0]  raw_delay;
  logic [6:0]  raw_phase;
  logic [11:0] raw_gain;
  logic [11:0] raw_slope;

  assign raw_start  = raw_q[14:0];
  assign raw_length = raw_q[24:15];
  assign raw_delay  = raw_q[32:25];
  assign raw_phase  = raw_q[39:33];
  assign raw_gain   = raw_q[51:40];
  assign raw_slope  = raw_q[63:52];

  // --------------------------------------------------------------------------
  // First fetch of each slot
  // --------------------------------------------------------------------------

  fetch_t      first_fetch;
  logic [14:0] first_address;
  logic [3:0]  first_span;
  logic [12:0] slot_samples;
  logic [12:0] first_remain;

  always_comb begin
    first_address = raw_start - {7'd0, raw_delay};
    first_span    = 4'd8 - {1'b0, first_address[2:0]};
    slot_samples  = {1'b0, raw_length, 2'b00} + 13'd4;

    first_fetch.word   = first_address[14:3];
    first_fetch.offset = first_address[2:0];
    if (raw_length == 10'd0 && !first_address[2]) begin
      first_fetch.count = 4'd4;
    end else begin
      first_fetch.count = first_span;
    end

    if (raw_delay >= {4'd0, first_fetch.count}) begin
      first_fetch.masked = first_fetch.count;
    end else begin
      first_fetch.masked = raw_delay[3:0];
    end

    first_remain             = slot_samples - {9'd0, first_fetch.count};
    first_fetch.remain       = first_remain[11:0];
    first_fetch.masked_left  = raw_delay - {4'd0, first_fetch.masked};
    first_fetch.last         = (first_remain == 13'd0);
  end

  // --------------------------------------------------------------------------
  // Fetch queue and next fetch
  // --------------------------------------------------------------------------

  fetch_t [FETCH_QUEUE-1:0] fetch_queue_q;
  fetch_t [FETCH_QUEUE-1:0] fetch_queue_next;
  logic [1:0]               fetch_slot;
  fetch_t                   next_q;
  logic                     next_valid_q;
  fetch_t                   follow;
  logic                     issue;

  assign fetch_slot = fetch_fill_q - {1'b0, fetch_take};

  always_comb begin
    fetch_queue_next = fetch_queue_q;
    if (fetch_take) begin
      fetch_queue_next = fetch_queue_q >> FETCH_BITS;
    end
    if (raw_valid_q) begin
      fetch_queue_next[fetch_slot] = first_fetch;
    end
  end

  always_ff @(posedge clk) begin
    fetch_queue_q <= fetch_queue_next;
  end

  always_ff @(posedge clk) begin
    if (rst || arm_taken) begin
      fetch_fill_q <= 2'd0;
    end else begin
      fetch_fill_q <= fetch_slot + {1'b0, raw_valid_q};
    end
  end

  // next fetch of the same slot
  always_comb begin
    follow.word   = next_q.word + 12'd1;
    follow.offset = 3'd0;
    if (next_q.remain >= 12'd8) begin
      follow.count = 4'd8;
    end else begin
      follow.count = {1'b0, next_q.remain[2:0]};
    end

    if (next_q.masked_left >= {4'd0, follow.count}) begin
      follow.masked = follow.count;
    end else begin
      follow.masked = next_q.masked_left[3:0];
    end

    follow.remain      = next_q.remain - {8'd0, follow.count};
    follow.masked_left = next_q.masked_left - {4'd0, follow.masked};
    follow.last        = (next_q.remain <= 12'd8);
  end

  assign fetch_take = (fetch_fill_q != 2'd0) & (~next_valid_q | (issue & next_q.last));

  always_ff @(posedge clk) begin
    if (rst || arm_taken) begin
      next_valid_q <= 1'b0;
    end else if (fetch_take) begin
      next_valid_q <= 1'b1;
    end else if (issue && next_q.last) begin
      next_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_take) begin
      next_q <= fetch_queue_q[0];
    end else if (issue) begin
      next_q <= follow;
    end
  end

  // --------------------------------------------------------------------------
  // Credit and request register
  // --------------------------------------------------------------------------

  logic [5:0] credit_q;
  logic [6:0] credit_sum;

  assign issue = (running | start) & ~command_stop_q & next_valid_q & (credit_q >= {2'd0, next_q.count});

  // Credit above 32 exists only after an underrun, so it saturates there.
  always_comb begin
    credit_sum = {1'b0, credit_q};
    if (issue) begin
      credit_sum = credit_sum - {3'd0, next_q.count};
    end
    if (window_load) begin
      credit_sum = credit_sum + 7'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || arm_taken) begin
      credit_q <= 6'(FIFO_CAP);
    end else if (credit_sum[6]) begin
      credit_q <= 6'd63;
    end else begin
      credit_q <= credit_sum[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid   <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      req_valid   <= issue & (next_q.masked != next_q.count);
      fetch_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      req_bank     <= next_q.word[11:8];
      req_word     <= next_q.word[7:0];
      fetch_offset <= next_q.offset;
      fetch_count  <= next_q.count;
      fetch_masked <= next_q.masked;
    end
  end

  // --------------------------------------------------------------------------
  // Segment queue
  // --------------------------------------------------------------------------

  logic [SEG_QUEUE-1:0][9:0]  queue_length_q;
  logic [SEG_QUEUE-1:0][11:0] queue_gain_q;
  logic [SEG_QUEUE-1:0][11:0] queue_slope_q;
  logic [SEG_QUEUE-1:0][6:0]  queue_phase_q;
  logic [SEG_QUEUE-1:0]       queue_last_q;

  logic                       raw_last;

  assign raw_last = (write_index_q[5:0] == seg_last_q);

  // An entry is written once per segment and read many times, so each entry
  // has a clock gate of its own in place of a hold multiplexer on every bit.
  for (genvar e = 0; e < SEG_QUEUE; e++) begin : g_queue
    logic        entry_clk;
    logic [9:0]  length_q;
    logic [11:0] gain_q;
    logic [11:0] slope_q;
    logic [6:0]  phase_q;
    logic        last_q;

    awc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (raw_valid_q && write_index_q[SEG_BITS-1:0] == SEG_BITS'(e)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      length_q <= raw_length;
      gain_q   <= raw_gain;
      slope_q  <= raw_slope;
      phase_q  <= raw_phase;
      last_q   <= raw_last;
    end

    assign queue_length_q[e] = length_q;
    assign queue_gain_q[e]   = gain_q;
    assign queue_slope_q[e]  = slope_q;
    assign queue_phase_q[e]  = phase_q;
    assign queue_last_q[e]   = last_q;
  end

  // --------------------------------------------------------------------------
  // Group tags for the window
  // --------------------------------------------------------------------------

  logic        play_seam_q;
  logic [9:0]  play_remain_q;
  logic        play_last_q;
  logic [11:0] play_gain_q;
  logic [11:0] play_slope_q;
  logic        head_ready;
  logic [9:0]  head_length;
  logic        head_last;
  logic        advance;

  assign head_ready  = play_index_q < write_index_q;
  assign head_length = queue_length_q[play_index_q[SEG_BITS-1:0]];
  assign head_last   = queue_last_q[play_index_q[SEG_BITS-1:0]];

  // A seam whose descriptor has not arrived (only after an underrun) is
  // retried at the next load, so the program still ends.
  assign advance = window_load & play_seam_q & head_ready;

  always_comb begin
    if (play_seam_q) begin
      final_load = advance & head_last & (head_length == 10'd0);
    end else begin
      final_load = window_load & play_last_q & (play_remain_q == 10'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || arm_taken) begin
      play_index_q <= '0;
      play_seam_q  <= 1'b1;
    end else if (advance) begin
      play_index_q <= play_index_q + 7'd1;
      play_seam_q  <= (head_length == 10'd0);
    end else if (window_load && !play_seam_q) begin
      play_seam_q  <= (play_remain_q == 10'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      play_remain_q <= head_length;
      play_last_q   <= head_last;
      play_gain_q   <= queue_gain_q[play_index_q[SEG_BITS-1:0]];
      play_slope_q  <= queue_slope_q[play_index_q[SEG_BITS-1:0]];
    end else if (window_load && !play_seam_q) begin
      play_remain_q <= play_remain_q - 10'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Tap words
  // --------------------------------------------------------------------------

  // The filter holds the current and next tap words and the memory output
  // holds the one after, so each shift reads two segments ahead.
  logic [6:0] tap_index_q;
  logic       tap_exists;
  logic       tap_written;
  logic       fill_step;
  logic       tap_fetch;

  assign tap_exists  = tap_index_q <= {1'b0, seg_last_q};
  assign tap_written = tap_index_q < write_index_q;
  assign fill_step   = arming & ~tap_index_q[1] & (tap_written | ~tap_exists);
  assign tap_shift   = advance | fill_step;
  assign tap_fetch   = tap_shift & tap_exists;

  always_ff @(posedge clk) begin
    if (rst || arm_taken) begin
      tap_index_q <= '0;
    end else if (tap_shift) begin
      tap_index_q <= tap_index_q + 7'd1;
    end
  end

  assign tap_ce    = tap_read_taken | tap_high_taken | tap_fetch;
  assign tap_we    = tap_high_taken;
  assign tap_addr  = idle ? x_index : queue_phase_q[tap_index_q[SEG_BITS-1:0]];
  assign tap_wdata = {x_wdata, tap_low_q};

  // --------------------------------------------------------------------------
  // Arming
  // --------------------------------------------------------------------------

  logic reader_done;

  assign reader_done = write_index_q > {1'b0, seg_last_q};
  assign armed_ready = arming & next_valid_q & ((fetch_fill_q == 2'(FETCH_QUEUE)) | reader_done)
                     & tap_index_q[1] & ~load_busy;

  // --------------------------------------------------------------------------
  // Gain ramp
  // --------------------------------------------------------------------------

  // The ramp runs three edges behind the window, in step with the filter sum.
  logic        group_valid_q;
  logic        ramp1_valid_q;
  logic [11:0] ramp1_target_q;
  logic [11:0] ramp1_slope_q;
  logic        ramp2_valid_q;
  logic [11:0] ramp2_target_q;
  logic [11:0] ramp2_slope_q;
  logic [13:0] ramp2_triple_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid_q <= 1'b0;
      ramp1_valid_q <= 1'b0;
      ramp2_valid_q <= 1'b0;
    end else begin
      group_valid_q <= window_load;
      ramp1_valid_q <= group_valid_q;
      ramp2_valid_q <= ramp1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    ramp1_target_q <= play_gain_q;
    ramp1_slope_q  <= play_slope_q;
    ramp2_target_q <= ramp1_target_q;
    ramp2_slope_q  <= ramp1_slope_q;
    ramp2_triple_q <= {2'd0, ramp1_slope_q} + {1'b0, ramp1_slope_q, 1'b0};
  end

  // four samples of the ramp
  logic [11:0]       previous_gain;
  logic              rising;
  logic [11:0]       gap;
  logic [3:0][13:0]  step;
  logic [3:0][11:0]  gain_next;

  always_comb begin
    previous_gain = lane_gain[3];
    rising        = previous_gain < ramp2_target_q;
    if (rising) begin
      gap = ramp2_target_q - previous_gain;
    end else begin
      gap = previous_gain - ramp2_target_q;
    end

    step[0] = {2'd0, ramp2_slope_q};
    step[1] = {1'b0, ramp2_slope_q, 1'b0};
    step[2] = ramp2_triple_q;
    step[3] = {ramp2_slope_q, 2'd0};

    for (int k = 0; k < 4; k++) begin
      if (step[k] >= {2'd0, gap}) begin
        gain_next[k] = ramp2_target_q;
      end else if (rising) begin
        gain_next[k] = previous_gain + step[k][11:0];
      end else begin
        gain_next[k] = previous_gain - step[k][11:0];
      end
    end
  end

  // Cleared through all of ARMING, longer than the ramp delay.
  always_ff @(posedge clk) begin
    if (rst || arming) begin
      lane_gain <= '0;
    end else if (ramp2_valid_q) begin
      lane_gain <= gain_next;
    end
  end

  // --------------------------------------------------------------------------
  // Flags
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      conflict_flag <= 1'b0;
      underrun_flag <= 1'b0;
    end else begin
      conflict_flag <= (conflict_flag & ~arm_taken) | conflict;
      underrun_flag <= (underrun_flag & ~arm_taken) | (window_load & fifo_low);
    end
  end

endmodule
