// Metadata and payload pipeline from decode to the formatter.
// Every BOOK, READ and CFG_TEMPLATE enters at edge 2 and moves one stage a cycle, so its fields reach the
// template store at stage 6 and the formatter at stage 7, in step with the slice answer. The payload
// carries the template of a CFG_TEMPLATE from edge 2, or the book quarter of a READ of the book, which
// replaces it at edge 3 because the book read data is only valid for one cycle.
module pcu_beat_pipe
  import pcu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [7:0]   change_inst,
  input  logic [8:0]   change_detail,
  input  logic [63:0]  change_payload,
  input  logic         is_book,
  input  logic         is_template,
  input  logic         is_read,
  input  logic         trading_enable,
  input  logic [127:0] book_rdata,
  output logic         access_valid,
  output logic         access_is_book,
  output logic         access_is_template,
  output logic         access_is_read,
  output logic [7:0]   access_inst,
  output logic         access_move_valid,
  output logic [2:0]   access_target,
  output logic [63:0]  access_payload,
  output logic         beat_valid,
  output logic         beat_is_book,
  output logic         beat_is_read,
  output logic         beat_trading_enable,
  output logic [7:0]   beat_inst,
  output logic [8:0]   beat_detail,
  output logic [63:0]  beat_payload
);

  // The detail field is chg_data[19:11]: bit 0 is the move valid of a BOOK, and bits 2:0, 4:3 and 8:5
  // are the target, quarter and candidate of a READ.
  typedef struct packed {
    logic       is_book;
    logic       is_template;
    logic       is_read;
    logic       trading_enable;
    logic [7:0] inst;
    logic [8:0] detail;
  } beat_meta_t;

  logic [7:2]  stage_valid;
  beat_meta_t  stage_meta [2:7];
  logic [63:0] stage_payload [2:7];
  logic [6:2]  stage_has_payload;
  logic        enter;
  logic        meta_clk;
  beat_meta_t  meta_2;
  logic        payload_clk;
  logic [63:0] payload_2;
  logic [63:0] book_quarter;

  // edge 2
  assign enter = is_book || is_template || is_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:2], enter};
    end
  end

  pcu_clock_gate u_meta_gate (
    .clk         (clk),
    .enable      (enter),
    .test_enable (scan_en),
    .gated_clk   (meta_clk)
  );

  always_ff @(posedge meta_clk) begin
    meta_2.is_book <= is_book;
    meta_2.is_template <= is_template;
    meta_2.is_read <= is_read;
    meta_2.trading_enable <= trading_enable;
    meta_2.inst <= change_inst;
    meta_2.detail <= change_detail;
  end

  assign stage_meta[2] = meta_2;

  pcu_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (is_template),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload_2 <= change_payload;
  end

  assign stage_payload[2] = payload_2;

  // stages that carry a payload
  always_comb begin
    for (int stage = 2; stage <= 6; stage++) begin
      stage_has_payload[stage] = stage_meta[stage].is_template
                               || (stage_meta[stage].is_read && stage_meta[stage].detail[2:0] == TGT_BOOK);
    end
  end

  // book quarter for a READ, quarters 2 and 3 read as 0
  always_comb begin
    case (stage_meta[2].detail[4:3])
      2'd0: book_quarter = book_rdata[63:0];
      2'd1: book_quarter = book_rdata[127:64];
      default: book_quarter = '0;
    endcase
  end

  // edges 3 to 7
  for (genvar stage = 3; stage <= 7; stage++) begin : g_stage
    logic        stage_meta_clk;
    beat_meta_t  meta;
    logic        stage_payload_clk;
    logic [63:0] payload;

    pcu_clock_gate u_meta_gate (
      .clk         (clk),
      .enable      (stage_valid[stage - 1]),
      .test_enable (scan_en),
      .gated_clk   (stage_meta_clk)
    );

    always_ff @(posedge stage_meta_clk) begin
      meta <= stage_meta[stage - 1];
    end

    assign stage_meta[stage] = meta;

    pcu_clock_gate u_payload_gate (
      .clk         (clk),
      .enable      (stage_valid[stage - 1] && stage_has_payload[stage - 1]),
      .test_enable (scan_en),
      .gated_clk   (stage_payload_clk)
    );

    if (stage == 3) begin : g_book_capture
      always_ff @(posedge stage_payload_clk) begin
        payload <= stage_meta[2].is_read ? book_quarter : stage_payload[2];
      end
    end else begin : g_shift
      always_ff @(posedge stage_payload_clk) begin
        payload <= stage_payload[stage - 1];
      end
    end

    assign stage_payload[stage] = payload;
  end

  // template store view, stage 6
  assign access_valid = stage_valid[6];
  assign access_is_book = stage_meta[6].is_book;
  assign access_is_template = stage_meta[6].is_template;
  assign access_is_read = stage_meta[6].is_read;
  assign access_inst = stage_meta[6].inst;
  assign access_move_valid = stage_meta[6].detail[0];
  assign access_target = stage_meta[6].detail[2:0];
  assign access_payload = stage_payload[6];

  // formatter view, stage 7
  assign beat_valid = stage_valid[7];
  assign beat_is_book = stage_meta[7].is_book;
  assign beat_is_read = stage_meta[7].is_read;
  assign beat_trading_enable = stage_meta[7].trading_enable;
  assign beat_inst = stage_meta[7].inst;
  assign beat_detail = stage_meta[7].detail;
  assign beat_payload = stage_payload[7];

endmodule
