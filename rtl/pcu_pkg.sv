// Katydid-PCU shared types and field positions
package pcu_pkg;

  // sizing
  parameter int TERMS = 16;
  parameter int MAC_LANES = TERMS;
  parameter int SLICES = 4;
  parameter int ROWS = 64;
  parameter int CANDIDATES = 16;

  // bus widths
  parameter int CHG_W = 96;
  parameter int DEC_W = 128;
  parameter int DSP_W = 87;
  parameter int ANS_W = 68;
  parameter int SNP_W = 80;
  parameter int VER_W = 12;
  parameter int TOD_W = 64;

  // change kinds
  parameter logic [2:0] KIND_BOOK = 3'd1;
  parameter logic [2:0] KIND_CFG_PARAM = 3'd2;
  parameter logic [2:0] KIND_CFG_TEMPLATE = 3'd3;
  parameter logic [2:0] KIND_CFG_CONTROL = 3'd4;
  parameter logic [2:0] KIND_READ = 3'd5;

  // read targets
  parameter logic [2:0] TGT_BOOK = 3'd0;
  parameter logic [2:0] TGT_TEMPLATE = 3'd1;
  parameter logic [2:0] TGT_PARAM = 3'd2;
  parameter logic [2:0] TGT_DECISION = 3'd3;
  parameter logic [2:0] TGT_VERSION = 3'd4;
  parameter logic [2:0] TGT_CONTROL = 3'd5;

  // beat kinds and reasons
  parameter logic [1:0] BEAT_ORDER = 2'd1;
  parameter logic [1:0] BEAT_NO_DECISION = 2'd2;
  parameter logic [1:0] BEAT_READBACK = 2'd3;

  parameter logic [2:0] REASON_NONE = 3'd0;
  parameter logic [2:0] REASON_NO_MOVE = 3'd1;
  parameter logic [2:0] REASON_STALE = 3'd2;
  parameter logic [2:0] REASON_COLD = 3'd3;
  parameter logic [2:0] REASON_DECLINED = 3'd4;
  parameter logic [2:0] REASON_DISABLED = 3'd5;

  // decision actions
  parameter logic [1:0] ACTION_NONE = 2'd0;
  parameter logic [1:0] ACTION_BUY = 2'd1;
  parameter logic [1:0] ACTION_SELL = 2'd2;

  // change bus fields
  parameter int CHG_KIND_LSB = 0;
  parameter int CHG_INST_LSB = 3;
  parameter int CHG_MOVE_VALID = 11;
  parameter int CHG_MOVE_SIDE = 12;
  parameter int CHG_MOVE_DIR = 13;
  parameter int CHG_TICKS_LSB = 14;
  parameter int CHG_QUARTER_LSB = 11;
  parameter int CHG_TARGET_LSB = 11;
  parameter int CHG_READ_QUARTER_LSB = 14;
  parameter int CHG_CAND_LSB = 16;
  parameter int CHG_DATA_LSB = 16;
  parameter int CHG_SNP_LSB = 16;

  // book snapshot fields, relative to the 80-bit word
  parameter int SNP_PRICE_LSB = 0;
  parameter int SNP_SPREAD_LSB = 24;
  parameter int SNP_BID_SIZE_LSB = 32;
  parameter int SNP_ASK_SIZE_LSB = 48;
  parameter int SNP_AGGRESSOR_LSB = 64;
  parameter int SNP_TRADED_LSB = 66;

  // parameter word fields
  parameter int PRM_BUY_THR_LSB = 144;
  parameter int PRM_SELL_THR_LSB = 152;
  parameter int PRM_SHIFT_LSB = 160;
  parameter int PRM_SIZE_LSB = 168;
  parameter int PRM_OFFSET_LSB = 184;

  // template word fields
  parameter int TPL_FORWARD_LSB = 0;
  parameter int TPL_CAP_LSB = 32;
  parameter int TPL_ENABLE = 48;
  parameter int TPL_BUY_OK = 49;
  parameter int TPL_SELL_OK = 50;

  // decision word fields
  parameter int DW_ACTION_LSB = 0;
  parameter int DW_PRICE_LSB = 2;
  parameter int DW_SIZE_LSB = 26;
  parameter int DW_SCORE_LSB = 42;
  parameter int DW_TAG_LSB = 50;

  // dispatch bus fields
  parameter int DSP_KIND_LSB = 0;
  parameter int DSP_ROW_LSB = 3;
  parameter int DSP_MOVE_VALID = 9;
  parameter int DSP_MOVE_SIDE = 10;
  parameter int DSP_MOVE_DIR = 11;
  parameter int DSP_TICKS_LSB = 12;
  parameter int DSP_QUARTER_LSB = 14;
  parameter int DSP_TARGET_LSB = 16;
  parameter int DSP_CAND_LSB = 19;
  parameter int DSP_DATA_LSB = 23;

  // answer bus fields
  parameter int ANS_COLD = 64;
  parameter int ANS_STALE = 65;
  parameter int ANS_STICKY = 66;

endpackage
