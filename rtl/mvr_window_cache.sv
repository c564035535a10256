// Forward and backward luma windows, four single-port banks each
module mvr_window_cache (
  input  logic                clk,
  input  logic                rst_n,

  // forward reference reads
  input  logic                ref0_rd_valid,
  input  logic [3:0][7:0]     ref0_rd_addr,
  output logic [3:0][127:0]   ref0_tiles,

  // backward reference reads
  input  logic                ref1_rd_valid,
  input  logic [3:0][7:0]     ref1_rd_addr,
  output logic [3:0][127:0]   ref1_tiles,

  // fill writes, one beat into the four banks of a reference
  input  logic [1:0]          wr_valid,
  input  logic [7:0]          wr_addr,
  input  logic [3:0][127:0]   wr_tiles
);

endmodule
