// Reset synchronizer: active-low pin in, active-high synchronous reset out
module pcu_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
  end

  assign rst = ~stage2;

endmodule
