// ==========================================================================
// awc_model.sv
// Reference model of lanes, fetch schedule and flags
// ==========================================================================

package awc_model_pkg;

  import awc_pkg::*;

  localparam int STORE_SIZE  = 32768;
  localparam int STORE_WORDS = STORE_SIZE / 8;
  localparam int LATENCY     = 14;
  localparam int FIRST_LOAD  = 7;
  localparam int DRAIN       = 7;
  localparam int CREDIT      = FIFO_CAP;
  localparam int COUNT_MAX   = 65535;
  // ARMING length after the arm edge, by program size
  localparam int FEW_SEGMENTS = 3;
  localparam int ARMING_FEW   = 6;
  localparam int ARMING_MANY  = 7;
  // A fetch issues once the credit covers that fetch. A fixed threshold of
  // 8 (FETCH_WHEN_FITS = 0) starves slots of 4 to 7 cycles that start
  // unaligned, because their short fetches each take an edge.
  localparam bit FETCH_WHEN_FITS = 1;
  localparam int ROUND_BIAS  = 1 << (TAP_FRAC + 10);
  localparam int ROUND_SHIFT = TAP_FRAC + 11;
  localparam int TAP_ONE     = 1 << TAP_FRAC;

  // How a lane word is judged
  typedef enum int {
    CHECK_ZERO,
    CHECK_EXACT,
    CHECK_PREFIX,
    CHECK_ANY,
    CHECK_FIRST,
    CHECK_MUTED
  } check_t;

  typedef struct {
    int start;
    int cycles;
    int delay;
    int phase;
    int gain;
    int slope;
  } segment_t;

  typedef struct {
    longint      issue;
    int          bank;
    int          word;
    bit          access;
    int          first;
    int          count;
    bit          resolved;
    bit          lost;
    bit          uncertain;
    bit          known;
    logic [63:0] data;
  } fetch_t;

  // --------------------------------------------------------------------------
  // Field helpers
  // --------------------------------------------------------------------------

  function automatic segment_t segment_decode(logic [63:0] word);
    segment_t s;
    s.start  = int'(word[14:0]);
    s.cycles = int'(word[24:15]) + 1;
    s.delay  = int'(word[32:25]);
    s.phase  = int'(word[39:33]);
    s.gain   = int'(word[51:40]);
    s.slope  = int'(word[63:52]);
    return s;
  endfunction

  function automatic logic [63:0] segment_encode(segment_t s);
    logic [63:0] word;
    word[14:0]  = 15'(s.start);
    word[24:15] = 10'(s.cycles - 1);
    word[32:25] = 8'(s.delay);
    word[39:33] = 7'(s.phase);
    word[51:40] = 12'(s.gain);
    word[63:52] = 12'(s.slope);
    return word;
  endfunction

  function automatic int tap_value(logic [63:0] word, int k);
    longint unsigned raw;
    int value;
    raw   = (longint'(word) >> (TAP_W * k)) & ((64'd1 << TAP_W) - 1);
    value = int'(raw);
    if (value >= (1 << (TAP_W - 1))) value -= (1 << TAP_W);
    return value;
  endfunction

  function automatic logic [63:0] tap_pack(int taps[FIR_TAPS]);
    logic [63:0] word;
    word = '0;
    for (int k = 0; k < FIR_TAPS; k++) begin
      word = word | ((64'(taps[k]) & ((64'd1 << TAP_W) - 1)) << (TAP_W * k));
    end
    return word;
  endfunction

  function automatic int clamp(longint value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return int'(value);
  endfunction

  // Fractional-delay taps by Lagrange interpolation over FIR_TAPS points
  function automatic logic [63:0] lagrange_taps(int phase);
    int   taps[FIR_TAPS];
    real  frac;
    real  centre;
    real  weight;
    frac   = real'(phase) / 128.0;
    centre = real'((FIR_TAPS - 1) / 2) + frac;
    for (int k = 0; k < FIR_TAPS; k++) begin
      weight = 1.0;
      for (int j = 0; j < FIR_TAPS; j++) begin
        if (j != k) weight = weight * (centre - real'(j)) / real'(k - j);
      end
      taps[k] = clamp(longint'($rtoi(weight * real'(TAP_ONE) + ((weight < 0.0) ? -0.5 : 0.5))),
                      -(1 << (TAP_W - 1)), (1 << (TAP_W - 1)) - 1);
    end
    return tap_pack(taps);
  endfunction

  // --------------------------------------------------------------------------
  // Pseudo-random source, independent of the simulator's seeding
  // --------------------------------------------------------------------------

  class awc_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
      repeat (8) void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high) - longint'(low) + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [63:0] word64();
      return next();
    endfunction

    function logic [31:0] word32();
      return 32'(next() >> 17);
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // One started program on one channel
  // --------------------------------------------------------------------------

  class awc_playback;
    int          channel;
    longint      e0;
    int          samples;
    int          groups;
    segment_t    seg[$];
    logic [63:0] tapword[$];
    int          slot_start[$];
    fetch_t      fetch[];
    int          fetch_of_pos[];
    int          seg_of_pos[];
    int          gain[];
    int          resolve_index;
    bit          underrun;
    longint      underrun_edge;
    bit          underrun_open;
    longint      words_muted;
    bit          optional;
    bit          decided;
    bit          cut;
    longint      uncertain_from;
    longint      dropped_from;
    longint      prefix_from;
    longint      zero_from;
    bit          zeroed;
    bit          locate;
    bit          located;
    longint      stop_edge;
    longint      stop_sent_edge;
    longint      stop_answer_edge;
    longint      words_checked;
    longint      words_matched;

    function new(int channel, longint e0, segment_t segments[$], logic [63:0] taps[$], bit optional);
      this.channel  = channel;
      this.e0       = e0;
      this.optional = optional;
      seg           = segments;
      tapword       = taps;
      build_stream();
      build_fetches();
      build_schedule();
      build_gain();
    endfunction

    function void build_stream();
      int position;
      position = 0;
      foreach (seg[s]) begin
        slot_start.push_back(position);
        position += 4 * seg[s].cycles;
      end
      samples = position;
      groups  = samples / 4;
      seg_of_pos   = new[samples];
      fetch_of_pos = new[samples];
      foreach (seg[s]) begin
        for (int i = 0; i < 4 * seg[s].cycles; i++) seg_of_pos[slot_start[s] + i] = s;
      end
    endfunction

    // Fetches follow the virtual words of each slot and never cross a slot
    function void build_fetches();
      fetch_t list[$];
      fetch_t f;
      int     length;
      int     base;
      int     address;
      int     i;
      foreach (seg[s]) begin
        length = 4 * seg[s].cycles;
        base   = (seg[s].start - seg[s].delay + STORE_SIZE) % STORE_SIZE;
        i      = 0;
        while (i < length) begin
          address    = (base + i) % STORE_SIZE;
          f          = '{default: 0};
          f.count    = (i == 0) ? 8 - (base % 8) : 8;
          if (f.count > length - i) f.count = length - i;
          f.first    = slot_start[s] + i;
          f.bank     = address >> 11;
          f.word     = (address >> 3) & 255;
          f.access   = (i + f.count - 1) >= seg[s].delay;
          for (int j = 0; j < f.count; j++) fetch_of_pos[f.first + j] = list.size();
          list.push_back(f);
          i += f.count;
        end
      end
      fetch = new[list.size()];
      foreach (list[n]) fetch[n] = list[n];
    endfunction

    // Credit rule and the window's fixed load schedule
    function void build_schedule();
      int     credit;
      int     next;
      int     entered;
      int     nf;
      longint at_edge;
      credit = CREDIT;
      next   = 0;
      at_edge   = e0 + 1;
      while (next < fetch.size()) begin
        if (credit >= (FETCH_WHEN_FITS ? fetch[next].count : 8)) begin
          fetch[next].issue = at_edge;
          credit -= fetch[next].count;
          next++;
        end
        if (at_edge >= e0 + FIRST_LOAD && at_edge <= e0 + FIRST_LOAD - 1 + groups) credit += 4;
        at_edge++;
      end

      // A group loaded at edge t reads the FIFO as it stood after t - 1
      underrun = 0;
      entered  = 0;
      nf       = 0;
      for (int g = 0; g < groups; g++) begin
        at_edge = e0 + FIRST_LOAD + g;
        while (nf < fetch.size() && fetch[nf].issue + 4 <= at_edge - 1) begin
          entered += fetch[nf].count;
          nf++;
        end
        if (entered - 4 * g < 4 && !underrun) begin
          underrun      = 1;
          underrun_edge = at_edge;
        end
      end
    endfunction

    function void build_gain();
      int g;
      int s;
      gain = new[samples];
      g    = 0;
      for (int n = 0; n < samples; n++) begin
        s = seg_of_pos[n];
        if (g < seg[s].gain) begin
          g = g + seg[s].slope;
          if (g > seg[s].gain) g = seg[s].gain;
        end else begin
          g = g - seg[s].slope;
          if (g < seg[s].gain) g = seg[s].gain;
        end
        gain[n] = g;
      end
    endfunction

    function longint last_edge();
      return e0 + LATENCY - 1 + groups;
    endfunction

    function longint idle_edge();
      return e0 + FIRST_LOAD - 1 + groups + DRAIN;
    endfunction

    // Stream sample x[m], as the fetch that carries it delivered it
    function int stream_sample(int m, output bit known);
      int          s;
      int          i;
      int          address;
      logic [7:0]  raw;
      fetch_t      f;
      known = 1;
      if (m < 0) return 0;
      s = seg_of_pos[m];
      i = m - slot_start[s];
      if (i < seg[s].delay) return 0;
      f = fetch[fetch_of_pos[m]];
      if (!f.resolved || !f.known) begin
        known = 0;
        return 0;
      end
      address = (seg[s].start + i - seg[s].delay) % STORE_SIZE;
      raw     = f.data[8 * (address % 8) +: 8];
      return int'($signed(raw));
    endfunction

    function int output_sample(int n, output bit known);
      longint acc;
      longint product;
      bit     sample_known;
      int     x;
      int     s;
      known = 1;
      s     = seg_of_pos[n];
      acc   = 0;
      for (int k = 0; k < FIR_TAPS; k++) begin
        x = stream_sample(n - k, sample_known);
        if (!sample_known) known = 0;
        acc += longint'(tap_value(tapword[s], k)) * longint'(x);
      end
      product = acc * longint'(gain[n]) + longint'(ROUND_BIAS);
      return clamp(product >>> ROUND_SHIFT, -128, 127);
    endfunction

    function logic [31:0] group_word(int g, output bit known);
      logic [31:0] word;
      bit          sample_known;
      known = 1;
      for (int j = 0; j < 4; j++) begin
        word[8 * j +: 8] = 8'(output_sample(4 * g + j, sample_known));
        if (!sample_known) known = 0;
      end
      return word;
    endfunction

    function int first_nonzero_group();
      bit known;
      for (int g = 0; g < groups; g++) begin
        if (group_word(g, known) != 0) return g;
      end
      return -1;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Whole block: store, memories, channels, conflicts
  // --------------------------------------------------------------------------

  class awc_model;
    logic [63:0] store[STORE_WORDS];
    bit          store_known[STORE_WORDS];
    logic [63:0] desc[CHANNELS][64];
    bit [1:0]    desc_known[CHANNELS][64];
    logic [63:0] taps[CHANNELS][128];
    bit          tap_known[CHANNELS][128];
    logic [31:0] held_low[CHANNELS];
    bit          held_known[CHANNELS];

    bit          armed[CHANNELS];
    longint      armed_edge[CHANNELS];
    longint      ready_edge[CHANNELS];
    segment_t    armed_program[CHANNELS][$];
    logic [63:0] armed_taps[CHANNELS][$];
    longint      active_from[CHANNELS];
    longint      active_until[CHANNELS];

    awc_playback history[CHANNELS][$];
    awc_playback live[$];
    bit          conflict_flag[CHANNELS];
    bit          underrun_flag[CHANNELS];
    longint      conflict_edges[$];
    longint      resolved_edge;
    int          lag;
    bit          locate_stops;
    int          plan_errors;
    string       plan_message;

    function new();
      foreach (store_known[w]) store_known[w] = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        for (int w = 0; w < 64; w++) desc_known[c][w] = 2'b00;
        for (int p = 0; p < 128; p++) tap_known[c][p] = 0;
        held_known[c]    = 0;
        armed[c]         = 0;
        ready_edge[c]    = -1;
        conflict_flag[c] = 0;
        underrun_flag[c] = 0;
        active_from[c]   = -1;
        active_until[c]  = -1;
      end
      resolved_edge = 0;
      lag           = 0;
      locate_stops  = 0;
      plan_errors   = 0;
    endfunction

    // ----- memories -----

    function void load_word(int bank, int word, logic [63:0] data);
      store[bank * 256 + word]       = data;
      store_known[bank * 256 + word] = 1;
    endfunction

    function logic [7:0] sample(int address);
      return store[address / 8][8 * (address % 8) +: 8];
    endfunction

    function void write_desc_half(int c, int w, int h, logic [31:0] data);
      desc[c][w][32 * h +: 32] = data;
      desc_known[c][w][h]      = 1;
    endfunction

    function void write_tap_half(int c, int p, int h, logic [31:0] data);
      if (h == 0) begin
        held_low[c]   = data;
        held_known[c] = 1;
      end else if (held_known[c]) begin
        taps[c][p]      = {data, held_low[c]};
        tap_known[c][p] = 1;
      end else begin
        tap_known[c][p] = 0;
      end
    endfunction

    function void forget_tap(int c, int p);
      tap_known[c][p] = 0;
    endfunction

    // ----- commands -----

    function void arm(int c, int seg_last, longint at_edge);
      segment_t s;
      armed_program[c].delete();
      armed_taps[c].delete();
      for (int w = 0; w <= seg_last; w++) begin
        if (desc_known[c][w] != 2'b11) plan(c, $sformatf("descriptor %0d not written before arm", w));
        s = segment_decode(desc[c][w]);
        if (!tap_known[c][s.phase]) plan(c, $sformatf("tap word %0d not written before arm", s.phase));
        armed_program[c].push_back(s);
        armed_taps[c].push_back(taps[c][s.phase]);
      end
      armed[c]         = 1;
      armed_edge[c]    = at_edge;
      ready_edge[c]    = -1;
      conflict_flag[c] = 0;
      underrun_flag[c] = 0;
      active_from[c]   = at_edge + 2;
      active_until[c]  = -1;
    endfunction

    // The bench placed the edge at which the core took the arm, so the
    // ARMED edge is exact and a trigger is no longer optional.
    function void arm_taken(int c, longint at_edge);
      if (armed_program[c].size() <= FEW_SEGMENTS) ready_edge[c] = at_edge + ARMING_FEW;
      else ready_edge[c] = at_edge + ARMING_MANY;
    endfunction

    // A program played alone, for planning and figures
    function awc_playback probe(int c, longint e0);
      return probe_program(c, e0, armed_program[c], armed_taps[c]);
    endfunction

    function awc_playback probe_program(int c, longint e0, segment_t segments[$], logic [63:0] words[$]);
      awc_playback p;
      int          w;
      p = new(c, e0, segments, words, 0);
      foreach (p.fetch[n]) begin
        w                   = p.fetch[n].bank * 256 + p.fetch[n].word;
        p.fetch[n].resolved = 1;
        p.fetch[n].known    = p.fetch[n].access ? store_known[w] : 1;
        p.fetch[n].data     = p.fetch[n].access ? store[w] : '0;
      end
      return p;
    endfunction

    function void trigger(longint e0, longint settle);
      awc_playback p;
      for (int c = 0; c < CHANNELS; c++) begin
        if (armed[c] && ready_edge[c] >= 0 && e0 < ready_edge[c]) continue;
        if (armed[c]) begin
          p = new(c, e0, armed_program[c], armed_taps[c], ready_edge[c] < 0 && e0 - armed_edge[c] < settle);
          if (!p.optional) begin
            armed[c]        = 0;
            active_until[c] = p.idle_edge() - 1;
            if (p.underrun) underrun_flag[c] = 1;
          end else begin
            p.zeroed = 0;
          end
          history[c].push_back(p);
          if (history[c].size() > 4) void'(history[c].pop_front());
          live.push_back(p);
        end
      end
    endfunction

    // The monitor saw whether an optional start took place
    function void decide(awc_playback p, bit started);
      p.decided = 1;
      if (started) begin
        armed[p.channel]        = 0;
        active_until[p.channel] = p.idle_edge() - 1;
        if (p.underrun) underrun_flag[p.channel] = 1;
        p.optional = 0;
      end else begin
        p.cut            = 1;
        p.uncertain_from = p.e0;
        p.dropped_from   = p.e0;
        p.prefix_from    = p.e0;
        p.zero_from      = p.e0;
        for (int i = live.size() - 1; i >= 0; i--) begin
          if (live[i] == p) live.delete(i);
        end
        void'(history[p.channel].pop_back());
      end
    endfunction

    // A stop is taken at an unknown edge after its address phase (sent);
    // its answer bounds that edge from above once it arrives.
    function void stop_sent(int c, longint sent);
      awc_playback p;
      armed[c]        = 0;
      active_until[c] = sent - 1;
      if (history[c].size() == 0) return;
      p = history[c][$];
      if (p.cut || sent > p.idle_edge()) return;
      p.cut            = 1;
      p.stop_sent_edge = sent;
      if (p.underrun && !p.optional && p.underrun_edge >= sent) p.underrun_open = 1;
      if (locate_stops) begin
        if (lag < LATENCY - FIRST_LOAD + 1) plan(c, "a located stop needs the resolution lag");
        if (p.underrun) plan(c, "a located stop on an underrunning program");
        p.locate         = 1;
        p.uncertain_from = p.idle_edge() + 1;
        p.dropped_from   = p.idle_edge() + 1;
        p.prefix_from    = sent + LATENCY - FIRST_LOAD;
        p.zero_from      = p.last_edge() + 1;
        return;
      end
      p.uncertain_from = sent;
      p.dropped_from   = p.idle_edge() + 1;
      p.prefix_from    = sent + LATENCY - FIRST_LOAD;
      p.zero_from      = p.last_edge() + 1;
      if (p.prefix_from > p.zero_from) p.prefix_from = p.zero_from;
    endfunction

    function void stop_answered(int c, longint sent, longint answered);
      awc_playback p;
      if (history[c].size() == 0) return;
      p = history[c][$];

      // A stop taken before the underrun edge means no group loads there,
      // so the flag is never set. Between its address phase and its answer
      // the outcome is open, and the bench must not stop there.
      if (p.underrun_open && p.stop_sent_edge == sent) begin
        p.underrun_open = 0;
        if (p.underrun_edge >= answered) begin
          p.underrun       = 0;
          underrun_flag[c] = 0;
        end else begin
          plan(c, $sformatf("stop between edges %0d and %0d races the underrun at edge %0d", sent, answered, p.underrun_edge));
        end
      end

      if (p.locate && p.stop_sent_edge == sent) p.stop_answer_edge = answered;
      if (!p.cut || p.locate || p.uncertain_from != sent) return;
      p.dropped_from = answered + 1;
      if (answered + 8 < p.zero_from) p.zero_from = answered + 8;
      if (p.prefix_from > p.zero_from) p.prefix_from = p.zero_from;
    endfunction

    // The lane of a located stop went to zero, which places the stop edge.
    // Fetches are resolved late enough that none at or after it is settled.
    function void stop_located(awc_playback p, longint at_edge);
      if (at_edge <= resolved_edge) plan(p.channel, $sformatf("stop edge %0d placed after its fetches were resolved", at_edge));
      p.located      = 1;
      p.stop_edge    = at_edge;
      p.dropped_from = at_edge;
      p.prefix_from  = at_edge + LATENCY - FIRST_LOAD;
      p.zero_from    = at_edge + LATENCY - FIRST_LOAD;
    endfunction

    // Core reset whose first edge is the one given
    function void core_reset(longint at_edge);
      for (int c = 0; c < CHANNELS; c++) begin
        armed[c]         = 0;
        conflict_flag[c] = 0;
        underrun_flag[c] = 0;
        held_known[c]    = 0;
        if (active_until[c] < 0 || active_until[c] >= at_edge) active_until[c] = at_edge - 1;
        foreach (history[c][i]) begin
          if (!history[c][i].cut && history[c][i].idle_edge() >= at_edge) begin
            history[c][i].cut            = 1;
            history[c][i].uncertain_from = at_edge;
            history[c][i].dropped_from   = at_edge;
            history[c][i].prefix_from    = at_edge;
            history[c][i].zero_from      = at_edge + 5;
          end
        end
      end
      conflict_edges.delete();
    endfunction

    function void fabric_reset();
      for (int c = 0; c < CHANNELS; c++) held_known[c] = 0;
    endfunction

    // ----- conflicts, edge by edge -----

    function void plan(int c, string message);
      plan_errors++;
      plan_message = $sformatf("channel %0d: %s", c, message);
    endfunction

    // Resolution can trail the bench by lag edges, at most 12, because a
    // fetch reaches its lane word 12 edges after its issue.
    function void advance(longint upto);
      while (resolved_edge < upto - lag) begin
        resolved_edge++;
        resolve(resolved_edge);
      end
    endfunction

    function void resolve(longint at_edge);
      awc_playback who[$];
      int          index[$];
      awc_playback p;
      fetch_t      f;
      int          winner;
      bit          any_lost;
      int          n;

      foreach (live[i]) begin
        p = live[i];
        while (p.resolve_index < p.fetch.size() && p.fetch[p.resolve_index].issue < at_edge) p.resolve_index++;
        if (p.resolve_index < p.fetch.size() && p.fetch[p.resolve_index].issue == at_edge) begin
          n = p.resolve_index;
          p.resolve_index++;
          if (p.cut && at_edge >= p.dropped_from) continue;
          if (p.cut && at_edge >= p.uncertain_from) p.fetch[n].uncertain = 1;
          if (!p.fetch[n].access) begin
            p.fetch[n].resolved = 1;
            p.fetch[n].known    = 1;
            p.fetch[n].data     = '0;
            continue;
          end
          who.push_back(p);
          index.push_back(n);
        end
      end

      any_lost = 0;
      foreach (who[i]) begin
        f      = who[i].fetch[index[i]];
        winner = i;
        foreach (who[j]) begin
          if (who[j].fetch[index[j]].bank == f.bank && who[j].channel < who[winner].channel) winner = j;
        end
        foreach (who[j]) begin
          if (j != i && who[j].fetch[index[j]].bank == f.bank
              && (who[j].fetch[index[j]].uncertain || f.uncertain)) begin
            plan(who[i].channel, $sformatf("bank %0d shared with a stopping channel at edge %0d", f.bank, at_edge));
          end
        end
        if (who[winner].channel != who[i].channel && who[winner].fetch[index[winner]].word != f.word) begin
          who[i].fetch[index[i]].lost = 1;
          who[i].fetch[index[i]].data  = store[f.bank * 256 + who[winner].fetch[index[winner]].word];
          who[i].fetch[index[i]].known = store_known[f.bank * 256 + who[winner].fetch[index[winner]].word];
          conflict_flag[who[i].channel] = 1;
          any_lost = 1;
        end else begin
          who[i].fetch[index[i]].data  = store[f.bank * 256 + f.word];
          who[i].fetch[index[i]].known = store_known[f.bank * 256 + f.word];
        end
        who[i].fetch[index[i]].resolved = 1;
      end
      if (any_lost) conflict_edges.push_back(at_edge);

      for (int i = live.size() - 1; i >= 0; i--) begin
        if (live[i].resolve_index >= live[i].fetch.size()) live.delete(i);
      end
    endfunction

    // Conflict cycles whose fetches were issued at or before edge
    function int count_upto(longint at_edge);
      int count;
      count = 0;
      foreach (conflict_edges[i]) if (conflict_edges[i] <= at_edge) count++;
      if (count > COUNT_MAX) count = COUNT_MAX;
      return count;
    endfunction

    function int count_now();
      return count_upto(resolved_edge);
    endfunction

    // ----- lanes -----

    // Lane word of channel c after edge k, and how to judge it
    function logic [31:0] expected(int c, longint k, output check_t mode, output awc_playback who);
      awc_playback p;
      bit          known;
      logic [31:0] word;
      mode = CHECK_ZERO;
      who  = null;
      for (int i = history[c].size() - 1; i >= 0; i--) begin
        p = history[c][i];

        // The underrun flag mutes the lane from the edge after it is set
        // until the next arm, so groups still in the pipeline are not
        // played. A stop leaves the flag set, and a core reset clears the
        // pipeline as well, so the lane is 0 either way.
        if (p.underrun && !p.optional && !p.underrun_open && k > p.underrun_edge) begin
          mode = CHECK_MUTED;
          who  = p;
          return 0;
        end

        if (k >= p.e0 + LATENCY && k <= p.last_edge()) begin
          who = p;
          if (p.cut && k >= p.zero_from) begin
            mode = CHECK_ZERO;
            return 0;
          end
          word = p.group_word(int'(k - p.e0 - LATENCY), known);
          if (!known) begin
            mode = CHECK_ANY;
            plan(c, $sformatf("sample not resolved for lane word after edge %0d", k));
            return 0;
          end
          if (p.optional && !p.decided) mode = CHECK_FIRST;
          else if (p.cut && k >= p.prefix_from) mode = CHECK_PREFIX;
          else mode = CHECK_EXACT;
          return word;
        end
      end
      return 0;
    endfunction

    function bit active_at(int c, longint k);
      return active_from[c] >= 0 && k >= active_from[c] && (active_until[c] < 0 || k <= active_until[c]);
    endfunction

    function awc_playback latest(int c);
      if (history[c].size() == 0) return null;
      return history[c][$];
    endfunction
  endclass

endpackage
