module mvr_aligner #(
  parameter int STREAM_DELAY = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // region of the next block, with the strobe of its first read
  input  logic                 start,
  input  logic [4:0]           col_base,
  input  logic [3:0]           col_high,
  input  logic [4:0]           row_base,
  input  logic [3:0]           row_high,
  input  logic                 col_odd,
  input  logic                 row_odd,

  // read data of the four banks
  input  logic [3:0][127:0]    tiles,

  // three clamped rows for one block row
  output logic [2:0][9:0][7:0] rows
);

endmodule
