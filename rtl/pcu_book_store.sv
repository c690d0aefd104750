// Book snapshot store and the snapshot bus to the slices.
// Changes own the book macro at their decode stage: a BOOK writes its snapshot and a READ of the book
// target reads the word. In any other cycle the macro serves one pending snapshot request, taking the
// slices round-robin. A written word is forwarded to its slice and a served read is returned to the
// requesting slice, both on the snapshot bus one cycle after the macro access, so they never meet.
module pcu_book_store
  import pcu_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic [7:0]      change_inst,
  input  logic [2:0]      change_target,
  input  logic [79:0]     change_snapshot,
  input  logic            is_book,
  input  logic            is_read,
  input  logic [3:0]      snp_req_valid,
  input  logic [3:0][5:0] snp_req_inst,
  output logic [127:0]    book_rdata,
  output logic [3:0]      snp_rsp_valid,
  output logic [5:0]      snp_rsp_inst,
  output logic [79:0]     snp_rsp_data
);

  logic            read_book;
  logic            change_access;
  logic [3:0]      pending_valid;
  logic [3:0][5:0] pending_row;
  logic [1:0]      last_served;
  logic [1:0]      serve_slice;
  logic            serve_found;
  logic            serve;
  logic            book_enable;
  logic [7:0]      book_addr;
  logic            forward_clk;
  logic [79:0]     forward_word;
  logic            bus_valid;
  logic            bus_forward;
  logic [7:0]      bus_inst;
  logic            rsp_clk;

  assign read_book = is_read && change_target == TGT_BOOK;
  assign change_access = is_book || read_book;

  // pending snapshot requests, newest wins
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (rst) begin
        pending_valid[slice] <= 1'b0;
      end else if (snp_req_valid[slice]) begin
        pending_valid[slice] <= 1'b1;
      end else if (serve && serve_slice == 2'(slice)) begin
        pending_valid[slice] <= 1'b0;
      end
      if (snp_req_valid[slice]) begin
        pending_row[slice] <= snp_req_inst[slice];
      end
    end
  end

  // round-robin pick, starting after the last slice served
  always_comb begin
    serve_found = 1'b0;
    serve_slice = last_served;
    for (int step = 1; step <= 4; step++) begin
      if (!serve_found && pending_valid[last_served + 2'(step)]) begin
        serve_found = 1'b1;
        serve_slice = last_served + 2'(step);
      end
    end
  end

  assign serve = serve_found && !change_access && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_served <= 2'd3;
    end else if (serve) begin
      last_served <= serve_slice;
    end
  end

  // book macro
  assign book_enable = (change_access || serve) && !rst;
  assign book_addr = change_access ? change_inst : {serve_slice, pending_row[serve_slice]};

  pcu_sram_256x128 u_book (
    .clk    (clk),
    .enable (book_enable),
    .write  (is_book),
    .addr   (book_addr),
    .wdata  ({48'b0, change_snapshot}),
    .rdata  (book_rdata)
  );

  // forwarded word and bus source
  pcu_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (is_book),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_word <= change_snapshot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= is_book || serve;
    end
    bus_forward <= is_book;
    bus_inst <= is_book ? change_inst : {serve_slice, pending_row[serve_slice]};
  end

  // snapshot bus register
  always_ff @(posedge clk) begin
    if (rst) begin
      snp_rsp_valid <= 4'b0;
    end else if (bus_valid) begin
      snp_rsp_valid <= 4'b1 << bus_inst[7:6];
    end else begin
      snp_rsp_valid <= 4'b0;
    end
  end

  pcu_clock_gate u_rsp_gate (
    .clk         (clk),
    .enable      (bus_valid),
    .test_enable (scan_en),
    .gated_clk   (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    snp_rsp_inst <= bus_inst[5:0];
    snp_rsp_data <= bus_forward ? forward_word : book_rdata[SNP_W - 1:0];
  end

endmodule
