// Refresh sweep, one instrument at a time. It picks a row that is pending
// with valid book and parameters, preferring one whose book word is on hand,
// and captures its version. It then gathers the book word (asking the top for
// it if needed) and the parameter word, runs the enumerator and counts the 16
// decision writes, after which an unmarked refresh clears cold. Any bump of
// the row while the refresh is in flight marks it.
module pcu_refresh_sweep (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // instrument state
  input  logic [63:0]           eligible,
  output logic                  pick,
  output logic [5:0]            pick_row,
  input  logic [11:0]           pick_version,
  output logic                  clear_cold,
  input  logic                  bump,
  input  logic [5:0]            bump_row,

  // refresh in flight
  output logic                  active,
  output logic [5:0]            row,
  output logic [11:0]           captured_version,
  output logic                  marked,

  // book words on hand: the snapshot port register and the forward buffer
  input  logic                  snapshot_valid,
  input  logic [5:0]            snapshot_row,
  input  logic [79:0]           snapshot_word,
  input  logic [3:0]            entry_valid,
  input  logic [3:0][5:0]       entry_row,
  input  logic [3:0][79:0]      entry_word,
  output logic                  request,
  output logic [5:0]            request_row,

  // parameter read
  output logic                  param_request,
  output logic [5:0]            param_row,
  input  logic                  param_grant,

  // enumerator and write queue
  output logic                  load_book,
  output logic [79:0]           book_word,
  output logic                  load_param,
  output logic                  start,
  input  logic                  queue_pop
);

  typedef enum logic [1:0] {
    PARAM_NEEDED,
    PARAM_ARRIVING,
    PARAM_READY
  } param_state_t;

  param_state_t param_state;
  logic         word_ready;
  logic         started;
  logic [3:0]   write_count;
  logic [5:0]   last_pick;
  logic         last_write;

  // Book word sources. The snapshot port register comes first, because its
  // word is not in the buffer yet and the buffer may still hold the previous
  // word of the same row.
  logic [4:0]       source_valid;
  logic [4:0][5:0]  source_row;
  logic [4:0][79:0] source_word;
  logic [4:0]       source_wanted;
  logic [2:0]       chosen;
  logic             found;

  assign source_valid = {entry_valid, snapshot_valid};
  assign source_row = {entry_row, snapshot_row};
  assign source_word = {entry_word, snapshot_word};

  always_comb begin
    chosen = 3'd0;
    for (int source = 4; source >= 0; source--) begin
      if (active) begin
        source_wanted[source] = source_valid[source] && source_row[source] == row;
      end else begin
        source_wanted[source] = source_valid[source] && eligible[source_row[source]];
      end
      if (source_wanted[source]) begin
        chosen = 3'(source);
      end
    end
  end

  assign found = source_wanted != 5'd0;
  assign book_word = source_word[chosen];

  // fallback pick, round-robin over the eligible rows
  logic [63:0] eligible_after;
  logic [5:0]  first_after;
  logic [5:0]  first_any;
  logic [5:0]  fallback_row;

  always_comb begin
    first_after = 6'd0;
    first_any = 6'd0;
    for (int index = 63; index >= 0; index--) begin
      eligible_after[index] = eligible[index] && 6'(index) > last_pick;
      if (eligible_after[index]) begin
        first_after = 6'(index);
      end
      if (eligible[index]) begin
        first_any = 6'(index);
      end
    end
  end

  assign fallback_row = (eligible_after != 64'd0) ? first_after : first_any;

  // pick
  assign pick = !active && eligible != 64'd0;
  assign pick_row = found ? source_row[chosen] : fallback_row;
  assign request = pick && !found;
  assign request_row = pick_row;
  assign load_book = found && (pick || (active && !word_ready));

  // parameter read, no earlier than the pick
  assign param_request = pick || (active && param_state == PARAM_NEEDED);
  assign param_row = active ? row : pick_row;
  assign load_param = param_state == PARAM_ARRIVING;

  // The enumerator may start while the parameter word is still arriving,
  // because its second stage is the first to use it.
  assign start = active && !started && word_ready && param_state != PARAM_NEEDED;

  // completion
  assign last_write = queue_pop && write_count == 4'(pcu_pkg::CANDIDATES - 1);
  assign clear_cold = last_write && !marked;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      last_pick <= 6'd63;
    end else if (pick) begin
      active <= 1'b1;
      last_pick <= pick_row;
    end else if (last_write) begin
      active <= 1'b0;
    end
  end

  // row and version, captured at the pick
  logic pick_clk;

  pcu_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (pick),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    row <= pick_row;
    captured_version <= pick_version;
  end

  // progress
  always_ff @(posedge clk) begin
    if (reset) begin
      marked <= 1'b0;
      word_ready <= 1'b0;
      started <= 1'b0;
      write_count <= 4'd0;
      param_state <= PARAM_READY;
    end else if (pick) begin
      marked <= bump && bump_row == pick_row;
      word_ready <= found;
      started <= 1'b0;
      write_count <= 4'd0;
      if (param_grant) begin
        param_state <= PARAM_ARRIVING;
      end else begin
        param_state <= PARAM_NEEDED;
      end
    end else if (active) begin
      if (bump && bump_row == row) begin
        marked <= 1'b1;
      end
      if (found) begin
        word_ready <= 1'b1;
      end
      if (start) begin
        started <= 1'b1;
      end
      if (queue_pop) begin
        write_count <= write_count + 4'd1;
      end
      if (param_state == PARAM_NEEDED && param_grant) begin
        param_state <= PARAM_ARRIVING;
      end else if (param_state == PARAM_ARRIVING) begin
        param_state <= PARAM_READY;
      end
    end
  end

endmodule
