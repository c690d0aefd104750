// Katydid-PCU slice partition. It keeps the versions of its 64 instruments,
// their 1,024 decisions in four macros and their parameters in a fifth, and
// answers every lookup and read-back three edges after its port register.
// Stale decisions are recomputed in the background in the macro cycles that
// changes leave free. Every port is registered on this side.
module pcu_slice #(
  parameter int MAC_LANES = pcu_pkg::MAC_LANES
) (
  input  logic                     clk_core,
  input  logic                     rst_core_n,
  input  logic                     dsp_valid,
  input  logic [pcu_pkg::DSP_W-1:0] dsp_data,
  output logic                     ans_valid,
  output logic [pcu_pkg::ANS_W-1:0] ans_data,
  output logic                     snp_req_valid,
  output logic [5:0]               snp_req_inst,
  input  logic                     snp_rsp_valid,
  input  logic [5:0]               snp_rsp_inst,
  input  logic [pcu_pkg::SNP_W-1:0] snp_rsp_data,
  input  logic                     scan_en,
  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out
);

  import pcu_pkg::*;

  // reset port register
  logic reset_n_q;
  logic reset;

  always_ff @(posedge clk_core) begin
    reset_n_q <= rst_core_n;
  end

  assign reset = !reset_n_q;

  // input port registers
  logic             dsp_valid_q;
  logic [DSP_W-1:0] dsp_data_q;
  logic             snp_valid_q;
  logic [5:0]       snp_inst_q;
  logic [SNP_W-1:0] snp_data_q;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      dsp_valid_q <= 1'b0;
      snp_valid_q <= 1'b0;
    end else begin
      dsp_valid_q <= dsp_valid;
      snp_valid_q <= snp_rsp_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    dsp_data_q <= dsp_data;
    snp_inst_q <= snp_rsp_inst;
    snp_data_q <= snp_rsp_data;
  end

  // change decode
  logic [2:0]  change_kind;
  logic [5:0]  change_row;
  logic [63:0] change_payload;
  logic        book;
  logic        param_quarter;
  logic        control;
  logic        read;

  assign change_kind = dsp_data_q[DSP_KIND_LSB +: 3];
  assign change_row = dsp_data_q[DSP_ROW_LSB +: 6];
  assign change_payload = dsp_data_q[DSP_DATA_LSB +: 64];
  assign book = dsp_valid_q && change_kind == KIND_BOOK;
  assign param_quarter = dsp_valid_q && change_kind == KIND_CFG_PARAM;
  assign control = dsp_valid_q && change_kind == KIND_CFG_CONTROL;
  assign read = dsp_valid_q && change_kind == KIND_READ;

  // parameter staging
  logic         commit;
  logic [191:0] staged;
  logic         sticky_error;

  pcu_param_staging u_staging (
    .clk           (clk_core),
    .reset         (reset),
    .scan_en       (scan_en),
    .quarter_valid (param_quarter),
    .quarter       (dsp_data_q[DSP_QUARTER_LSB +: 2]),
    .row           (change_row),
    .data          (change_payload),
    .clear_error   (control && change_payload[1]),
    .commit        (commit),
    .staged        (staged),
    .sticky_error  (sticky_error)
  );

  // instrument state
  logic [15:0] change_state;
  logic [63:0] eligible;
  logic        pick;
  logic [5:0]  pick_row;
  logic [11:0] pick_version;
  logic        clear_cold;
  logic        refresh_active;
  logic [5:0]  refresh_row;
  logic [11:0] refresh_version;
  logic        refresh_marked;

  pcu_slice_state u_state (
    .clk          (clk_core),
    .reset        (reset),
    .scan_en      (scan_en),
    .book         (book),
    .commit       (commit),
    .change_row   (change_row),
    .change_state (change_state),
    .eligible     (eligible),
    .pick         (pick),
    .pick_row     (pick_row),
    .pick_version (pick_version),
    .clear_cold   (clear_cold),
    .refresh_row  (refresh_row)
  );

  // forward buffer
  logic [3:0]       entry_valid;
  logic [3:0][5:0]  entry_row;
  logic [3:0][79:0] entry_word;

  pcu_forward_buffer u_buffer (
    .clk         (clk_core),
    .reset       (reset),
    .scan_en     (scan_en),
    .write       (snp_valid_q),
    .write_row   (snp_inst_q),
    .write_word  (snp_data_q),
    .entry_valid (entry_valid),
    .entry_row   (entry_row),
    .entry_word  (entry_word)
  );

  // refresh sweep
  logic        request;
  logic [5:0]  request_row;
  logic        param_request;
  logic [5:0]  param_row;
  logic        param_grant;
  logic        load_book;
  logic [79:0] book_word;
  logic        load_param;
  logic        start;
  logic        queue_pop;

  pcu_refresh_sweep u_sweep (
    .clk              (clk_core),
    .reset            (reset),
    .scan_en          (scan_en),
    .eligible         (eligible),
    .pick             (pick),
    .pick_row         (pick_row),
    .pick_version     (pick_version),
    .clear_cold       (clear_cold),
    .bump             (book || commit),
    .bump_row         (change_row),
    .active           (refresh_active),
    .row              (refresh_row),
    .captured_version (refresh_version),
    .marked           (refresh_marked),
    .snapshot_valid   (snp_valid_q),
    .snapshot_row     (snp_inst_q),
    .snapshot_word    (snp_data_q),
    .entry_valid      (entry_valid),
    .entry_row        (entry_row),
    .entry_word       (entry_word),
    .request          (request),
    .request_row      (request_row),
    .param_request    (param_request),
    .param_row        (param_row),
    .param_grant      (param_grant),
    .load_book        (load_book),
    .book_word        (book_word),
    .load_param       (load_param),
    .start            (start),
    .queue_pop        (queue_pop)
  );

  // enumerator and write queue
  logic [255:0] param_rdata;
  logic         queue_full;
  logic         push;
  logic [1:0]   push_macro;
  logic [7:0]   push_address;
  logic [63:0]  push_word;
  logic         queue_valid;
  logic [1:0]   queue_macro;
  logic [7:0]   queue_address;
  logic [63:0]  queue_word;

  pcu_enumerator #(
    .TERMS     (TERMS),
    .MAC_LANES (MAC_LANES)
  ) u_enumerator (
    .clk          (clk_core),
    .reset        (reset),
    .scan_en      (scan_en),
    .load_book    (load_book),
    .book_word    (book_word),
    .load_param   (load_param),
    .param_word   (param_rdata[191:0]),
    .start        (start),
    .row          (refresh_row),
    .tag          (refresh_version),
    .queue_full   (queue_full),
    .push         (push),
    .push_macro   (push_macro),
    .push_address (push_address),
    .push_word    (push_word)
  );

  pcu_write_queue u_queue (
    .clk          (clk_core),
    .reset        (reset),
    .scan_en      (scan_en),
    .push         (push),
    .push_macro   (push_macro),
    .push_address (push_address),
    .push_word    (push_word),
    .full         (queue_full),
    .head_valid   (queue_valid),
    .head_macro   (queue_macro),
    .head_address (queue_address),
    .head_word    (queue_word),
    .pop          (queue_pop)
  );

  // decision port and macros
  logic [3:0]       decision_enable;
  logic [3:0]       decision_write;
  logic [3:0][7:0]  decision_address;
  logic [63:0]      decision_wdata;
  logic [3:0][63:0] decision_rdata;
  logic             param_enable;
  logic             param_write;
  logic [5:0]       param_address;
  logic [255:0]     param_wdata;
  logic             answer_valid;
  logic [ANS_W-1:0] answer_data;

  pcu_decision_port u_port (
    .clk              (clk_core),
    .reset            (reset),
    .scan_en          (scan_en),
    .book             (book),
    .read             (read),
    .commit           (commit),
    .change_data      (dsp_data_q),
    .change_state     (change_state),
    .sticky_error     (sticky_error),
    .staged           (staged),
    .refresh_active   (refresh_active),
    .refresh_row      (refresh_row),
    .refresh_marked   (refresh_marked),
    .decision_enable  (decision_enable),
    .decision_write   (decision_write),
    .decision_address (decision_address),
    .decision_wdata   (decision_wdata),
    .decision_rdata   (decision_rdata),
    .param_enable     (param_enable),
    .param_write      (param_write),
    .param_address    (param_address),
    .param_wdata      (param_wdata),
    .param_rdata      (param_rdata),
    .queue_valid      (queue_valid),
    .queue_macro      (queue_macro),
    .queue_address    (queue_address),
    .queue_word       (queue_word),
    .queue_pop        (queue_pop),
    .param_request    (param_request),
    .param_row        (param_row),
    .param_grant      (param_grant),
    .answer_valid     (answer_valid),
    .answer_data      (answer_data)
  );

  for (genvar macro = 0; macro < 4; macro++) begin : g_decision
    pcu_sram_256x64 u_ram (
      .clk    (clk_core),
      .enable (decision_enable[macro]),
      .write  (decision_write[macro]),
      .addr   (decision_address[macro]),
      .wdata  (decision_wdata),
      .rdata  (decision_rdata[macro])
    );
  end

  pcu_sram_64x256 u_param_ram (
    .clk    (clk_core),
    .enable (param_enable),
    .write  (param_write),
    .addr   (param_address),
    .wdata  (param_wdata),
    .rdata  (param_rdata)
  );

  // output port registers
  always_ff @(posedge clk_core) begin
    if (reset) begin
      ans_valid <= 1'b0;
      snp_req_valid <= 1'b0;
    end else begin
      ans_valid <= answer_valid;
      snp_req_valid <= request;
    end
  end

  always_ff @(posedge clk_core) begin
    ans_data <= answer_data;
    snp_req_inst <= request_row;
  end

  // scan chains are stitched after placement
  logic unused_scan;

  assign scan_out = 4'd0;
  assign unused_scan = ^scan_in;

endmodule
