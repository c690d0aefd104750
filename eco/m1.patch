--- a/rtl/pcu_enumerator.sv
+++ b/rtl/pcu_enumerator.sv
@@ -291,8 +291,12 @@
     .score (score)
   );
 
+  // A score that meets both thresholds gives no action, so that overlapping
+  // thresholds never send an order.
   always_comb begin
-    if (score >= buy_threshold_q) begin
+    if (score >= buy_threshold_q && score <= sell_threshold_q) begin
+      action = ACTION_NONE;
+    end else if (score >= buy_threshold_q) begin
       action = ACTION_BUY;
     end else if (score <= sell_threshold_q) begin
       action = ACTION_SELL;
--- a/tb/pcu_ref_model.sv
+++ b/tb/pcu_ref_model.sv
@@ -26,6 +26,11 @@
   localparam int REASON_DECLINED = 4;
   localparam int REASON_DISABLED = 5;
 
+  // decision actions
+  localparam int ACTION_NONE = 0;
+  localparam int ACTION_BUY = 1;
+  localparam int ACTION_SELL = 2;
+
   // A refresh completes within this many free cycles of the slice.
   localparam int REFRESH_BOUND = 40;
   // Extra allowance for a refresh that waits for a book read while other slices also ask for one,
@@ -103,6 +108,17 @@
     return sum;
   endfunction
 
+  // A score that meets both thresholds gives no action, as does one that meets neither.
+  function automatic int threshold_action(int score, int buy_threshold, int sell_threshold);
+    bit buy, sell;
+    buy = score >= buy_threshold;
+    sell = score <= sell_threshold;
+    if (buy && sell) return ACTION_NONE;
+    if (buy) return ACTION_BUY;
+    if (sell) return ACTION_SELL;
+    return ACTION_NONE;
+  endfunction
+
   function automatic logic [63:0] decision_word(logic [79:0] book, logic [255:0] params, int candidate,
                                                 logic [11:0] tag, int terms);
     int x, score, action, base, side, ticks, direction_sign;
