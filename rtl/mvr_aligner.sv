// Aligner of one reference. The four reads of a block fill a 13x13 patch,
// whose top eight rows are double-buffered because the next block's reads
// arrive while this block still streams. Each cycle, path A selects one patch
// row and picks the region's ten columns from it, clamped sample by sample,
// and the three newest rows feed the SAD array. A block needs ten rows in
// eight cycles, so path B supplies rows 0 and 1 ahead of each block.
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

  // The first block row is at the output STREAM_DELAY cycles after the first
  // read. Read data arrives 3, 5, 7 and 9 cycles after it, and the next block
  // overwrites the bottom rows 8 cycles later, which leaves a delay of 8 or 9.
  typedef struct packed {
    logic [4:0] col_base;
    logic [3:0] col_high;
    logic [4:0] row_base;
    logic [3:0] row_high;
  } region_t;

  // cycles since the first read
  logic [9:1]               since;

  // region of each buffered block
  logic                     parity;
  logic                     store_parity;
  region_t [1:0]            region;
  logic [1:0]               region_col_odd;
  logic [1:0]               region_row_odd;
  logic                     store_col_odd;
  logic                     store_row_odd;
  logic [4:0]               stream_row_base;
  logic [3:0]               stream_row_high;
  region_t                  head_region;

  // patch: top rows by block parity, bottom rows shared
  logic [7:0][7:0][7:0]     group;
  logic [1:0][7:0][12:0][7:0] top;
  logic [4:0][12:0][7:0]    bottom;

  // path A, rows 2 to 9
  logic                     stream_parity;
  logic [3:0]               stream_row;
  logic [3:0]               stream_index;
  logic [9:0][3:0]          stream_columns;
  logic [12:0][12:0][7:0]   stream_patch;
  logic [12:0][7:0]         stream_samples;
  logic [9:0][7:0]          stream_out;

  // path B, rows 0 and 1
  logic [3:0]               head_index;
  logic [9:0][3:0]          head_columns;
  logic [12:0][7:0]         head_samples;
  logic [9:0][7:0]          head_out;
  logic [9:0][7:0]          held_row;

  // rows of the current block row, oldest first
  logic [2:0][9:0][7:0]     window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since <= '0;
      parity <= 1'b0;
    end else begin
      since <= {since[8:1], start};
      parity <= parity ^ start;
    end
  end

  // A block's region goes into the bank of its parity, which is the new
  // value of parity from the cycle after start.
  // Path B indexes the patch from region[parity] in every cycle, so both
  // banks start from a region that lies inside the patch.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region <= {2{region_t'{5'd0, 4'd12, 5'd0, 4'd12}}};
    end else if (start) begin
      region[!parity] <= '{col_base, col_high, row_base, row_high};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      region_col_odd[!parity] <= col_odd;
      region_row_odd[!parity] <= row_odd;
    end
    if (since[2]) begin
      store_parity <= parity;
    end
  end

  assign store_col_odd = region_col_odd[store_parity];
  assign store_row_odd = region_row_odd[store_parity];
  assign head_region = region[parity];
  assign stream_row_base = region[stream_parity].row_base;
  assign stream_row_high = region[stream_parity].row_high;

  // Read data as an 8x8 group in patch order. Bank b holds the tile whose
  // column and row parities are b[0] and b[1], so a patch that starts on an
  // odd tile finds its first tile in the odd bank.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        group[i][j] = tiles[{(i >= 4) ^ store_row_odd, (j >= 4) ^ store_col_odd}][32 * (i % 4) + 8 * (j % 4) +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (since[3]) begin
          top[store_parity][i][j] <= group[i][j];
        end
      end
      for (int j = 0; j < 5; j++) begin
        if (since[5]) begin
          top[store_parity][i][8 + j] <= group[i][j];
        end
      end
    end
    for (int i = 0; i < 5; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (since[7]) begin
          bottom[i][j] <= group[i][j];
        end
      end
      for (int j = 0; j < 5; j++) begin
        if (since[9]) begin
          bottom[i][8 + j] <= group[i][j];
        end
      end
    end
  end

  // path A: patch row of region row r, one cycle ahead, and the patch
  // columns of the block's region
  // Path A stops at region row 9 and stays there until the next block, since
  // a row past 9 can index beyond the 13 rows of the patch.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_row <= 4'd9;
      stream_index <= 4'd0;
      stream_columns <= '0;
    end else if (since[STREAM_DELAY - 2]) begin
      stream_row <= 4'd2;
      stream_index <= patch_index(head_region.row_base, 4'd2, head_region.row_high);
      stream_columns <= head_columns;
    end else if (stream_row != 4'd9) begin
      stream_row <= stream_row + 4'd1;
      stream_index <= patch_index(stream_row_base, stream_row + 4'd1, stream_row_high);
    end
  end

  always_ff @(posedge clk) begin
    if (since[STREAM_DELAY - 2]) begin
      stream_parity <= parity;
    end
  end

  assign stream_patch = {bottom, top[stream_parity]};
  assign stream_samples = stream_patch[stream_index];

  always_comb begin
    for (int j = 0; j < 10; j++) begin
      stream_out[j] = stream_samples[stream_columns[j]];
    end
  end

  // path B: region rows 0 and 1, both in the top rows, indexes one cycle ahead
  always_ff @(posedge clk) begin
    head_index <= patch_index(head_region.row_base, 4'(since[STREAM_DELAY - 2]), head_region.row_high);
    for (int j = 0; j < 10; j++) begin
      head_columns[j] <= patch_index(head_region.col_base, 4'(j), head_region.col_high);
    end
  end

  assign head_samples = top[parity][head_index[2:0]];

  always_comb begin
    for (int j = 0; j < 10; j++) begin
      head_out[j] = head_samples[head_columns[j]];
    end
  end

  // Row 0 waits a cycle for row 1, and both enter the window with row 2.
  always_ff @(posedge clk) begin
    held_row <= head_out;
    if (since[STREAM_DELAY - 1]) begin
      window[0] <= held_row;
      window[1] <= head_out;
    end else begin
      window[0] <= window[1];
      window[1] <= window[2];
    end
    window[2] <= stream_out;
  end

  assign rows = window;

  // Patch coordinate of region sample k: min(max(base + k, 0), high).
  function automatic logic [3:0] patch_index(input logic [4:0] base, input logic [3:0] offset, input logic [3:0] high);
    logic [5:0] sum;
    sum = {base[4], base} + {2'b00, offset};
    if (sum[5]) begin
      return 4'd0;
    end else if (sum[4:0] > {1'b0, high}) begin
      return high;
    end else begin
      return sum[3:0];
    end
  endfunction

  // region rows 0 and 1 lie in the top half of the patch
  assert property (@(posedge clk) disable iff (!rst_n) since[STREAM_DELAY - 2] || since[STREAM_DELAY - 1] |-> head_index < 4'd5);

  // Patch rows and columns hold 13 samples, but their indexes have four bits.
  // Every read, used or not, stays inside the patch from the reset on.
  stream_row_bound: assert property (@(posedge clk) disable iff (!rst_n) stream_index < 4'd13);

  for (genvar j = 0; j < 10; j++) begin : column_bound
    head_bound: assert property (@(posedge clk) disable iff (!rst_n) head_columns[j] < 4'd13);
    stream_bound: assert property (@(posedge clk) disable iff (!rst_n) stream_columns[j] < 4'd13);
  end

endmodule
