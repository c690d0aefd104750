// Change input register, kind decode and the trading enable register
module pcu_ingress
  import pcu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        chg_valid,
  input  logic [95:0] chg_data,
  output logic [95:0] change_data,
  output logic        is_book,
  output logic        is_param,
  output logic        is_template,
  output logic        is_control,
  output logic        is_read,
  output logic        trading_enable
);

  logic       change_valid;
  logic       data_clk;
  logic [2:0] kind;

  // input register
  always_ff @(posedge clk) begin
    if (rst) begin
      change_valid <= 1'b0;
    end else begin
      change_valid <= chg_valid;
    end
  end

  pcu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (chg_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    change_data <= chg_data;
  end

  // decode
  assign kind = change_data[CHG_KIND_LSB +: 3];
  assign is_book = change_valid && kind == KIND_BOOK;
  assign is_param = change_valid && kind == KIND_CFG_PARAM;
  assign is_template = change_valid && kind == KIND_CFG_TEMPLATE;
  assign is_control = change_valid && kind == KIND_CFG_CONTROL;
  assign is_read = change_valid && kind == KIND_READ;

  // trading enable
  always_ff @(posedge clk) begin
    if (rst) begin
      trading_enable <= 1'b0;
    end else if (is_control) begin
      trading_enable <= change_data[16];
    end
  end

endmodule