@@ -114,9 +130,7 @@
     x = clamp(dot_product(book, params, candidate, terms) >>> int'(params[163:160]), -32768, 32767);
     score = squash(x);
 
-    if (score >= int'($signed(params[151:144]))) action = 1;
-    else if (score <= int'($signed(params[159:152]))) action = 2;
-    else action = 0;
+    action = threshold_action(score, int'($signed(params[151:144])), int'($signed(params[159:152])));
 
     base = int'(book[23:0]) + direction_sign * ticks;
     if (side) base += int'(book[31:24]);
--- a/tb/katydid_tb.sv
+++ b/tb/katydid_tb.sv
@@ -2153,9 +2153,292 @@
       send(change);
       send(read_change(int'(change[10:3]), TARGET_VERSION, 0, 0));
     end
+
+    overlap_cases();
     idle(12);
   endtask
 
+  // Threshold overlap. On a book of spread 127, with only w[0], w[5], w[13] and w[14] set, candidate c
+  // gets x = 32 * centre + 4 + 32 * ss * k + 8 * sd * k. While |x| < 2048 the squash gives floor(x / 32),
+  // so candidate c scores centre + OVERLAP_STEP[c], and the thresholds are set on those steps.
+  localparam int OVERLAP_STEP[16] = '{1, 2, 3, 5, 0, 1, 2, 3, -1, -2, -3, -3, -2, -3, -4, -5};
+
+  // outcomes of the two threshold rules
+  typedef enum int {MEETS_BOTH, BUY_ONLY, SELL_ONLY, MEETS_NEITHER} threshold_outcome_e;
+
+  string outcome_names[4] = '{"meets both", "buy only", "sell only", "meets neither"};
+  int overlap_outcomes[4] = '{0, 0, 0, 0};
+  longint overlap_lookup_edges[$];
+  int overlap_lookup_actions[$];
+
+  function automatic threshold_outcome_e threshold_outcome(int score, int buy, int sell);
+    if (score >= buy && score <= sell) return MEETS_BOTH;
+    if (score >= buy) return BUY_ONLY;
+    if (score <= sell) return SELL_ONLY;
+    return MEETS_NEITHER;
+  endfunction
+
+  function automatic int outcome_action(threshold_outcome_e outcome);
+    case (outcome)
+      BUY_ONLY: return ACTION_BUY;
+      SELL_ONLY: return ACTION_SELL;
+      default: return ACTION_NONE;
+    endcase
+  endfunction
+
+  function automatic int clamp8(int value);
+    return value < -128 ? -128 : (value > 127 ? 127 : value);
+  endfunction
+
+  function automatic logic [79:0] overlap_book();
+    logic [79:0] book;
+    book = random_book();
+    book[31:24] = 8'd127;
+    return book;
+  endfunction
+
+  function automatic logic [255:0] overlap_params(int centre, int buy, int sell);
+    logic [255:0] params;
+    int base, spread_weight;
+    base = 32 * centre + 4;
+    spread_weight = base / 127;
+    params = '0;
+    params[7:0] = 8'(base - 127 * spread_weight);
+    params[47:40] = 8'(spread_weight);
+    params[111:104] = 8'd32;
+    params[119:112] = 8'd8;
+    params[151:144] = 8'(buy);
+    params[159:152] = 8'(sell);
+    params[183:168] = 16'(random_range(1, 500));
+    params[191:184] = 8'(random64());
+    params[255:192] = random64();
+    return params;
+  endfunction
+
+  // w[15] = 127 takes every bid candidate to score 127 and every ask candidate to -128.
+  function automatic logic [255:0] extreme_params(int buy, int sell);
+    logic [255:0] params;
+    params = '0;
+    params[127:120] = 8'sd127;
+    params[151:144] = 8'(buy);
+    params[159:152] = 8'(sell);
+    params[183:168] = 16'(random_range(1, 500));
+    params[191:184] = 8'(random64());
+    params[255:192] = random64();
+    return params;
+  endfunction
+
+  function automatic void check_aim(int instrument, int candidate, int score);
+    int modelled;
+    modelled = int'($signed(model.hit_word(instrument, candidate)[49:42]));
+    if (modelled != score)
+      fail($sformatf("test setup: candidate %0d of instrument %0d scores %0d, aimed at %0d", candidate, instrument,
+                     modelled, score));
+  endfunction
+
+  // Read back all 16 decisions and hold each action to its outcome.
+  task automatic overlap_readback(int instrument);
+    longint edges[16];
+    int buy, sell;
+    buy = int'($signed(model.param_word[instrument][151:144]));
+    sell = int'($signed(model.param_word[instrument][159:152]));
+    for (int c = 0; c < 16; c++) begin
+      send(read_change(instrument, TARGET_DECISION, 0, c));
+      edges[c] = sent_edge;
+    end
+    wait_beat(sent_edge);
+    for (int c = 0; c < 16; c++) begin
+      logic [63:0] word;
+      int score;
+      threshold_outcome_e outcome;
+      if (!observed.exists(edges[c]))
+        fail($sformatf("test setup: no read-back beat for candidate %0d of instrument %0d", c, instrument));
+      word = observed[edges[c]][127:64];
+      score = int'($signed(word[49:42]));
+      outcome = threshold_outcome(score, buy, sell);
+      overlap_outcomes[int'(outcome)]++;
+      if (int'(word[1:0]) != outcome_action(outcome))
+        fail($sformatf("instrument %0d, candidate %0d: score %0d against buy %0d and sell %0d (%s) reads back action %0d, expected %0d",
+                       instrument, c, score, buy, sell, outcome_names[outcome], word[1:0], outcome_action(outcome)));
+    end
+  endtask
+
+  // A lookup on a refreshed instrument, with the action that the case expects at the ports.
+  task automatic overlap_lookup(int instrument, int candidate, int action);
+    send(book_change(instrument, 1'b1, candidate, model.book_word[instrument]));
+    if (action == ACTION_NONE) expect_label("hit_declined");
+    else begin
+      expect_label("hit_order");
+      if (int'(expected[sent_edge + 9].alternatives[0][15:14]) != action)
+        fail($sformatf("test setup: candidate %0d of instrument %0d should give action %0d", candidate, instrument,
+                       action));
+    end
+    overlap_lookup_edges.push_back(sent_edge);
+    overlap_lookup_actions.push_back(action);
+  endtask
+
+  task automatic check_overlap_lookups();
+    if (overlap_lookup_edges.size() == 0) return;
+    wait_beat(overlap_lookup_edges[overlap_lookup_edges.size() - 1]);
+    foreach (overlap_lookup_edges[i]) begin
+      logic [127:0] beat;
+      int action;
+      beat = observed[overlap_lookup_edges[i]];
+      action = overlap_lookup_actions[i];
+      if (action == ACTION_NONE ? (beat[1:0] !== 2'(BEAT_NO_DECISION) || beat[4:2] !== 3'(REASON_DECLINED))
+                                : (beat[1:0] !== 2'(BEAT_ORDER) || int'(beat[15:14]) != action))
+        fail($sformatf("lookup at edge %0d gave %032h, expected action %0d", overlap_lookup_edges[i], beat, action));
+    end
+    overlap_lookup_edges.delete();
+    overlap_lookup_actions.delete();
+  endtask
+
+  // Rows of thresholds as steps from the centre: ordinary, overlapping, equal, touching, overlapping by
+  // one step, overlapping above every score, overlapping below every score, and the whole range.
+  localparam int ROW_BUY[8] = '{2, -2, 0, 1, 0, 6, -9, -200};
+  localparam int ROW_SELL[8] = '{-2, 2, 0, 0, 1, 9, -6, 200};
+  string row_names[8] = '{"ordinary", "overlapping", "equal", "touching", "overlapping_by_one",
+                          "overlapping_above_every_score", "overlapping_below_every_score", "whole_range"};
+
+  // Lookups of each row as {candidate, action}: the candidate's step is in OVERLAP_STEP.
+  function automatic void row_probes(int row, output int candidates[$], output int actions[$]);
+    case (row)
+      0: begin candidates = '{1, 12, 4}; actions = '{ACTION_BUY, ACTION_SELL, ACTION_NONE}; end
+      1: begin candidates = '{4, 1, 12, 2, 10}; actions = '{ACTION_NONE, ACTION_NONE, ACTION_NONE, ACTION_BUY, ACTION_SELL}; end
+      2: begin candidates = '{4, 0, 8}; actions = '{ACTION_NONE, ACTION_BUY, ACTION_SELL}; end
+      3: begin candidates = '{4, 5}; actions = '{ACTION_SELL, ACTION_BUY}; end
+      4: begin candidates = '{4, 0, 1, 8}; actions = '{ACTION_NONE, ACTION_NONE, ACTION_BUY, ACTION_SELL}; end
+      5: begin candidates = '{3, 4}; actions = '{ACTION_SELL, ACTION_SELL}; end
+      6: begin candidates = '{15}; actions = '{ACTION_BUY}; end
+      default: begin candidates = '{3, 15}; actions = '{ACTION_NONE, ACTION_NONE}; end
+    endcase
+  endfunction
+
+  // Scores centred on 20 in slice 0 and on -30 in slice 2, moved through each row side by side.
+  task automatic overlap_rows();
+    int instruments[2] = '{35, 128 + 35};
+    int centres[2] = '{20, -30};
+    foreach (instruments[i]) begin
+      configure(instruments[i], overlap_params(centres[i], 127, -128), make_template(16'hffff, 1, 1, 1));
+      send(book_change(instruments[i], 1'b0, 0, overlap_book()));
+    end
+    for (int row = 0; row < 8; row++) begin
+      int candidates[$], actions[$];
+      case_begin({"overlap_thresholds_", row_names[row]});
+      foreach (instruments[i]) begin
+        write_params(instruments[i], overlap_params(centres[i], clamp8(centres[i] + ROW_BUY[row]),
+                                                     clamp8(centres[i] + ROW_SELL[row])));
+        for (int c = 0; c < 16; c++) check_aim(instruments[i], c, centres[i] + OVERLAP_STEP[c]);
+      end
+      foreach (instruments[i]) wait_clean(instruments[i]);
+      foreach (instruments[i]) overlap_readback(instruments[i]);
+      row_probes(row, candidates, actions);
+      foreach (candidates[k]) begin
+        foreach (instruments[i]) wait_clean(instruments[i]);
+        foreach (instruments[i]) overlap_lookup(instruments[i], candidates[k], actions[k]);
+      end
+      check_overlap_lookups();
+    end
+  endtask
+
+  // Scores of 127 and -128 against thresholds at the ends of the range
+  task automatic overlap_extremes();
+    int instrument, buys[4], sells[4], bid_actions[4], ask_actions[4];
+    instrument = 36;
+    buys = '{127, -128, 127, -128};
+    sells = '{127, -128, -128, 127};
+    bid_actions = '{ACTION_NONE, ACTION_BUY, ACTION_BUY, ACTION_NONE};
+    ask_actions = '{ACTION_SELL, ACTION_NONE, ACTION_SELL, ACTION_NONE};
+    configure(instrument, extreme_params(0, -1), make_template(16'hffff, 1, 1, 1));
+    send(book_change(instrument, 1'b0, 0, overlap_book()));
+    for (int row = 0; row < 4; row++) begin
+      case_begin($sformatf("overlap_extremes_buy_%0d_sell_%0d", buys[row], sells[row]));
+      write_params(instrument, extreme_params(buys[row], sells[row]));
+      for (int c = 0; c < 16; c++) check_aim(instrument, c, c < 8 ? 127 : -128);
+      wait_clean(instrument);
+      overlap_readback(instrument);
+      overlap_lookup(instrument, random_range(0, 7), bid_actions[row]);
+      wait_clean(instrument);
+      overlap_lookup(instrument, random_range(8, 15), ask_actions[row]);
+      check_overlap_lookups();
+    end
+  endtask
+
+  // Changes on the other slices, half of them leaving the book free, so that the refreshes of the
+  // moving instrument's slice can complete.
+  task automatic traffic_elsewhere(int slice, int cycles);
+    repeat (cycles) begin
+      int instrument;
+      do instrument = any_configured(); while (instrument >> 6 == slice);
+      if (chance(50)) send(book_change(instrument, chance(85), random_range(0, 15), random_book()));
+      else send(read_change(instrument, chance(50) ? TARGET_VERSION : TARGET_PARAM, random_range(0, 3), 0));
+    end
+  endtask
+
+  task automatic settle_elsewhere(int instrument);
+    while (!model.clean[instrument]) traffic_elsewhere(instrument >> 6, 1);
+  endtask
+
+  // Thresholds moved into and out of overlap by commits among lookups on every slice, and lookups of
+  // the moving instrument itself while its refresh runs.
+  task automatic overlap_in_traffic();
+    int moving;
+    moving = 37;
+    configured.delete();
+    for (int slice = 0; slice < 4; slice++)
+      for (int row = 40; row < 44; row++) begin
+        configure(slice * 64 + row, random_params(), random_template());
+        send(book_change(slice * 64 + row, 1'b0, 0, random_book()));
+        configured.push_back(slice * 64 + row);
+      end
+    configure(moving, overlap_params(20, 22, 18), make_template(16'hffff, 1, 1, 1));
+    send(book_change(moving, 1'b0, 0, overlap_book()));
+    settle_elsewhere(moving);
+
+    for (int round = 0; round < 4; round++) begin
+      bit overlap;
+      logic [255:0] params;
+      overlap = round % 2 == 0;
+      if (overlap) case_begin($sformatf("overlap_set_in_traffic_round_%0d", round));
+      else case_begin($sformatf("overlap_cleared_in_traffic_round_%0d", round));
+      params = overlap_params(20, overlap ? 18 : 22, overlap ? 22 : 18);
+      for (int quarter = 0; quarter < 4; quarter++) begin
+        send(param_change(moving, quarter, params[64*quarter +: 64]));
+        send(traffic_change());
+        if (quarter >= 2) send(book_change(moving, 1'b1, random_range(0, 15), model.book_word[moving]));
+      end
+      for (int cycle = 0; cycle < 40; cycle++) begin
+        send(traffic_change());
+        if (cycle % 8 == 3) send(read_change(moving, TARGET_DECISION, 0, random_range(0, 15)));
+        if (cycle % 16 == 9) send(book_change(moving, 1'b1, random_range(0, 15), model.book_word[moving]));
+      end
+      for (int c = 0; c < 16; c++) check_aim(moving, c, 20 + OVERLAP_STEP[c]);
+      settle_elsewhere(moving);
+      overlap_readback(moving);
+      overlap_lookup(moving, 1, overlap ? ACTION_NONE : ACTION_BUY);
+      traffic_elsewhere(0, 4);
+      settle_elsewhere(moving);
+      overlap_lookup(moving, 12, overlap ? ACTION_NONE : ACTION_SELL);
+      traffic_elsewhere(0, 4);
+      settle_elsewhere(moving);
+      overlap_lookup(moving, 3, ACTION_BUY);
+      check_overlap_lookups();
+    end
+  endtask
+
+  task automatic overlap_cases();
+    send(control_change(0, 1'b1, 1'b0));
+    overlap_rows();
+    overlap_extremes();
+    overlap_in_traffic();
+    $display("overlap outcomes read back: meets both %0d, buy only %0d, sell only %0d, neither %0d",
+             overlap_outcomes[MEETS_BOTH], overlap_outcomes[BUY_ONLY], overlap_outcomes[SELL_ONLY],
+             overlap_outcomes[MEETS_NEITHER]);
+    for (int outcome = 0; outcome < 4; outcome++)
+      if (overlap_outcomes[outcome] == 0)
+        fail($sformatf("no decision read back with outcome %s", outcome_names[outcome]));
+  endtask
+
   // random mix
   task automatic random_param_sequence();
     int instrument, kind_of_sequence, order[3];
--- a/tb/pcu_slice_tb.sv
+++ b/tb/pcu_slice_tb.sv
@@ -155,6 +155,7 @@
 
     if (ans_valid === 1'b1) answers_seen++;
     check_hit(n);
+    check_directed(n);
 
     // The top holds the newest request and serves it a few cycles later in a cycle that carries no
     // forwarded word. The word it reads includes every BOOK dispatched before.
@@ -213,12 +214,9 @@
     repeat (cycles) @(cycle_done);
   endtask
 
-  task automatic send_book(int row, bit move_valid, int candidate);
+  task automatic send_book_word(int row, bit move_valid, int candidate, logic [79:0] book);
     logic [86:0] change;
-    logic [127:0] wide;
-    wide = {random64(), random64()};
-    next_book = wide[79:0];
-    if (chance(30)) next_book[31:24] = 8'(random_range(0, 3));
+    next_book = book;
     change = '0;
     change[2:0] = 3'(KIND_BOOK);
     change[8:3] = 6'(row);
@@ -229,6 +227,15 @@
     send(change);
   endtask
 
+  task automatic send_book(int row, bit move_valid, int candidate);
+    logic [127:0] wide;
+    logic [79:0] book;
+    wide = {random64(), random64()};
+    book = wide[79:0];
+    if (chance(30)) book[31:24] = 8'(random_range(0, 3));
+    send_book_word(row, move_valid, candidate, book);
+  endtask
+
   task automatic send_quarter(int row, int quarter, logic [63:0] data);
     logic [86:0] change;
     change = '0;
@@ -271,14 +278,16 @@
   endfunction
 
   // A whole parameter word in consecutive cycles always commits.
-  task automatic commit_params(int row);
-    logic [255:0] params;
-    params = random_params();
+  task automatic commit_word(int row, logic [255:0] params);
     for (int quarter = 0; quarter < 4; quarter++) send_quarter(row, quarter, params[64*quarter +: 64]);
     param_word[row] = params;
     param_known[row] = 1'b1;
   endtask
 
+  task automatic commit_params(int row);
+    commit_word(row, random_params());
+  endtask
+
   // Stray quarters go to rows that are never configured, so they leave the tracked words alone.
   task automatic stray_quarters();
     int row;
@@ -316,6 +325,270 @@
     end
   endtask
 
+  // Threshold overlap. On a book of spread 127, with only w[0], w[5], w[13] and w[14] set, candidate c
+  // gets x = 32 * centre + 4 + 32 * ss * k + 8 * sd * k, which the squash takes to floor(x / 32) while
+  // |x| < 2048. Candidate c thus scores centre + OVERLAP_STEP[c].
+  localparam int OVERLAP_STEP[16] = '{1, 2, 3, 5, 0, 1, 2, 3, -1, -2, -3, -3, -2, -3, -4, -5};
+  // idle cycles in which one refresh completes, with the snapshot served late
+  localparam int OVERLAP_SETTLE = 60;
+
+  // outcomes of the two threshold rules
+  typedef enum int {MEETS_BOTH, BUY_ONLY, SELL_ONLY, MEETS_NEITHER} threshold_outcome_e;
+
+  string outcome_names[4] = '{"meets both", "buy only", "sell only", "meets neither"};
+  int overlap_outcomes[4] = '{0, 0, 0, 0};
+
+  function automatic threshold_outcome_e threshold_outcome(int score, int buy, int sell);
+    if (score >= buy && score <= sell) return MEETS_BOTH;
+    if (score >= buy) return BUY_ONLY;
+    if (score <= sell) return SELL_ONLY;
+    return MEETS_NEITHER;
+  endfunction
+
+  function automatic int outcome_action(threshold_outcome_e outcome);
+    case (outcome)
+      BUY_ONLY: return ACTION_BUY;
+      SELL_ONLY: return ACTION_SELL;
+      default: return ACTION_NONE;
+    endcase
+  endfunction
+
+  function automatic int clamp8(int value);
+    return value < -128 ? -128 : (value > 127 ? 127 : value);
+  endfunction
+
+  function automatic logic [79:0] overlap_book();
+    logic [127:0] wide;
+    logic [79:0] book;
+    wide = {random64(), random64()};
+    book = wide[79:0];
+    book[31:24] = 8'd127;
+    return book;
+  endfunction
+
+  function automatic logic [255:0] overlap_params(int centre, int buy, int sell);
+    logic [255:0] params;
+    int base, spread_weight;
+    base = 32 * centre + 4;
+    spread_weight = base / 127;
+    params = '0;
+    params[7:0] = 8'(base - 127 * spread_weight);
+    params[47:40] = 8'(spread_weight);
+    params[111:104] = 8'd32;
+    params[119:112] = 8'd8;
+    params[151:144] = 8'(buy);
+    params[159:152] = 8'(sell);
+    params[183:168] = 16'(random64());
+    params[191:184] = 8'(random64());
+    params[255:192] = random64();
+    return params;
+  endfunction
+
+  // w[15] = 127 takes every bid candidate to score 127 and every ask candidate to -128.
+  function automatic logic [255:0] extreme_params(int buy, int sell);
+    logic [255:0] params;
+    params = '0;
+    params[127:120] = 8'sd127;
+    params[151:144] = 8'(buy);
+    params[159:152] = 8'(sell);
+    params[183:168] = 16'(random64());
+    params[191:184] = 8'(random64());
+    params[255:192] = random64();
+    return params;
+  endfunction
+
+  function automatic void check_aim(int row, int candidate, int score);
+    logic [63:0] word;
+    word = decision_word(book_word[row], param_word[row], candidate, 12'd0, pcu_pkg::TERMS);
+    if (int'($signed(word[49:42])) != score)
+      fail($sformatf("test setup: candidate %0d of row %0d scores %0d, aimed at %0d", candidate, row,
+                     int'($signed(word[49:42])), score));
+  endfunction
+
+  // Directed answers by answer edge: each must be a hit, carry the reference decision, and give the
+  // action of its outcome, and a lookup also the action that its case names.
+  typedef struct {
+    int row;
+    int candidate;
+    bit read;
+    int action;
+    logic [79:0] book;
+    logic [255:0] params;
+  } directed_t;
+
+  directed_t directed[longint];
+
+  function automatic void expect_directed(int row, int candidate, bit read, int action);
+    directed_t item;
+    item.row = row;
+    item.candidate = candidate;
+    item.read = read;
+    item.action = action;
+    item.book = book_word[row];
+    item.params = param_word[row];
+    directed[edge_index + 4] = item;
+  endfunction
+
+  function automatic void check_directed(longint n);
+    directed_t item;
+    logic [63:0] word, expected_word;
+    int score, buy, sell;
+    threshold_outcome_e outcome;
+    string kind;
+    if (!directed.exists(n)) return;
+    item = directed[n];
+    directed.delete(n);
+    kind = "lookup";
+    if (item.read) kind = "read";
+    if (ans_valid !== 1'b1 || ans_data[65:64] !== 2'b00)
+      fail($sformatf("row %0d, candidate %0d: the directed %s found no refreshed decision (answer %017h)", item.row,
+                     item.candidate, kind, ans_data));
+    word = ans_data[63:0];
+    expected_word = decision_word(item.book, item.params, item.candidate, word[61:50], pcu_pkg::TERMS);
+    if (word !== expected_word)
+      fail($sformatf("row %0d, candidate %0d: the directed %s carries %016h, the reference decision is %016h", item.row,
+                     item.candidate, kind, word, expected_word));
+    score = int'($signed(word[49:42]));
+    buy = int'($signed(item.params[151:144]));
+    sell = int'($signed(item.params[159:152]));
+    outcome = threshold_outcome(score, buy, sell);
+    overlap_outcomes[outcome]++;
+    if (int'(word[1:0]) != outcome_action(outcome))
+      fail($sformatf("row %0d, candidate %0d: score %0d against buy %0d and sell %0d (%s) gives action %0d, expected %0d",
+                     item.row, item.candidate, score, buy, sell, outcome_names[outcome], word[1:0],
+                     outcome_action(outcome)));
+    if (!item.read && int'(word[1:0]) != item.action)
+      fail($sformatf("row %0d, candidate %0d: lookup gives action %0d, the case expects %0d", item.row, item.candidate,
+                     word[1:0], item.action));
+  endfunction
+
+  task automatic overlap_readback(int row);
+    for (int c = 0; c < 16; c++) begin
+      send_read(row, TARGET_DECISION, random_range(0, 3), c);
+      expect_directed(row, c, 1'b1, -1);
+    end
+  endtask
+
+  task automatic overlap_lookup(int row, int candidate, int action);
+    send_book_word(row, 1'b1, candidate, book_word[row]);
+    expect_directed(row, candidate, 1'b0, action);
+  endtask
+
+  // Rows of thresholds as steps from the centre: ordinary, overlapping, equal, touching, overlapping by
+  // one step, overlapping above every score, overlapping below every score, and the whole range.
+  localparam int ROW_BUY[8] = '{2, -2, 0, 1, 0, 6, -9, -200};
+  localparam int ROW_SELL[8] = '{-2, 2, 0, 0, 1, 9, -6, 200};
+
+  // Lookups of each row as candidates and the actions that the case expects
+  function automatic void row_probes(int row, output int candidates[$], output int actions[$]);
+    case (row)
+      0: begin candidates = '{1, 12, 4}; actions = '{ACTION_BUY, ACTION_SELL, ACTION_NONE}; end
+      1: begin candidates = '{4, 1, 12, 2, 10}; actions = '{ACTION_NONE, ACTION_NONE, ACTION_NONE, ACTION_BUY, ACTION_SELL}; end
+      2: begin candidates = '{4, 0, 8}; actions = '{ACTION_NONE, ACTION_BUY, ACTION_SELL}; end
+      3: begin candidates = '{4, 5}; actions = '{ACTION_SELL, ACTION_BUY}; end
+      4: begin candidates = '{4, 0, 1, 8}; actions = '{ACTION_NONE, ACTION_NONE, ACTION_BUY, ACTION_SELL}; end
+      5: begin candidates = '{3, 4}; actions = '{ACTION_SELL, ACTION_SELL}; end
+      6: begin candidates = '{15}; actions = '{ACTION_BUY}; end
+      default: begin candidates = '{3, 15}; actions = '{ACTION_NONE, ACTION_NONE}; end
+    endcase
+  endfunction
+
+  // Scores centred on 20 and on -30, on two rows moved through each row of thresholds together
+  task automatic overlap_rows();
+    int rows[2] = '{40, 41};
+    int centres[2] = '{20, -30};
+    foreach (rows[i]) begin
+      commit_word(rows[i], overlap_params(centres[i], 127, -128));
+      send_book_word(rows[i], 1'b0, 0, overlap_book());
+    end
+    for (int row = 0; row < 8; row++) begin
+      int candidates[$], actions[$];
+      foreach (rows[i]) begin
+        commit_word(rows[i], overlap_params(centres[i], clamp8(centres[i] + ROW_BUY[row]),
+                                            clamp8(centres[i] + ROW_SELL[row])));
+        for (int c = 0; c < 16; c++) check_aim(rows[i], c, centres[i] + OVERLAP_STEP[c]);
+      end
+      idle(2 * OVERLAP_SETTLE);
+      foreach (rows[i]) overlap_readback(rows[i]);
+      row_probes(row, candidates, actions);
+      foreach (candidates[k]) begin
+        foreach (rows[i]) overlap_lookup(rows[i], candidates[k], actions[k]);
+        idle(2 * OVERLAP_SETTLE);
+      end
+    end
+  endtask
+
+  // Scores of 127 and -128 against thresholds at the ends of the range
+  task automatic overlap_extremes();
+    int row, buys[4], sells[4], bid_actions[4], ask_actions[4];
+    row = 42;
+    buys = '{127, -128, 127, -128};
+    sells = '{127, -128, -128, 127};
+    bid_actions = '{ACTION_NONE, ACTION_BUY, ACTION_BUY, ACTION_NONE};
+    ask_actions = '{ACTION_SELL, ACTION_NONE, ACTION_SELL, ACTION_NONE};
+    commit_word(row, extreme_params(0, -1));
+    send_book_word(row, 1'b0, 0, overlap_book());
+    for (int k = 0; k < 4; k++) begin
+      commit_word(row, extreme_params(buys[k], sells[k]));
+      for (int c = 0; c < 16; c++) check_aim(row, c, c < 8 ? 127 : -128);
+      idle(OVERLAP_SETTLE);
+      overlap_readback(row);
+      overlap_lookup(row, random_range(0, 7), bid_actions[k]);
+      idle(OVERLAP_SETTLE);
+      overlap_lookup(row, random_range(8, 15), ask_actions[k]);
+      idle(OVERLAP_SETTLE);
+    end
+  endtask
+
+  // Thresholds moved into and out of overlap by commits among lookups of the configured rows, and
+  // lookups of the moving row itself while its refresh runs
+  task automatic overlap_in_traffic();
+    int moving;
+    moving = 43;
+    commit_word(moving, overlap_params(20, 22, 18));
+    send_book_word(moving, 1'b0, 0, overlap_book());
+    for (int round = 0; round < 4; round++) begin
+      bit overlap;
+      logic [255:0] params;
+      overlap = round % 2 == 0;
+      params = overlap_params(20, overlap ? 18 : 22, overlap ? 22 : 18);
+      for (int quarter = 0; quarter < 4; quarter++) begin
+        send_quarter(moving, quarter, params[64*quarter +: 64]);
+        if (quarter == 3) param_word[moving] = params;
+        send_book(random_range(0, CONFIGURED_ROWS - 1), 1'b1, random_range(0, 15));
+        if (quarter >= 2) send_book_word(moving, 1'b1, random_range(0, 15), book_word[moving]);
+      end
+      for (int cycle = 0; cycle < 40; cycle++) begin
+        if (cycle % 4 == 1) send_read(random_range(0, CONFIGURED_ROWS - 1), random_range(0, 7), random_range(0, 3),
+                                      random_range(0, 15));
+        else send_book(random_range(0, CONFIGURED_ROWS - 1), chance(85), random_range(0, 15));
+        if (cycle % 8 == 3) send_read(moving, TARGET_DECISION, 0, random_range(0, 15));
+        if (cycle % 16 == 9) send_book_word(moving, 1'b1, random_range(0, 15), book_word[moving]);
+      end
+      for (int c = 0; c < 16; c++) check_aim(moving, c, 20 + OVERLAP_STEP[c]);
+      idle((CONFIGURED_ROWS + 1) * REFRESH_BOUND + OVERLAP_SETTLE);
+      overlap_readback(moving);
+      overlap_lookup(moving, 1, overlap ? ACTION_NONE : ACTION_BUY);
+      idle(OVERLAP_SETTLE);
+      overlap_lookup(moving, 12, overlap ? ACTION_NONE : ACTION_SELL);
+      idle(OVERLAP_SETTLE);
+      overlap_lookup(moving, 3, ACTION_BUY);
+      idle(OVERLAP_SETTLE);
+    end
+  endtask
+
+  task automatic overlap_cases();
+    idle((CONFIGURED_ROWS + 1) * REFRESH_BOUND);
+    overlap_rows();
+    overlap_extremes();
+    overlap_in_traffic();
+    $display("overlap outcomes: meets both %0d, buy only %0d, sell only %0d, neither %0d",
+             overlap_outcomes[MEETS_BOTH], overlap_outcomes[BUY_ONLY], overlap_outcomes[SELL_ONLY],
+             overlap_outcomes[MEETS_NEITHER]);
+    for (int outcome = 0; outcome < 4; outcome++)
+      if (overlap_outcomes[outcome] == 0) fail($sformatf("no directed answer with outcome %s", outcome_names[outcome]));
+  endtask
+
   initial begin : stimulus
     void'($value$plusargs("seed=%d", seed));
     random_state = random_state ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
@@ -334,6 +607,7 @@
         configure_rows();
       end
     end
+    overlap_cases();
     idle(12);
 
     $display("%0d answers, %0d hits checked against the reference decision in %0d cycles", answers_seen,
