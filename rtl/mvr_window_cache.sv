// Forward and backward luma windows, four single-port banks each. Each
// reference takes a read of all four banks or a write of one beat in a cycle,
// never both, because the search and the fill use opposite phases of the slot.
// Requests are registered next to the banks, and read data is registered in
// the second cycle after the request. The two banks of a pair share one write
// register, since the fill writes one reference at a time and a bank takes
// its data at the edge that loads the next beat. Address and write data load
// in every cycle, which keeps the fill's write decision off their enables.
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

  logic [1:0]             rd_valid;
  logic [1:0][3:0][7:0]   rd_addr;
  logic [1:0][3:0][127:0] tiles;

  // bank inputs
  logic [1:0]             bank_ce;
  logic [1:0]             bank_we;
  logic [1:0][3:0][7:0]   bank_addr;
  logic [3:0][127:0]      bank_wdata;
  logic [1:0][3:0][127:0] bank_rdata;

  // read data timing
  logic [1:0]             read_done;
  logic [1:0]             read_data;

  assign rd_valid = {ref1_rd_valid, ref0_rd_valid};
  assign rd_addr = {ref1_rd_addr, ref0_rd_addr};
  assign ref0_tiles = tiles[0];
  assign ref1_tiles = tiles[1];

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      bank_ce[r] <= rd_valid[r] || wr_valid[r];
      bank_we[r] <= wr_valid[r];
      for (int b = 0; b < 4; b++) begin
        bank_addr[r][b] <= rd_valid[r] ? rd_addr[r][b] : wr_addr;
      end
      read_done[r] <= rd_valid[r];
      read_data[r] <= read_done[r];
    end
    bank_wdata <= wr_tiles;
  end

  // Read data is unknown after a cycle with chip enable low, so it is taken
  // only in the cycle after a read.
  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (read_data[r]) begin
        tiles[r] <= bank_rdata[r];
      end
    end
  end

  mvr_sram_256x128 u_ref0_bank [3:0] (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[0])
  );

  mvr_sram_256x128 u_ref1_bank [3:0] (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[1])
  );

  // each reference is read or written in a cycle, never both
  assert property (@(posedge clk) disable iff (!rst_n) !(ref0_rd_valid && wr_valid[0]));
  assert property (@(posedge clk) disable iff (!rst_n) !(ref1_rd_valid && wr_valid[1]));

endmodule
