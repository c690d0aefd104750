// Dispatch register: one valid per slice and a shared data bus
module pcu_dispatch
  import pcu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [79:0] change_data,
  input  logic        is_book,
  input  logic        is_param,
  input  logic        is_control,
  input  logic        is_read,
  output logic [3:0]  dsp_valid,
  output logic [86:0] dsp_data
);

  logic        dispatch;
  logic [1:0]  slice;
  logic [86:0] dispatch_data;
  logic        data_clk;

  assign dispatch = is_book || is_param || is_control || is_read;
  assign slice = change_data[CHG_INST_LSB + 6 +: 2];

  // field layout by kind, unused fields driven 0
  always_comb begin
    dispatch_data = '0;
    dispatch_data[DSP_KIND_LSB +: 3] = change_data[CHG_KIND_LSB +: 3];
    dispatch_data[DSP_ROW_LSB +: 6] = change_data[CHG_INST_LSB +: 6];
    if (is_book) begin
      dispatch_data[DSP_MOVE_VALID] = change_data[CHG_MOVE_VALID];
      dispatch_data[DSP_MOVE_SIDE] = change_data[CHG_MOVE_SIDE];
      dispatch_data[DSP_MOVE_DIR] = change_data[CHG_MOVE_DIR];
      dispatch_data[DSP_TICKS_LSB +: 2] = change_data[CHG_TICKS_LSB +: 2];
    end
    if (is_param) begin
      dispatch_data[DSP_QUARTER_LSB +: 2] = change_data[CHG_QUARTER_LSB +: 2];
      dispatch_data[DSP_DATA_LSB +: 64] = change_data[CHG_DATA_LSB +: 64];
    end
    if (is_control) begin
      dispatch_data[DSP_DATA_LSB +: 2] = change_data[CHG_DATA_LSB +: 2];
    end
    if (is_read) begin
      dispatch_data[DSP_QUARTER_LSB +: 2] = change_data[CHG_READ_QUARTER_LSB +: 2];
      dispatch_data[DSP_TARGET_LSB +: 3] = change_data[CHG_TARGET_LSB +: 3];
      dispatch_data[DSP_CAND_LSB +: 4] = change_data[CHG_CAND_LSB +: 4];
    end
  end

  // dispatch register
  always_ff @(posedge clk) begin
    if (rst) begin
      dsp_valid <= 4'b0;
    end else if (dispatch) begin
      dsp_valid <= 4'b1 << slice;
    end else begin
      dsp_valid <= 4'b0;
    end
  end

  // The shared bus holds its last value between dispatches, so the long nets to the slices stay quiet.
  pcu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (dispatch),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    dsp_data <= dispatch_data;
  end

endmodule
