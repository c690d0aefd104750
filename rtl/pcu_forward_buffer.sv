// Book words recently seen on the snapshot bus, one entry per instrument
module pcu_forward_buffer (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  write,
  input  logic [5:0]            write_row,
  input  logic [79:0]           write_word,
  output logic [3:0]            entry_valid,
  output logic [3:0][5:0]       entry_row,
  output logic [3:0][79:0]      entry_word
);

  logic [3:0] same_row;
  logic [1:0] match_entry;
  logic [1:0] free_entry;
  logic [1:0] victim;
  logic [1:0] target;
  logic [3:0] target_write;

  // same row first, then a free entry, then round-robin
  always_comb begin
    match_entry = 2'd0;
    free_entry = 2'd0;
    for (int entry = 3; entry >= 0; entry--) begin
      same_row[entry] = entry_valid[entry] && entry_row[entry] == write_row;
      if (same_row[entry]) begin
        match_entry = 2'(entry);
      end
      if (!entry_valid[entry]) begin
        free_entry = 2'(entry);
      end
    end
  end

  always_comb begin
    if (same_row != 4'd0) begin
      target = match_entry;
    end else if (entry_valid != 4'hF) begin
      target = free_entry;
    end else begin
      target = victim;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      victim <= 2'd0;
    end else if (write && same_row == 4'd0 && entry_valid == 4'hF) begin
      victim <= victim + 2'd1;
    end
  end

  // entries
  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic        entry_clk;
    logic [5:0]  row_q;
    logic [79:0] word_q;

    assign target_write[entry] = write && target == 2'(entry);

    pcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (target_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_valid[entry] <= 1'b0;
      end else if (target_write[entry]) begin
        entry_valid[entry] <= 1'b1;
      end
    end

    always_ff @(posedge entry_clk) begin
      row_q <= write_row;
      word_q <= write_word;
    end

    assign entry_row[entry] = row_q;
    assign entry_word[entry] = word_q;
  end

endmodule
