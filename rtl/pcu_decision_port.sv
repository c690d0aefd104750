// Decision port. A registered change owns the macros in the next cycle: a
// lookup or decision read-back steers one of the four decision macros, and a
// parameter read-back or commit takes the parameter macro. Refresh writes and
// the sweep's parameter read use whatever port the change leaves free. One
// cycle later the answer register selects the read data and compares the tag
// with the version captured at the access.
module pcu_decision_port
  import pcu_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // registered change
  input  logic                book,
  input  logic                read,
  input  logic                commit,
  input  logic [DSP_W-1:0]    change_data,
  input  logic [15:0]         change_state,
  input  logic                sticky_error,
  input  logic [191:0]        staged,
  input  logic                refresh_active,
  input  logic [5:0]          refresh_row,
  input  logic                refresh_marked,

  // decision macros
  output logic [3:0]          decision_enable,
  output logic [3:0]          decision_write,
  output logic [3:0][7:0]     decision_address,
  output logic [63:0]         decision_wdata,
  input  logic [3:0][63:0]    decision_rdata,

  // parameter macro
  output logic                param_enable,
  output logic                param_write,
  output logic [5:0]          param_address,
  output logic [255:0]        param_wdata,
  input  logic [255:0]        param_rdata,

  // refresh traffic
  input  logic                queue_valid,
  input  logic [1:0]          queue_macro,
  input  logic [7:0]          queue_address,
  input  logic [63:0]         queue_word,
  output logic                queue_pop,
  input  logic                param_request,
  input  logic [5:0]          param_row,
  output logic                param_grant,

  // answer register
  output logic                answer_valid,
  output logic [ANS_W-1:0]    answer_data
);

  typedef enum logic [2:0] {
    SELECT_ZERO,
    SELECT_DECISION,
    SELECT_PARAM,
    SELECT_STATE,
    SELECT_CONTROL
  } select_t;

  // change decode
  logic [5:0] row;
  logic [2:0] target;
  logic [3:0] candidate;
  logic       lookup;
  logic       read_decision;
  logic       read_param;
  logic [1:0] access_macro;
  logic [1:0] access_slot;

  assign row = change_data[DSP_ROW_LSB +: 6];
  assign target = change_data[DSP_TARGET_LSB +: 3];
  assign candidate = change_data[DSP_CAND_LSB +: 4];
  assign lookup = book && change_data[DSP_MOVE_VALID];
  assign read_decision = read && target == TGT_DECISION;
  assign read_param = read && target == TGT_PARAM;
  assign access_macro = book ? {change_data[DSP_MOVE_SIDE], change_data[DSP_MOVE_DIR]} : candidate[3:2];
  assign access_slot = book ? change_data[DSP_TICKS_LSB +: 2] : candidate[1:0];

  // Decision macros. The change takes its own macro, and the queue head may
  // write any other one in the same cycle.
  logic [3:0] change_uses;
  logic [3:0] refresh_uses;

  for (genvar macro = 0; macro < 4; macro++) begin : g_decision
    assign change_uses[macro] = (lookup || read_decision) && access_macro == 2'(macro);
    assign refresh_uses[macro] = queue_valid && queue_macro == 2'(macro) && !change_uses[macro];
    assign decision_enable[macro] = change_uses[macro] || refresh_uses[macro];
    assign decision_write[macro] = refresh_uses[macro];
    assign decision_address[macro] = change_uses[macro] ? {row, access_slot} : queue_address;
  end

  assign decision_wdata = queue_word;
  assign queue_pop = refresh_uses != 4'd0;

  // parameter macro: the change first, then the sweep
  logic param_change;

  assign param_change = read_param || commit;
  assign param_grant = param_request && !param_change;
  assign param_enable = param_change || param_request;
  assign param_write = commit;
  assign param_address = param_change ? row : param_row;
  assign param_wdata = {change_data[DSP_DATA_LSB +: 64], staged};

  // access register, edge 4
  select_t     select;
  logic        access;
  logic        access_clk;
  logic        in_flight;
  logic        access_valid;
  logic        access_lookup;
  logic        access_book;
  select_t     access_select;
  logic [1:0]  access_macro_q;
  logic [1:0]  access_quarter;
  logic [17:0] access_state;
  logic        access_sticky;

  always_comb begin
    if (lookup || read_decision) begin
      select = SELECT_DECISION;
    end else if (read_param) begin
      select = SELECT_PARAM;
    end else if (read && target == TGT_VERSION) begin
      select = SELECT_STATE;
    end else if (read && target == TGT_CONTROL) begin
      select = SELECT_CONTROL;
    end else begin
      select = SELECT_ZERO;
    end
  end

  assign access = book || read;
  assign in_flight = refresh_active && refresh_row == row;

  pcu_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= access;
    end
  end

  always_ff @(posedge access_clk) begin
    access_lookup <= lookup;
    access_book <= book;
    access_select <= select;
    access_macro_q <= access_macro;
    access_quarter <= change_data[DSP_QUARTER_LSB +: 2];
    access_state <= {in_flight && refresh_marked, in_flight, change_state};
    access_sticky <= sticky_error;
  end

  // answer register, edge 5
  logic [63:0]      decision_read;
  logic [63:0]      read_data;
  logic             stale;
  logic             answer_clk;
  logic [ANS_W-1:0] answer_next;

  assign decision_read = decision_rdata[access_macro_q];
  assign stale = access_lookup && decision_read[DW_TAG_LSB +: VER_W] != access_state[VER_W-1:0];

  always_comb begin
    case (access_select)
      SELECT_DECISION: read_data = decision_read;
      SELECT_PARAM:    read_data = param_rdata[64*access_quarter +: 64];
      SELECT_STATE:    read_data = {46'd0, access_state};
      SELECT_CONTROL:  read_data = {62'd0, access_sticky, 1'b0};
      default:         read_data = 64'd0;
    endcase
  end

  pcu_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= access_valid;
    end
  end

  always_comb begin
    answer_next = '0;
    answer_next[63:0] = read_data;
    answer_next[ANS_COLD] = access_book && access_state[VER_W];
    answer_next[ANS_STALE] = stale;
    answer_next[ANS_STICKY] = access_sticky;
  end

  always_ff @(posedge answer_clk) begin
    answer_data <= answer_next;
  end

endmodule
