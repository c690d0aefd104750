// Slice-level testbench of pcu_slice, driving its ports as the top does
`timescale 1ns/1ps

module pcu_slice_tb;
  import pcu_ref_model_pkg::*;

  localparam real WATCHDOG_NS = 1.0e6;
  localparam int CONFIGURED_ROWS = 12;

  // ports
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        dsp_valid = 1'b0;
  logic [86:0] dsp_data = '0;
  logic        ans_valid;
  logic [67:0] ans_data;
  logic        snp_req_valid;
  logic [5:0]  snp_req_inst;
  logic        snp_rsp_valid = 1'b0;
  logic [5:0]  snp_rsp_inst = '0;
  logic [79:0] snp_rsp_data = '0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  pcu_slice dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .dsp_valid     (dsp_valid),
    .dsp_data      (dsp_data),
    .ans_valid     (ans_valid),
    .ans_data      (ans_data),
    .snp_req_valid (snp_req_valid),
    .snp_req_inst  (snp_req_inst),
    .snp_rsp_valid (snp_rsp_valid),
    .snp_rsp_inst  (snp_rsp_inst),
    .snp_rsp_data  (snp_rsp_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  pcu_answer_check u_answer_check (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .dsp_valid  (dsp_valid),
    .dsp_data   (dsp_data),
    .ans_valid  (ans_valid),
    .ans_data   (ans_data)
  );

  real core_period_ns = 0.943;
  int seed = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  // random numbers
  logic [63:0] random_state = 64'h6a09_e667_f3bc_c908;

  function automatic logic [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random64() % 64'(high - low + 1));
  endfunction

  // The serve delay draws from its own sequence, so the changes do not depend on the requests.
  logic [63:0] delay_state = 64'hbb67_ae85_84ca_a73b;

  function automatic int serve_delay();
    delay_state ^= delay_state << 13;
    delay_state ^= delay_state >> 7;
    delay_state ^= delay_state << 17;
    return 3 + int'(delay_state % 64'd10);
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  bit finished = 1'b0;

  function automatic void fail(string message);
    if (finished) return;
    finished = 1'b1;
    $display("%0.3f ns: %s", $realtime, message);
    $display("BENCH FAIL %s", message);
    $error("pcu_slice_tb: %s", message);
    $finish;
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
  end

  // book and parameter words as the top and the configuration hold them
  logic [79:0]  book_word[64];
  bit           book_known[64];
  logic [255:0] param_word[64];
  bit           param_known[64];

  // A lookup whose answer, when it hits, must carry the reference model's decision.
  typedef struct {
    int          row;
    int          candidate;
    logic [79:0] book;
    logic [255:0] params;
  } lookup_t;

  lookup_t lookups[longint];
  int hits_checked = 0;
  int answers_seen = 0;

  // engine state
  longint edge_index = 0;
  logic [86:0] slot_data = '0;
  bit slot_full = 1'b0;
  bit forward_due = 1'b0;
  int forward_row;
  logic [79:0] next_book;
  bit request_open = 1'b0;
  int request_row;
  int request_wait;
  event cycle_done;

  function automatic void check_hit(longint n);
    lookup_t lookup;
    logic [63:0] expected_word;
    if (!lookups.exists(n)) return;
    lookup = lookups[n];
    lookups.delete(n);
    if (ans_valid !== 1'b1 || ans_data[65:64] !== 2'b00) return;
    expected_word = decision_word(lookup.book, lookup.params, lookup.candidate, ans_data[61:50], pcu_pkg::TERMS);
    if (ans_data[63:0] !== expected_word)
      fail($sformatf("hit on row %0d, candidate %0d carries %016h, the reference decision is %016h", lookup.row,
                     lookup.candidate, ans_data[63:0], expected_word));
    hits_checked++;
  endfunction

  // One cycle: the answer of four edges ago, the snapshot bus as the top drives it, and the change.
  always @(negedge clk_core) begin : engine
    longint n;
    bit in_reset;
    edge_index++;
    n = edge_index;
    in_reset = rst_core_n !== 1'b1;

    if (ans_valid === 1'b1) answers_seen++;
    check_hit(n);

    // The top holds the newest request and serves it a few cycles later in a cycle that carries no
    // forwarded word. The word it reads includes every BOOK dispatched before.
    if (in_reset) begin
      request_open = 1'b0;
      forward_due = 1'b0;
    end else if (snp_req_valid === 1'b1) begin
      request_open = 1'b1;
      request_row = int'(snp_req_inst);
      request_wait = serve_delay();
    end
    snp_rsp_valid = 1'b0;
    if (forward_due) begin
      snp_rsp_valid = 1'b1;
      snp_rsp_inst = 6'(forward_row);
      snp_rsp_data = book_word[forward_row];
      forward_due = 1'b0;
    end else if (request_open && request_wait <= 0) begin
      snp_rsp_valid = 1'b1;
      snp_rsp_inst = 6'(request_row);
      snp_rsp_data = book_word[request_row];
      request_open = 1'b0;
    end
    if (request_open) request_wait--;

    dsp_valid = slot_full && !in_reset;
    if (slot_full) dsp_data = slot_data;
    if (dsp_valid && slot_data[2:0] == 3'(KIND_BOOK)) begin
      int row;
      row = int'(slot_data[8:3]);
      if (slot_data[9] && book_known[row] && param_known[row]) begin
        lookup_t lookup;
        lookup.row = row;
        lookup.candidate = int'({slot_data[10], slot_data[11], slot_data[13:12]});
        lookup.book = book_word[row];
        lookup.params = param_word[row];
        lookups[n + 4] = lookup;
      end
      book_word[row] = next_book;
      book_known[row] = 1'b1;
      forward_due = 1'b1;
      forward_row = row;
    end
    slot_full = 1'b0;
    -> cycle_done;
  end

  // change builders, in the layout of dsp_data
  task automatic send(logic [86:0] change);
    slot_data = change;
    slot_full = 1'b1;
    @(cycle_done);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(cycle_done);
  endtask

  task automatic send_book(int row, bit move_valid, int candidate);
    logic [86:0] change;
    logic [127:0] wide;
    wide = {random64(), random64()};
    next_book = wide[79:0];
    if (chance(30)) next_book[31:24] = 8'(random_range(0, 3));
    change = '0;
    change[2:0] = 3'(KIND_BOOK);
    change[8:3] = 6'(row);
    change[9] = move_valid;
    change[10] = candidate[3];
    change[11] = candidate[2];
    change[13:12] = candidate[1:0];
    send(change);
  endtask

  task automatic send_quarter(int row, int quarter, logic [63:0] data);
    logic [86:0] change;
    change = '0;
    change[2:0] = 3'(KIND_CFG_PARAM);
    change[8:3] = 6'(row);
    change[15:14] = 2'(quarter);
    change[86:23] = data;
    send(change);
  endtask

  task automatic send_control(bit enable, bit clear);
    logic [86:0] change;
    change = '0;
    change[2:0] = 3'(KIND_CFG_CONTROL);
    change[8:3] = 6'(random_range(0, 63));
    change[23] = enable;
    change[24] = clear;
    send(change);
  endtask

  task automatic send_read(int row, int target, int quarter, int candidate);
    logic [86:0] change;
    change = '0;
    change[2:0] = 3'(KIND_READ);
    change[8:3] = 6'(row);
    change[15:14] = 2'(quarter);
    change[18:16] = 3'(target);
    change[22:19] = 4'(candidate);
    send(change);
  endtask

  function automatic logic [255:0] random_params();
    logic [255:0] params;
    params = {random64(), random64(), random64(), random64()};
    for (int i = 0; i < 18; i++) params[8*i +: 8] = 8'(random_range(-40, 40));
    params[151:144] = 8'(random_range(-10, 90));
    params[159:152] = 8'(random_range(-90, 10));
    params[163:160] = 4'(random_range(0, 6));
    return params;
  endfunction

  // A whole parameter word in consecutive cycles always commits.
  task automatic commit_params(int row);
    logic [255:0] params;
    params = random_params();
    for (int quarter = 0; quarter < 4; quarter++) send_quarter(row, quarter, params[64*quarter +: 64]);
    param_word[row] = params;
    param_known[row] = 1'b1;
  endtask

  // Stray quarters go to rows that are never configured, so they leave the tracked words alone.
  task automatic stray_quarters();
    int row;
    row = random_range(CONFIGURED_ROWS, 63);
    repeat (random_range(1, 3)) send_quarter(row, random_range(0, 3), random64());
  endtask

  // The slice reset is synchronous, and the top dispatches nothing to a slice in reset.
  task automatic slice_reset(int cycles);
    idle(4);
    rst_core_n = 1'b0;
    idle(cycles);
    rst_core_n = 1'b1;
    idle(1);
  endtask

  task automatic configure_rows();
    for (int row = 0; row < CONFIGURED_ROWS; row++) begin
      commit_params(row);
      send_book(row, 1'b0, 0);
    end
  endtask

  task automatic burst(int length);
    repeat (length) begin
      int pick, row;
      pick = random_range(0, 99);
      row = chance(85) ? random_range(0, CONFIGURED_ROWS - 1) : random_range(0, 63);
      if (pick < 50) send_book(row, chance(80), random_range(0, 15));
      else if (pick < 75) send_read(row, random_range(0, 7), random_range(0, 3), random_range(0, 15));
      else if (pick < 85) commit_params(random_range(0, CONFIGURED_ROWS - 1));
      else if (pick < 92) stray_quarters();
      else if (pick < 96) send_control(chance(90), chance(50));
      else send_read(row, TARGET_VERSION, 0, 0);
    end
  endtask

  initial begin : stimulus
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
    repeat (8) void'(random64());
    $display("pcu_slice_tb: seed %0d, clk_core %0.3f ns", seed, core_period_ns);

    idle(8);
    rst_core_n = 1'b1;
    idle(2);
    configure_rows();
    for (int round = 0; round < 400; round++) begin
      burst(random_range(1, 60));
      idle(random_range(0, 2) == 0 ? random_range(40, 90) : random_range(0, 12));
      if (round % 100 == 99) begin
        slice_reset(random_range(8, 12));
        configure_rows();
      end
    end
    idle(12);

    $display("%0d answers, %0d hits checked against the reference decision in %0d cycles", answers_seen,
             hits_checked, edge_index);
    if (hits_checked == 0) fail("no hit was checked");
    $display("BENCH PASS");
    $finish;
  end

endmodule
