module mvr_sad_array #(
  parameter int LANES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       row_first,
  input  logic                       row_last,
  input  logic [2:0][LANES+1:0][7:0] fwd_rows,
  input  logic [2:0][LANES+1:0][7:0] bwd_rows,
  output logic                       sad_valid,
  output logic [8:0][13:0]           sad
);

endmodule
