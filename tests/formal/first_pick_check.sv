// Formal monitor of the refresh sweep's first pick after a reset, bound into the slice
module first_pick_check (
  input logic        clk,
  input logic        reset,
  input logic        pick,
  input logic [5:0]  pick_row,
  input logic        active,
  input logic [63:0] eligible
);

  // The negative run expects no eligible row at the first pick, which any
  // reachable first pick contradicts.
`ifdef FIRST_PICK_FALSE
  localparam int EXPECTED = 0;
`else
  localparam int EXPECTED = 1;
`endif

  // Starts clear, because before the first reset the flags can hold anything.
  logic first_pick_due = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_pick_due <= 1'b1;
    end else if (pick) begin
      first_pick_due <= 1'b0;
    end
  end

  // helper invariant, and the row offered while no row is eligible
  always_comb begin
    if (first_pick_due && !reset) begin
      idle_at_most_one: assert (!active && $countones(eligible) <= 1);
      idle_row: assert (eligible != 64'd0 || pick_row == 6'd0);
    end
  end

  // property, and the picked row is the eligible one whatever last_pick holds
  always_comb begin
    if (first_pick_due && !reset && pick) begin
      first_pick_count: assert ($countones(eligible) == EXPECTED);
      first_pick_row: assert (eligible[pick_row]);
    end
  end

endmodule

bind pcu_slice first_pick_check u_first_pick_check (
  .clk      (clk_core),
  .reset    (reset),
  .pick     (pick),
  .pick_row (pick_row),
  .active   (refresh_active),
  .eligible (eligible)
);
