// Checker of one slice's answer port against the slice port rules of the interface
module pcu_answer_check (
  input logic        clk_core,
  input logic        rst_core_n,
  input logic        dsp_valid,
  input logic [86:0] dsp_data,
  input logic        ans_valid,
  input logic [67:0] ans_data
);
  import pcu_ref_model_pkg::*;

  // The dsp_ port register takes a change at edge 3 and the ans_ port register answers it at
  // edge 6, so the answer is sampled here at edge 7, as the top's merge register takes it.
  localparam int ANSWER_EDGES = 4;
  // A commit this close to a reset may or may not reach the parameter macro.
  localparam int RESET_SHADOW = 3;

  typedef struct {
    logic [86:0] change;
    longint      change_edge;
    logic [11:0] version;
    bit          book_valid;
    bit          param_valid;
    bit          bumped;
    bit          sticky;
    bit          param_known;
    logic [63:0] param_quarter;
  } answer_expect_t;

  // instrument state seen from the dsp_ port
  logic [11:0]  version[64];
  bit           book_valid[64];
  bit           param_valid[64];
  bit           bumped[64];
  logic [255:0] param_word[64];
  bit           param_known[64];
  longint       param_edge[64];

  // parameter staging and sticky error
  bit [2:0]     received;
  int           staged_row;
  logic [63:0]  staged_data[3];
  bit           sticky;

  // pipeline and reset history
  answer_expect_t expected[longint];
  longint edge_count = 0;
  longint reset_edge = -1;
  bit     reset_seen = 1'b0;
  bit     armed = 1'b0;
  bit     reset_before = 1'b0;

  string instance_name;

  initial instance_name = $sformatf("%m");

  function automatic void fail(string message);
    $display("%0.3f ns: %s: %s", $realtime, instance_name, message);
    $display("BENCH FAIL slice answer: %s", message);
    $error("pcu_answer_check: %s", message);
    $finish;
  endfunction

  function automatic void reset_state(longint edge_index);
    for (int row = 0; row < 64; row++) begin
      version[row] = '0;
      book_valid[row] = 1'b0;
      param_valid[row] = 1'b0;
      bumped[row] = 1'b0;
      if (param_edge[row] >= edge_index - RESET_SHADOW) param_known[row] = 1'b0;
    end
    received = '0;
    staged_row = -1;
    sticky = 1'b0;
  endfunction

  function automatic void bump(int row);
    version[row] = version[row] + 12'd1;
    bumped[row] = 1'b1;
  endfunction

  function automatic void stage_quarter(longint edge_index, int row, int quarter, logic [63:0] data);
    if (quarter < 3) begin
      if (received == 3'b000 || staged_row != row) received = '0;
      staged_row = row;
      staged_data[quarter] = data;
      received[quarter] = 1'b1;
      return;
    end
    if (received == 3'b111 && staged_row == row) begin
      param_word[row] = {data, staged_data[2], staged_data[1], staged_data[0]};
      param_known[row] = 1'b1;
      param_edge[row] = edge_index;
      param_valid[row] = 1'b1;
      bump(row);
    end else begin
      sticky = 1'b1;
    end
    received = '0;
  endfunction

  function automatic answer_expect_t snapshot(longint edge_index, logic [86:0] change);
    answer_expect_t item;
    int row;
    row = int'(change[8:3]);
    item.change = change;
    item.change_edge = edge_index;
    item.version = version[row];
    item.book_valid = book_valid[row];
    item.param_valid = param_valid[row];
    item.bumped = bumped[row];
    item.sticky = sticky;
    item.param_known = param_known[row];
    item.param_quarter = param_word[row][64 * int'(change[15:14]) +: 64];
    return item;
  endfunction

  // A change taken at the dsp_ port, in order, with the state it sees.
  function automatic void take(longint edge_index, logic [86:0] change);
    int kind, row;
    kind = int'(change[2:0]);
    row = int'(change[8:3]);
    if (kind == KIND_BOOK || kind == KIND_READ) expected[edge_index + ANSWER_EDGES] = snapshot(edge_index, change);
    case (kind)
      KIND_BOOK: begin
        book_valid[row] = 1'b1;
        bump(row);
      end
      KIND_CFG_PARAM: stage_quarter(edge_index, row, int'(change[15:14]), change[86:23]);
      KIND_CFG_CONTROL: if (change[24]) sticky = 1'b0;
      default: ;
    endcase
  endfunction

  function automatic string describe(answer_expect_t item);
    return $sformatf("answer %017h to the change %022h taken at edge %0d", ans_data, item.change, item.change_edge);
  endfunction

  function automatic void check_read(answer_expect_t item);
    logic [63:0] data;
    int target;
    data = ans_data[63:0];
    target = int'(item.change[18:16]);
    if (ans_data[65:64] !== 2'b00) fail($sformatf("cold or stale set in the %s", describe(item)));
    case (target)
      TARGET_PARAM:
        if (item.param_known && data !== item.param_quarter)
          fail($sformatf("parameter quarter %016h expected in the %s", item.param_quarter, describe(item)));
      TARGET_DECISION: ;
      TARGET_VERSION: begin
        if (data[11:0] !== item.version || data[14] !== item.book_valid || data[15] !== item.param_valid ||
            data[63:18] !== '0 || (data[17] === 1'b1 && data[16] !== 1'b1))
          fail($sformatf("version %03h, book valid %0b, parameters valid %0b expected in the %s", item.version,
                         item.book_valid, item.param_valid, describe(item)));
        if (!(item.book_valid && item.param_valid) && {data[17:16], data[13:12]} !== {2'b00, item.bumped, 1'b1})
          fail($sformatf("an instrument that cannot be refreshed must read cold, pending %0b, not in flight, in the %s",
                         item.bumped, describe(item)));
      end
      TARGET_CONTROL:
        if (data[63:1] !== 63'(item.sticky))
          fail($sformatf("control word with sticky error %0b expected in the %s", item.sticky, describe(item)));
      default:
        if (data !== '0) fail($sformatf("data 0 expected for a target that the slice does not hold, in the %s",
                                        describe(item)));
    endcase
  endfunction

  function automatic void check_book(answer_expect_t item);
    logic [63:0] word;
    bit stale;
    word = ans_data[63:0];
    if (!(item.book_valid && item.param_valid) && ans_data[64] !== 1'b1)
      fail($sformatf("an instrument that cannot have been refreshed must answer cold, in the %s", describe(item)));
    if (!item.change[9]) begin
      if (ans_data[65] !== 1'b0) fail($sformatf("stale set for a BOOK without a move, in the %s", describe(item)));
      return;
    end
    if ($isunknown(word[61:50])) return;
    stale = word[61:50] != item.version;
    if (ans_data[65] !== stale)
      fail($sformatf("stale must be %0b for tag %03h against version %03h, in the %s", stale, word[61:50],
                     item.version, describe(item)));
    if (!stale && ans_data[64] === 1'b0 && (word[63:62] !== 2'b00 || word[1:0] === 2'd3))
      fail($sformatf("a hit carries a word that no refresh writes, in the %s", describe(item)));
  endfunction

  function automatic void check_answer(longint edge_index);
    answer_expect_t item;
    bit optional;
    if (!expected.exists(edge_index)) begin
      if (ans_valid !== 1'b0) fail($sformatf("answer (valid %b) %017h with no change to answer", ans_valid, ans_data));
      return;
    end
    item = expected[edge_index];
    expected.delete(edge_index);
    optional = reset_edge > item.change_edge;
    if (ans_valid === 1'b0 && optional) return;
    if (ans_valid !== 1'b1) fail($sformatf("no answer (valid %b) to the change %022h taken at edge %0d", ans_valid,
                                           item.change, item.change_edge));
    if (ans_data[67] !== 1'b0) fail($sformatf("bit 67 set in the %s", describe(item)));
    if (ans_data[66] !== item.sticky)
      fail($sformatf("sticky error %0b expected in the %s", item.sticky, describe(item)));
    if (item.change[2:0] == 3'(KIND_READ)) check_read(item);
    else check_book(item);
  endfunction

  // The reset port is registered inside the slice, so a low sample acts from the next edge on.
  always @(posedge clk_core) begin
    longint edge_index;
    bit in_reset;
    edge_count++;
    edge_index = edge_count;
    in_reset = reset_before;
    reset_before = rst_core_n !== 1'b1;

    if (armed) check_answer(edge_index);

    if (in_reset) begin
      reset_edge = edge_index;
      if (!reset_seen) begin
        reset_seen = 1'b1;
        for (int row = 0; row < 64; row++) begin
          param_known[row] = 1'b0;
          param_edge[row] = -1000;
        end
      end
      reset_state(edge_index);
    end else if (reset_seen) begin
      armed = 1'b1;
    end

    if (armed && !in_reset && dsp_valid === 1'b1) take(edge_index, dsp_data);
  end

endmodule
