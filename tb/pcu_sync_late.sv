// Late resolution of the synchronizers' first stage, bound into the design for runs outside sign-off
`timescale 1ns/1ps

package pcu_sync_late_pkg;

  int late_total = 0;
  int change_total = 0;
  bit model_on = 1'b0;

  // The draw for one synchronizer. Each instance has its own stream, seeded from +late_seed and its
  // path, so the testbench's own random numbers stay as they are without the model.
  class late_chance;
    string path;
    int percent;
    logic [63:0] state;
    int late_count;
    int change_count;

    function new(string path);
      string only;
      longint seed;
      this.path = path;
      percent = -1;
      late_count = 0;
      change_count = 0;
      seed = 1;
      void'($value$plusargs("late_seed=%d", seed));
      if ($value$plusargs("late_sync=%d", percent)) model_on = 1'b1;
      if ($value$plusargs("late_sync_only=%s", only) && !named(path, only)) percent = 0;

      state = 64'(seed) * 64'h9e37_79b9_7f4a_7c15 ^ 64'hcbf2_9ce4_8422_2325;
      foreach (path[i]) state = (state ^ 64'(path[i])) * 64'h0000_0100_0000_01b3;
      if (state == '0) state = 64'h1;
    endfunction

    // whether the path holds one of the comma-separated names
    static function bit named(string path, string names);
      int start;
      start = 0;
      for (int i = 0; i <= names.len(); i++)
        if (i == names.len() || names[i] == ",") begin
          string part;
          part = names.substr(start, i - 1);
          start = i + 1;
          if (part.len() > 0)
            for (int j = 0; j + part.len() <= path.len(); j++)
              if (path.substr(j, j + part.len() - 1) == part) return 1'b1;
        end
      return 1'b0;
    endfunction

    // one input change seen by the first stage
    function bit late();
      change_count++;
      change_total++;
      if (percent <= 0) return 1'b0;
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      if (int'(state % 64'd100) >= percent) return 1'b0;
      late_count++;
      late_total++;
      return 1'b1;
    endfunction

    function void report();
      if (model_on) $display("late_sync: %s %0d late of %0d changes", path, late_count, change_count);
    endfunction
  endclass

endpackage

// The first stage keeps its old value for one more edge. Only an input that moved since the previous
// edge can be caught near the edge. A stage leaving its synchronous reset takes a steady input, so it
// is never late then.
module pcu_sync_late (
  input logic clk,
  input logic rst,
  input logic data_in,
  input logic stage1
);

  pcu_sync_late_pkg::late_chance chance;
  bit holding = 1'b0;
  logic held;
  logic last_input;

  initial chance = new($sformatf("%m"));

  always @(posedge clk) begin
    if (holding) begin
      holding = 1'b0;
      release pcu_sync.stage1;
    end else if (rst === 1'b0 && (data_in ^ last_input) === 1'b1 && (data_in ^ stage1) === 1'b1 &&
                 chance.late()) begin
      holding = 1'b1;
      held = stage1;
      force pcu_sync.stage1 = held;
    end
    last_input = data_in;
  end

  final chance.report();

endmodule

module pcu_reset_sync_late (
  input logic clk,
  input logic rst_pin_n,
  input logic stage1
);

  pcu_sync_late_pkg::late_chance chance;
  bit holding = 1'b0;
  logic held;
  logic last_input;

  initial chance = new($sformatf("%m"));

  always @(posedge clk) begin
    if (holding) begin
      holding = 1'b0;
      release pcu_reset_sync.stage1;
    end else if ((rst_pin_n ^ last_input) === 1'b1 && (rst_pin_n ^ stage1) === 1'b1 && chance.late()) begin
      holding = 1'b1;
      held = stage1;
      force pcu_reset_sync.stage1 = held;
    end
    last_input = rst_pin_n;
  end

  final chance.report();

endmodule

// A run with the model on fails if no synchronizer ever resolved late.
module pcu_sync_late_check;

  final begin
    if (pcu_sync_late_pkg::model_on) begin
      $display("late_sync: total %0d late of %0d changes", pcu_sync_late_pkg::late_total,
               pcu_sync_late_pkg::change_total);
      if (pcu_sync_late_pkg::late_total == 0) begin
        $display("LATE SYNC FAIL no synchronizer resolved late");
        $error("pcu_sync_late: no synchronizer resolved late");
      end
    end
  end

endmodule

bind pcu_sync pcu_sync_late u_late (
  .clk     (clk),
  .rst     (rst),
  .data_in (data_in),
  .stage1  (stage1)
);

bind pcu_reset_sync pcu_reset_sync_late u_late (
  .clk       (clk),
  .rst_pin_n (rst_pin_n),
  .stage1    (stage1)
);

bind katydid_pcu pcu_sync_late_check u_late_check ();
