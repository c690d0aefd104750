// Transaction-level reference model of Katydid-PCU for the top-level testbench
package pcu_ref_model_pkg;

  // change kinds
  localparam int KIND_BOOK = 1;
  localparam int KIND_CFG_PARAM = 2;
  localparam int KIND_CFG_TEMPLATE = 3;
  localparam int KIND_CFG_CONTROL = 4;
  localparam int KIND_READ = 5;

  // read targets
  localparam int TARGET_BOOK = 0;
  localparam int TARGET_TEMPLATE = 1;
  localparam int TARGET_PARAM = 2;
  localparam int TARGET_DECISION = 3;
  localparam int TARGET_VERSION = 4;
  localparam int TARGET_CONTROL = 5;

  // beat kinds and reasons
  localparam int BEAT_ORDER = 1;
  localparam int BEAT_NO_DECISION = 2;
  localparam int BEAT_READBACK = 3;
  localparam int REASON_NO_MOVE = 1;
  localparam int REASON_STALE = 2;
  localparam int REASON_COLD = 3;
  localparam int REASON_DECLINED = 4;
  localparam int REASON_DISABLED = 5;

  // A refresh completes within this many free cycles of the slice.
  localparam int REFRESH_BOUND = 40;
  // Extra allowance for a refresh that waits for a book read while other slices also ask for one,
  // because the top serves the four slices' requests in turn.
  localparam int BOOK_READ_MARGIN = 4;
  // Snapshots kept per instrument for decision read-back while a refresh may be in progress.
  localparam int HISTORY_DEPTH = 8;

  typedef enum int {COLD_CLEAR, COLD_MAYBE, COLD_CERTAIN} cold_state_e;

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int squash_positive(int x);
    if (x < 2048) return x >> 5;
    if (x < 4096) return 64 + ((x - 2048) >> 6);
    if (x < 5120) return 96 + ((x - 4096) >> 6);
    if (x < 8192) return 112 + ((x - 5120) >> 8);
    if (x < 12288) return 124 + ((x - 8192) >> 10);
    return 127;
  endfunction

  // Negative inputs mirror through the bitwise complement, so squash(-1) is -1.
  function automatic int squash(int x);
    if (x >= 0) return squash_positive(x);
    return -squash_positive(-x - 1) - 1;
  endfunction

  function automatic int feature(logic [79:0] book, int candidate, int index);
    int side, direction, ticks, spread, bid_size, ask_size, aggressor, traded;
    int side_sign, direction_sign, move, imbalance;
    side = (candidate >> 3) & 1;
    direction = (candidate >> 2) & 1;
    ticks = (candidate & 3) + 1;
    side_sign = side ? -1 : 1;
    direction_sign = direction ? -1 : 1;
    move = side_sign * direction_sign * ticks;
    spread = int'(book[31:24]);
    bid_size = int'(book[47:32]);
    ask_size = int'(book[63:48]);
    aggressor = int'(book[65:64]);
    traded = int'(book[79:66]);
    imbalance = (bid_size - ask_size) >>> 9;
    case (index)
      0: return 1;
      1: return side_sign;
      2: return direction_sign;
      3: return ticks;
      4: return move;
      5: return spread < 127 ? spread : 127;
      6: return clamp(spread - move, -128, 127);
      7: return bid_size >> 9;
      8: return ask_size >> 9;
      9: return imbalance;
      10: return clamp(side_sign * imbalance, -128, 127);
      11: return clamp(direction_sign * imbalance, -128, 127);
      12: return spread <= 1 ? 32 : 0;
      13: return side_sign * ticks;
      14: return direction_sign * ticks;
      15: return side_sign * (spread < 127 ? spread : 127);
      16: return aggressor == 1 ? 32 : (aggressor == 2 ? -32 : 0);
      17: return traded >> 7;
      default: return 0;
    endcase
  endfunction

  function automatic int dot_product(logic [79:0] book, logic [255:0] params, int candidate, int terms);
    int sum;
    sum = 0;
    for (int i = 0; i < terms; i++)
      sum += int'($signed(params[8*i +: 8])) * feature(book, candidate, i);
    return sum;
  endfunction

  function automatic logic [63:0] decision_word(logic [79:0] book, logic [255:0] params, int candidate,
                                                logic [11:0] tag, int terms);
    int x, score, action, base, side, ticks, direction_sign;
    logic [23:0] price;
    side = (candidate >> 3) & 1;
    direction_sign = ((candidate >> 2) & 1) ? -1 : 1;
    ticks = (candidate & 3) + 1;

    x = clamp(dot_product(book, params, candidate, terms) >>> int'(params[163:160]), -32768, 32767);
    score = squash(x);

    if (score >= int'($signed(params[151:144]))) action = 1;
    else if (score <= int'($signed(params[159:152]))) action = 2;
    else action = 0;

    base = int'(book[23:0]) + direction_sign * ticks;
    if (side) base += int'(book[31:24]);
    price = 24'(base + int'($signed(params[191:184])));

    return {2'b00, tag, 8'(score), params[183:168], price, 2'(action)};
  endfunction

  // One expected beat: any of the alternatives, compared under the care mask.
  // The time-valid bit and the stamp are judged separately by the bench.
  class pcu_beat_expect;
    longint change_edge;
    logic [95:0] change;
    bit readback;
    logic [127:0] care;
    logic [127:0] alternatives[$];
    string labels[$];
    // decision read-back of a refresh that may have been marked: any data with one of these tags
    bit loose;
    logic [11:0] loose_tags[$];

    function new(longint change_edge, logic [95:0] change);
      this.change_edge = change_edge;
      this.change = change;
      readback = 0;
      loose = 0;
      care = '1;
    endfunction

    function void add(logic [127:0] beat, string label);
      alternatives.push_back(beat);
      labels.push_back(label);
    endfunction

    // index of the matching alternative, the count of them for a loose match, -1 for none
    function int match(logic [127:0] beat);
      logic [127:0] time_mask;
      time_mask = readback ? {64'h0, 32'hffff_ffff, 26'h0, 1'b1, 5'h0}
                           : {32'hffff_ffff, 90'h0, 1'b1, 5'h0};
      foreach (alternatives[i])
        if ((((beat ^ alternatives[i]) & care & ~time_mask) === 128'h0)) return i;
      if (loose && alternatives.size() > 0) begin
        logic [127:0] header_mask;
        header_mask = {64'h0, 64'hffff_ffff_ffff_ffff} & ~time_mask;
        if (((beat ^ alternatives[0]) & header_mask) === 128'h0 && beat[127:126] === 2'b00)
          foreach (loose_tags[i])
            if (beat[125:114] === loose_tags[i]) return alternatives.size();
      end
      return -1;
    endfunction

    function string describe();
      string text;
      text = "";
      foreach (alternatives[i])
        text = {text, $sformatf("  %s %032h\n", labels[i], alternatives[i])};
      if (loose) text = {text, $sformatf("  or a decision word with one of %0d loose tags\n", loose_tags.size())};
      text = {text, $sformatf("  care      %032h", care)};
      return text;
    endfunction
  endclass

  class pcu_ref_model;
    int terms;

    // macro words and what is known of them
    logic [79:0] book_word[256];
    bit book_known[256];
    logic [255:0] param_word[256];
    bit param_known[256];
    logic [63:0] template_word[256];
    bit template_known[256];
    logic [63:0] decision[256][16];
    bit decision_known[256];

    // per-instrument state
    logic [11:0] version[256];
    cold_state_e cold[256];
    bit bumped[256];
    bit book_valid[256];
    bit param_valid[256];
    bit template_valid[256];
    longint last_bump[256];
    int entries[256];
    bit clean[256];

    // snapshots of bumps since the decision words were last known
    logic [11:0] history_version[256][$];
    bit history_overflow[256];

    // per-slice state
    int work_plain[4];
    int work_book[4];
    int progress[4];
    bit sticky[4];
    // Instruments whose forwarded words the slice's buffer is known to hold. Tracking stops at the
    // first eviction or book read, after which the ports no longer tell the contents for certain.
    int buffer_instruments[4][$];
    bit buffer_known[4];
    bit staging_active[4];
    int staging_instrument[4];
    bit [3:0] staging_mask[4];
    logic [63:0] staging_data[4][4];
    bit after_commit[4];
    bit [2:0] after_commit_mask[4];
    bit trading_enable;

    // recent changes, for the writes that a reset may or may not have let through
    longint recent_edge[$];
    logic [95:0] recent_change[$];

    function new(int terms);
      this.terms = terms;
      for (int i = 0; i < 256; i++) begin
        book_known[i] = 0;
        param_known[i] = 0;
        template_known[i] = 0;
        decision_known[i] = 0;
        book_word[i] = '0;
        param_word[i] = '0;
        template_word[i] = '0;
        for (int c = 0; c < 16; c++) decision[i][c] = '0;
        entries[i] = 0;
      end
      core_reset(0);
    endfunction

    function bit eligible(int instrument);
      return book_valid[instrument] && param_valid[instrument];
    endfunction

    function bit all_idle();
      for (int s = 0; s < 4; s++)
        if (work_plain[s] + work_book[s] > 0) return 0;
      return 1;
    endfunction

    function int slice_work(int slice);
      return work_plain[slice] + work_book[slice];
    endfunction

    // a quarter 3 whose outcome depends on whether staging empties after a commit
    function bit quarter3_ambiguous(int instrument);
      int s;
      s = instrument >> 6;
      return after_commit[s] && staging_instrument[s] == instrument && after_commit_mask[s] != 3'b111;
    endfunction

    function void core_reset(longint edge_index);
      for (int i = 0; i < 256; i++) begin
        if (entries[i] > 0 || history_version[i].size() > 0) decision_known[i] = 0;
        version[i] = '0;
        cold[i] = COLD_CERTAIN;
        bumped[i] = 0;
        book_valid[i] = 0;
        param_valid[i] = 0;
        template_valid[i] = 0;
        last_bump[i] = -1000;
        entries[i] = 0;
        clean[i] = 0;
        history_version[i].delete();
        history_overflow[i] = 0;
      end
      for (int s = 0; s < 4; s++) begin
        work_plain[s] = 0;
        work_book[s] = 0;
        progress[s] = 0;
        sticky[s] = 0;
        staging_active[s] = 0;
        staging_instrument[s] = -1;
        staging_mask[s] = '0;
        after_commit[s] = 0;
        after_commit_mask[s] = '0;
        buffer_instruments[s].delete();
        buffer_known[s] = 1;
      end
      trading_enable = 0;
    endfunction

    // A change near a core reset may or may not reach the macro it writes.
    function void forget_writes(logic [95:0] change);
      int kind, instrument;
      kind = int'(change[2:0]);
      instrument = int'(change[10:3]);
      case (kind)
        KIND_BOOK: book_known[instrument] = 0;
        KIND_CFG_TEMPLATE: template_known[instrument] = 0;
        KIND_CFG_PARAM: if (change[12:11] == 2'd3) param_known[instrument] = 0;
        default: ;
      endcase
    endfunction

    // Called at the first edge that samples the core reset low.
    function void reset_begin(longint edge_index);
      foreach (recent_edge[i])
        if (recent_edge[i] >= edge_index - 8) forget_writes(recent_change[i]);
      recent_edge.delete();
      recent_change.delete();
      core_reset(edge_index);
    endfunction

    // A refresh could have completed once the instrument was eligible and left alone for a cycle.
    function void update_cold(longint edge_index, int instrument);
      if (cold[instrument] == COLD_CERTAIN && eligible(instrument) && edge_index >= last_bump[instrument] + 2)
        cold[instrument] = COLD_MAYBE;
    endfunction

    function bit buffered(int instrument);
      int s;
      s = instrument >> 6;
      if (!buffer_known[s]) return 0;
      foreach (buffer_instruments[s][i])
        if (buffer_instruments[s][i] == instrument) return 1;
      return 0;
    endfunction

    // A forwarded word rewrites its own entry, fills a free one, or evicts some other word.
    function bit forward_evicts(int instrument);
      int s;
      s = instrument >> 6;
      if (buffered(instrument)) return 0;
      if (!buffer_known[s] || buffer_instruments[s].size() >= 4) begin
        buffer_known[s] = 0;
        return 1;
      end
      buffer_instruments[s].push_back(instrument);
      return 0;
    endfunction

    function bit other_slices_read_book(int slice);
      for (int s = 0; s < 4; s++)
        if (s != slice && work_book[s] > 0) return 1;
      return 0;
    endfunction

    function void bump(longint edge_index, int instrument, bit needs_book_read);
      int s;
      s = instrument >> 6;
      update_cold(edge_index, instrument);
      version[instrument] = version[instrument] + 12'd1;
      if (version[instrument] == 12'd0) cold[instrument] = COLD_CERTAIN;
      bumped[instrument] = 1;
      clean[instrument] = 0;
      last_bump[instrument] = edge_index;
      if (!eligible(instrument)) return;
      if (needs_book_read) buffer_known[s] = 0;

      // Progress before a bump may have gone to a refresh that this bump wastes, so only free cycles
      // after the slice's last bump count.
      progress[s] = 0;

      if (history_version[instrument].size() >= HISTORY_DEPTH) history_overflow[instrument] = 1;
      else history_version[instrument].push_back(version[instrument]);

      // at most one refresh in flight and one pending per instrument
      if (entries[instrument] < 2) begin
        int cost;
        cost = REFRESH_BOUND;
        entries[instrument]++;
        if (needs_book_read) begin
          if (other_slices_read_book(s)) cost += BOOK_READ_MARGIN;
          work_book[s] += cost;
        end else begin
          work_plain[s] += cost;
        end
      end else if (needs_book_read && work_plain[s] >= REFRESH_BOUND) begin
        work_plain[s] -= REFRESH_BOUND;
        work_book[s] += REFRESH_BOUND + BOOK_READ_MARGIN;
      end
    endfunction

    function void drain(int slice);
      for (int i = slice * 64; i < slice * 64 + 64; i++) begin
        if (entries[i] == 0) continue;
        entries[i] = 0;
        clean[i] = 1;
        cold[i] = COLD_CLEAR;
        decision_known[i] = 1;
        for (int c = 0; c < 16; c++)
          decision[i][c] = decision_word(book_word[i], param_word[i], c, version[i], terms);
        history_version[i].delete();
        history_overflow[i] = 0;
      end
    endfunction

    function logic [63:0] hit_word(int instrument, int candidate);
      return decision_word(book_word[instrument], param_word[instrument], candidate, version[instrument], terms);
    endfunction

    function logic [127:0] no_decision_beat(int instrument, int reason);
      logic [127:0] beat;
      beat = '0;
      beat[1:0] = 2'(BEAT_NO_DECISION);
      beat[4:2] = 3'(reason);
      beat[13:6] = 8'(instrument);
      return beat;
    endfunction

    // Rules 4 to 6 on a decision word that hit.
    function logic [127:0] hit_beat(int instrument, logic [63:0] word, output string label);
      logic [127:0] beat;
      logic [63:0] template;
      logic [1:0] action;
      logic [15:0] size;
      template = template_word[instrument];
      action = word[1:0];
      if (action == 2'd0 || action == 2'd3) begin
        label = "declined";
        return no_decision_beat(instrument, REASON_DECLINED);
      end
      if (!trading_enable || !template_valid[instrument] || !template[48] ||
          (action == 2'd1 && !template[49]) || (action == 2'd2 && !template[50])) begin
        label = "disabled";
        return no_decision_beat(instrument, REASON_DISABLED);
      end
      size = word[41:26];
      if (template[47:32] < size) size = template[47:32];
      beat = '0;
      beat[1:0] = 2'(BEAT_ORDER);
      beat[13:6] = 8'(instrument);
      beat[15:14] = action;
      beat[39:16] = word[25:2];
      beat[55:40] = size;
      beat[63:56] = word[49:42];
      beat[95:64] = template[31:0];
      label = "order";
      return beat;
    endfunction

    function pcu_beat_expect lookup(longint edge_index, logic [95:0] change);
      pcu_beat_expect expect_beat;
      int instrument, candidate;
      string label;
      logic [127:0] beat;
      expect_beat = new(edge_index, change);
      instrument = int'(change[10:3]);
      candidate = int'({change[12], change[13], change[15:14]});

      if (!change[11]) begin
        expect_beat.add(no_decision_beat(instrument, REASON_NO_MOVE), "no_move");
        return expect_beat;
      end

      update_cold(edge_index, instrument);
      if (cold[instrument] == COLD_CERTAIN) begin
        expect_beat.add(no_decision_beat(instrument, REASON_COLD), "cold");
        return expect_beat;
      end
      if (clean[instrument]) begin
        beat = hit_beat(instrument, hit_word(instrument, candidate), label);
        expect_beat.add(beat, {"hit_", label});
        return expect_beat;
      end
      expect_beat.add(no_decision_beat(instrument, REASON_STALE), "stale");
      if (cold[instrument] == COLD_MAYBE)
        expect_beat.add(no_decision_beat(instrument, REASON_COLD), "cold");
      if (eligible(instrument) && edge_index >= last_bump[instrument] + 2) begin
        beat = hit_beat(instrument, hit_word(instrument, candidate), label);
        expect_beat.add(beat, {"hit_", label});
      end
      return expect_beat;
    endfunction

    function pcu_beat_expect readback(longint edge_index, logic [95:0] change);
      pcu_beat_expect expect_beat;
      int address, target, quarter, candidate, s;
      logic [127:0] beat, care;
      logic [63:0] data, data_care;
      expect_beat = new(edge_index, change);
      expect_beat.readback = 1;
      address = int'(change[10:3]);
      target = int'(change[13:11]);
      quarter = int'(change[15:14]);
      candidate = int'(change[19:16]);
      s = address >> 6;

      beat = '0;
      beat[1:0] = 2'(BEAT_READBACK);
      beat[13:6] = 8'(address);
      beat[16:14] = 3'(target);
      beat[18:17] = 2'(quarter);
      beat[22:19] = 4'(candidate);
      beat[25] = sticky[s];
      data = '0;
      data_care = '1;

      case (target)
        TARGET_BOOK: begin
          if (quarter >= 2) beat[24] = 1'b1;
          else begin
            data = quarter == 0 ? book_word[address][63:0] : {48'h0, book_word[address][79:64]};
            if (!book_known[address]) data_care = '0;
          end
        end
        TARGET_TEMPLATE: begin
          data = template_word[address];
          if (!template_known[address]) data_care = '0;
        end
        TARGET_PARAM: begin
          data = param_word[address][64*quarter +: 64];
          if (!param_known[address]) data_care = '0;
        end
        TARGET_DECISION: begin
          update_cold(edge_index, address);
          if (clean[address]) data = decision[address][candidate];
          else if (!decision_known[address] || history_overflow[address]) data_care = '0;
          else begin
            data = decision[address][candidate];
            if (history_version[address].size() > 0) begin
              expect_beat.loose = 1;
              foreach (history_version[address][i]) expect_beat.loose_tags.push_back(history_version[address][i]);
            end
          end
        end
        TARGET_VERSION: begin
          update_cold(edge_index, address);
          data[11:0] = version[address];
          data[14] = book_valid[address];
          data[15] = param_valid[address];
          if (!eligible(address)) begin
            data[12] = 1'b1;
            data[13] = bumped[address];
          end else if (clean[address]) begin
            data[12] = 1'b0;
          end else begin
            data[12] = cold[address] == COLD_CERTAIN;
            data_care[12] = cold[address] != COLD_MAYBE;
            data_care[13] = 1'b0;
            data_care[16] = 1'b0;
            data_care[17] = 1'b0;
          end
        end
        TARGET_CONTROL: begin
          data[0] = trading_enable;
          data[1] = sticky[s];
        end
        default: beat[23] = 1'b1;
      endcase

      beat[127:64] = data;
      care = '1;
      care[127:64] = data_care;
      expect_beat.care = care;
      expect_beat.add(beat, "readback");
      return expect_beat;
    endfunction

    function void stage_quarter(longint edge_index, logic [95:0] change);
      int instrument, s, quarter;
      instrument = int'(change[10:3]);
      s = instrument >> 6;
      quarter = int'(change[12:11]);

      if (after_commit[s] && staging_instrument[s] != instrument) after_commit[s] = 0;
      if (quarter < 3) begin
        if (!staging_active[s] || staging_instrument[s] != instrument) begin
          staging_active[s] = 1;
          staging_instrument[s] = instrument;
          staging_mask[s] = '0;
        end
        staging_data[s][quarter] = change[79:16];
        staging_mask[s][quarter] = 1'b1;
        if (after_commit[s]) after_commit_mask[s][quarter] = 1'b1;
        return;
      end

      if (staging_active[s] && staging_instrument[s] == instrument && staging_mask[s][2:0] == 3'b111) begin
        param_word[instrument] = {change[79:16], staging_data[s][2], staging_data[s][1], staging_data[s][0]};
        param_known[instrument] = 1;
        param_valid[instrument] = 1;
        bump(edge_index, instrument, !buffered(instrument));
        after_commit[s] = 1;
        after_commit_mask[s] = '0;
      end else begin
        sticky[s] = 1;
        after_commit[s] = 0;
      end
      staging_active[s] = 0;
      staging_mask[s] = '0;
    endfunction

    // A taken change at edge_index; returns its beat, or null for a change without one.
    function pcu_beat_expect take(longint edge_index, logic [95:0] change);
      pcu_beat_expect expect_beat;
      int kind, instrument, s;
      kind = int'(change[2:0]);
      instrument = int'(change[10:3]);
      s = instrument >> 6;
      expect_beat = null;

      recent_edge.push_back(edge_index);
      recent_change.push_back(change);
      while (recent_edge.size() > 10) begin
        void'(recent_edge.pop_front());
        void'(recent_change.pop_front());
      end

      case (kind)
        KIND_BOOK: begin
          expect_beat = lookup(edge_index, change);
          // a newer forwarded word may push an older one out of the slice's buffer
          if (forward_evicts(instrument))
            for (int i = s * 64; i < s * 64 + 64; i++)
              if (i != instrument && entries[i] > 0) begin
                work_book[s] += work_plain[s];
                work_plain[s] = 0;
                break;
              end
          book_word[instrument] = change[95:16];
          book_known[instrument] = 1;
          book_valid[instrument] = 1;
          bump(edge_index, instrument, 0);
        end
        KIND_CFG_PARAM: stage_quarter(edge_index, change);
        KIND_CFG_TEMPLATE: begin
          template_word[instrument] = change[79:16];
          template_known[instrument] = 1;
          template_valid[instrument] = 1;
        end
        KIND_CFG_CONTROL: begin
          trading_enable = change[16];
          if (change[17]) sticky[s] = 0;
        end
        KIND_READ: expect_beat = readback(edge_index, change);
        default: ;
      endcase
      return expect_beat;
    endfunction

    // Background refresh progress in one cycle. busy has a bit for each slice that a change used.
    // Every refresh outstanding since the slice last drained is taken to need its full bound, one
    // after another, in free cycles after the last bump.
    function void end_cycle(bit [3:0] busy, bit book_used);
      for (int s = 0; s < 4; s++) begin
        if (busy[s] || work_plain[s] + work_book[s] == 0) continue;
        if (work_book[s] > 0 && book_used) continue;
        progress[s]++;
        if (progress[s] >= work_plain[s] + work_book[s]) begin
          drain(s);
          work_plain[s] = 0;
          work_book[s] = 0;
          progress[s] = 0;
        end
      end
    endfunction
  endclass

endpackage
