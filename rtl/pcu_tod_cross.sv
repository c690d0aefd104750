// Time-of-day crossing from clk_tod to clk_core.
// The clk_tod side samples the count into a held word on every edge outside its reset and flips a toggle
// with each sample. The core side synchronizes the toggle and loads the word and its valid bit when the
// toggle has moved. The held valid bit also crosses as a level, which clears the core valid bit while the
// time-of-day side is in reset, whatever phase the toggle stopped in.
module pcu_tod_cross (
  input  logic        clk_tod,
  input  logic        tod_rst,
  input  logic [63:0] tod_count,
  input  logic        clk_core,
  input  logic        core_rst,
  input  logic        scan_en,
  output logic [31:0] tod_stamp,
  output logic        tod_valid
);

  logic        sample_clk;
  logic [31:0] held_word;
  logic        held_valid;
  logic        held_toggle;
  logic        toggle_synced;
  logic        toggle_seen;
  logic        valid_level;
  logic        capture;
  logic        stamp_clk;
  logic [31:0] stamp_word;
  logic        unused_count_high;

  // clk_tod side
  // The sample register is the held word itself, so the stamp lags the count by at most one clk_tod
  // period plus the crossing. It holds during reset, which keeps the core stamp at its last value.
  pcu_clock_gate u_sample_gate (
    .clk         (clk_tod),
    .enable      (!tod_rst),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    held_word <= tod_count[31:0];
  end

  always_ff @(posedge clk_tod) begin
    if (tod_rst) begin
      held_valid <= 1'b0;
      held_toggle <= 1'b0;
    end else begin
      held_valid <= 1'b1;
      held_toggle <= !held_toggle;
    end
  end

  // Only the low 32 bits reach a beat.
  assign unused_count_high = ^tod_count[63:32];

  // core side
  pcu_sync u_toggle_sync (
    .clk      (clk_core),
    .rst      (core_rst),
    .data_in  (held_toggle),
    .data_out (toggle_synced)
  );

  pcu_sync u_valid_sync (
    .clk      (clk_core),
    .rst      (core_rst),
    .data_in  (held_valid),
    .data_out (valid_level)
  );

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_synced;
    end
  end

  assign capture = toggle_synced != toggle_seen;

  // The stamp loads only together with a valid sample.
  // The held word and the toggle change on the same clk_tod edge and then stay for a whole clk_tod
  // period (6.2 ns). The core loads the word 3 core cycles (2.8 ns) after that edge, or 4 (3.8 ns) when
  // the first synchronizer stage resolves late, which leaves about 2.4 ns for skew on the word bits.
  pcu_clock_gate u_stamp_gate (
    .clk         (clk_core),
    .enable      ((capture && held_valid && valid_level) || core_rst),
    .test_enable (scan_en),
    .gated_clk   (stamp_clk)
  );

  always_ff @(posedge stamp_clk) begin
    if (core_rst) begin
      stamp_word <= '0;
    end else begin
      stamp_word <= held_word;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst || !valid_level) begin
      tod_valid <= 1'b0;
    end else if (capture) begin
      tod_valid <= held_valid;
    end
  end

  // A beat without a valid time carries a zero stamp, whichever reset caused it.
  assign tod_stamp = tod_valid ? stamp_word : '0;

endmodule
