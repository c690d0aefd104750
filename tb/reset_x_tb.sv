// Four-state run from an unknown start: control outputs must be known once reset ends
`timescale 1ns/1ps

module reset_x_tb;

  import pcu_pkg::*;

  localparam realtime CORE_PERIOD = 0.943ns;
  localparam realtime TOD_PERIOD = 6.206ns;

  // The specification's minimum reset lengths ("Katydid-PCU specification", section Resets)
  localparam int CORE_RESET_CYCLES = 8;
  localparam int TOD_RESET_CYCLES = 5;

  localparam int RUN_CYCLES = 600;
  localparam int CORE_ALONE_AT = 250;
  localparam int TOD_ALONE_AT = 400;

  logic clk_core = 1'b0;
  logic clk_tod = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_tod_n = 1'b0;
  logic [63:0] tod_count = '0;
  logic chg_valid = 1'b0;
  logic [95:0] chg_data = 'x;
  logic dec_valid;
  logic [127:0] dec_data;
  logic [19:0] scan_out;

  katydid_pcu dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_tod    (clk_tod),
    .rst_tod_n  (rst_tod_n),
    .tod_count  (tod_count),
    .chg_valid  (chg_valid),
    .chg_data   (chg_data),
    .dec_valid  (dec_valid),
    .dec_data   (dec_data),
    .scan_en    (1'b0),
    .scan_in    (20'd0),
    .scan_out   (scan_out)
  );

  // Clocks, with clk_tod out of phase
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #1.3ns;
    forever #(TOD_PERIOD / 2) clk_tod = ~clk_tod;
  end

  always @(posedge clk_tod) tod_count <= tod_count + 64'd6206;

  // Control outputs under watch, each from the end of its own clock's reset
  localparam int WATCHED = 11;

  string names [WATCHED] = '{"dec_valid", "scan_out[18:0]", "scan_out[19]",
                             "u_slice0.ans_valid", "u_slice0.snp_req_valid",
                             "u_slice1.ans_valid", "u_slice1.snp_req_valid",
                             "u_slice2.ans_valid", "u_slice2.snp_req_valid",
                             "u_slice3.ans_valid", "u_slice3.snp_req_valid"};
  logic [WATCHED-1:0] on_tod = 11'b00000000100;
  logic [WATCHED-1:0] unknown;
  int unknown_cycles [WATCHED];
  realtime first_unknown [WATCHED];
  bit core_watching = 1'b0;
  bit tod_watching = 1'b0;
  int beats = 0;
  logic [19:0] scan_out_unknown = '0;

  assign unknown = {$isunknown(dut.u_slice3.snp_req_valid), $isunknown(dut.u_slice3.ans_valid),
                    $isunknown(dut.u_slice2.snp_req_valid), $isunknown(dut.u_slice2.ans_valid),
                    $isunknown(dut.u_slice1.snp_req_valid), $isunknown(dut.u_slice1.ans_valid),
                    $isunknown(dut.u_slice0.snp_req_valid), $isunknown(dut.u_slice0.ans_valid),
                    $isunknown(scan_out[19]), $isunknown(scan_out[18:0]), $isunknown(dec_valid)};

  always @(negedge clk_core) begin
    for (int index = 0; index < WATCHED; index++) begin
      if (unknown[index] && (on_tod[index] ? tod_watching : core_watching)) begin
        if (unknown_cycles[index] == 0) first_unknown[index] = $realtime;
        unknown_cycles[index]++;
      end
    end
    for (int bit_index = 0; bit_index < 20; bit_index++) begin
      if ($isunknown(scan_out[bit_index]) && (bit_index == 19 ? tod_watching : core_watching)) begin
        scan_out_unknown[bit_index] = 1'b1;
      end
    end
    if (core_watching && dec_valid === 1'b1) beats++;
  end

  // Changes of every kind. Data bits are unknown whenever chg_valid is 0, as
  // the interface allows.
  function automatic logic [95:0] random_change();
    logic [95:0] change = '0;
    logic [2:0] kind = 3'($urandom_range(1, 5));
    change[2:0] = kind;
    change[10:3] = 8'($urandom_range(0, 15) * 16 + $urandom_range(0, 3));
    case (kind)
      KIND_BOOK: begin
        change[15:11] = 5'($urandom);
        change[95:16] = {$urandom, $urandom, $urandom};
      end
      KIND_CFG_PARAM: begin
        change[12:11] = 2'($urandom);
        change[79:16] = {$urandom, $urandom};
      end
      KIND_CFG_TEMPLATE: change[79:16] = {$urandom, $urandom};
      KIND_CFG_CONTROL: change[17:16] = {1'($urandom), 1'b1};
      default: begin
        change[13:11] = 3'($urandom_range(4, 5));
        change[15:14] = 2'($urandom);
      end
    endcase
    return change;
  endfunction

  task automatic drive_cycles(int count);
    repeat (count) begin
      @(posedge clk_core);
      #(CORE_PERIOD / 4);
      if ($urandom_range(0, 2) != 0) begin
        chg_valid = 1'b1;
        chg_data = random_change();
      end else begin
        chg_valid = 1'b0;
        chg_data = 'x;
      end
    end
  endtask

  task automatic core_reset();
    @(posedge clk_core);
    #(CORE_PERIOD / 4);
    rst_core_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #(CORE_PERIOD / 4);
    rst_core_n = 1'b1;
  endtask

  task automatic tod_reset();
    @(posedge clk_tod);
    #(TOD_PERIOD / 4);
    rst_tod_n = 1'b0;
    repeat (TOD_RESET_CYCLES) @(posedge clk_tod);
    #(TOD_PERIOD / 4);
    rst_tod_n = 1'b1;
  endtask

  initial begin
    int failures;
    int seed;
    int core_reset_cycles;
    bit unknown_start;

    failures = 0;
    seed = 1;
    core_reset_cycles = CORE_RESET_CYCLES;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($urandom(seed));

    // Without an unknown start the run would prove nothing.
    @(negedge clk_core);
    unknown_start = |unknown;

    // Both resets at their minimum length from time 0
    fork
      begin
        // low for core_reset_cycles periods, which core_reset_cycles edges sample
        #(core_reset_cycles * CORE_PERIOD);
        rst_core_n = 1'b1;
        core_watching = 1'b1;
      end
      begin
        #(TOD_RESET_CYCLES * TOD_PERIOD);
        rst_tod_n = 1'b1;
        tod_watching = 1'b1;
      end
    join

    // Traffic, then each reset alone in the middle of it
    fork
      drive_cycles(RUN_CYCLES);
      begin
        repeat (CORE_ALONE_AT) @(posedge clk_core);
        core_reset();
      end
      begin
        repeat (TOD_ALONE_AT) @(posedge clk_core);
        tod_reset();
      end
    join
    chg_valid = 1'b0;
    repeat (40) @(posedge clk_core);
    core_watching = 1'b0;
    tod_watching = 1'b0;

    for (int index = 0; index < WATCHED; index++) begin
      if (unknown_cycles[index] > 0) begin
        failures++;
        $display("reset_x: %s FAIL unknown in %0d cycles, first at %.1f ns%s", names[index], unknown_cycles[index],
                 first_unknown[index] / 1ns, index == 1 ? $sformatf(" (bits %b)", scan_out_unknown[18:0]) : "");
      end else begin
        $display("reset_x: %s PASS", names[index]);
      end
    end
    if (!unknown_start) begin
      failures++;
      $display("reset_x: FAIL every output was known before reset, so the start was not unknown");
    end
    if (beats == 0) begin
      failures++;
      $display("reset_x: FAIL no beat left the decision bus, so the run exercised nothing");
    end

    if (failures > 0) begin
      $display("reset_x: FAIL %0d of %0d outputs", failures, WATCHED);
      $fatal(1, "unknown control outputs after reset");
    end
    $display("reset_x: PASS %0d outputs known over %0d cycles after reset, %0d beats", WATCHED, RUN_CYCLES + 40,
             beats);
    $finish;
  end

endmodule
