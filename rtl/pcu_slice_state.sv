// Per-instrument state of the slice: a 12-bit version and the cold, pending,
// book-valid and parameter-valid flags. A book change or a parameter commit
// bumps its row at edge 4. The sweep clears pending when it picks a row and
// cold when an unmarked refresh ends, and a bump of that row on the same
// edge wins over either clear.
module pcu_slice_state (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        book,
  input  logic        commit,
  input  logic [5:0]  change_row,
  output logic [15:0] change_state,
  output logic [63:0] eligible,
  input  logic        pick,
  input  logic [5:0]  pick_row,
  output logic [11:0] pick_version,
  input  logic        clear_cold,
  input  logic [5:0]  refresh_row
);

  logic [63:0][11:0] version;
  logic [63:0]       cold;
  logic [63:0]       pending;
  logic [63:0]       book_valid;
  logic [63:0]       param_valid;
  logic              bump;
  logic [11:0]       next_version;
  logic              wrap;

  // one shared incrementer for the bumped row
  assign bump = book || commit;
  assign next_version = version[change_row] + 12'd1;
  assign wrap = next_version == 12'd0;

  for (genvar row = 0; row < pcu_pkg::ROWS; row++) begin : g_row
    logic        bump_here;
    logic        version_clk;
    logic [11:0] version_q;

    assign bump_here = bump && change_row == 6'(row);

    pcu_clock_gate u_version_gate (
      .clk         (clk),
      .enable      (reset || bump_here),
      .test_enable (scan_en),
      .gated_clk   (version_clk)
    );

    always_ff @(posedge version_clk) begin
      if (reset) begin
        version_q <= 12'd0;
      end else begin
        version_q <= next_version;
      end
    end

    assign version[row] = version_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        cold[row] <= 1'b1;
        pending[row] <= 1'b0;
        book_valid[row] <= 1'b0;
        param_valid[row] <= 1'b0;
      end else begin
        if (bump_here) begin
          pending[row] <= 1'b1;
        end else if (pick && pick_row == 6'(row)) begin
          pending[row] <= 1'b0;
        end

        if (bump_here) begin
          if (wrap) begin
            cold[row] <= 1'b1;
          end
        end else if (clear_cold && refresh_row == 6'(row)) begin
          cold[row] <= 1'b0;
        end

        if (book && change_row == 6'(row)) begin
          book_valid[row] <= 1'b1;
        end

        if (commit && change_row == 6'(row)) begin
          param_valid[row] <= 1'b1;
        end
      end
    end
  end

  // read ports
  assign change_state = {param_valid[change_row], book_valid[change_row], pending[change_row], cold[change_row], version[change_row]};
  assign eligible = pending & book_valid & param_valid;
  assign pick_version = version[pick_row];

endmodule
