// Shared types and sizes of Novaculite-MVR
package mvr_pkg;

  // absolute differences per candidate and cycle
  localparam int LANES = 8;

  // queues
  localparam int DESC_DEPTH = 4;
  localparam int OUTPUT_DEPTH = 8;

  // admitted blocks that may still read tiles, one slot each
  localparam int READING_SLOTS = 5;

  // Picture numbers of the column ring and the release point. Every pair that
  // is compared lies within nine pictures, so five bits order them exactly.
  localparam int PIC_BITS = 5;

  // block record, admission to vector output
  typedef struct packed {
    logic signed [15:0] mv0_x;
    logic signed [15:0] mv0_y;
    logic signed [15:0] mv1_x;
    logic signed [15:0] mv1_y;
    logic [9:0]         old_dist0;
    logic [9:0]         new_dist0;
    logic [9:0]         old_dist1;
    logic [9:0]         new_dist1;
    logic [8:0]         block_x;
    logic [8:0]         block_y;
    logic [8:0]         col_lo;
    logic [8:0]         col_hi;
    logic [8:0]         row_lo;
    logic [8:0]         row_hi;
    logic [5:0]         stripe;
    logic [3:0]         slot_base;
    logic [1:0]         hops0;
    logic [1:0]         hops1;
    logic               set;
    logic               last;
    logic               unrefined;
    logic               hop_clamped;
  } mvr_block_t;

  // search result, best select to vector output
  typedef struct packed {
    logic [15:0] best_sad;
    logic [3:0]  best_index;
    logic        search_clamped;
  } mvr_search_t;

endpackage
