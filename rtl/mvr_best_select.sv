// Lowest SAD of the nine candidates, ties to the center and then the lowest index
module mvr_best_select
  import mvr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              sad_valid,
  input  logic [8:0][13:0]  sad,
  input  mvr_block_t        search_block,
  input  logic              search_clamped,
  output logic              result_valid,
  output mvr_search_t       result,
  output mvr_block_t        result_block
);

endmodule
