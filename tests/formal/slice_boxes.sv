// Black boxes for the slice modules outside the first-pick proof, their outputs driven freely

(* blackbox *)
module pcu_param_staging (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         quarter_valid,
  input  logic [1:0]   quarter,
  input  logic [5:0]   row,
  input  logic [63:0]  data,
  input  logic         clear_error,
  output logic         commit,
  output logic [191:0] staged,
  output logic         sticky_error
);
endmodule

(* blackbox *)
module pcu_forward_buffer (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             write,
  input  logic [5:0]       write_row,
  input  logic [79:0]      write_word,
  output logic [3:0]       entry_valid,
  output logic [3:0][5:0]  entry_row,
  output logic [3:0][79:0] entry_word
);
endmodule

(* blackbox *)
module pcu_enumerator #(
  parameter int TERMS = pcu_pkg::TERMS,
  parameter int MAC_LANES = pcu_pkg::MAC_LANES
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         load_book,
  input  logic [79:0]  book_word,
  input  logic         load_param,
  input  logic [191:0] param_word,
  input  logic         start,
  input  logic [5:0]   row,
  input  logic [11:0]  tag,
  input  logic         queue_full,
  output logic         push,
  output logic [1:0]   push_macro,
  output logic [7:0]   push_address,
  output logic [63:0]  push_word
);
endmodule

(* blackbox *)
module pcu_write_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        push,
  input  logic [1:0]  push_macro,
  input  logic [7:0]  push_address,
  input  logic [63:0] push_word,
  output logic        full,
  output logic        head_valid,
  output logic [1:0]  head_macro,
  output logic [7:0]  head_address,
  output logic [63:0] head_word,
  input  logic        pop
);
endmodule

(* blackbox *)
module pcu_decision_port
  import pcu_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   book,
  input  logic                   read,
  input  logic                   commit,
  input  logic [DSP_W-1:0]       change_data,
  input  logic [15:0]            change_state,
  input  logic                   sticky_error,
  input  logic [191:0]           staged,
  input  logic                   refresh_active,
  input  logic [5:0]             refresh_row,
  input  logic                   refresh_marked,
  output logic [3:0]             decision_enable,
  output logic [3:0]             decision_write,
  output logic [3:0][7:0]        decision_address,
  output logic [63:0]            decision_wdata,
  input  logic [3:0][63:0]       decision_rdata,
  output logic                   param_enable,
  output logic                   param_write,
  output logic [5:0]             param_address,
  output logic [255:0]           param_wdata,
  input  logic [255:0]           param_rdata,
  input  logic                   queue_valid,
  input  logic [1:0]             queue_macro,
  input  logic [7:0]             queue_address,
  input  logic [63:0]            queue_word,
  output logic                   queue_pop,
  input  logic                   param_request,
  input  logic [5:0]             param_row,
  output logic                   param_grant,
  output logic                   answer_valid,
  output logic [ANS_W-1:0]       answer_data
);
endmodule

(* blackbox *)
module pcu_sram_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);
endmodule

(* blackbox *)
module pcu_sram_64x256 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);
endmodule
