// Self-checking top-level testbench of Katydid-PCU
`timescale 1ns/1ps

module katydid_tb;
  import pcu_ref_model_pkg::*;

  localparam real TOD_PERIOD_NS = 6.206;
  localparam logic [63:0] TOD_STEP = 64'd6206;
  // The specification's minimum assertion of rst_tod_n, five clk_tod periods ("Katydid-PCU
  // specification", section Resets)
  localparam real TOD_MINIMUM_NS = 5.0 * TOD_PERIOD_NS;
  // The errata's sequence holds rst_core_n for four clk_tod periods ("Katydid-PCU interface", section
  // Errata); rst_tod_n for the minimum above.
  localparam real WORKAROUND_CORE_NS = 4.0 * TOD_PERIOD_NS;
  localparam real FOREVER_NS = 1.0e15;
  localparam real WATCHDOG_NS = 2.0e6;

  // ports
  logic clk_core = 1'b0;
  logic clk_tod = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_tod_n = 1'b0;
  logic [63:0] tod_count = '0;
  logic chg_valid = 1'b0;
  logic [95:0] chg_data = '0;
  logic dec_valid;
  logic [127:0] dec_data;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  katydid_pcu dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_tod    (clk_tod),
    .rst_tod_n  (rst_tod_n),
    .tod_count  (tod_count),
    .chg_valid  (chg_valid),
    .chg_data   (chg_data),
    .dec_valid  (dec_valid),
    .dec_data   (dec_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run settings
  real core_period_ns = 0.943;
  string test_name = "workload";
  int seed = 1;
  pcu_ref_model model = new(pcu_pkg::TERMS);

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #1.3;
    forever #(TOD_PERIOD_NS / 2.0) clk_tod = ~clk_tod;
  end

  // random numbers
  logic [63:0] random_state = 64'h2545_f491_4f6c_dd1d;
  logic [63:0] junk_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random64() % 64'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic logic [63:0] junk64();
    junk_state ^= junk_state << 13;
    junk_state ^= junk_state >> 7;
    junk_state ^= junk_state << 17;
    return junk_state;
  endfunction

  // time of day and reset pin history
  real tod_times[$];
  logic [63:0] tod_values[$];
  real tod_fall[$];
  real tod_rise[$];
  real core_fall_time = 0.0;
  real core_rise_time = FOREVER_NS;
  real core_released_at = FOREVER_NS;

  // Planned core pin changes. The engine runs on the falling edge, so a change due before the next
  // rising edge already counts for that edge.
  real core_fall_due = FOREVER_NS;
  real core_rise_due = FOREVER_NS;

  // last clock edges, for aiming the reset pins
  real core_edge_time = -1.0;
  real core_edge_period = 0.0;
  real tod_edge_time = -1.0;
  longint tod_edge_count = 0;
  longint tod_release_count = 0;

  always @(posedge clk_core) begin
    if (core_edge_time >= 0.0) core_edge_period = $realtime - core_edge_time;
    core_edge_time = $realtime;
  end

  always @(posedge clk_tod) begin
    tod_edge_time = $realtime;
    tod_edge_count++;
  end

  always @(negedge clk_tod) begin
    tod_count = tod_count + TOD_STEP;
    tod_times.push_back($realtime);
    tod_values.push_back(tod_count);
    if (tod_times.size() > 64) begin
      void'(tod_times.pop_front());
      void'(tod_values.pop_front());
    end
  end

  // engine state
  longint edge_index = 0;
  bit core_in_reset = 1'b0;
  longint reset_edge = -1;
  longint release_edge = -1;
  longint first_reset_edge = -1;
  bit last_taken = 1'b0;
  logic [95:0] slot_data = '0;
  bit slot_full = 1'b0;
  longint sent_edge = -1;
  bit sent_taken = 1'b0;
  event cycle_done;
  pcu_beat_expect expected[longint];

  // Open reset edges ("Katydid-PCU interface", section Resets). A core reset pin that moves within the
  // first synchronizer stage's aperture is taken at e1 or r1 as counted here, or one edge later. For
  // such a reset the beat sampled at e1 + 3 may or may not come, and the change sampled at r1 + 2 may
  // or may not be taken. The bench then runs two models side by side, one that took the change whole
  // and one that never saw it, and keeps the one whose beats the design gives; a beat that neither
  // allows fails. Under +reset_pins_async every core reset is open; otherwise a test opens one with
  // open_next_core_reset.
  bit reset_pins_async = 1'b0;
  bit next_reset_open = 1'b0;
  bit reset_open = 1'b0;
  bit optional_beat[longint];
  pcu_ref_model model_alt;
  pcu_beat_expect expected_alt[longint];
  bit optional_alt[longint];
  bit alt_live = 1'b0;
  longint open_change_edge = -1;
  int open_taken = 0;
  int open_ignored = 0;
  int open_undecided = 0;
  int open_beat_sent = 0;
  int open_beat_not_sent = 0;
  logic [127:0] observed[longint];
  string observed_label[longint];
  int outcome_count[string];
  int max_latency = 0;
  int beats_checked = 0;
  bit stamp_seen = 1'b0;
  logic [31:0] last_stamp = '0;
  bit finished = 1'b0;
  string case_name = "start";

  function automatic void fail(string message);
    if (finished) return;
    finished = 1'b1;
    $display("%0.3f ns, edge %0d, case %s: %s", $realtime, edge_index, case_name, message);
    $display("BENCH FAIL %s", message);
    $error("katydid_tb: %s", message);
    $finish;
  endfunction

  // Time valid and stamp of one beat, against the rules for each reset.
  function automatic string time_fault(logic valid_bit, logic [31:0] stamp, real sample_time);
    real period, format_low, format_high, release_time;
    bit required, forbidden, found;
    period = core_period_ns;
    format_low = sample_time - 3.0 * period;
    format_high = sample_time - period;
    required = 1'b1;
    forbidden = 1'b0;
    release_time = core_released_at;

    if (valid_bit !== 1'b0 && valid_bit !== 1'b1) return "time valid is unknown";

    foreach (tod_fall[k]) begin
      if (tod_fall[k] <= format_high && format_low < tod_rise[k] + 40.0) required = 1'b0;
      if (tod_fall[k] + 40.0 <= format_low && format_high <= tod_rise[k]) forbidden = 1'b1;
      if (tod_fall[k] < core_rise_time && tod_rise[k] > core_fall_time &&
          format_low < (tod_rise[k] > core_rise_time ? tod_rise[k] : core_rise_time) + 40.0) required = 1'b0;
      if (tod_rise[k] > release_time && tod_rise[k] < FOREVER_NS) release_time = tod_rise[k];
    end
    if (format_low < core_rise_time + 20.0) required = 1'b0;

    if (valid_bit && forbidden) return "time valid is set while the time-of-day reset is held";
    if (!valid_bit && required) return "time valid is clear";

    if (valid_bit) begin
      // The count is sampled at the clk_tod edge half a period after it changes.
      found = 1'b0;
      foreach (tod_values[j]) begin
        real sampled;
        sampled = tod_times[j] + TOD_PERIOD_NS / 2.0;
        if (stamp === tod_values[j][31:0] && sampled < sample_time && sample_time - sampled <= 12.0 + 0.01 &&
            sampled > release_time) begin
          found = 1'b1;
          // A count taken more than 20 ns into a time-of-day reset never arrives marked valid.
          foreach (tod_fall[k])
            if (sampled > tod_fall[k] + 20.0 && sampled < tod_rise[k])
              return $sformatf("stamp %08h was sampled %0.3f ns into a time-of-day reset", stamp,
                               sampled - tod_fall[k]);
        end
      end
      if (!found) begin
        string age;
        age = "";
        foreach (tod_values[j])
          if (stamp === tod_values[j][31:0])
            age = $sformatf(" (it was sampled %0.3f ns before the beat, releases at %0.3f ns)",
                            sample_time - tod_times[j] - TOD_PERIOD_NS / 2.0, release_time);
        return $sformatf("stamp %08h is not a count sampled in the last 12 ns%s", stamp, age);
      end
      if (stamp_seen && stamp - last_stamp >= 32'h8000_0000)
        return $sformatf("stamp %08h went back from %08h", stamp, last_stamp);
      stamp_seen = 1'b1;
      last_stamp = stamp;
      return "";
    end

    if (stamp !== 32'h0) return $sformatf("stamp %08h is not 0 while time valid is clear", stamp);
    return "";
  endfunction

  // Under +tod_fault_survey the reset-phase runs print the time-of-day fault of the errata once a case
  // and go on. Every other fault still ends the run.
  bit tod_fault_survey = 1'b0;
  int tod_fault_cases = 0;
  string tod_fault_case = "";

  function automatic bit survey_fault(string fault);
    if (!tod_fault_survey || fault.substr(15, 54) != "is not a count sampled in the last 12 ns") return 1'b0;
    if (case_name != tod_fault_case) begin
      tod_fault_case = case_name;
      tod_fault_cases++;
      $display("TOD FAULT %s: %s", case_name, fault);
    end
    return 1'b1;
  endfunction

  // The verdict of one model's expectations on the beat sampled at edge n: "" when the port agrees
  function automatic string beat_verdict(pcu_beat_expect beats[longint], bit optional[longint], longint n);
    pcu_beat_expect beat;
    if (!beats.exists(n)) begin
      if (dec_valid !== 1'b0) return $sformatf("unexpected beat (dec_valid %b) %032h", dec_valid, dec_data);
      return "";
    end
    beat = beats[n];
    if (dec_valid !== 1'b1) begin
      if (optional.exists(n) && dec_valid === 1'b0) return "";
      return $sformatf("missing beat for the change %024h sampled at edge %0d\n%s", beat.change, beat.change_edge,
                       beat.describe());
    end
    if (beat.match(dec_data) < 0)
      return $sformatf("beat %032h does not match the change %024h sampled at edge %0d; allowed:\n%s",
                       dec_data, beat.change, beat.change_edge, beat.describe());
    return "";
  endfunction

  // The model whose beats the port shows is kept; when both agree, both go on.
  function automatic void choose_model(longint n);
    string verdict, verdict_alt;
    verdict = beat_verdict(expected, optional_beat, n);
    verdict_alt = beat_verdict(expected_alt, optional_alt, n);
    if (verdict == "" && verdict_alt == "") return;
    if (verdict != "" && verdict_alt != "") return;
    if (verdict == "") begin
      $display("OPEN change sampled at edge %0d: taken, shown at edge %0d", open_change_edge, n);
      open_taken++;
    end else begin
      $display("OPEN change sampled at edge %0d: ignored, shown at edge %0d", open_change_edge, n);
      open_ignored++;
      model = model_alt;
      expected = expected_alt;
      optional_beat = optional_alt;
    end
    alt_live = 1'b0;
    model_alt = null;
    expected_alt.delete();
    optional_alt.delete();
  endfunction

  // An open change that no beat has yet told apart when a new one comes: the model that took it
  // stays, as the other cannot be told from the ports.
  function automatic void drop_alternative();
    if (!alt_live) return;
    $display("OPEN change sampled at edge %0d: not told apart by any beat, the model that took it goes on",
             open_change_edge);
    open_undecided++;
    alt_live = 1'b0;
    model_alt = null;
    expected_alt.delete();
    optional_alt.delete();
  endfunction

  function automatic void check_beat(longint n, real sample_time);
    pcu_beat_expect beat;
    int index;
    string fault, label;
    logic valid_bit;
    logic [31:0] stamp;

    if (first_reset_edge < 0 || n < first_reset_edge + 3) return;
    if (alt_live) choose_model(n);
    fault = beat_verdict(expected, optional_beat, n);
    if (fault != "") fail(fault);
    if (alt_live) begin
      expected_alt.delete(n);
      optional_alt.delete(n);
    end
    if (!expected.exists(n)) return;

    beat = expected[n];
    expected.delete(n);
    if (optional_beat.exists(n)) begin
      optional_beat.delete(n);
      if (dec_valid === 1'b0) begin
        $display("OPEN beat at edge %0d: not sent", n);
        open_beat_not_sent++;
        return;
      end
      $display("OPEN beat at edge %0d: sent", n);
      open_beat_sent++;
    end
    index = beat.match(dec_data);

    valid_bit = dec_data[5];
    stamp = beat.readback ? dec_data[63:32] : dec_data[127:96];
    fault = time_fault(valid_bit, stamp, sample_time);
    if (fault != "" && !survey_fault(fault))
      fail($sformatf("%s, in beat %032h of the change sampled at edge %0d", fault, dec_data, beat.change_edge));

    label = index < beat.labels.size() ? beat.labels[index] : "loose";
    observed[beat.change_edge] = dec_data;
    observed_label[beat.change_edge] = label;
    if (outcome_count.exists(label)) outcome_count[label]++;
    else outcome_count[label] = 1;
    beats_checked++;
    if (!beat.readback && n - beat.change_edge > max_latency) max_latency = int'(n - beat.change_edge);
  endfunction

  // One cycle: reset tracking, the beat sampled at the coming edge, and the change for it.
  always @(negedge clk_core) begin : engine
    longint n;
    real sample_time;
    bit taken;
    bit [3:0] busy;
    bit book_used;
    bit change_valid;
    logic [95:0] change;
    pcu_beat_expect beat;
    longint late[$];
    logic [127:0] junk;
    bit core_low;

    late.delete();
    edge_index++;
    n = edge_index;
    sample_time = $realtime + core_period_ns / 2.0;

    core_low = rst_core_n !== 1'b1;
    if ($realtime < core_fall_due && core_fall_due < sample_time) core_low = 1'b1;
    if ($realtime < core_rise_due && core_rise_due < sample_time) core_low = 1'b0;
    if (core_low) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        reset_edge = n;
        reset_open = reset_pins_async || next_reset_open;
        next_reset_open = 1'b0;
        if (first_reset_edge < 0) first_reset_edge = n;
        model.reset_begin(n);
        foreach (expected[key])
          if (key >= n + 3 + int'(reset_open)) late.push_back(key);
        foreach (late[i]) expected.delete(late[i]);
        if (reset_open && expected.exists(n + 3)) optional_beat[n + 3] = 1'b1;
        if (alt_live) begin
          model_alt.reset_begin(n);
          late.delete();
          foreach (expected_alt[key])
            if (key >= n + 3 + int'(reset_open)) late.push_back(key);
          foreach (late[i]) expected_alt.delete(late[i]);
          if (reset_open && expected_alt.exists(n + 3)) optional_alt[n + 3] = 1'b1;
        end
        stamp_seen = 1'b0;
      end
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      release_edge = n;
    end

    check_beat(n, sample_time);

    change_valid = slot_full;
    change = slot_data;
    slot_full = 1'b0;
    chg_valid = change_valid;
    junk = {junk64(), junk64()};
    chg_data = change_valid ? change : junk[95:0];

    taken = 1'b0;
    busy = '0;
    book_used = 1'b0;
    if (change_valid) begin
      if (core_in_reset && n < reset_edge + 2 + int'(reset_open)) begin
        model.forget_writes(change);
        if (alt_live) model_alt.forget_writes(change);
      end else if (!core_in_reset && !(reset_edge >= 0 && n < release_edge + 2)) begin
        int kind;
        // The open change: the model that never saw it is copied before the change is taken.
        if (reset_open && n == release_edge + 2) begin
          drop_alternative();
          model_alt = new model;
          expected_alt = expected;
          optional_alt = optional_beat;
          alt_live = 1'b1;
          open_change_edge = n;
        end else if (alt_live) begin
          pcu_beat_expect beat_alt;
          beat_alt = model_alt.take(n, change);
          if (beat_alt != null) expected_alt[n + 9] = beat_alt;
        end
        taken = 1'b1;
        beat = model.take(n, change);
        if (beat != null) expected[n + 9] = beat;
        kind = int'(change[2:0]);
        if (kind >= KIND_BOOK && kind <= KIND_READ) busy[change[10:9]] = 1'b1;
        if (kind == KIND_BOOK || (kind == KIND_READ && change[13:11] == 3'(TARGET_BOOK))) book_used = 1'b1;
      end
    end
    last_taken = !core_in_reset && !(reset_edge >= 0 && n < release_edge + 2 + int'(reset_open));
    sent_edge = n;
    sent_taken = taken;
    model.end_cycle(busy, book_used);
    if (alt_live) begin
      // The model that never saw the open change sees an idle cycle there.
      if (n == open_change_edge) model_alt.end_cycle('0, 1'b0);
      else model_alt.end_cycle(busy, book_used);
    end
    -> cycle_done;
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
  end

  // change builders
  function automatic logic [95:0] book_change(int instrument, bit move_valid, int candidate, logic [79:0] snapshot);
    logic [95:0] change;
    change = '0;
    change[2:0] = 3'(KIND_BOOK);
    change[10:3] = 8'(instrument);
    change[11] = move_valid;
    change[12] = candidate[3];
    change[13] = candidate[2];
    change[15:14] = candidate[1:0];
    change[95:16] = snapshot;
    return change;
  endfunction

  function automatic logic [95:0] param_change(int instrument, int quarter, logic [63:0] data);
    logic [95:0] change;
    change = '0;
    change[2:0] = 3'(KIND_CFG_PARAM);
    change[10:3] = 8'(instrument);
    change[12:11] = 2'(quarter);
    change[79:16] = data;
    return change;
  endfunction

  function automatic logic [95:0] template_change(int instrument, logic [63:0] data);
    logic [95:0] change;
    change = '0;
    change[2:0] = 3'(KIND_CFG_TEMPLATE);
    change[10:3] = 8'(instrument);
    change[79:16] = data;
    return change;
  endfunction

  function automatic logic [95:0] control_change(int slice, bit enable, bit clear);
    logic [95:0] change;
    change = '0;
    change[2:0] = 3'(KIND_CFG_CONTROL);
    change[10:3] = 8'(slice * 64 + random_range(0, 63));
    change[16] = enable;
    change[17] = clear;
    return change;
  endfunction

  function automatic logic [95:0] read_change(int address, int target, int quarter, int candidate);
    logic [95:0] change;
    change = '0;
    change[2:0] = 3'(KIND_READ);
    change[10:3] = 8'(address);
    change[13:11] = 3'(target);
    change[15:14] = 2'(quarter);
    if (target == TARGET_DECISION) change[19:16] = 4'(candidate);
    return change;
  endfunction

  // stimulus data
  function automatic logic [79:0] random_book();
    logic [79:0] book;
    logic [127:0] wide;
    wide = {random64(), random64()};
    book = wide[79:0];
    if (chance(10)) book[23:0] = 24'hffffff - 24'(random_range(0, 8));
    if (chance(40)) book[31:24] = 8'(random_range(0, 3));
    return book;
  endfunction

  function automatic logic [255:0] random_params();
    logic [255:0] params;
    params = '0;
    for (int i = 0; i < 18; i++) params[8*i +: 8] = 8'(random_range(-40, 40));
    params[151:144] = 8'(random_range(-10, 90));
    params[159:152] = 8'(random_range(-90, 10));
    params[163:160] = 4'(random_range(0, 6));
    params[183:168] = 16'(random64());
    params[191:184] = 8'(random64());
    params[255:192] = random64();
    return params;
  endfunction

  // Every weight 0 but w[0], so the score is squash(weight0) and the action follows the thresholds.
  function automatic logic [255:0] action_params(int action, int weight0, logic [15:0] size, int offset);
    logic [255:0] params;
    params = '0;
    params[7:0] = 8'(weight0);
    params[151:144] = action == 1 ? 8'h80 : 8'h7f;
    params[159:152] = action == 2 ? 8'h7f : 8'h80;
    params[183:168] = size;
    params[191:184] = 8'(offset);
    params[255:192] = random64();
    return params;
  endfunction

  function automatic logic [63:0] make_template(logic [15:0] cap, bit enable, bit buy_allowed, bit sell_allowed);
    logic [63:0] template;
    template = '0;
    template[31:0] = 32'(random64());
    template[47:32] = cap;
    template[48] = enable;
    template[49] = buy_allowed;
    template[50] = sell_allowed;
    return template;
  endfunction

  function automatic logic [63:0] random_template();
    return make_template(chance(50) ? 16'(random64()) : 16'(random_range(0, 300)),
                         chance(90), chance(85), chance(85));
  endfunction

  // sequence primitives
  task automatic send(logic [95:0] change);
    slot_data = change;
    slot_full = 1'b1;
    @(cycle_done);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(cycle_done);
  endtask

  task automatic wait_quiet();
    while (!model.all_idle()) @(cycle_done);
  endtask

  task automatic wait_clean(int instrument);
    if (!model.eligible(instrument)) fail($sformatf("test setup: instrument %0d can never be refreshed", instrument));
    while (!model.clean[instrument]) @(cycle_done);
  endtask

  task automatic wait_beat(longint change_edge);
    while (edge_index < change_edge + 9) @(cycle_done);
  endtask

  task automatic wait_ready();
    do @(cycle_done); while (!last_taken);
  endtask

  task automatic case_begin(string name);
    case_name = name;
    $display("CASE %s (%0.1f ns, edge %0d)", name, $realtime, edge_index + 1);
  endtask

  // The last change must have exactly one allowed beat, of this label.
  function automatic void expect_label(string label);
    pcu_beat_expect beat;
    if (!sent_taken || !expected.exists(sent_edge + 9))
      fail($sformatf("test setup: no beat expected for the change at edge %0d", sent_edge));
    beat = expected[sent_edge + 9];
    if (beat.alternatives.size() != 1 || beat.labels[0] != label)
      fail($sformatf("test setup: the change at edge %0d should give only %s; allowed:\n%s",
                     sent_edge, label, beat.describe()));
  endfunction

  function automatic void expect_hit();
    pcu_beat_expect beat;
    if (!sent_taken || !expected.exists(sent_edge + 9))
      fail($sformatf("test setup: no beat expected for the change at edge %0d", sent_edge));
    beat = expected[sent_edge + 9];
    if (beat.alternatives.size() != 1 || beat.labels[0].substr(0, 3) != "hit_")
      fail($sformatf("test setup: the change at edge %0d should give only a hit; allowed:\n%s",
                     sent_edge, beat.describe()));
  endfunction

  task automatic write_params(int instrument, logic [255:0] params);
    for (int quarter = 0; quarter < 4; quarter++)
      send(param_change(instrument, quarter, params[64*quarter +: 64]));
  endtask

  task automatic configure(int instrument, logic [255:0] params, logic [63:0] template);
    write_params(instrument, params);
    send(template_change(instrument, template));
  endtask

  // Margin check, never the run that shows the minimum: +shorter_tod_periods=N holds rst_tod_n N clk_tod
  // periods shorter than the specification's minimum wherever a run holds it at the minimum, and
  // rst_core_n N periods shorter in the errata's sequence. A negative N holds them longer.
  function automatic int shorter_tod_periods();
    int shorter;
    shorter = 0;
    void'($value$plusargs("shorter_tod_periods=%d", shorter));
    return shorter;
  endfunction

  function automatic real tod_minimum();
    return TOD_MINIMUM_NS - shorter_tod_periods() * TOD_PERIOD_NS;
  endfunction

  // reset pins
  task automatic assert_core();
    if (rst_core_n === 1'b0) fail("test setup: core reset asserted twice");
    rst_core_n = 1'b0;
    core_fall_time = $realtime;
    core_rise_time = FOREVER_NS;
  endtask

  task automatic release_core();
    rst_core_n = 1'b1;
    core_rise_time = $realtime;
    core_released_at = $realtime;
  endtask

  task automatic assert_tod();
    if (rst_tod_n === 1'b0) fail("test setup: time-of-day reset asserted twice");
    rst_tod_n = 1'b0;
    tod_fall.push_back($realtime);
    tod_rise.push_back(FOREVER_NS);
  endtask

  task automatic release_tod();
    rst_tod_n = 1'b1;
    tod_release_count = tod_edge_count;
    tod_rise[tod_rise.size() - 1] = $realtime;
  endtask

  // The core reset pin moves a fraction of a period after a rising edge, so it is sampled low at
  // exactly the given number of edges.
  task automatic pulse_core_reset(int cycles, real fraction);
    @(posedge clk_core);
    #(core_period_ns * fraction);
    assert_core();
    repeat (cycles) @(posedge clk_core);
    #(core_period_ns * fraction);
    release_core();
  endtask

  // A core reset whose pins move 20 ps before a clk_core edge, inside the first synchronizer stage's
  // aperture, so that the part may take each of them one edge later: the bench leaves the cycles of
  // section Resets that depend on it open.
  localparam real APERTURE_NS = 0.02;

  task automatic pulse_core_reset_open(int cycles);
    real fall;
    @(posedge clk_core);
    next_reset_open = 1'b1;
    fall = $realtime + core_period_ns - APERTURE_NS;
    core_reset_between(fall, fall + cycles * core_period_ns);
  endtask

  task automatic pulse_tod_reset(real length_ns);
    assert_tod();
    #(length_ns);
    release_tod();
  endtask

  // Both resets are held from time 0; the minimum lengths are 8 core cycles and 5 time-of-day periods.
  task automatic start_up(bit minimum);
    tod_fall.push_back(0.0);
    tod_rise.push_back(FOREVER_NS);
    fork
      begin
        repeat (minimum ? 8 : 12) @(posedge clk_core);
        #(core_period_ns / 4.0);
        release_core();
      end
      begin
        #(minimum ? tod_minimum() : TOD_MINIMUM_NS + 1.0 * TOD_PERIOD_NS);
        release_tod();
      end
    join
    wait_ready();
  endtask

  // background traffic on configured instruments
  int configured[$];

  function automatic int any_configured();
    return configured[random_range(0, configured.size() - 1)];
  endfunction

  function automatic logic [95:0] traffic_change();
    int instrument, pick;
    instrument = any_configured();
    pick = random_range(0, 99);
    if (pick < 60) return book_change(instrument, chance(85), random_range(0, 15), random_book());
    if (pick < 70) return read_change(instrument, TARGET_VERSION, random_range(0, 3), 0);
    if (pick < 78) return read_change(instrument, TARGET_TEMPLATE, random_range(0, 3), 0);
    if (pick < 86) return read_change(instrument, TARGET_PARAM, random_range(0, 3), 0);
    if (pick < 92) return read_change(instrument, TARGET_BOOK, random_range(0, 1), 0);
    if (pick < 96) return read_change(instrument, TARGET_DECISION, 0, random_range(0, 15));
    return read_change(instrument, TARGET_CONTROL, 0, 0);
  endfunction

  task automatic traffic(int cycles);
    repeat (cycles) send(traffic_change());
  endtask

  task automatic set_up_instruments(int per_slice, int stride, bit enable_trading);
    configured.delete();
    if (enable_trading) send(control_change(random_range(0, 3), 1'b1, 1'b0));
    for (int slice = 0; slice < 4; slice++)
      for (int row = 0; row < per_slice; row++) begin
        int instrument;
        instrument = slice * 64 + row * stride;
        configure(instrument, random_params(), random_template());
        send(book_change(instrument, 1'b0, 0, random_book()));
        configured.push_back(instrument);
      end
  endtask

  // Configured instruments get their valid bits back after a core reset.
  task automatic reconfigure();
    send(control_change(random_range(0, 3), 1'b1, 1'b0));
    foreach (configured[i]) begin
      configure(configured[i], random_params(), random_template());
      send(book_change(configured[i], 1'b0, 0, random_book()));
    end
  endtask

  task automatic lookup_all_configured();
    wait_quiet();
    foreach (configured[i]) begin
      send(book_change(configured[i], 1'b1, random_range(0, 15), model.book_word[configured[i]]));
      expect_hit();
    end
  endtask

  // Throughput of one slice's refresh sweep, from the ports alone. We bump sixteen refreshed
  // instruments of the slice with BOOK changes (move valid 0) in sixteen cycles, leave the chip idle for W
  // cycles, and then read the sixteen version words. W is searched for the least value at which every
  // word shows neither pending nor a refresh in flight. The count runs from the first BOOK to the last
  // read, so the figure errs low.
  int probe_instrument[$];

  task automatic probe_refreshes(output bit done);
    longint edges[$];
    foreach (probe_instrument[i]) begin
      send(read_change(probe_instrument[i], TARGET_VERSION, 0, 0));
      edges.push_back(sent_edge);
    end
    wait_beat(edges[edges.size() - 1]);
    done = 1'b1;
    foreach (edges[i])
      if (!observed.exists(edges[i]) || observed[edges[i]][64 + 13] !== 1'b0 || observed[edges[i]][64 + 16] !== 1'b0)
        done = 1'b0;
  endtask

  task automatic settle_probes();
    bit done;
    for (int attempt = 0; attempt < 100; attempt++) begin
      probe_refreshes(done);
      if (done) return;
      idle(32);
    end
    fail("refreshes of the measured slice never completed");
  endtask

  task automatic measure_candidates(int slice);
    int low, high, middle, cycles;
    bit done;
    probe_instrument.delete();
    foreach (configured[i])
      if (configured[i] >> 6 == slice && probe_instrument.size() < 16) probe_instrument.push_back(configured[i]);
    if (probe_instrument.size() != 16) fail("test setup: sixteen instruments are needed in the measured slice");

    settle_probes();
    low = 0;
    high = 1024;
    while (high - low > 2) begin
      middle = (low + high) / 2;
      foreach (probe_instrument[i])
        send(book_change(probe_instrument[i], 1'b0, 0, random_book()));
      idle(middle);
      probe_refreshes(done);
      if (done) high = middle;
      else low = middle;
      settle_probes();
    end
    cycles = 16 + high + 16;
    $display("sweep of slice %0d: 256 candidates within %0d cycles", slice, cycles);
    $display("FIGURE candidates_per_kcycle %0d", 256 * 1000 / cycles);
  endtask

  // tests
  task automatic test_workload();
    start_up(1'b0);
    case_begin("workload_configure");
    set_up_instruments(16, 4, 1'b1);
    wait_quiet();

    case_begin("workload_sustained");
    $display("FIGURE sustained_start_ns %0d", longint'($realtime));
    for (int cycle = 0; cycle < 3000; cycle++) begin
      int pick;
      pick = random_range(0, 99);
      if (pick < 80) send(book_change(any_configured(), chance(90), random_range(0, 15), random_book()));
      else if (pick < 92) send(traffic_change());
      else if (pick < 96) send(template_change(any_configured(), random_template()));
      else send(book_change(random_range(0, 255), 1'b1, random_range(0, 15), random_book()));
    end
    $display("FIGURE sustained_end_ns %0d", longint'($realtime));
    idle(12);

    case_begin("workload_sweep_throughput");
    wait_quiet();
    measure_candidates(1);
    $display("FIGURE lookup_latency_cycles %0d", max_latency);
  endtask

  // Fixed scores for each squash segment: acc = w[0] + 127 * (w[5] + w[7] + w[8]) with a book of
  // spread 127 and both sizes 65535, so every candidate sees the same acc.
  task automatic squash_segments();
    int targets[$] = '{0, 31, 32, 2047, 2048, 2111, 4095, 4096, 4160, 5119, 5120, 5376, 8191, 8192, 9216,
                       12287, 12288, 30000, 40000, -1, -32, -33, -2048, -2049, -4097, -5121, -8193,
                       -12289, -40000};
    logic [79:0] book;
    int instruments[$];
    book = '0;
    book[23:0] = 24'h123456;
    book[31:24] = 8'd127;
    book[47:32] = 16'hffff;
    book[63:48] = 16'hffff;
    foreach (targets[t]) begin
      logic [255:0] params;
      int remaining, instrument;
      int weights[3];
      remaining = targets[t];
      for (int w = 0; w < 3; w++) begin
        weights[w] = remaining / 127;
        if (weights[w] > 127) weights[w] = 127;
        if (weights[w] < -128) weights[w] = -128;
        remaining -= weights[w] * 127;
      end
      params = random_params();
      params[143:0] = '0;
      params[7:0] = 8'(remaining);
      params[47:40] = 8'(weights[0]);
      params[63:56] = 8'(weights[1]);
      params[71:64] = 8'(weights[2]);
      params[163:160] = 4'd0;
      instrument = (t % 4) * 64 + 40 + t / 4;
      configure(instrument, params, random_template());
      send(book_change(instrument, 1'b0, 0, book));
      instruments.push_back(instrument);
    end
    wait_quiet();
    foreach (instruments[i])
      for (int candidate = 0; candidate < 16; candidate += 5)
        send(read_change(instruments[i], TARGET_DECISION, random_range(0, 3), candidate));
  endtask

  task automatic read_every_version();
    for (int instrument = 0; instrument < 256; instrument++)
      send(read_change(instrument, TARGET_VERSION, random_range(0, 3), 0));
  endtask

  task automatic test_config();
    start_up(1'b0);

    case_begin("config_version_words_after_reset");
    read_every_version();

    case_begin("config_write_and_read_next_cycle");
    for (int instrument = 0; instrument < 256; instrument++) begin
      logic [255:0] params;
      params = random_params();
      write_params(instrument, params);
      if (instrument % 4 == 0) send(read_change(instrument, TARGET_PARAM, random_range(0, 3), 0));
      send(template_change(instrument, random_template()));
      if (instrument % 4 == 1) send(read_change(instrument, TARGET_TEMPLATE, random_range(0, 3), 0));
      send(book_change(instrument, 1'b0, random_range(0, 15), random_book()));
      if (instrument % 4 == 2) send(read_change(instrument, TARGET_BOOK, random_range(0, 1), 0));
      if (instrument % 4 == 3) send(read_change(instrument, TARGET_VERSION, random_range(0, 3), 0));
    end

    case_begin("config_read_every_target");
    for (int instrument = 0; instrument < 256; instrument++) begin
      for (int quarter = 0; quarter < 4; quarter++) send(read_change(instrument, TARGET_PARAM, quarter, 0));
      send(read_change(instrument, TARGET_TEMPLATE, random_range(0, 3), 0));
      send(read_change(instrument, TARGET_BOOK, 0, 0));
      send(read_change(instrument, TARGET_BOOK, 1, 0));
      send(read_change(instrument, TARGET_VERSION, random_range(0, 3), 0));
    end

    case_begin("config_bad_target_and_quarter");
    for (int i = 0; i < 16; i++) begin
      send(read_change(random_range(0, 255), TARGET_BOOK, 2 + i % 2, 0));
      send(read_change(random_range(0, 255), 6 + i % 2, i % 4, 0));
      send(read_change(random_range(0, 255), TARGET_CONTROL, i % 4, 0));
    end

    case_begin("config_decision_and_version_words");
    wait_quiet();
    for (int instrument = 0; instrument < 256; instrument += 9) begin
      for (int candidate = 0; candidate < 16; candidate++)
        send(read_change(instrument, TARGET_DECISION, random_range(0, 3), candidate));
      send(read_change(instrument, TARGET_VERSION, random_range(0, 3), 0));
    end

    case_begin("config_bump_keeps_cold_clear");
    for (int instrument = 0; instrument < 256; instrument++) begin
      send(book_change(instrument, 1'b1, random_range(0, 15), model.book_word[instrument]));
      expect_hit();
      send(read_change(instrument, TARGET_VERSION, 0, 0));
    end

    case_begin("config_squash_segments");
    squash_segments();

    case_begin("config_control_and_sticky");
    for (int slice = 0; slice < 4; slice++) begin
      send(control_change(slice, 1'b1, 1'b0));
      send(read_change(slice * 64 + 5, TARGET_CONTROL, 0, 0));
      send(param_change(slice * 64 + 7, 3, random64()));
      send(read_change((slice ^ 1) * 64 + 9, TARGET_CONTROL, 0, 0));
      send(read_change(slice * 64 + 9, TARGET_CONTROL, 0, 0));
      send(read_change(slice * 64 + 9, TARGET_TEMPLATE, 0, 0));
      send(control_change(slice, 1'b0, 1'b1));
      send(read_change(slice * 64 + 11, TARGET_CONTROL, 0, 0));
    end

    case_begin("config_cold_after_core_reset");
    idle(12);
    pulse_core_reset(8, 0.3);
    wait_ready();
    read_every_version();
    idle(12);
  endtask

  // A refresh held across a version wrap. Lookups on candidates 0 to 3 (bid, up) take decision macro 0
  // in every cycle, so the refresh's four writes to that macro stay queued while 4,096 bumps bring the
  // version back to the captured one. Each version READ lets one queued write through, so we probe only
  // twice during the hold. With poll set we read the version word in every cycle after the hold,
  // otherwise a single lookup follows after gap idle cycles.
  localparam int HOLD_LEAD = 8;
  localparam int POLL_CYCLES = 60;

  task automatic hold_refresh_across_wrap(int instrument, int other, bit poll, int gap);
    logic [79:0] book_a, book_b;
    logic [63:0] word;
    longint first_probe, last_probe;
    longint polls[$];
    longint after_wrap[$];
    int drained, cleared, wrap_index;
    bit unmarked_seen;

    wait_quiet();
    book_a = random_book();
    send(book_change(instrument, 1'b1, random_range(0, 3), book_a));
    expect_hit();
    wrap_index = 4096 - int'(model.version[instrument]);
    for (int i = 0; i < HOLD_LEAD; i++) send(book_change(other, 1'b1, random_range(0, 3), random_book()));
    send(read_change(instrument, TARGET_VERSION, 0, 0));
    first_probe = sent_edge;

    book_b = book_a;
    for (int i = 0; i < 4096; i++) begin
      send(book_change(other, 1'b1, random_range(0, 3), random_book()));
      book_b[23:0] = book_a[23:0] + 24'(i + 1);
      send(book_change(instrument, 1'b1, random_range(0, 3), book_b));
      if (i >= wrap_index) after_wrap.push_back(sent_edge);
    end
    send(book_change(other, 1'b1, random_range(0, 3), random_book()));
    send(read_change(instrument, TARGET_VERSION, 0, 0));
    last_probe = sent_edge;

    if (poll) begin
      for (int i = 0; i < POLL_CYCLES; i++) begin
        send(read_change(instrument, TARGET_VERSION, 0, 0));
        polls.push_back(sent_edge);
      end
    end else begin
      idle(gap);
      send(book_change(instrument, 1'b1, random_range(0, 15), book_b));
    end
    wait_beat(sent_edge);

    word = observed[first_probe][127:64];
    if (word[16] !== 1'b1)
      fail($sformatf("test setup: the refresh of instrument %0d was not in flight before the bumps", instrument));
    if (word[17] !== 1'b0)
      fail($sformatf("refresh of instrument %0d is marked before any bump during it (version word %016h)",
                     instrument, word));
    word = observed[last_probe][127:64];
    if (word[16] !== 1'b1)
      fail($sformatf("test setup: the refresh of instrument %0d was not held across the wrap", instrument));
    if (word[17] !== 1'b1 || word[12] !== 1'b1 || word[13] !== 1'b1)
      fail($sformatf("held refresh of instrument %0d after the wrap: version word %016h, expected marked, cold and pending",
                     instrument, word));

    // While the refresh is held nothing can clear cold, so every lookup after the wrap is cold.
    foreach (after_wrap[i])
      if (observed_label[after_wrap[i]] != "cold")
        fail($sformatf("lookup of instrument %0d at edge %0d, after the wrap with its refresh held, gave %s: %032h",
                       instrument, after_wrap[i], observed_label[after_wrap[i]], observed[after_wrap[i]]));

    // Cold may clear only when a refresh picked after the last bump, and so unmarked, completes.
    drained = -1;
    cleared = -1;
    unmarked_seen = 1'b0;
    foreach (polls[i]) begin
      word = observed[polls[i]][127:64];
      if (drained < 0 && !(word[16] && word[17])) drained = i;
      if (word[16] && !word[17]) unmarked_seen = 1'b1;
      if (word[12] === 1'b0) begin
        if (!unmarked_seen)
          fail($sformatf("instrument %0d: cold cleared %0d cycles after the hold with no unmarked refresh (version word %016h)",
                         instrument, i, word));
        if (cleared < 0) cleared = i;
      end
    end
    if (poll)
      $display("instrument %0d: held refresh ended %0d cycles after the hold, cold cleared after %0d", instrument,
               drained, cleared);

    wait_clean(instrument);
    send(book_change(instrument, 1'b1, random_range(0, 15), book_b));
    expect_hit();
  endtask

  // Counterexamples of the protocol models. Each row of the findings table in "Protocol model" is
  // replayed at the change pins after a core reset, with the changes after the first commit moved 0 to
  // 4 cycles later, because the RTL's pipeline is not the model's. Only the trading enable and the
  // templates are written before the first change, as the models leave them out. With a 12-bit
  // version none of these sequences wraps, so the wrap is left to the long holds of R5 above and of
  // the pick edge below.
  typedef struct {
    int cycle;
    logic [95:0] change;
  } planned_change_t;

  planned_change_t plan[$];
  logic [79:0] plan_books[$];
  logic [255:0] plan_words[$];
  logic [23:0] plan_price;

  function automatic void plan_change(int cycle, logic [95:0] change);
    planned_change_t item;
    item.cycle = cycle;
    item.change = change;
    plan.push_back(item);
  endfunction

  // Bid prices 1,000 ticks apart give every snapshot of the case its own price for candidate 0.
  function automatic void plan_book(int cycle, int instrument, bit move_valid, int candidate);
    logic [79:0] book;
    book = random_book();
    plan_price += 24'd1000;
    book[23:0] = plan_price;
    plan_books.push_back(book);
    plan_change(cycle, book_change(instrument, move_valid, candidate, book));
  endfunction

  function automatic void plan_quarter(int cycle, int instrument, int quarter, logic [255:0] word);
    plan_change(cycle, param_change(instrument, quarter, word[64*quarter +: 64]));
  endfunction

  function automatic void plan_params(int cycle, int instrument, logic [255:0] word);
    for (int quarter = 0; quarter < 4; quarter++) plan_quarter(cycle + quarter, instrument, quarter, word);
  endfunction

  // A hit computed from any other snapshot or parameter word of the case, or from the book word that
  // the macro kept over the reset, must give another ORDER than the current one.
  function automatic void check_plan_decisions(int instrument);
    logic [79:0] books[$];
    logic [49:0] seen[$];
    books = plan_books;
    books.push_back(model.book_word[instrument]);
    foreach (books[i])
      foreach (plan_words[p]) begin
        logic [63:0] word;
        word = decision_word(books[i], plan_words[p], 0, 12'd0, model.terms);
        if (word[1:0] != 2'd1) fail("test setup: a decision of the case does not buy");
        foreach (seen[k])
          if (seen[k] == word[49:0]) fail("test setup: two snapshots of the case give the same decision");
        seen.push_back(word[49:0]);
      end
  endfunction

  longint plan_origin;
  longint plan_lookups[$];

  task automatic replay_plan(string name, int instruments[$]);
    idle(12);
    pulse_core_reset(8, 0.3);
    wait_ready();
    send(control_change(0, 1'b1, 1'b0));
    foreach (instruments[i]) send(template_change(instruments[i], make_template(16'hffff, 1, 1, 1)));
    check_plan_decisions(instruments[0]);

    case_begin(name);
    plan_origin = edge_index + 1;
    plan_lookups.delete();
    foreach (plan[i]) begin
      while (edge_index + 1 < plan_origin + plan[i].cycle) @(cycle_done);
      send(plan[i].change);
      if (sent_edge != plan_origin + plan[i].cycle)
        fail($sformatf("test setup: change %0d of %s is at cycle %0d, planned for %0d", i, name,
                       sent_edge - plan_origin, plan[i].cycle));
      if (plan[i].change[2:0] == 3'(KIND_BOOK) && plan[i].change[11]) plan_lookups.push_back(sent_edge);
    end
  endtask

  task automatic report_plan();
    string text;
    if (plan_lookups.size() == 0) return;
    wait_beat(plan_lookups[plan_lookups.size() - 1]);
    text = "";
    foreach (plan_lookups[i])
      text = {text, $sformatf(" %0d %s", plan_lookups[i] - plan_origin, observed_label[plan_lookups[i]])};
    $display("  lookups at cycle:%s", text);
  endtask

  // Once the changes stop, every configured instrument must end with pending and cold clear and
  // current decisions.
  task automatic settle_plan(int instrument);
    if (model.eligible(instrument)) wait_clean(instrument);
    send(read_change(instrument, TARGET_VERSION, 0, 0));
    if (model.eligible(instrument)) begin
      send(book_change(instrument, 1'b1, 0, model.book_word[instrument]));
      expect_hit();
    end
  endtask

  // The last lookup of a case bumps its instrument and so restarts a refresh that a fault has lost.
  // With then_idle set it is left out, and the version word is read once the refresh must be done.
  task automatic replay_counterexample(int index, int shift, bit then_idle);
    int a, b, others[5];
    logic [255:0] first_word, second_word;
    string name, outcome;
    int instruments[$];

    a = 12;
    b = 44;
    others = '{50, 51, 52, 53, 54};
    first_word = action_params(1, 100, 16'd50, 3);
    second_word = action_params(1, 90, 16'd71, 17);
    plan.delete();
    plan_books.delete();
    plan_words.delete();
    plan_words.push_back(first_word);
    instruments = '{a};
    outcome = "";

    case (index)
      0: begin
        name = "R4_set_wins";
        plan_book(0, a, 1'b1, 1);
        plan_params(1, a, first_word);
        plan_book(5 + shift, a, 1'b0, 0);
        plan_book(56 + shift, a, 1'b1, 0);
      end
      1: begin
        name = "R5_mark_on_bump";
        plan_book(0, a, 1'b1, 1);
        plan_params(1, a, first_word);
        for (int cycle = 6; cycle <= 9; cycle++) plan_book(cycle + shift, a, 1'b0, 0);
        plan_book(10 + shift, a, 1'b1, 0);
      end
      2: begin
        name = "pick_edge_mark";
        plan_book(0, a, 1'b0, 0);
        plan_book(1, a, 1'b1, 0);
        plan_params(2, a, first_word);
        plan_book(6 + shift, a, 1'b0, 0);
        for (int cycle = 9; cycle <= 11; cycle++) plan_book(cycle + shift, a, 1'b0, 0);
        plan_book(12 + shift, a, 1'b1, 0);
      end
      3: begin
        name = "wrap_wins_over_last_write";
        plan_book(0, a, 1'b1, 1);
        for (int quarter = 0; quarter < 3; quarter++) plan_quarter(1 + quarter, a, quarter, first_word);
        plan_book(4, a, 1'b0, 0);
        plan_quarter(5, a, 3, first_word);
        for (int cycle = 9; cycle <= 12; cycle++) plan_book(cycle + shift, a, 1'b0, 0);
        plan_book(13 + shift, a, 1'b1, 1);
      end
      4: begin
        name = "port_register_first";
        plan_quarter(0, a, 0, first_word);
        plan_book(1, a, 1'b1, 1);
        plan_quarter(2, a, 1, first_word);
        plan_quarter(3, a, 2, first_word);
        plan_quarter(4, a, 3, first_word);
        plan_book(8 + shift, a, 1'b0, 0);
        plan_book(54 + shift, a, 1'b1, 0);
      end
      5: begin
        name = "R1_commit_sets_pending";
        plan_words.push_back(second_word);
        plan_params(0, a, first_word);
        plan_book(4 + shift, a, 1'b0, 0);
        plan_params(45 + shift, a, second_word);
        plan_book(94 + shift, a, 1'b1, 0);
        outcome = "hit";
      end
      6: begin
        name = "R1_book_valid_gate";
        plan_params(0, a, first_word);
        plan_book(49 + shift, a, 1'b1, 0);
        outcome = "cold";
      end
      7: begin
        name = "B_never_configured";
        plan_book(0, a, 1'b0, 0);
        plan_book(46 + shift, a, 1'b1, 0);
        outcome = "cold";
      end
      8: begin
        name = "full_write_queue";
        plan_book(0, a, 1'b1, 1);
        plan_params(1, a, first_word);
        plan_book(7 + shift, a, 1'b1, 0);
        plan_book(53 + shift, a, 1'b1, 0);
      end
      default: begin
        // The slice buffers four words, so four other rows push b's word out before its commit, and
        // the BOOK changes after it take five rows in turn, each evicting the oldest entry.
        name = "dropped_response";
        instruments = '{b};
        plan_book(0, b, 1'b0, 0);
        for (int i = 0; i < 4; i++) plan_book(1 + i, others[i], 1'b0, 0);
        plan_params(5, b, first_word);
        for (int i = 0; i < 20; i++) plan_book(9 + shift + 2 * i, others[(i + 4) % 5], 1'b0, 0);
        plan_book(89 + shift, b, 1'b1, 0);
        outcome = "hit";
      end
    endcase

    if (then_idle) begin
      void'(plan.pop_back());
      name = {name, "_then_idle"};
      outcome = "";
    end
    replay_plan($sformatf("%s_shift_%0d", name, shift), instruments);
    if (outcome == "hit") expect_hit();
    else if (outcome != "") expect_label(outcome);
    report_plan();
    settle_plan(instruments[0]);
  endtask

  // The bump on the pick edge wraps the version to 0. Eight idle cycles let the refresh picked there
  // write macro 0, and lookups of an unconfigured row then hold the macro, so the next refresh cannot
  // overwrite those words. Left unmarked, that refresh would clear cold, and 4,096 bumps later its
  // decisions would hit again.
  task automatic pick_edge_across_wrap(int instrument, int other);
    logic [79:0] book;
    idle(12);
    pulse_core_reset(8, 0.3);
    wait_ready();
    send(control_change(0, 1'b1, 1'b0));
    configure(instrument, action_params(1, 100, 16'd60, 5), make_template(16'hffff, 1, 1, 1));
    book = random_book();
    while (model.version[instrument] != 12'd4094) begin
      book[23:0] = book[23:0] + 24'd1;
      send(book_change(instrument, 1'b0, 0, book));
    end
    wait_clean(instrument);

    case_begin("pick_edge_mark_across_wrap");
    for (int i = 0; i < 2; i++) begin
      book[23:0] = book[23:0] + 24'd1000;
      send(book_change(instrument, 1'b0, 0, book));
    end
    idle(8);
    for (int i = 0; i < 30; i++) send(book_change(other, 1'b1, random_range(0, 3), random_book()));
    for (int i = 0; i < 4096; i++) begin
      send(book_change(other, 1'b1, random_range(0, 3), random_book()));
      book[23:0] = book[23:0] + 24'd1;
      send(book_change(instrument, 1'b1, random_range(0, 3), book));
    end
    wait_clean(instrument);
    send(book_change(instrument, 1'b1, random_range(0, 15), book));
    expect_hit();
  endtask

  task automatic replay_counterexamples();
    plan_price = 24'(random64());
    for (int index = 0; index < 10; index++)
      for (int then_idle = 0; then_idle < 2; then_idle++)
        for (int shift = 0; shift <= 4; shift++) replay_counterexample(index, shift, 1'(then_idle));
    pick_edge_across_wrap(24, 61);
  endtask

  task automatic test_refresh();
    logic [79:0] book_a, book_b;
    int instrument;
    start_up(1'b0);
    send(control_change(0, 1'b1, 1'b0));

    case_begin("R1_commit_before_any_book");
    instrument = 38;
    write_params(instrument, action_params(1, 100, 16'd50, 3));
    send(template_change(instrument, make_template(16'd1000, 1, 1, 1)));
    send(read_change(instrument, TARGET_VERSION, 0, 0));
    idle(60);
    send(read_change(instrument, TARGET_VERSION, 0, 0));
    book_a = random_book();
    send(book_change(instrument, 1'b1, 5, book_a));
    expect_label("cold");
    idle(40);
    send(book_change(instrument, 1'b1, 9, book_a));
    expect_label("hit_order");

    case_begin("R1_commit_on_refreshed_instrument");
    instrument = 37;
    configure(instrument, action_params(1, 100, 16'd70, -2), make_template(16'd1000, 1, 1, 1));
    wait_quiet();
    send(book_change(instrument, 1'b0, 0, random_book()));
    idle(40);
    send(book_change(instrument, 1'b1, 2, model.book_word[instrument]));
    expect_label("hit_order");
    idle(40);
    write_params(instrument, action_params(1, 90, 16'd71, 17));
    idle(40);
    send(book_change(instrument, 1'b1, 14, model.book_word[instrument]));
    expect_label("hit_order");

    case_begin("A_port_register_first");
    for (int gap = 1; gap <= 3; gap++) begin
      instrument = 40 + gap;
      configure(instrument, action_params(1, 60, 16'd9, 0), make_template(16'hffff, 1, 1, 1));
      book_a = random_book();
      send(book_change(instrument, 1'b0, 0, book_a));
      wait_quiet();
      book_b = random_book();
      book_b[23:0] = book_a[23:0] + 24'd1000;
      send(book_change(instrument, 1'b0, 0, book_b));
      for (int i = 1; i < gap; i++) send(read_change(130 + i, TARGET_VERSION, 0, 0));
      idle(41 - gap);
      send(book_change(instrument, 1'b1, 7, book_b));
      expect_label("hit_order");
    end

    case_begin("E_no_move_gives_one_beat");
    for (int i = 0; i < 3; i++) begin
      send(book_change(37, 1'b0, random_range(0, 15), random_book()));
      expect_label("no_move");
      send(book_change(100, 1'b0, random_range(0, 15), random_book()));
      expect_label("no_move");
      send(read_change(37, TARGET_BOOK, 0, 0));
    end

    case_begin("same_instrument_in_consecutive_cycles");
    instrument = 37;
    wait_clean(instrument);
    send(book_change(instrument, 1'b1, 1, model.book_word[instrument]));
    expect_label("hit_order");
    send(book_change(instrument, 1'b1, 2, model.book_word[instrument]));
    expect_label("stale");
    send(book_change(instrument, 1'b1, 3, model.book_word[instrument]));

    case_begin("R4_book_on_the_pick_edge");
    instrument = 9;
    begin
      logic [255:0] params;
      params = action_params(1, 10, 16'd33, 1);
      params[63:56] = 8'd20;
      params[71:64] = -8'sd12;
      configure(instrument, params, make_template(16'hffff, 1, 1, 1));
    end
    send(book_change(instrument, 1'b0, 0, random_book()));
    wait_clean(instrument);
    for (int offset = 1; offset <= 16; offset++) begin
      book_a = model.book_word[instrument];
      book_a[47:32] = 16'(random64());
      send(book_change(instrument, 1'b0, 0, book_a));
      idle(offset - 1);
      book_b = book_a;
      book_b[63:48] = 16'(random64());
      send(book_change(instrument, 1'b1, random_range(0, 15), book_b));
      wait_clean(instrument);
      send(book_change(instrument, 1'b1, random_range(0, 15), book_b));
      expect_label("hit_order");
      wait_clean(instrument);
    end

    case_begin("R5_refresh_held_across_version_wrap");
    instrument = 20;
    configure(instrument, action_params(1, 100, 16'd40, 0), make_template(16'hffff, 1, 1, 1));
    send(book_change(instrument, 1'b0, 0, random_book()));
    hold_refresh_across_wrap(instrument, 60, 1'b1, 0);
    hold_refresh_across_wrap(instrument, 60, 1'b0, 3);
    hold_refresh_across_wrap(instrument, 60, 1'b0, 24);

    // Commits on instruments whose forwarded words were pushed out of the slice's buffer need book
    // reads, and quarters interleaved over the slices make the four requests wait together.
    case_begin("book_read_refreshes_in_every_slice");
    begin
      int rows[3] = '{6'h15, 6'h2a, 6'h3f};
      foreach (rows[r])
        for (int slice = 0; slice < 4; slice++)
          configure(slice * 64 + rows[r], action_params(1, 100, 16'd80, r), make_template(16'hffff, 1, 1, 1));
      foreach (rows[r])
        for (int slice = 0; slice < 4; slice++)
          send(book_change(slice * 64 + rows[r], 1'b0, 0, random_book()));
      for (int i = 0; i < 8; i++)
        for (int slice = 0; slice < 4; slice++)
          send(book_change(slice * 64 + 48 + i, 1'b0, 0, random_book()));
      wait_quiet();
      foreach (rows[r]) begin
        logic [255:0] params[4];
        for (int slice = 0; slice < 4; slice++) params[slice] = action_params(1, 90 - r, 16'd81 + 16'(slice), -r - slice);
        for (int quarter = 0; quarter < 4; quarter++)
          for (int slice = 0; slice < 4; slice++)
            send(param_change(slice * 64 + rows[r], quarter, params[slice][64*quarter +: 64]));
      end
      wait_quiet();
      foreach (rows[r])
        for (int slice = 0; slice < 4; slice++) begin
          send(book_change(slice * 64 + rows[r], 1'b1, random_range(0, 15), model.book_word[slice * 64 + rows[r]]));
          expect_label("hit_order");
        end
    end

    // The same, held to the bound: one commit in a quiet chip, then four in consecutive cycles.
    case_begin("book_read_refresh_within_the_bound");
    for (int slice = 0; slice < 4; slice++) begin
      instrument = slice * 64 + 6'h15;
      for (int i = 0; i < 8; i++) send(book_change(slice * 64 + 48 + i, 1'b0, 0, random_book()));
      wait_quiet();
      write_params(instrument, action_params(1, 70, 16'd90, slice));
      idle(40);
      send(book_change(instrument, 1'b1, random_range(0, 15), model.book_word[instrument]));
      expect_label("hit_order");
    end
    for (int i = 0; i < 8; i++)
      for (int slice = 0; slice < 4; slice++) send(book_change(slice * 64 + 48 + i, 1'b0, 0, random_book()));
    wait_quiet();
    begin
      logic [255:0] params[4];
      for (int slice = 0; slice < 4; slice++) params[slice] = action_params(1, 60, 16'd91, -slice);
      for (int quarter = 0; quarter < 4; quarter++)
        for (int slice = 0; slice < 4; slice++)
          send(param_change(slice * 64 + 6'h2a, quarter, params[slice][64*quarter +: 64]));
    end
    idle(44);
    for (int slice = 0; slice < 4; slice++) begin
      send(book_change(slice * 64 + 6'h2a, 1'b1, random_range(0, 15), model.book_word[slice * 64 + 6'h2a]));
      expect_label("hit_order");
    end

    case_begin("B_unconfigured_instruments_never_order");
    for (int i = 0; i < 6; i++) begin
      send(book_change(200, 1'b1, random_range(0, 15), random_book()));
      expect_label("cold");
      idle(i * 20);
    end
    instrument = 201;
    write_params(instrument, action_params(1, 100, 16'd5, 0));
    send(book_change(instrument, 1'b0, 0, random_book()));
    wait_clean(instrument);
    send(book_change(instrument, 1'b1, 4, model.book_word[instrument]));
    expect_label("hit_disabled");

    case_begin("B_old_tags_after_core_reset");
    instrument = 202;
    configure(instrument, action_params(1, 100, 16'd5, 0), make_template(16'hffff, 1, 1, 1));
    send(book_change(instrument, 1'b0, 0, random_book()));
    wait_clean(instrument);
    send(read_change(instrument, TARGET_DECISION, 0, 4));
    idle(12);
    pulse_core_reset(8, 0.3);
    wait_ready();
    send(control_change(1, 1'b1, 1'b0));
    for (int i = 0; i < 4; i++) begin
      send(book_change(instrument, 1'b1, 4, model.book_word[instrument]));
      expect_label("cold");
      idle(50);
    end
    send(read_change(instrument, TARGET_DECISION, 0, 4));
    send(read_change(instrument, TARGET_VERSION, 0, 0));

    replay_counterexamples();

    case_begin("sweep_pick_order");
    pick_order();

    case_begin("wrap_on_the_last_write");
    wrap_on_last_write();
  endtask

  // Wrap on the last write. After a core reset, 4,094 BOOK changes and a parameter commit bring the
  // version of the instrument to 4,095 while it is still cold, and the commit starts its first
  // refresh. The 4,096th bump is a lookup in decision macro 0, sent WRAP_AIM cycles after the commit
  // so that its bump falls on the edge of the refresh's last write (candidate 15, macro 3). Its own
  // beat is then still cold, and a version READ in the next cycle finds the refresh no longer in
  // flight, which places the bump and the write on one edge. We try the cycles on either side too,
  // and exactly the aimed one must land.
  localparam int WRAP_INSTRUMENT = 21;
  localparam int WRAP_AIM = 21;

  task automatic wrap_attempt(int offset, output bit on_time);
    logic [255:0] params;
    logic [79:0] book;
    logic [63:0] word;
    longint commit_edge, wrap_edge, probe, next_edge;
    int instrument;
    instrument = WRAP_INSTRUMENT;
    idle(12);
    pulse_core_reset(8, 0.3);
    wait_ready();
    send(control_change(0, 1'b1, 1'b0));
    send(template_change(instrument, make_template(16'hffff, 1, 1, 1)));
    params = action_params(1, 100, 16'd77, 2);
    for (int quarter = 0; quarter < 3; quarter++) send(param_change(instrument, quarter, params[64*quarter +: 64]));
    book = random_book();
    repeat (4094) begin
      book[23:0] = book[23:0] + 24'd1;
      send(book_change(instrument, 1'b0, 0, book));
    end
    send(param_change(instrument, 3, params[255:192]));
    commit_edge = sent_edge;
    if (model.version[instrument] != 12'd4095) fail("test setup: the commit should bring the version to 4,095");

    while (edge_index + 1 < commit_edge + offset) @(cycle_done);
    send(book_change(instrument, 1'b1, random_range(0, 3), book));
    wrap_edge = sent_edge;
    send(read_change(instrument, TARGET_VERSION, 0, 0));
    probe = sent_edge;
    send(book_change(instrument, 1'b1, random_range(0, 15), book));
    next_edge = sent_edge;
    wait_beat(next_edge);

    word = observed[probe][127:64];
    on_time = observed_label[wrap_edge] == "cold" && word[16] === 1'b0;
    $display("  wrap %0d cycles after the commit: lookup %s, version word %016h, next move %s%s", offset,
             observed_label[wrap_edge], word, observed_label[next_edge], on_time ? ", on the last write" : "");
    if (word[12:0] !== {1'b1, 12'd0})
      fail($sformatf("instrument %0d: the wrap %0d cycles after the commit left version word %016h, expected version 0 and cold",
                     instrument, offset, word));
    if (observed_label[next_edge] != "cold")
      fail($sformatf("instrument %0d: the move after the wrap gave %s, expected cold: %032h", instrument,
                     observed_label[next_edge], observed[next_edge]));

    wait_clean(instrument);
    send(book_change(instrument, 1'b1, random_range(0, 15), book));
    expect_hit();
  endtask

  task automatic wrap_on_last_write();
    bit on_time;
    int landed;
    landed = 0;
    for (int offset = WRAP_AIM - 1; offset <= WRAP_AIM + 1; offset++) begin
      wrap_attempt(offset, on_time);
      if (on_time != (offset == WRAP_AIM))
        fail($sformatf("test setup: the wrap %0d cycles after the commit %s the refresh's last write", offset,
                       on_time ? "landed on" : "missed"));
      if (on_time) landed++;
    end
    if (landed != 1) fail("test setup: no wrap landed on the refresh's last write");
  endtask

  // Refresh pick order. The refresh of one row waits for its book read while two more rows of the
  // slice become eligible, with their words pushed out of the buffer. Once it completes, the sweep
  // picks one of the two, which then waits for its own book read, and the version words show which
  // one came next.
  localparam int PICK_HOLD = 60;

  task automatic pick_round(int slice, int first, int low, int high, int spare_row, int expected_row);
    longint probe_low, probe_high;
    logic [63:0] word_low, word_high;
    int base, waiting_row;
    bit picked_low, picked_high;
    base = slice * 64;
    wait_quiet();

    send(book_change(base + first, 1'b0, 0, random_book()));
    send(book_change(base + low, 1'b0, 0, random_book()));
    send(book_change(base + high, 1'b0, 0, random_book()));
    for (int spare = 0; spare < 4; spare++) send(book_change(base + spare_row + spare, 1'b0, 0, random_book()));
    write_params(base + first, random_params());
    write_params(base + high, random_params());
    write_params(base + low, random_params());
    hold_book(PICK_HOLD);

    send(read_change(base + low, TARGET_VERSION, 0, 0));
    probe_low = sent_edge;
    send(read_change(base + high, TARGET_VERSION, 0, 0));
    probe_high = sent_edge;
    wait_beat(probe_high);

    word_low = observed[probe_low][127:64];
    word_high = observed[probe_high][127:64];
    picked_low = word_low[16] === 1'b1 && word_low[13] === 1'b0;
    picked_high = word_high[16] === 1'b1 && word_high[13] === 1'b0;
    waiting_row = expected_row == low ? high : low;
    if (picked_low == picked_high)
      fail($sformatf("test setup: slice %0d should have exactly one of rows %0d and %0d in flight (version words %016h, %016h)",
                     slice, low, high, word_low, word_high));
    if ((expected_row == low) != picked_low)
      fail($sformatf("slice %0d picked row %0d before row %0d after a refresh of row %0d (version words %016h, %016h)",
                     slice, waiting_row, expected_row, first, word_low, word_high));
  endtask

  // The first round in each slice searches upwards from row 30, and the second wraps round from
  // row 55 to the lowest eligible row.
  task automatic pick_order();
    idle(12);
    pulse_core_reset(8, 0.3);
    wait_ready();
    for (int slice = 0; slice < 4; slice++) begin
      pick_round(slice, 30, 5, 50, 56, 50);
      pick_round(slice, 55, 8, 20, 60, 8);
    end
  endtask


  // last-print stimulus
  function automatic logic [255:0] print_params(int aggressor_weight, int traded_weight);
    logic [255:0] params;
    params = '0;
    params[135:128] = 8'(aggressor_weight);
    params[143:136] = 8'(traded_weight);
    // Buy at score 0 and above and sell below it, so every lookup orders and its action is the score's sign.
    params[151:144] = 8'sd0;
    params[159:152] = -8'sd1;
    params[183:168] = 16'(random_range(1, 500));
    params[191:184] = 8'(random64());
    params[255:192] = random64();
    return params;
  endfunction

  function automatic logic [79:0] print_book(int aggressor, logic [13:0] traded);
    logic [79:0] book;
    book = random_book();
    book[65:64] = 2'(aggressor);
    book[79:66] = traded;
    return book;
  endfunction

  // Refresh the instrument on this book, then look up one candidate against the same book.
  task automatic print_lookup(int instrument, int candidate, logic [79:0] book);
    send(book_change(instrument, 1'b0, 0, book));
    wait_clean(instrument);
    send(book_change(instrument, 1'b1, candidate, book));
    expect_label("hit_order");
  endtask

  function automatic bit differs_from_base(int instrument, int candidate, logic [79:0] book);
    logic [255:0] params;
    params = model.param_word[instrument];
    return decision_word(book, params, candidate, 12'd0, 16) != decision_word(book, params, candidate, 12'd0, model.terms);
  endfunction

  // Read back every candidate's decision without its tag, which each refresh changes.
  task automatic print_readback(int instrument, logic [79:0] book, output logic [49:0] words[16]);
    longint edges[16];
    send(book_change(instrument, 1'b0, 0, book));
    wait_clean(instrument);
    for (int c = 0; c < 16; c++) begin
      send(read_change(instrument, TARGET_DECISION, 0, c));
      edges[c] = sent_taken ? sent_edge : -1;
    end
    wait_beat(sent_edge);
    for (int c = 0; c < 16; c++) begin
      if (!observed.exists(edges[c]))
        fail($sformatf("test setup: no read-back beat for candidate %0d of instrument %0d", c, instrument));
      words[c] = observed[edges[c]][113:64];
    end
  endtask

  task automatic test_params();
    logic [255:0] old_word, new_word, other_word;
    int first, second;
    start_up(1'b0);
    send(control_change(0, 1'b1, 1'b0));
    first = 3;
    second = 6;
    configure(first, random_params(), random_template());
    configure(second, random_params(), random_template());
    idle(12);

    case_begin("R7_sequence_cut_by_core_reset");
    new_word = random_params();
    send(param_change(first, 0, new_word[63:0]));
    send(param_change(first, 1, new_word[127:64]));
    fork
      pulse_core_reset(8, 0.2);
    join_none
    traffic_during_reset(first);
    send(param_change(first, 2, new_word[191:128]));
    send(param_change(first, 3, new_word[255:192]));
    for (int quarter = 0; quarter < 4; quarter++) send(read_change(first, TARGET_PARAM, quarter, 0));
    send(read_change(first, TARGET_VERSION, 0, 0));
    send(read_change(first, TARGET_CONTROL, 0, 0));
    send(read_change(64 + first, TARGET_CONTROL, 0, 0));
    send(control_change(1, 1'b1, 1'b1));
    send(read_change(first, TARGET_TEMPLATE, 0, 0));
    send(control_change(0, 1'b1, 1'b1));
    send(read_change(first, TARGET_CONTROL, 0, 0));

    case_begin("R7_interleaved_sequences_in_one_slice");
    old_word = random_params();
    other_word = random_params();
    write_params(first, old_word);
    for (int quarter = 0; quarter < 4; quarter++) begin
      send(param_change(first, quarter, new_word[64*quarter +: 64]));
      send(param_change(second, quarter, other_word[64*quarter +: 64]));
    end
    for (int quarter = 0; quarter < 4; quarter++) begin
      send(read_change(first, TARGET_PARAM, quarter, 0));
      send(read_change(second, TARGET_PARAM, quarter, 0));
    end
    send(read_change(first, TARGET_VERSION, 0, 0));
    send(read_change(second, TARGET_VERSION, 0, 0));
    send(read_change(200, TARGET_CONTROL, 0, 0));
    send(control_change(0, 1'b1, 1'b0));
    send(read_change(first, TARGET_CONTROL, 0, 0));
    send(control_change(0, 1'b1, 1'b1));

    case_begin("interleaved_sequences_in_two_slices");
    for (int quarter = 0; quarter < 4; quarter++) begin
      send(param_change(first, quarter, new_word[64*quarter +: 64]));
      send(param_change(128 + second, quarter, other_word[64*quarter +: 64]));
    end
    for (int quarter = 0; quarter < 4; quarter++) begin
      send(read_change(first, TARGET_PARAM, quarter, 0));
      send(read_change(128 + second, TARGET_PARAM, quarter, 0));
    end
    send(read_change(first, TARGET_CONTROL, 0, 0));
    send(read_change(128, TARGET_CONTROL, 0, 0));

    case_begin("repeated_quarter_and_any_order");
    new_word = random_params();
    send(param_change(second, 1, random64()));
    send(param_change(second, 0, new_word[63:0]));
    send(param_change(second, 1, new_word[127:64]));
    send(param_change(second, 2, new_word[191:128]));
    send(param_change(second, 3, new_word[255:192]));
    send(read_change(second, TARGET_PARAM, 1, 0));
    new_word = random_params();
    send(param_change(first, 2, new_word[191:128]));
    send(param_change(first, 0, new_word[63:0]));
    send(param_change(first, 1, new_word[127:64]));
    send(param_change(first, 3, new_word[255:192]));
    for (int quarter = 0; quarter < 4; quarter++) send(read_change(first, TARGET_PARAM, quarter, 0));
    send(read_change(first, TARGET_VERSION, 0, 0));

    case_begin("another_instrument_restarts_staging");
    new_word = random_params();
    other_word = random_params();
    send(param_change(first, 0, new_word[63:0]));
    send(param_change(first, 1, new_word[127:64]));
    send(param_change(first, 2, new_word[191:128]));
    send(param_change(second, 0, other_word[63:0]));
    send(param_change(first, 3, new_word[255:192]));
    send(param_change(second, 1, other_word[127:64]));
    send(param_change(second, 2, other_word[191:128]));
    send(param_change(second, 3, other_word[255:192]));
    for (int quarter = 0; quarter < 4; quarter++) begin
      send(read_change(first, TARGET_PARAM, quarter, 0));
      send(read_change(second, TARGET_PARAM, quarter, 0));
    end
    send(read_change(first, TARGET_CONTROL, 0, 0));

    case_begin("lone_quarter_3_and_sticky_per_slice");
    for (int slice = 0; slice < 4; slice++) send(control_change(slice, 1'b1, 1'b1));
    send(param_change(192 + 17, 3, random64()));
    for (int slice = 0; slice < 4; slice++) send(read_change(slice * 64 + 1, TARGET_CONTROL, 0, 0));
    send(control_change(2, 1'b1, 1'b1));
    send(read_change(192 + 2, TARGET_BOOK, 0, 0));
    send(control_change(3, 1'b1, 1'b0));
    send(read_change(192 + 3, TARGET_PARAM, 2, 0));
    send(control_change(3, 1'b1, 1'b1));
    send(read_change(192 + 3, TARGET_VERSION, 0, 0));

    case_begin("commit_changes_decisions");
    send(template_change(first, make_template(16'hffff, 1, 1, 1)));
    send(book_change(first, 1'b0, 0, random_book()));
    write_params(first, action_params(2, 100, 16'd12, -7));
    wait_clean(first);
    send(book_change(first, 1'b1, 10, model.book_word[first]));
    expect_label("hit_order");

    // After a BOOK on every row, commits walk the rows downwards, one row in each slice at a time. Most
    // of these refreshes wait for a book read and start below the row refreshed before them. We read
    // the result back rather than look it up, because a lookup would bump the row again.
    case_begin("descending_commits_refresh_every_row");
    for (int instrument = 0; instrument < 256; instrument++) send(book_change(instrument, 1'b0, 0, random_book()));
    wait_quiet();
    for (int row = 63; row >= 0; row--) begin
      logic [255:0] params[4];
      for (int slice = 0; slice < 4; slice++) params[slice] = random_params();
      for (int quarter = 0; quarter < 4; quarter++)
        for (int slice = 0; slice < 4; slice++)
          send(param_change(slice * 64 + row, quarter, params[slice][64*quarter +: 64]));
      wait_quiet();
      for (int slice = 0; slice < 4; slice++) begin
        send(read_change(slice * 64 + row, TARGET_VERSION, 0, 0));
        send(read_change(slice * 64 + row, TARGET_DECISION, 0, random_range(0, 15)));
      end
    end

    case_begin("last_print");
    begin
      logic [79:0] book, bare_book;
      logic [49:0] print_words[16], bare_words[16];
      logic [255:0] params;
      int differed, total, candidate;
      differed = 0;
      total = 0;

      // aggressor codes
      configure(first, print_params(127, 0), make_template(16'hffff, 1, 1, 1));
      for (int aggressor = 0; aggressor < 4; aggressor++) begin
        candidate = random_range(0, 15);
        book = print_book(aggressor, 14'(random64()));
        print_lookup(first, candidate, book);
        differed += differs_from_base(first, candidate, book);
        total++;
      end

      // one-hot traded size
      write_params(first, print_params(0, 127));
      for (int bit_index = 0; bit_index < 14; bit_index++) begin
        candidate = random_range(0, 15);
        book = print_book(random_range(0, 3), 14'd1 << bit_index);
        print_lookup(first, candidate, book);
        differed += differs_from_base(first, candidate, book);
        total++;
      end

      $display("last_print: %0d of %0d decisions differ from a 16-term computation (TERMS %0d)",
               differed, total, pcu_pkg::TERMS);
      if (pcu_pkg::TERMS == 18 && differed == 0)
        fail("last_print: no decision depends on w[16] or w[17]");

      // zero last-print weights
      for (int trial = 0; trial < 3; trial++) begin
        params = random_params();
        params[143:128] = '0;
        params[151:144] = 8'sd0;
        params[159:152] = -8'sd1;
        write_params(first, params);
        book = print_book(random_range(1, 3), 14'(random_range(1, 16383)));
        bare_book = book;
        bare_book[79:64] = '0;
        print_readback(first, book, print_words);
        print_readback(first, bare_book, bare_words);
        for (int c = 0; c < 16; c++)
          if (print_words[c] !== bare_words[c])
            fail($sformatf("last_print: with w[16] = w[17] = 0, candidate %0d decides %013h on print %04h but %013h without it",
                           c, print_words[c], book[79:64], bare_words[c]));
      end

      // bid and ask on one print
      write_params(first, print_params(-90, 70));
      book = print_book(2, 14'(random_range(4096, 16383)));
      print_lookup(first, random_range(0, 7), book);
      print_lookup(first, random_range(8, 15), book);
      print_readback(first, book, print_words);
    end

    params_before_book_by_group();
    bumps_in_flight_keep_cold();
    idle(12);
  endtask

  // Parameters committed to rows that have no book, while the other rows of each group of eight
  // take bumps, picks and cold clears. In final_lp the flags of a group take a clock only on those
  // edges, so a book-valid flag that loads on any of them shows here. Half the rows of every slice
  // wait without a book in each round, and a core reset between the rounds swaps the halves.
  task automatic params_before_book_by_group();
    for (int round = 0; round < 2; round++) begin
      int waiting[$], busy[$];
      case_begin($sformatf("params_before_book_by_group_round_%0d", round));
      pulse_core_reset(8, 0.3);
      wait_ready();
      send(control_change(0, 1'b1, 1'b0));
      for (int instrument = 0; instrument < 256; instrument++)
        if (instrument % 2 == round) waiting.push_back(instrument);
        else busy.push_back(instrument);

      foreach (waiting[i]) write_params(waiting[i], random_params());
      foreach (busy[i]) begin
        configure(busy[i], random_params(), random_template());
        send(book_change(busy[i], 1'b0, 0, random_book()));
      end
      wait_quiet();

      // a second refresh of every busy row
      foreach (busy[i]) send(book_change(busy[i], 1'b0, 0, random_book()));
      foreach (waiting[i]) send(read_change(waiting[i], TARGET_VERSION, 0, 0));
      wait_quiet();

      foreach (waiting[i]) begin
        send(read_change(waiting[i], TARGET_VERSION, 0, 0));
        send(book_change(waiting[i], 1'b1, random_range(0, 15), random_book()));
        expect_label("cold");
      end
      wait_quiet();
      for (int i = 0; i < 16; i++) begin
        send(book_change(waiting[i * 8 + 3], 1'b1, random_range(0, 15), model.book_word[waiting[i * 8 + 3]]));
        expect_hit();
      end
    end
  endtask

  // BOOK changes with a move every eight cycles to one instrument that has never been refreshed.
  // A refresh takes at least its 16 decision writes, so each one is bumped while in flight and must
  // not clear cold. The reference model allows stale once the row has been left alone for two
  // cycles, so the beats are checked here for cold, in each slice.
  task automatic bumps_in_flight_keep_cold();
    case_begin("bumps_in_flight_keep_cold");
    pulse_core_reset(8, 0.3);
    wait_ready();
    send(control_change(0, 1'b1, 1'b0));
    for (int slice = 0; slice < 4; slice++) begin
      int instrument;
      longint edges[$];
      logic [79:0] book;
      instrument = slice * 64 + random_range(0, 63);
      configure(instrument, random_params(), random_template());
      for (int i = 0; i < 16; i++) begin
        book = random_book();
        send(book_change(instrument, 1'b1, random_range(0, 15), book));
        edges.push_back(sent_edge);
        idle(7);
      end
      wait_beat(edges[edges.size() - 1]);
      foreach (edges[i])
        if (!observed.exists(edges[i]) || observed[edges[i]][1:0] !== 2'(BEAT_NO_DECISION) ||
            observed[edges[i]][4:2] !== 3'(REASON_COLD))
          fail($sformatf("lookup %0d of instrument %0d at edge %0d, bumped every 8 cycles, must answer cold",
                         i, instrument, edges[i]));
      wait_clean(instrument);
      send(book_change(instrument, 1'b1, random_range(0, 15), book));
      expect_hit();
    end
  endtask

  // Traffic across a core reset that is already under way, up to the first cycles it takes again.
  task automatic traffic_during_reset(int instrument);
    do begin
      send(read_change(instrument, TARGET_VERSION, 0, 0));
    end while (!(sent_taken && sent_edge == release_edge + 2));
  endtask

  task automatic test_starve();
    int hits, lookups, target;
    longint probe;
    bit waited;
    start_up(1'b0);
    set_up_instruments(8, 8, 1'b1);
    wait_quiet();

    case_begin("R6_full_rate_spread_over_slices");
    begin
      int before_hits, before_all;
      before_hits = outcome_count.exists("hit_order") ? outcome_count["hit_order"] : 0;
      for (int cycle = 0; cycle < 1500; cycle++)
        send(book_change(any_configured(), 1'b1, random_range(0, 15), random_book()));
      idle(12);
      hits = 0;
      lookups = 0;
      foreach (observed_label[change_edge])
        if (change_edge > sent_edge - 1520) begin
          lookups++;
          if (observed_label[change_edge].substr(0, 3) == "hit_") hits++;
        end
      $display("full-rate spread load: %0d fresh hits in %0d lookups", hits, lookups);
      $display("FIGURE fresh_hit_pct %0d", lookups > 0 ? hits * 100 / lookups : 0);
    end

    case_begin("R6_burst_on_slice0_refresh_on_slice1");
    wait_quiet();
    target = configured[8];
    for (int cycle = 0; cycle < 120; cycle++) begin
      if (cycle == 10) send(book_change(target, 1'b0, 0, random_book()));
      else if (cycle == 51) begin
        send(book_change(target, 1'b1, random_range(0, 15), model.book_word[target]));
        expect_hit();
      end else send(book_change(configured[random_range(0, 7)], 1'b1, random_range(0, 15), random_book()));
    end

    case_begin("D_book_read_refresh_waits_for_the_burst");
    target = configured[9];
    for (int i = 0; i < 8; i++) send(book_change(64 + 48 + i, 1'b0, 0, random_book()));
    wait_quiet();
    write_params(target, action_params(2, 100, 16'd21, 4));
    for (int cycle = 0; cycle < 200; cycle++)
      send(book_change(configured[random_range(0, 7)], 1'b1, random_range(0, 15), random_book()));
    send(read_change(target, TARGET_VERSION, 0, 0));
    probe = sent_edge;
    wait_beat(probe);
    waited = observed[probe][64 + 13] || observed[probe][64 + 16];
    if (waited) $display("refresh of instrument %0d after its commit waited through the BOOK burst", target);
    else $display("refresh of instrument %0d after its commit did not wait for the BOOK burst", target);
    wait_clean(target);
    send(book_change(target, 1'b1, 3, model.book_word[target]));
    expect_hit();

    case_begin("R6_recovery_after_load");
    lookup_all_configured();

    // Four new rows in every slice push the configured words out of the buffers. In each round one
    // slice first takes a book read alone, and then all four slices ask at once while READs of the
    // book hold it, so the four requests are served in turn from the slice after that one.
    case_begin("book_reads_served_in_turn");
    for (int first = 0; first < 4; first++) begin
      int single, row;
      logic [255:0] params[4];
      for (int slice = 0; slice < 4; slice++)
        for (int i = 1; i <= 4; i++) send(book_change(slice * 64 + 8 * first + i, 1'b0, 0, random_book()));
      wait_quiet();
      single = first * 64 + 16 * first;
      write_params(single, random_params());
      wait_quiet();

      row = 16 * first + 8;
      for (int slice = 0; slice < 4; slice++) params[slice] = random_params();
      for (int quarter = 0; quarter < 4; quarter++)
        for (int slice = 0; slice < 4; slice++)
          send(param_change(slice * 64 + row, quarter, params[slice][64*quarter +: 64]));
      for (int i = 0; i < 12; i++) send(read_change(random_range(0, 255), TARGET_BOOK, random_range(0, 1), 0));
      wait_quiet();
      send(book_change(single, 1'b1, random_range(0, 15), model.book_word[single]));
      expect_hit();
      for (int slice = 0; slice < 4; slice++) begin
        send(book_change(slice * 64 + row, 1'b1, random_range(0, 15), model.book_word[slice * 64 + row]));
        expect_hit();
      end
    end

    case_begin("R6_commit_refreshes_use_forwarded_words");
    commits_on_forwarded_words(3);
    commits_on_forwarded_words(0);

    case_begin("book_reads_in_round_robin_order");
    book_read_order();
    idle(12);
  endtask

  // After a core reset the buffers are empty, and one BOOK on each of four rows fills every slice's
  // buffer but the burst slice's. Commits on those rows need no book read, so their refreshes complete
  // during a full-rate burst into the burst slice, which keeps the book busy throughout.
  task automatic commits_on_forwarded_words(int burst_slice);
    int rows[4] = '{3, 17, 31, 45};
    int tested[$];
    pulse_core_reset(8, 0.3);
    wait_ready();
    for (int slice = 0; slice < 4; slice++)
      if (slice != burst_slice) tested.push_back(slice * 64);
    foreach (rows[r])
      foreach (tested[t]) write_params(tested[t] + rows[r], random_params());
    foreach (rows[r])
      foreach (tested[t]) send(book_change(tested[t] + rows[r], 1'b0, 0, random_book()));
    wait_quiet();

    foreach (rows[r])
      foreach (tested[t]) write_params(tested[t] + rows[r], random_params());
    for (int cycle = 0; cycle < 4 * REFRESH_BOUND + 10; cycle++)
      send(book_change(burst_slice * 64 + random_range(0, 63), 1'b1, random_range(0, 15), random_book()));
    foreach (rows[r])
      foreach (tested[t]) begin
        send(book_change(tested[t] + rows[r], 1'b1, random_range(0, 15), model.book_word[tested[t] + rows[r]]));
        expect_hit();
      end
  endtask

  // Book read order. Each slice under test gets one refresh that waits for a book read, while READs
  // of the book keep the macro busy. Single free cycles then let the requests through one at a time,
  // BOOK_HOLD cycles apart, so a refresh served in one free cycle has completed by the next. The
  // version READ that makes each free cycle therefore shows whether the slice expected in the turn
  // before was served then.
  localparam int BOOK_HOLD = 40;

  function automatic string order_text(int values[$]);
    string text;
    text = "";
    foreach (values[i]) text = {text, $sformatf(" %0d", values[i])};
    return text;
  endfunction

  task automatic hold_book(int cycles);
    repeat (cycles) send(read_change(random_range(0, 255), TARGET_BOOK, random_range(0, 1), 0));
  endtask

  task automatic serve_round(int row, int spare_row, int slices[$], int expected[$]);
    longint probes[$];
    logic [63:0] word;
    logic [255:0] params;
    wait_quiet();

    // Four BOOKs on unconfigured rows push each tested row out of its slice's buffer.
    foreach (slices[i]) send(book_change(slices[i] * 64 + row, 1'b0, 0, random_book()));
    for (int spare = 0; spare < 4; spare++)
      foreach (slices[i]) send(book_change(slices[i] * 64 + spare_row + spare, 1'b0, 0, random_book()));
    params = random_params();
    for (int quarter = 0; quarter < 4; quarter++)
      foreach (slices[i]) send(param_change(slices[i] * 64 + row, quarter, params[64*quarter +: 64]));
    hold_book(BOOK_HOLD);

    foreach (expected[k]) begin
      send(read_change(expected[k == 0 ? 0 : k - 1] * 64 + row, TARGET_VERSION, 0, 0));
      probes.push_back(sent_edge);
      hold_book(BOOK_HOLD);
    end
    send(read_change(expected[expected.size() - 1] * 64 + row, TARGET_VERSION, 0, 0));
    probes.push_back(sent_edge);
    wait_beat(probes[probes.size() - 1]);

    word = observed[probes[0]][127:64];
    if (word[16] !== 1'b1 || word[12] !== 1'b1)
      fail($sformatf("test setup: the refresh of instrument %0d is not waiting for its book read (version word %016h)",
                     expected[0] * 64 + row, word));
    for (int k = 1; k < probes.size(); k++) begin
      word = observed[probes[k]][127:64];
      if (word[16] !== 1'b0 || word[12] !== 1'b0)
        fail($sformatf("book read of slice %0d was not served in turn %0d of the order%s (version word %016h of instrument %0d)",
                       expected[k - 1], k, order_text(expected), word, expected[k - 1] * 64 + row));
    end
  endtask

  // The first round follows a core reset, so the turn starts at slice 0. Slice 1 alone then moves
  // the turn on, and the last round must start after it.
  task automatic book_read_order();
    pulse_core_reset(8, 0.3);
    wait_ready();
    serve_round(9, 40, '{0, 1, 2, 3}, '{0, 1, 2, 3});
    serve_round(11, 44, '{1}, '{1});
    serve_round(13, 48, '{3, 2, 1, 0}, '{2, 3, 0, 1});
  endtask

  // Rounds 0 to 3 move the pin clear of the clk_core edges, so e1 and r1 are exact and every cycle of
  // section Resets is checked as fixed. Rounds 4 and 5 move it inside the synchronizer's aperture
  // (every round does under +reset_pins_async): the change at r1 + 2 is then a lookup of a configured
  // instrument, and the read-backs of its version and book word that follow show whether it was taken
  // whole or not at all.
  task automatic test_reset_core();
    start_up(1'b1);
    set_up_instruments(4, 13, 1'b1);
    lookup_all_configured();
    for (int round = 0; round < 6; round++) begin
      int length;
      bit open;
      length = round < 2 ? 8 : random_range(8, 20);
      open = round >= 4 || reset_pins_async;
      case_begin($sformatf("core_reset_%0d_cycles_round_%0d%s", length, round, round >= 4 ? "_open_edges" : ""));
      idle(random_range(0, 7));
      fork
        if (round >= 4) pulse_core_reset_open(length);
        else pulse_core_reset(length, 0.1 + 0.06 * round);
      join_none
      while (!core_in_reset) send(traffic_change());
      if (open) begin
        do send(traffic_change()); while (!(sent_edge == release_edge + 1 && !core_in_reset));
        send(book_change(configured[0], 1'b1, random_range(0, 15), random_book()));
        if (sent_edge != release_edge + 2) fail("test setup: the open change missed edge r1 + 2");
      end else begin
        do send(traffic_change()); while (!(sent_taken && sent_edge == release_edge + 2));
      end
      send(read_change(configured[0], TARGET_VERSION, 0, 0));
      if (open) begin
        send(read_change(configured[0], TARGET_BOOK, 0, 0));
        send(read_change(configured[0], TARGET_BOOK, 1, 0));
      end
      send(read_change(configured[1], TARGET_CONTROL, 0, 0));
      send(book_change(configured[2], 1'b1, 0, random_book()));
      expect_label("cold");
      if (round == 1) read_every_version();
      traffic(30);
      if (round == 3) begin
        case_begin("template_valid_cleared_by_core_reset");
        send(control_change(0, 1'b1, 1'b0));
        write_params(configured[3], random_params());
        send(book_change(configured[3], 1'b0, 0, random_book()));
        wait_clean(configured[3]);
        for (int candidate = 0; candidate < 16; candidate += 3)
          send(read_change(configured[3], TARGET_DECISION, 0, candidate));
        for (int candidate = 0; candidate < 16; candidate++)
          if (model.hit_word(configured[3], candidate)[1:0] != 2'd0) begin
            send(book_change(configured[3], 1'b1, candidate, model.book_word[configured[3]]));
            expect_label("hit_disabled");
            break;
          end
      end
      reconfigure();
      lookup_all_configured();
    end

    // The row that each slice refreshed last must still read cold after the reset.
    case_begin("cold_after_reset_on_the_last_refreshed_row");
    for (int row = 5; row < 64; row += 19) begin
      wait_quiet();
      for (int slice = 0; slice < 4; slice++) begin
        configure(slice * 64 + row, random_params(), random_template());
        send(book_change(slice * 64 + row, 1'b0, 0, random_book()));
      end
      wait_quiet();
      idle(4);
      pulse_core_reset(8, 0.3);
      wait_ready();
      for (int slice = 0; slice < 4; slice++) send(read_change(slice * 64 + row, TARGET_VERSION, 0, 0));
      for (int slice = 0; slice < 4; slice++) begin
        send(book_change(slice * 64 + row, 1'b1, random_range(0, 15), random_book()));
        expect_label("cold");
      end
      idle(50);
      for (int slice = 0; slice < 4; slice++) send(read_change(slice * 64 + row, TARGET_VERSION, 0, 0));
    end
    idle(12);
  endtask

  task automatic test_reset_tod();
    start_up(1'b1);
    set_up_instruments(2, 21, 1'b1);

    // The assertion walks over two time-of-day periods in 0.4 ns steps, so it lands in every
    // cycle of a transfer to the core.
    case_begin("tod_reset_phase_sweep");
    for (int step = 0; step < 32; step++) begin
      fork
        begin
          automatic int phase_step = step;
          @(posedge clk_tod);
          #(0.4 * phase_step);
          pulse_tod_reset(tod_minimum());
        end
      join_none
      traffic(110);
    end

    case_begin("tod_reset_long");
    fork
      pulse_tod_reset(300.0);
    join_none
    traffic(420);

    case_begin("tod_reset_twice_in_quick_succession");
    fork
      begin
        pulse_tod_reset(tod_minimum());
        #10.0;
        pulse_tod_reset(tod_minimum());
      end
    join_none
    traffic(150);
  endtask

  task automatic test_reset_both();
    start_up(1'b1);
    set_up_instruments(2, 17, 1'b1);
    for (int round = 0; round < 5; round++) begin
      case_begin($sformatf("both_resets_round_%0d", round));
      traffic(random_range(3, 20));
      fork
        case (round)
          0: fork
               pulse_core_reset(8, 0.25);
               begin @(posedge clk_core); #(core_period_ns * 0.25); pulse_tod_reset(tod_minimum()); end
             join
          1: fork
               pulse_core_reset(8, 0.3);
               begin #5.0; pulse_tod_reset(tod_minimum()); end
             join
          2: fork
               pulse_tod_reset(tod_minimum() + 12.0);
               begin #10.0; pulse_core_reset(8, 0.15); end
             join
          3: fork
               pulse_tod_reset(100.0);
               begin #30.0; pulse_core_reset(8, 0.35); end
             join
          default: fork
               pulse_core_reset(60, 0.2);
               begin #20.0; pulse_tod_reset(tod_minimum()); end
             join
        endcase
      join_none
      while (!core_in_reset) send(traffic_change());
      do send(traffic_change()); while (!(sent_taken && sent_edge == release_edge + 2));
      send(read_change(configured[0], TARGET_VERSION, 0, 0));
      traffic(120);
      reconfigure();
      lookup_all_configured();
    end
    idle(12);
  endtask

  task automatic test_beats();
    int base;
    logic [79:0] book;
    start_up(1'b0);

    case_begin("beats_set_up");
    configured.delete();
    for (int slice = 0; slice < 4; slice++) begin
      base = slice * 64;
      configure(base + 1, action_params(1, 100, 16'd500, 3), make_template(16'hffff, 1, 1, 1));
      configure(base + 2, action_params(2, 100, 16'd500, -3), make_template(16'd600, 1, 1, 1));
      configure(base + 3, action_params(0, 100, 16'd500, 0), make_template(16'hffff, 1, 1, 1));
      configure(base + 4, action_params(1, 100, 16'd500, 0), make_template(16'hffff, 0, 1, 1));
      configure(base + 5, action_params(1, 100, 16'd500, 0), make_template(16'hffff, 1, 0, 1));
      configure(base + 6, action_params(2, 100, 16'd500, 0), make_template(16'hffff, 1, 1, 0));
      write_params(base + 7, action_params(1, 100, 16'd500, 0));
      configure(base + 8, action_params(1, 100, 16'd500, 0), make_template(16'd499, 1, 1, 1));
      configure(base + 9, action_params(2, 100, 16'd500, 0), make_template(16'd0, 1, 0, 1));
      configure(base + 10, random_params(), random_template());
      for (int row = 1; row <= 10; row++) begin
        book = random_book();
        if (row == 1) book[23:0] = 24'hfffffe;
        if (row == 2) book[23:0] = 24'h000001;
        if (row == 10) begin
          book[47:32] = 16'h0000;
          book[63:48] = 16'hffff;
        end
        send(book_change(base + row, 1'b0, 0, book));
        configured.push_back(base + row);
      end
    end

    case_begin("beats_trading_disabled");
    wait_quiet();
    foreach (configured[i]) begin
      send(book_change(configured[i], 1'b1, random_range(0, 15), model.book_word[configured[i]]));
      if (configured[i] % 64 <= 2) expect_label("hit_disabled");
    end

    case_begin("beats_every_reason");
    send(control_change(3, 1'b1, 1'b0));
    for (int round = 0; round < 4; round++) begin
      wait_quiet();
      foreach (configured[i]) begin
        send(book_change(configured[i], 1'b1, (round * 5 + i) % 16, model.book_word[configured[i]]));
        case (configured[i] % 64)
          1, 2, 8, 9: expect_label("hit_order");
          3: expect_label("hit_declined");
          4, 5, 6, 7: expect_label("hit_disabled");
          default: ;
        endcase
      end
      send(book_change(configured[round], 1'b1, round, model.book_word[configured[round]]));
      send(book_change(configured[round], 1'b1, round, model.book_word[configured[round]]));
      expect_label("stale");
      send(book_change(configured[round + 4], 1'b0, round, random_book()));
      expect_label("no_move");
      send(book_change(50 + round * 64, 1'b1, round, random_book()));
      expect_label("cold");
    end

    case_begin("beats_trading_enable_is_chip_wide");
    wait_quiet();
    send(control_change(2, 1'b0, 1'b0));
    send(book_change(1, 1'b1, 0, model.book_word[1]));
    expect_label("hit_disabled");
    send(read_change(64, TARGET_CONTROL, 0, 0));
    send(control_change(1, 1'b1, 1'b0));
    send(book_change(65, 1'b1, 15, model.book_word[65]));
    expect_label("hit_order");

    // One instrument of each group of sixteen keeps an unwritten template while every other
    // instrument's template is written, so a template-valid bit set by another instrument's write shows.
    case_begin("beats_template_valid_per_instrument");
    pulse_core_reset(8, 0.3);
    wait_ready();
    send(control_change(0, 1'b1, 1'b0));
    for (int instrument = 0; instrument < 256; instrument++)
      if ((instrument & 15) != ((instrument >> 4) * 5 + 3) % 16)
        send(template_change(instrument, make_template(16'hffff, 1, 1, 1)));
    for (int group = 0; group < 16; group++) begin
      base = group * 16 + (group * 5 + 3) % 16;
      write_params(base, action_params(1, 100, 16'd50, 0));
      send(book_change(base, 1'b0, 0, random_book()));
      write_params(base ^ 1, action_params(2, 100, 16'd50, 0));
      send(book_change(base ^ 1, 1'b0, 0, random_book()));
    end
    wait_quiet();
    for (int group = 0; group < 16; group++) begin
      base = group * 16 + (group * 5 + 3) % 16;
      send(book_change(base, 1'b1, group, model.book_word[base]));
      expect_label("hit_disabled");
      send(book_change(base ^ 1, 1'b1, group, model.book_word[base ^ 1]));
      expect_label("hit_order");
    end

    case_begin("beats_ignored_kinds");
    for (int kind = 0; kind < 8; kind += (kind == 0 ? 6 : 1)) begin
      logic [95:0] change;
      change = '0;
      change[2:0] = 3'(kind);
      change[10:3] = 8'(random_range(0, 255));
      send(change);
      send(read_change(int'(change[10:3]), TARGET_VERSION, 0, 0));
    end
    idle(12);
  endtask

  // random mix
  task automatic random_param_sequence();
    int instrument, kind_of_sequence, order[3];
    logic [255:0] word;
    instrument = chance(70) ? any_configured() : random_range(0, 255);
    word = random_params();
    kind_of_sequence = random_range(0, 99);
    order = '{0, 1, 2};
    if (kind_of_sequence < 60) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        send(param_change(instrument, quarter, word[64*quarter +: 64]));
        if (chance(30)) send(read_change(random_range(0, 255) ^ 8'h40, TARGET_VERSION, 0, 0));
      end
    end else if (kind_of_sequence < 75) begin
      for (int i = 2; i > 0; i--) begin
        int j, swap;
        j = random_range(0, i);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      foreach (order[i]) send(param_change(instrument, order[i], word[64*order[i] +: 64]));
      send(param_change(instrument, 3, word[255:192]));
    end else if (kind_of_sequence < 85) begin
      send(param_change(instrument, random_range(0, 2), random64()));
      send(param_change(instrument, random_range(0, 2), random64()));
    end else if (kind_of_sequence < 95) begin
      if (!model.quarter3_ambiguous(instrument)) send(param_change(instrument, 3, random64()));
    end else begin
      int other;
      other = (instrument & 8'hc0) | ((instrument + 1) & 8'h3f);
      for (int quarter = 0; quarter < 4; quarter++) begin
        send(param_change(instrument, quarter, word[64*quarter +: 64]));
        if (quarter < 3) send(param_change(other, quarter, random64()));
      end
    end
  endtask

  task automatic test_random();
    int cycles;
    start_up(1'b0);
    set_up_instruments(6, 10, 1'b1);
    cycles = 0;
    while (cycles < 5000) begin
      int pick;
      pick = random_range(0, 999);
      if (pick < 560) send(book_change(chance(85) ? any_configured() : random_range(0, 255), chance(80),
                                       random_range(0, 15), random_book()));
      else if (pick < 690) send(read_change(random_range(0, 255), random_range(0, 7), random_range(0, 3),
                                            random_range(0, 15)));
      else if (pick < 750) random_param_sequence();
      else if (pick < 790) send(template_change(chance(80) ? any_configured() : random_range(0, 255),
                                                random_template()));
      else if (pick < 810) send(control_change(random_range(0, 3), chance(90), chance(30)));
      else if (pick < 820) begin
        logic [95:0] change;
        change = '0;
        change[2:0] = chance(50) ? 3'd0 : 3'(random_range(6, 7));
        change[10:3] = 8'(random_range(0, 255));
        send(change);
      end else if (pick < 960) idle(random_range(1, 20));
      else if (pick < 986) idle(random_range(45, 130));
      else if (pick < 990) begin
        wait_quiet();
        for (int i = 0; i < 6; i++) begin
          int instrument;
          instrument = any_configured();
          if (model.clean[instrument]) send(book_change(instrument, 1'b1, random_range(0, 15), random_book()));
        end
      end
      else if (rst_core_n !== 1'b1 || rst_tod_n !== 1'b1) idle(1);
      else if (pick < 994) begin
        case_begin("random_core_reset");
        fork
          pulse_core_reset(random_range(8, 24), 0.1 + 0.3 * real'(random_range(0, 9)) / 9.0);
        join_none
        while (!core_in_reset) send(traffic_change());
        do send(traffic_change()); while (!(sent_taken && sent_edge == release_edge + 2));
        reconfigure();
      end else if (pick < 998) begin
        case_begin("random_tod_reset");
        fork
          pulse_tod_reset(tod_minimum() + real'(random_range(0, 200)));
        join_none
      end else begin
        case_begin("random_both_resets");
        fork
          pulse_core_reset(random_range(8, 30), 0.2);
          pulse_tod_reset(tod_minimum() + real'(random_range(0, 60)));
        join_none
        while (!core_in_reset) send(traffic_change());
        do send(traffic_change()); while (!(sent_taken && sent_edge == release_edge + 2));
        reconfigure();
      end
      cycles = int'(edge_index);
    end
    idle(12);
  endtask

  // Reset phases. Every round moves a reset pin at a chosen offset from a clk_tod rising edge, and
  // with a chosen gap to the next clk_core rising edge, while a change goes in every cycle. The pins
  // are timed from the clocks' last edges, so a reset can be held for exactly its minimum length.
  localparam int CORE_MINIMUM = 8;
  localparam int PHASE_STEPS = 8;
  localparam int AIM_EDGES = 24;
  localparam real CORE_TAIL_NS = 30.0;
  localparam real TOD_TAIL_NS = 50.0;
  localparam real SURVEY_STEP_NS = 0.02;

  function automatic real tod_hold();
    return tod_minimum();
  endfunction

  // time from a moment to the next clk_core rising edge
  function automatic real core_gap_after(real moment);
    return core_edge_time + $ceil((moment - core_edge_time) / core_edge_period) * core_edge_period - moment;
  endfunction

  // The moment offset ns after a clk_tod edge, at least lead ns ahead, whose gap to the next clk_core
  // edge is nearest to gap. The edge is an even number of edges after the last time-of-day release, so
  // offsets past one clk_tod period follow an odd one, and a sweep over two periods meets the crossing's
  // toggle in both states. Moments within 10 ps of a clk_core edge of either sense are skipped, because
  // the pin and the clock would then race.
  function automatic real aim(real offset, real gap, real lead);
    real best, best_error;
    best = -1.0;
    best_error = FOREVER_NS;
    for (int k = 1; k <= AIM_EDGES; k++) begin
      real moment, error, actual;
      if ((tod_edge_count + longint'(k) - tod_release_count) % 2 != 0) continue;
      moment = tod_edge_time + k * TOD_PERIOD_NS + offset;
      if (moment - $realtime < lead) continue;
      actual = core_gap_after(moment);
      if (actual < 0.01 || actual > core_edge_period - 0.01 ||
          (actual > core_edge_period / 2.0 - 0.01 && actual < core_edge_period / 2.0 + 0.01)) continue;
      error = actual - gap;
      if (error < 0.0) error = -error;
      if (error < best_error) begin
        best = moment;
        best_error = error;
      end
      if (best_error <= core_edge_period / (4.0 * PHASE_STEPS)) break;
    end
    if (best < 0.0) fail("test setup: no clk_tod edge to aim a reset at");
    return best;
  endfunction

  task automatic core_reset_between(real fall, real rise);
    core_fall_due = fall;
    core_rise_due = rise;
    #(fall - $realtime);
    assert_core();
    #(rise - $realtime);
    release_core();
  endtask

  task automatic tod_reset_between(real fall, real rise);
    #(fall - $realtime);
    assert_tod();
    #(rise - $realtime);
    release_tod();
  endtask

  // One round in traffic, kept up until the stamp must be valid again after the later release
  task automatic reset_round(real core_fall, real core_rise, real tod_fall_at, real tod_rise_at);
    real tail_end;
    tail_end = core_rise + CORE_TAIL_NS;
    fork
      core_reset_between(core_fall, core_rise);
    join_none
    if (tod_fall_at >= 0.0) begin
      fork
        tod_reset_between(tod_fall_at, tod_rise_at);
      join_none
      if (tod_rise_at + TOD_TAIL_NS > tail_end) tail_end = tod_rise_at + TOD_TAIL_NS;
    end
    while (!core_in_reset) send(traffic_change());
    do send(traffic_change()); while (!(sent_taken && sent_edge == release_edge + 2));
    while ($realtime < tail_end) send(traffic_change());
  endtask

  // Seeded configuration, a time-of-day reset of random length and random traffic, so that the sweep
  // starts from a random toggle state and design state.
  task automatic random_start();
    start_up(1'b1);
    set_up_instruments(random_range(1, 4), random_range(5, 15), chance(50));
    random_phase();
  endtask

  task automatic random_phase();
    fork
      pulse_tod_reset(tod_hold() + 0.1 * real'(random_range(0, 124)));
    join_none
    traffic(random_range(30, 60));
    while ($realtime < tod_rise[tod_rise.size() - 1] + TOD_TAIL_NS) send(traffic_change());
    traffic(random_range(0, 300));
  endtask

  // Offsets start 20 ps after the clk_tod edge, as a time-of-day pin moved on the edge itself would
  // race it, and run to past two clk_tod periods.
  function automatic real phase_step();
    return core_edge_period / PHASE_STEPS;
  endfunction

  function automatic real sweep_offset(int step);
    return 0.02 + step * phase_step();
  endfunction

  function automatic real sweep_gap(int step);
    return (step + 0.5) * phase_step();
  endfunction

  function automatic int sweep_length();
    return int'($ceil(2.0 * TOD_PERIOD_NS / phase_step())) + 1;
  endfunction

  // rst_core_n alone, released at every offset and gap
  task automatic core_release_sweep();
    for (int step = 0; step < sweep_length(); step++)
      for (int gap_step = 0; gap_step < PHASE_STEPS; gap_step++) begin
        real rise;
        rise = aim(sweep_offset(step), sweep_gap(gap_step), CORE_MINIMUM * core_edge_period + 1.0);
        case_begin($sformatf("core_release_%0.3f_ns_after_tod_edge_%0.3f_ns_before_core_edge", sweep_offset(step),
                             core_gap_after(rise)));
        reset_round(rise - CORE_MINIMUM * core_edge_period, rise, -1.0, -1.0);
      end
  endtask

  // Both resets asserted together, each released at its minimum length.
  task automatic both_assert_sweep();
    for (int step = 0; step < sweep_length(); step++) begin
      real fall;
      fall = aim(sweep_offset(step), sweep_gap(step % PHASE_STEPS), 1.0);
      case_begin($sformatf("both_asserted_%0.3f_ns_after_tod_edge_%0.3f_ns_before_core_edge", sweep_offset(step),
                           core_gap_after(fall)));
      reset_round(fall, fall + CORE_MINIMUM * core_edge_period, fall, fall + tod_hold());
    end
  endtask

  // Both resets released together, each asserted at its minimum length before.
  task automatic both_release_sweep();
    for (int step = 0; step < sweep_length(); step++) begin
      real rise;
      rise = aim(sweep_offset(step), sweep_gap(step % PHASE_STEPS), tod_hold() + 1.0);
      case_begin($sformatf("both_released_%0.3f_ns_after_tod_edge_%0.3f_ns_before_core_edge", sweep_offset(step),
                           core_gap_after(rise)));
      reset_round(rise - CORE_MINIMUM * core_edge_period, rise, rise - tod_hold(), rise);
    end
  endtask

  // Survey only: rst_core_n alone, released every 20 ps over two clk_tod periods, each about 0.3 core
  // periods before a clk_core edge
  task automatic survey_release_sweep();
    for (int step = 0; step * SURVEY_STEP_NS < 2.0 * TOD_PERIOD_NS + phase_step(); step++) begin
      real rise;
      rise = aim(0.02 + step * SURVEY_STEP_NS, 0.3 * core_edge_period, CORE_MINIMUM * core_edge_period + 1.0);
      case_begin($sformatf("survey_core_release_%0.3f_ns_after_tod_edge_%0.3f_ns_before_core_edge",
                           0.02 + step * SURVEY_STEP_NS, core_gap_after(rise)));
      reset_round(rise - CORE_MINIMUM * core_edge_period, rise, -1.0, -1.0);
    end
  endtask

  task automatic survey_close();
    if (tod_fault_cases > 0) fail($sformatf("%0d cases with the time-of-day fault in the survey", tod_fault_cases));
  endtask

  task automatic test_reset_phase();
    tod_fault_survey = $test$plusargs("tod_fault_survey");
    random_start();
    core_release_sweep();
    both_assert_sweep();
    both_release_sweep();
    if (tod_fault_survey) survey_release_sweep();
    idle(12);
    survey_close();
  endtask

  // Errata sequence for revisions whose core side can load a sample taken before its reset ended, as
  // "Katydid-PCU interface", section Errata, gives it. Both resets are asserted together, rst_core_n is
  // held for four clk_tod periods, rounded up to whole core cycles, and rst_tod_n for the specification's
  // minimum of five, so that it is released after rst_core_n. The clk_tod side goes on sampling for two
  // edges after rst_tod_n falls, three when its reset synchronizer resolves late, and clears its toggle
  // at the next.
  function automatic int workaround_cycles();
    return int'($ceil((WORKAROUND_CORE_NS - shorter_tod_periods() * TOD_PERIOD_NS) / core_edge_period));
  endfunction

  task automatic workaround_sweep();
    real hold;
    hold = workaround_cycles() * core_edge_period;
    for (int step = 0; step < sweep_length(); step++)
      for (int gap_step = 0; gap_step < PHASE_STEPS; gap_step++) begin
        real rise;
        rise = aim(sweep_offset(step), sweep_gap(gap_step), hold + 1.0);
        case_begin($sformatf("workaround_core_release_%0.3f_ns_after_tod_edge_%0.3f_ns_before_core_edge",
                             sweep_offset(step), core_gap_after(rise)));
        reset_round(rise - hold, rise, rise - hold, rise - hold + tod_hold());
      end
  endtask

  // Both held for the time-of-day minimum, in whole core cycles, and released together
  task automatic workaround_together_sweep();
    real hold;
    hold = $ceil(tod_hold() / core_edge_period) * core_edge_period;
    for (int step = 0; step < sweep_length(); step++) begin
      real rise;
      rise = aim(sweep_offset(step), sweep_gap(step % PHASE_STEPS), hold + 1.0);
      case_begin($sformatf("workaround_together_%0.3f_ns_after_tod_edge_%0.3f_ns_before_core_edge",
                           sweep_offset(step), core_gap_after(rise)));
      reset_round(rise - hold, rise, rise - hold, rise);
    end
  endtask

  task automatic test_reset_workaround();
    tod_fault_survey = $test$plusargs("tod_fault_survey");
    random_start();
    workaround_sweep();
    workaround_together_sweep();
    idle(12);
    survey_close();
  endtask

  // The reset_both run ends with the errata sequence, so that every revision's bench shows it
  task automatic test_reset_both_and_workaround();
    test_reset_both();
    tod_fault_survey = $test$plusargs("tod_fault_survey");
    random_phase();
    workaround_sweep();
    workaround_together_sweep();
    idle(12);
    survey_close();
  endtask

  // run
  initial begin : stimulus
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    reset_pins_async = $test$plusargs("reset_pins_async");
    if (shorter_tod_periods() != 0)
      $display("katydid_tb: margin check, rst_tod_n and the errata's rst_core_n held %0d clk_tod periods off the specification's figures",
               -shorter_tod_periods());
    random_state = random_state ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
    repeat (8) void'(random64());
    tod_count = random64();
    tod_times.push_back(0.0);
    tod_values.push_back(tod_count);
    $display("katydid_tb: test %s, seed %0d, clk_core %0.3f ns, %0d terms", test_name, seed, core_period_ns,
             pcu_pkg::TERMS);

    case (test_name)
      "workload": test_workload();
      "config": test_config();
      "refresh": test_refresh();
      "params": test_params();
      "starve": test_starve();
      "reset_core": test_reset_core();
      "reset_tod": test_reset_tod();
      "reset_both": test_reset_both_and_workaround();
      "beats": test_beats();
      "random": test_random();
      "reset_phase": test_reset_phase();
      "reset_workaround": test_reset_workaround();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    idle(12);
    if (expected.num() != 0) fail($sformatf("%0d beats never arrived", expected.num()));
    foreach (outcome_count[label]) $display("outcome %-14s %0d", label, outcome_count[label]);
    if (open_taken + open_ignored + open_undecided + open_beat_sent + open_beat_not_sent > 0)
      $display("open reset cycles: %0d changes taken, %0d ignored, %0d not told apart; %0d beats sent, %0d not sent",
               open_taken, open_ignored, open_undecided, open_beat_sent, open_beat_not_sent);
    $display("%0d beats checked in %0d cycles", beats_checked, edge_index);
    if (beats_checked == 0) fail("no beat was checked");
    $display("BENCH PASS");
    $finish;
  end

endmodule
