// Refresh enumerator. Once the book word is loaded, a start runs the 16
// candidates of one instrument through four stages: features, MAC_LANES
// INT8 products, an adder tree that accumulates the beats of a candidate,
// and finally shift, saturation, squash, thresholds and price. Each finished
// decision word is pushed to the write queue, and every stage holds while a
// result waits for a full queue.
module pcu_enumerator #(
  parameter int TERMS = pcu_pkg::TERMS,
  parameter int MAC_LANES = pcu_pkg::MAC_LANES
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         load_book,
  input  logic [79:0]  book_word,
  input  logic         load_param,
  input  logic [191:0] param_word,
  input  logic         start,
  input  logic [5:0]   row,
  input  logic [11:0]  tag,
  input  logic         queue_full,
  output logic         push,
  output logic [1:0]   push_macro,
  output logic [7:0]   push_address,
  output logic [63:0]  push_word
);

  import pcu_pkg::*;

  function automatic int bits_for(input int count);
    int width;
    width = 1;
    while ((1 << width) < count) begin
      width = width + 1;
    end
    return width;
  endfunction

  localparam int BEATS = (TERMS + MAC_LANES - 1) / MAC_LANES;
  localparam int SLOTS = BEATS * MAC_LANES;
  localparam int BEAT_W = bits_for(BEATS);
  localparam logic [BEAT_W-1:0] LAST_BEAT = BEAT_W'(BEATS - 1);

  // book operands
  logic        book_clk;
  logic [23:0] price_q;
  logic [7:0]  spread_q;
  logic [15:0] bid_size_q;
  logic [15:0] ask_size_q;
  logic [1:0]  aggressor_q;
  logic [6:0]  traded_high_q;

  pcu_clock_gate u_book_gate (
    .clk         (clk),
    .enable      (load_book),
    .test_enable (scan_en),
    .gated_clk   (book_clk)
  );

  always_ff @(posedge book_clk) begin
    price_q <= book_word[SNP_PRICE_LSB +: 24];
    spread_q <= book_word[SNP_SPREAD_LSB +: 8];
    bid_size_q <= book_word[SNP_BID_SIZE_LSB +: 16];
    ask_size_q <= book_word[SNP_ASK_SIZE_LSB +: 16];
    aggressor_q <= book_word[SNP_AGGRESSOR_LSB +: 2];
    traded_high_q <= book_word[SNP_TRADED_LSB + 7 +: 7];
  end

  // parameter operands
  logic                    param_clk;
  logic [TERMS-1:0][7:0]   weight_q;
  logic signed [7:0]       buy_threshold_q;
  logic signed [7:0]       sell_threshold_q;
  logic [3:0]              shift_q;
  logic [15:0]             size_q;
  logic [7:0]              offset_q;

  pcu_clock_gate u_param_gate (
    .clk         (clk),
    .enable      (load_param),
    .test_enable (scan_en),
    .gated_clk   (param_clk)
  );

  always_ff @(posedge param_clk) begin
    weight_q <= param_word[8*TERMS-1:0];
    buy_threshold_q <= param_word[PRM_BUY_THR_LSB +: 8];
    sell_threshold_q <= param_word[PRM_SELL_THR_LSB +: 8];
    shift_q <= param_word[PRM_SHIFT_LSB +: 4];
    size_q <= param_word[PRM_SIZE_LSB +: 16];
    offset_q <= param_word[PRM_OFFSET_LSB +: 8];
  end

  // issue, one beat a cycle
  logic              advance;
  logic              issuing;
  logic              issue;
  logic              issue_last;
  logic [3:0]        issue_candidate;
  logic [BEAT_W-1:0] issue_beat;
  logic              s3_valid;

  assign advance = !(s3_valid && queue_full);
  assign issue = (start || issuing) && advance;
  assign issue_last = issue_candidate == 4'(CANDIDATES - 1) && issue_beat == LAST_BEAT;

  always_ff @(posedge clk) begin
    if (reset) begin
      issuing <= 1'b0;
      issue_candidate <= 4'd0;
      issue_beat <= '0;
    end else if (issue) begin
      issuing <= !issue_last;
      if (issue_beat == LAST_BEAT) begin
        issue_beat <= '0;
        issue_candidate <= issue_candidate + 4'd1;
      end else begin
        issue_beat <= issue_beat + 1'b1;
      end
    end else if (start) begin
      issuing <= 1'b1;
    end
  end

  // stage 1, features
  logic [17:0][7:0]  candidate_features;
  logic              s1_clk;
  logic              s1_valid;
  logic [3:0]        s1_candidate;
  logic [BEAT_W-1:0] s1_beat;
  logic [TERMS-1:0][7:0] s1_features;

  pcu_features u_features (
    .candidate   (issue_candidate),
    .spread      (spread_q),
    .bid_size    (bid_size_q),
    .ask_size    (ask_size_q),
    .aggressor   (aggressor_q),
    .traded_high (traded_high_q),
    .features    (candidate_features)
  );

  pcu_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= issue;
    end
  end

  always_ff @(posedge s1_clk) begin
    s1_candidate <= issue_candidate;
    s1_beat <= issue_beat;
    s1_features <= candidate_features[TERMS-1:0];
  end

  // stage 2, products
  logic signed [7:0]  slot_feature [SLOTS];
  logic signed [7:0]  slot_weight [SLOTS];
  logic signed [7:0]  lane_feature [MAC_LANES];
  logic signed [7:0]  lane_weight [MAC_LANES];
  logic signed [15:0] lane_product [MAC_LANES];
  logic               s2_enable;
  logic               s2_clk;
  logic               s2_valid;
  logic               s2_first;
  logic               s2_last;
  logic [3:0]         s2_candidate;
  logic signed [15:0] s2_product [MAC_LANES];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    if (slot < TERMS) begin : g_term
      assign slot_feature[slot] = s1_features[slot];
      assign slot_weight[slot] = weight_q[slot];
    end else begin : g_pad
      assign slot_feature[slot] = 8'sd0;
      assign slot_weight[slot] = 8'sd0;
    end
  end

  for (genvar lane = 0; lane < MAC_LANES; lane++) begin : g_lane
    always_comb begin
      lane_feature[lane] = slot_feature[lane];
      lane_weight[lane] = slot_weight[lane];
      for (int beat = 1; beat < BEATS; beat++) begin
        if (s1_beat == BEAT_W'(beat)) begin
          lane_feature[lane] = slot_feature[beat * MAC_LANES + lane];
          lane_weight[lane] = slot_weight[beat * MAC_LANES + lane];
        end
      end
    end

    assign lane_product[lane] = lane_feature[lane] * lane_weight[lane];
  end

  assign s2_enable = advance && s1_valid;

  pcu_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s2_enable),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge s2_clk) begin
    s2_candidate <= s1_candidate;
    s2_first <= s1_beat == '0;
    s2_last <= s1_beat == LAST_BEAT;
    s2_product <= lane_product;
  end

  // stage 3, adder tree and accumulation over beats
  logic signed [19:0] beat_sum;
  logic signed [19:0] accumulated;
  logic               s3_enable;
  logic               s3_clk;
  logic [3:0]         s3_candidate;
  logic signed [19:0] s3_sum;

  always_comb begin
    beat_sum = 20'sd0;
    for (int lane = 0; lane < MAC_LANES; lane++) begin
      beat_sum = beat_sum + {{4{s2_product[lane][15]}}, s2_product[lane]};
    end
  end

  assign accumulated = s2_first ? beat_sum : s3_sum + beat_sum;
  assign s3_enable = advance && s2_valid;

  pcu_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s3_enable),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
    end else if (advance) begin
      s3_valid <= s2_valid && s2_last;
    end
  end

  always_ff @(posedge s3_clk) begin
    s3_candidate <= s2_candidate;
    s3_sum <= accumulated;
  end

  // stage 4, score, action and price into the queue
  logic signed [19:0] shifted;
  logic [15:0]        saturated;
  logic signed [7:0]  score;
  logic [1:0]         action;
  logic               ask;
  logic               down;
  logic [23:0]        ticks;
  logic [23:0]        step;
  logic [23:0]        reference;
  logic [23:0]        price;

  assign shifted = s3_sum >>> shift_q;

  always_comb begin
    if (shifted > 20'sd32767) begin
      saturated = 16'h7FFF;
    end else if (shifted < -20'sd32768) begin
      saturated = 16'h8000;
    end else begin
      saturated = shifted[15:0];
    end
  end

  pcu_squash u_squash (
    .x     (saturated),
    .score (score)
  );

  always_comb begin
    if (score >= buy_threshold_q) begin
      action = ACTION_BUY;
    end else if (score <= sell_threshold_q) begin
      action = ACTION_SELL;
    end else begin
      action = ACTION_NONE;
    end
  end

  assign ask = s3_candidate[3];
  assign down = s3_candidate[2];
  assign ticks = {22'd0, s3_candidate[1:0]} + 24'd1;
  assign step = down ? 24'd0 - ticks : ticks;
  assign reference = price_q + (ask ? {16'd0, spread_q} : 24'd0) + step;
  assign price = reference + {{16{offset_q[7]}}, offset_q};

  // Fields that are not read: the low bits of the traded size, the reserved
  // parameter bits and, in the base revision, the last two weights and features.
  logic unused_fields;

  if (TERMS < 18) begin : g_base_terms
    assign unused_fields = ^{book_word[SNP_TRADED_LSB +: 7], param_word[167:164], param_word[143:8*TERMS], candidate_features[17:TERMS]};
  end else begin : g_final_terms
    assign unused_fields = ^{book_word[SNP_TRADED_LSB +: 7], param_word[167:164]};
  end

  assign push = s3_valid && !queue_full;
  assign push_macro = s3_candidate[3:2];
  assign push_address = {row, s3_candidate[1:0]};
  always_comb begin
    push_word = 64'd0;
    push_word[DW_ACTION_LSB +: 2] = action;
    push_word[DW_PRICE_LSB +: 24] = price;
    push_word[DW_SIZE_LSB +: 16] = size_q;
    push_word[DW_SCORE_LSB +: 8] = score;
    push_word[DW_TAG_LSB +: VER_W] = tag;
  end

endmodule
