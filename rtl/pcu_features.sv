// Enumerator features of one candidate move, all INT8
module pcu_features (
  input  logic [3:0]       candidate,
  input  logic [7:0]       spread,
  input  logic [15:0]      bid_size,
  input  logic [15:0]      ask_size,
  input  logic [1:0]       aggressor,
  input  logic [6:0]       traded_high,
  output logic [17:0][7:0] features
);

  logic       ask;
  logic       down;
  logic [7:0] ticks;
  logic [7:0] ticks_negated;
  logic [7:0] move;
  logic [7:0] spread_capped;
  logic [9:0] spread_less_move;
  logic [7:0] spread_less_move_sat;
  logic [16:0] size_difference;
  logic [7:0] imbalance;
  logic [7:0] imbalance_negated;
  logic [7:0] aggressor_feature;
  logic       unused_remainder;

  // candidate {side, direction, ticks minus one}
  assign ask = candidate[3];
  assign down = candidate[2];
  assign ticks = {6'd0, candidate[1:0]} + 8'd1;
  assign ticks_negated = 8'd0 - ticks;
  assign move = (ask ^ down) ? ticks_negated : ticks;

  // spread terms
  assign spread_capped = spread[7] ? 8'd127 : spread;
  assign spread_less_move = {2'b00, spread} - {{2{move[7]}}, move};
  assign spread_less_move_sat = (!spread_less_move[9] && spread_less_move[8:7] != 2'b00) ? 8'd127 : spread_less_move[7:0];

  // size imbalance, (B - A) >>> 9 on 17 bits
  assign size_difference = {1'b0, bid_size} - {1'b0, ask_size};
  assign imbalance = size_difference[16:9];
  assign unused_remainder = ^size_difference[8:0];
  assign imbalance_negated = (imbalance == 8'h80) ? 8'd127 : 8'd0 - imbalance;

  // last print
  always_comb begin
    case (aggressor)
      2'd1:    aggressor_feature = 8'd32;
      2'd2:    aggressor_feature = 8'hE0;
      default: aggressor_feature = 8'd0;
    endcase
  end

  assign features[0] = 8'd1;
  assign features[1] = ask ? 8'hFF : 8'd1;
  assign features[2] = down ? 8'hFF : 8'd1;
  assign features[3] = ticks;
  assign features[4] = move;
  assign features[5] = spread_capped;
  assign features[6] = spread_less_move_sat;
  assign features[7] = {1'b0, bid_size[15:9]};
  assign features[8] = {1'b0, ask_size[15:9]};
  assign features[9] = imbalance;
  assign features[10] = ask ? imbalance_negated : imbalance;
  assign features[11] = down ? imbalance_negated : imbalance;
  assign features[12] = (spread <= 8'd1) ? 8'd32 : 8'd0;
  assign features[13] = ask ? ticks_negated : ticks;
  assign features[14] = down ? ticks_negated : ticks;
  assign features[15] = ask ? 8'd0 - spread_capped : spread_capped;
  assign features[16] = aggressor_feature;
  assign features[17] = {1'b0, traded_high};

endmodule
