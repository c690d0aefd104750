// Scan shift through every chain of a stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  import pcu_pkg::*;

  // CHAINS, CHAIN_LENGTH and CHAIN_INVERTS, traced from the netlist
  `include "chains.svh"

  localparam realtime PERIOD = 10ns;
  localparam int TAIL = 96;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  katydid_pcu dut (
    .clk_core   (clk),
    .rst_core_n (1'b1),
    .clk_tod    (clk),
    .rst_tod_n  (1'b1),
    .tod_count  (64'd0),
    .chg_valid  (1'b0),
    .chg_data   (96'd0),
    .dec_valid  (),
    .dec_data   (),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  pcu_slice dut (
    .clk_core      (clk),
    .rst_core_n    (1'b1),
    .dsp_valid     (1'b0),
    .dsp_data      ('0),
    .ans_valid     (),
    .ans_data      (),
    .snp_req_valid (),
    .snp_req_inst  (),
    .snp_rsp_valid (1'b0),
    .snp_rsp_inst  ('0),
    .snp_rsp_data  ('0),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  int longest;
  int cycles;
  logic sent [CHAINS][];
  logic seen [CHAINS][];

  // Each chain starts at its own place in one maximal-length sequence. No other
  // shift or inversion of it matches over the tail, so a chain that is one flop
  // longer or shorter than the netlist says fails.
  function automatic void make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] state = 16'hace1 ^ 16'(chain * 40503);
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
      for (int t = 0; t < cycles; t++) begin
        sent[chain][t] = state[0];
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
    end
  endfunction

  // Delay (in edges) and inversion under which the output follows the input
  // over the whole tail, or -1
  function automatic int observed_length(int chain, output bit inverted);
    for (int delay = 0; delay + TAIL <= cycles; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit match = 1'b1;
        for (int t = cycles - TAIL; t < cycles && match; t++) begin
          if (t < delay || seen[chain][t] !== (sent[chain][t - delay] ^ flip[0])) begin
            match = 1'b0;
          end
        end
        if (match) begin
          inverted = flip[0];
          return delay;
        end
      end
    end
    return -1;
  endfunction

  initial begin
    int failures;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    end
    cycles = longest + TAIL;
    make_patterns();

    // The clock gates latch scan_en while the clock is low.
    #(2 * PERIOD);

    // Shift: drive with the clock low, read just before the rising edge
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = sent[chain][t];
      end
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
      end
      #(PERIOD / 4);
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
    end

    // A bit that entered at edge t must be read before edge t + length.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = CHAIN_LENGTH[chain];
      automatic bit inverts = CHAIN_INVERTS[chain];
      automatic int wrong = 0;
      automatic int first_wrong = -1;
      for (int t = length; t < length + TAIL; t++) begin
        if (seen[chain][t] !== (sent[chain][t - length] ^ inverts)) begin
          wrong++;
          if (first_wrong < 0) first_wrong = t;
        end
      end
      if (wrong == 0) begin
        $display("scan_shift: chain %0d PASS %0d flops, %0d bits out %s after %0d edges", chain, length, TAIL,
                 inverts ? "inverted" : "in phase", length);
      end else begin
        bit inverted;
        int delay;
        delay = observed_length(chain, inverted);
        failures++;
        $display("scan_shift: chain %0d FAIL %0d of %0d bits wrong from edge %0d (netlist: %0d flops, %s; simulated: %s)",
                 chain, wrong, TAIL, first_wrong, length, inverts ? "inverted" : "in phase",
                 delay < 0 ? "no match" : $sformatf("%0d edges, %s", delay, inverted ? "inverted" : "in phase"));
      end
    end

    if (failures > 0) begin
      $display("scan_shift: FAIL %0d of %0d chains", failures, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("scan_shift: PASS %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
