// Merge register: the answer of whichever slice answered
module pcu_merge (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [3:0]       ans_valid,
  input  logic [3:0][67:0] ans_data,
  output logic [66:0]      answer
);

  logic [66:0] merged;
  logic        answer_clk;
  logic        unused_reserved;

  // At most one slice answers in a cycle, so an AND-OR select is enough.
  always_comb begin
    merged = '0;
    for (int slice = 0; slice < 4; slice++) begin
      merged = merged | (ans_data[slice][66:0] & {67{ans_valid[slice]}});
    end
  end

  pcu_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (|ans_valid),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer <= merged;
  end

  // ans_data[67] is always 0
  assign unused_reserved = ^{ans_data[3][67], ans_data[2][67], ans_data[1][67], ans_data[0][67]};

endmodule
