// Parameter staging. Quarters 0 to 2 of one instrument collect here, with a
// mask of those received. Quarter 3 of the same instrument with all three
// present commits the whole word in its own cycle, and in any other case it
// raises the sticky error. A quarter of another instrument first empties the
// register.
module pcu_param_staging (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         quarter_valid,
  input  logic [1:0]   quarter,
  input  logic [5:0]   row,
  input  logic [63:0]  data,
  input  logic         clear_error,
  output logic         commit,
  output logic [191:0] staged,
  output logic         sticky_error
);

  logic [5:0] staged_row;
  logic [2:0] received;
  logic       same_row;
  logic       last_quarter;
  logic       row_clk;

  assign same_row = received != 3'b000 && staged_row == row;
  assign last_quarter = quarter_valid && quarter == 2'd3;
  assign commit = last_quarter && same_row && received == 3'b111;

  // row and mask
  always_ff @(posedge clk) begin
    if (reset) begin
      received <= 3'b000;
    end else if (last_quarter) begin
      received <= 3'b000;
    end else if (quarter_valid && same_row) begin
      received[quarter] <= 1'b1;
    end else if (quarter_valid) begin
      received <= 3'b001 << quarter;
    end
  end

  pcu_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (quarter_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    staged_row <= row;
  end

  // quarter data
  for (genvar index = 0; index < 3; index++) begin : g_quarter
    logic        quarter_clk;
    logic [63:0] data_q;

    pcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (quarter_valid && quarter == 2'(index)),
      .test_enable (scan_en),
      .gated_clk   (quarter_clk)
    );

    always_ff @(posedge quarter_clk) begin
      data_q <= data;
    end

    assign staged[64*index +: 64] = data_q;
  end

  // sticky error
  always_ff @(posedge clk) begin
    if (reset) begin
      sticky_error <= 1'b0;
    end else if (last_quarter && !commit) begin
      sticky_error <= 1'b1;
    end else if (clear_error) begin
      sticky_error <= 1'b0;
    end
  end

endmodule
