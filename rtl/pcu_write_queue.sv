// Four-entry queue of refresh writes to the decision macros
module pcu_write_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        push,
  input  logic [1:0]  push_macro,
  input  logic [7:0]  push_address,
  input  logic [63:0] push_word,
  output logic        full,
  output logic        head_valid,
  output logic [1:0]  head_macro,
  output logic [7:0]  head_address,
  output logic [63:0] head_word,
  input  logic        pop
);

  localparam int DEPTH = 4;

  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;

  // entries
  logic [DEPTH-1:0][1:0]  entry_macro;
  logic [DEPTH-1:0][7:0]  entry_address;
  logic [DEPTH-1:0][63:0] entry_word;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [1:0]  macro_q;
    logic [7:0]  address_q;
    logic [63:0] word_q;

    pcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      macro_q <= push_macro;
      address_q <= push_address;
      word_q <= push_word;
    end

    assign entry_macro[entry] = macro_q;
    assign entry_address[entry] = address_q;
    assign entry_word[entry] = word_q;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push && !pop) begin
        count <= count + 3'd1;
      end else if (pop && !push) begin
        count <= count - 3'd1;
      end
    end
  end

  assign full = count == 3'(DEPTH);
  assign head_valid = count != 3'd0;
  assign head_macro = entry_macro[read_pointer];
  assign head_address = entry_address[read_pointer];
  assign head_word = entry_word[read_pointer];

endmodule
