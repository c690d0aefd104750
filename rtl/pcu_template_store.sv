// Order template store and its valid bits.
// Every change-driven template access happens at edge 7: the CFG_TEMPLATE write, the read for a BOOK
// with a move, and the read of a READ of the template target. Keeping them at one stage keeps them in
// change order. The valid bit of each instrument is set by its write and read at the same edge.
module pcu_template_store
  import pcu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        access_valid,
  input  logic        access_is_book,
  input  logic        access_is_template,
  input  logic        access_is_read,
  input  logic [7:0]  access_inst,
  input  logic        access_move_valid,
  input  logic [2:0]  access_target,
  input  logic [63:0] access_payload,
  output logic [63:0] template_word,
  output logic        template_valid
);

  logic              write;
  logic              read;
  logic              template_enable;
  logic [15:0][15:0] written;

  assign write = access_valid && access_is_template;
  assign read = access_valid
             && ((access_is_book && access_move_valid)
              || (access_is_read && access_target == TGT_TEMPLATE));
  assign template_enable = (write || read) && !rst;

  pcu_sram_256x64 u_template (
    .clk    (clk),
    .enable (template_enable),
    .write  (write),
    .addr   (access_inst),
    .wdata  (access_payload),
    .rdata  (template_word)
  );

  // valid bits, one clock gate per group of 16 instruments
  for (genvar group = 0; group < 16; group++) begin : g_written
    logic        group_clk;
    logic [15:0] bits;

    pcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || (write && access_inst[7:4] == 4'(group))),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (rst) begin
        bits <= '0;
      end else begin
        bits[access_inst[3:0]] <= 1'b1;
      end
    end

    assign written[group] = bits;
  end

  always_ff @(posedge clk) begin
    template_valid <= written[access_inst[7:4]][access_inst[3:0]];
  end

endmodule
