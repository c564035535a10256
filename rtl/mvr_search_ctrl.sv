module mvr_search_ctrl
  import mvr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [2:0]        phase,

  // chained block
  input  logic              chain_valid,
  input  mvr_block_t        chain_block,

  // tile reads
  output logic              ref0_rd_valid,
  output logic [3:0][7:0]   ref0_rd_addr,
  output logic              ref1_rd_valid,
  output logic [3:0][7:0]   ref1_rd_addr,

  // forward aligner setup
  output logic              ref0_start,
  output logic [4:0]        ref0_col_base,
  output logic [3:0]        ref0_col_high,
  output logic [4:0]        ref0_row_base,
  output logic [3:0]        ref0_row_high,
  output logic              ref0_col_odd,
  output logic              ref0_row_odd,

  // backward aligner setup
  output logic              ref1_start,
  output logic [4:0]        ref1_col_base,
  output logic [3:0]        ref1_col_high,
  output logic [4:0]        ref1_row_base,
  output logic [3:0]        ref1_row_high,
  output logic              ref1_col_odd,
  output logic              ref1_row_odd,

  // SAD rows
  output logic              row_first,
  output logic              row_last,

  // record for best select
  output mvr_block_t        search_block,
  output logic              search_clamped
);

endmodule
