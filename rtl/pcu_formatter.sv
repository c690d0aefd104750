// Decision beat formatter.
// A BOOK beat follows the lookup rules in order: no move, cold, stale, declined, disabled, and otherwise
// an ORDER whose size is capped by the template. A READ beat takes its data from the slice answer, the
// book quarter in the payload, the template word or the control bits, by target. Both carry the core copy
// of the time of day as it stands at this edge.
module pcu_formatter
  import pcu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic         beat_is_book,
  input  logic         beat_is_read,
  input  logic         beat_trading_enable,
  input  logic [7:0]   beat_inst,
  input  logic [8:0]   beat_detail,
  input  logic [63:0]  beat_payload,
  input  logic [66:0]  answer,
  input  logic [63:0]  template_word,
  input  logic         template_valid,
  input  logic [31:0]  tod_stamp,
  input  logic         tod_valid,
  output logic         format_valid,
  output logic [127:0] format_data
);

  logic         emit;
  logic         move_valid;
  logic [1:0]   action;
  logic         buy;
  logic         sell;
  logic [15:0]  decision_size;
  logic [15:0]  size_cap;
  logic [15:0]  order_size;
  logic         disabled;
  logic [2:0]   reason;
  logic [127:0] lookup_beat;
  logic [2:0]   target;
  logic [1:0]   quarter;
  logic         bad_target;
  logic         bad_quarter;
  logic         sticky;
  logic [63:0]  read_data;
  logic [127:0] readback_beat;
  logic         format_clk;

  assign emit = beat_valid && (beat_is_book || beat_is_read);

  // lookup rules
  assign move_valid = beat_detail[0];
  assign action = answer[DW_ACTION_LSB +: 2];
  assign buy = action == ACTION_BUY;
  assign sell = action == ACTION_SELL;
  assign decision_size = answer[DW_SIZE_LSB +: 16];
  assign size_cap = template_word[TPL_CAP_LSB +: 16];
  assign order_size = decision_size < size_cap ? decision_size : size_cap;

  assign disabled = !beat_trading_enable
                 || !template_valid
                 || !template_word[TPL_ENABLE]
                 || (buy && !template_word[TPL_BUY_OK])
                 || (sell && !template_word[TPL_SELL_OK]);

  // An action code of 3 is never written by a slice, but it is declined rather than sent as an order.
  always_comb begin
    if (!move_valid) begin
      reason = REASON_NO_MOVE;
    end else if (answer[ANS_COLD]) begin
      reason = REASON_COLD;
    end else if (answer[ANS_STALE]) begin
      reason = REASON_STALE;
    end else if (!buy && !sell) begin
      reason = REASON_DECLINED;
    end else if (disabled) begin
      reason = REASON_DISABLED;
    end else begin
      reason = REASON_NONE;
    end
  end

  always_comb begin
    lookup_beat = '0;
    lookup_beat[4:2] = reason;
    lookup_beat[5] = tod_valid;
    lookup_beat[13:6] = beat_inst;
    lookup_beat[127:96] = tod_stamp;
    if (reason == REASON_NONE) begin
      lookup_beat[1:0] = BEAT_ORDER;
      lookup_beat[15:14] = action;
      lookup_beat[39:16] = answer[DW_PRICE_LSB +: 24];
      lookup_beat[55:40] = order_size;
      lookup_beat[63:56] = answer[DW_SCORE_LSB +: 8];
      lookup_beat[95:64] = template_word[TPL_FORWARD_LSB +: 32];
    end else begin
      lookup_beat[1:0] = BEAT_NO_DECISION;
    end
  end

  // read-back
  assign target = beat_detail[2:0];
  assign quarter = beat_detail[4:3];
  assign bad_target = target > TGT_CONTROL;
  assign bad_quarter = target == TGT_BOOK && quarter > 2'd1;
  assign sticky = answer[ANS_STICKY];

  always_comb begin
    case (target)
      TGT_BOOK: read_data = beat_payload;
      TGT_TEMPLATE: read_data = template_word;
      TGT_PARAM: read_data = answer[63:0];
      TGT_DECISION: read_data = answer[63:0];
      TGT_VERSION: read_data = answer[63:0];
      TGT_CONTROL: read_data = {62'b0, sticky, beat_trading_enable};
      default: read_data = '0;
    endcase
  end

  always_comb begin
    readback_beat = '0;
    readback_beat[1:0] = BEAT_READBACK;
    readback_beat[5] = tod_valid;
    readback_beat[13:6] = beat_inst;
    readback_beat[22:14] = beat_detail;
    readback_beat[23] = bad_target;
    readback_beat[24] = bad_quarter;
    readback_beat[25] = sticky;
    readback_beat[63:32] = tod_stamp;
    readback_beat[127:64] = read_data;
  end

  // format register
  always_ff @(posedge clk) begin
    if (rst) begin
      format_valid <= 1'b0;
    end else begin
      format_valid <= emit;
    end
  end

  pcu_clock_gate u_format_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (format_clk)
  );

  always_ff @(posedge format_clk) begin
    format_data <= beat_is_book ? lookup_beat : readback_beat;
  end

endmodule
