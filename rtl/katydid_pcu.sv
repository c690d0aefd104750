// Katydid-PCU top level.
// A change is registered at the west pins, decoded, and sent to its slice while the top writes or reads
// the book. The top tracks every change that gives a beat through its own pipeline, merges the slice
// answer at edge 7 with the template and time of day, and drives the decision bus from edge 9.
module katydid_pcu (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_tod,
  input  logic         rst_tod_n,
  input  logic [63:0]  tod_count,
  input  logic         chg_valid,
  input  logic [95:0]  chg_data,
  output logic         dec_valid,
  output logic [127:0] dec_data,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  logic             core_rst;
  logic             tod_rst;
  logic             slice_rst_n;
  logic [95:0]      change_data;
  logic             is_book;
  logic             is_param;
  logic             is_template;
  logic             is_control;
  logic             is_read;
  logic             trading_enable;
  logic [127:0]     book_rdata;
  logic [3:0]       dsp_valid;
  logic [86:0]      dsp_data;
  logic [3:0]       snp_req_valid;
  logic [3:0][5:0]  snp_req_inst;
  logic [3:0]       snp_rsp_valid;
  logic [5:0]       snp_rsp_inst;
  logic [79:0]      snp_rsp_data;
  logic [3:0]       ans_valid;
  logic [3:0][67:0] ans_data;
  logic [3:0][3:0]  slice_scan_out;
  logic             access_valid;
  logic             access_is_book;
  logic             access_is_template;
  logic             access_is_read;
  logic [7:0]       access_inst;
  logic             access_move_valid;
  logic [2:0]       access_target;
  logic [63:0]      access_payload;
  logic             beat_valid;
  logic             beat_is_book;
  logic             beat_is_read;
  logic             beat_trading_enable;
  logic [7:0]       beat_inst;
  logic [8:0]       beat_detail;
  logic [63:0]      beat_payload;
  logic [63:0]      template_word;
  logic             template_valid;
  logic [66:0]      answer;
  logic [31:0]      tod_stamp;
  logic             tod_valid;
  logic             format_valid;
  logic [127:0]     format_data;
  logic             dec_clk;
  logic             unused_scan;

  // resets
  pcu_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .rst       (core_rst)
  );

  pcu_reset_sync u_tod_reset_sync (
    .clk       (clk_tod),
    .rst_pin_n (rst_tod_n),
    .rst       (tod_rst)
  );

  // The slices take their reset one stage later than the top and register it again at their port, so
  // they leave reset two edges after the top, in time for the first change taken.
  always_ff @(posedge clk_core) begin
    slice_rst_n <= !core_rst;
  end

  // change path
  pcu_ingress u_ingress (
    .clk            (clk_core),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .chg_valid      (chg_valid),
    .chg_data       (chg_data),
    .change_data    (change_data),
    .is_book        (is_book),
    .is_param       (is_param),
    .is_template    (is_template),
    .is_control     (is_control),
    .is_read        (is_read),
    .trading_enable (trading_enable)
  );

  pcu_dispatch u_dispatch (
    .clk         (clk_core),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .change_data (change_data[79:0]),
    .is_book     (is_book),
    .is_param    (is_param),
    .is_control  (is_control),
    .is_read     (is_read),
    .dsp_valid   (dsp_valid),
    .dsp_data    (dsp_data)
  );

  pcu_book_store u_book_store (
    .clk             (clk_core),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .change_inst     (change_data[10:3]),
    .change_target   (change_data[13:11]),
    .change_snapshot (change_data[95:16]),
    .is_book         (is_book),
    .is_read         (is_read),
    .snp_req_valid   (snp_req_valid),
    .snp_req_inst    (snp_req_inst),
    .book_rdata      (book_rdata),
    .snp_rsp_valid   (snp_rsp_valid),
    .snp_rsp_inst    (snp_rsp_inst),
    .snp_rsp_data    (snp_rsp_data)
  );

  pcu_beat_pipe u_beat_pipe (
    .clk                 (clk_core),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .change_inst         (change_data[10:3]),
    .change_detail       (change_data[19:11]),
    .change_payload      (change_data[79:16]),
    .is_book             (is_book),
    .is_template         (is_template),
    .is_read             (is_read),
    .trading_enable      (trading_enable),
    .book_rdata          (book_rdata),
    .access_valid        (access_valid),
    .access_is_book      (access_is_book),
    .access_is_template  (access_is_template),
    .access_is_read      (access_is_read),
    .access_inst         (access_inst),
    .access_move_valid   (access_move_valid),
    .access_target       (access_target),
    .access_payload      (access_payload),
    .beat_valid          (beat_valid),
    .beat_is_book        (beat_is_book),
    .beat_is_read        (beat_is_read),
    .beat_trading_enable (beat_trading_enable),
    .beat_inst           (beat_inst),
    .beat_detail         (beat_detail),
    .beat_payload        (beat_payload)
  );

  // slices
  pcu_slice u_slice0 (
    .clk_core      (clk_core),
    .rst_core_n    (slice_rst_n),
    .dsp_valid     (dsp_valid[0]),
    .dsp_data      (dsp_data),
    .ans_valid     (ans_valid[0]),
    .ans_data      (ans_data[0]),
    .snp_req_valid (snp_req_valid[0]),
    .snp_req_inst  (snp_req_inst[0]),
    .snp_rsp_valid (snp_rsp_valid[0]),
    .snp_rsp_inst  (snp_rsp_inst),
    .snp_rsp_data  (snp_rsp_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (slice_scan_out[0])
  );

  pcu_slice u_slice1 (
    .clk_core      (clk_core),
    .rst_core_n    (slice_rst_n),
    .dsp_valid     (dsp_valid[1]),
    .dsp_data      (dsp_data),
    .ans_valid     (ans_valid[1]),
    .ans_data      (ans_data[1]),
    .snp_req_valid (snp_req_valid[1]),
    .snp_req_inst  (snp_req_inst[1]),
    .snp_rsp_valid (snp_rsp_valid[1]),
    .snp_rsp_inst  (snp_rsp_inst),
    .snp_rsp_data  (snp_rsp_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (slice_scan_out[1])
  );

  pcu_slice u_slice2 (
    .clk_core      (clk_core),
    .rst_core_n    (slice_rst_n),
    .dsp_valid     (dsp_valid[2]),
    .dsp_data      (dsp_data),
    .ans_valid     (ans_valid[2]),
    .ans_data      (ans_data[2]),
    .snp_req_valid (snp_req_valid[2]),
    .snp_req_inst  (snp_req_inst[2]),
    .snp_rsp_valid (snp_rsp_valid[2]),
    .snp_rsp_inst  (snp_rsp_inst),
    .snp_rsp_data  (snp_rsp_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (slice_scan_out[2])
  );

  pcu_slice u_slice3 (
    .clk_core      (clk_core),
    .rst_core_n    (slice_rst_n),
    .dsp_valid     (dsp_valid[3]),
    .dsp_data      (dsp_data),
    .ans_valid     (ans_valid[3]),
    .ans_data      (ans_data[3]),
    .snp_req_valid (snp_req_valid[3]),
    .snp_req_inst  (snp_req_inst[3]),
    .snp_rsp_valid (snp_rsp_valid[3]),
    .snp_rsp_inst  (snp_rsp_inst),
    .snp_rsp_data  (snp_rsp_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (slice_scan_out[3])
  );

  // answer path
  pcu_merge u_merge (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .ans_valid (ans_valid),
    .ans_data  (ans_data),
    .answer    (answer)
  );

  pcu_template_store u_template_store (
    .clk                (clk_core),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .access_valid       (access_valid),
    .access_is_book     (access_is_book),
    .access_is_template (access_is_template),
    .access_is_read     (access_is_read),
    .access_inst        (access_inst),
    .access_move_valid  (access_move_valid),
    .access_target      (access_target),
    .access_payload     (access_payload),
    .template_word      (template_word),
    .template_valid     (template_valid)
  );

  pcu_tod_cross u_tod_cross (
    .clk_tod   (clk_tod),
    .tod_rst   (tod_rst),
    .tod_count (tod_count),
    .clk_core  (clk_core),
    .core_rst  (core_rst),
    .scan_en   (scan_en),
    .tod_stamp (tod_stamp),
    .tod_valid (tod_valid)
  );

  pcu_formatter u_formatter (
    .clk                 (clk_core),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .beat_valid          (beat_valid),
    .beat_is_book        (beat_is_book),
    .beat_is_read        (beat_is_read),
    .beat_trading_enable (beat_trading_enable),
    .beat_inst           (beat_inst),
    .beat_detail         (beat_detail),
    .beat_payload        (beat_payload),
    .answer              (answer),
    .template_word       (template_word),
    .template_valid      (template_valid),
    .tod_stamp           (tod_stamp),
    .tod_valid           (tod_valid),
    .format_valid        (format_valid),
    .format_data         (format_data)
  );

  // decision output register
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= format_valid;
    end
  end

  pcu_clock_gate u_dec_gate (
    .clk         (clk_core),
    .enable      (format_valid),
    .test_enable (scan_en),
    .gated_clk   (dec_clk)
  );

  always_ff @(posedge dec_clk) begin
    dec_data <= format_data;
  end

  // scan chains are stitched after placement
  assign scan_out = '0;
  assign unused_scan = ^{scan_in[19:16], slice_scan_out};

endmodule
