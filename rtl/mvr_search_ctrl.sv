// Search control. Three registered steps turn each chained vector into the
// origin of its 10x10 region, clamp the region to the block's window, and find
// the 4x4 tiles that cover it. The tiles are then read in four cycles for each
// reference, forward in even phases and backward in odd ones, and the record
// waits in slot-long stages until best select takes it with the sums.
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

  typedef struct packed {
    logic [15:0] mv0_x;
    logic [15:0] mv0_y;
    logic [15:0] mv1_x;
    logic [15:0] mv1_y;
    logic [8:0]  block_x;
    logic [8:0]  block_y;
    logic        last;
    logic        unrefined;
    logic        hop_clamped;
  } record_t;

  // cycles since the block arrived
  logic [21:1]        since;

  // Dimensions d are ordered forward x, forward y, backward x, backward y,
  // and the window ends belong to axis d % 2.
  // step 1, region origins and window ends
  logic [3:0][14:0]   origin;
  logic [1:0][8:0]    low_block;
  logic [1:0][8:0]    high_block;
  logic [3:0]         slot_base;
  logic               stripe_odd;
  logic [1:0][3:0]    place_base;
  logic [1:0][3:0]    low_place;
  logic [1:0][3:0]    high_place;
  logic               unrefined_1;

  // step 2, origins against the window
  logic [3:0][15:0]   to_low;
  logic [3:0][15:0]   to_high;
  logic [3:0][15:0]   tile_to_high;
  logic [3:0]         low_out;
  logic [3:0]         high_out;
  logic [3:0]         edge_clamped;
  logic [3:0][4:0]    base_low_out;
  logic [1:0]         narrow_window;
  logic [3:0][3:0]    high_inside;
  logic [3:0][1:0]    origin_sample;
  logic [3:0]         origin_odd;
  logic [3:0][3:0]    origin_place;
  logic [1:0][3:0]    low_place_2;
  logic [1:0][3:0]    high_place_2;
  logic               unrefined_2;

  // step 3, region and first tile of each reference
  logic [3:0][4:0]    base;
  logic [3:0][3:0]    high;
  logic [3:0]         odd;
  logic [3:0][3:0]    place;
  logic               clamped;
  logic               unrefined;

  // tile reads
  logic [1:0]         forward_read;
  logic [1:0]         backward_read;

  // records
  record_t            arrived;
  record_t            record_0;
  record_t            record_1;
  record_t            record_2;
  record_t            record_3;
  logic               clamped_1;
  logic               clamped_2;
  logic               clamped_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since <= '0;
    end else begin
      since <= {since[20:1], chain_valid};
    end
  end

  // step 1
  always_ff @(posedge clk) begin
    if (chain_valid) begin
      origin[0] <= region_origin(chain_block.mv0_x, chain_block.block_x);
      origin[1] <= region_origin(chain_block.mv0_y, chain_block.block_y);
      origin[2] <= region_origin(chain_block.mv1_x, chain_block.block_x);
      origin[3] <= region_origin(chain_block.mv1_y, chain_block.block_y);
      low_block[0] <= chain_block.col_lo;
      high_block[0] <= chain_block.col_hi;
      low_block[1] <= chain_block.row_lo;
      high_block[1] <= chain_block.row_hi;
      slot_base <= chain_block.slot_base;
      stripe_odd <= chain_block.stripe[0];
      unrefined_1 <= chain_block.unrefined;
    end
  end

  // Column c lies in slot slot_base + c, and block row r in band
  // r - 8 stripe + 4, both modulo 16.
  assign place_base[0] = slot_base;
  assign place_base[1] = {stripe_odd, 3'b100};

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      low_place[a] = place_base[a] + low_block[a][3:0];
      high_place[a] = place_base[a] + high_block[a][3:0];
    end
    for (int d = 0; d < 4; d++) begin
      to_low[d] = {origin[d][14], origin[d]} - {4'd0, low_block[d % 2], 3'b000};
      to_high[d] = {4'd0, high_block[d % 2], 3'b111} - {origin[d][14], origin[d]};
      tile_to_high[d] = {4'd0, high_block[d % 2], 3'b111} - {origin[d][14], origin[d][14:2], 2'b00};
    end
  end

  // step 2
  always_ff @(posedge clk) begin
    if (since[1]) begin
      for (int d = 0; d < 4; d++) begin
        low_out[d] <= to_low[d][15];
        high_out[d] <= to_high[d][15];
        edge_clamped[d] <= to_low[d][15] || signed'(to_high[d]) < 16'sd9;
        base_low_out[d] <= signed'(to_low[d]) < -16'sd10 ? -5'sd10 : to_low[d][4:0];
        high_inside[d] <= tile_to_high[d][15:4] != 12'd0 ? 4'd15 : tile_to_high[d][3:0];
        origin_sample[d] <= origin[d][1:0];
        origin_odd[d] <= origin[d][2];
        origin_place[d] <= place_base[d % 2] + origin[d][6:3];
      end
      for (int a = 0; a < 2; a++) begin
        narrow_window[a] <= high_block[a] == low_block[a];
        low_place_2[a] <= low_place[a];
        high_place_2[a] <= high_place[a];
      end
      unrefined_2 <= unrefined_1;
    end
  end

  // step 3
  always_ff @(posedge clk) begin
    if (since[2]) begin
      for (int d = 0; d < 4; d++) begin
        if (low_out[d]) begin
          base[d] <= base_low_out[d];
          high[d] <= {!narrow_window[d % 2], 3'b111};
          odd[d] <= 1'b0;
          place[d] <= low_place_2[d % 2];
        end else if (high_out[d]) begin
          base[d] <= 5'd3;
          high[d] <= 4'd3;
          odd[d] <= 1'b1;
          place[d] <= high_place_2[d % 2];
        end else begin
          base[d] <= {3'b000, origin_sample[d]};
          high[d] <= high_inside[d];
          odd[d] <= origin_odd[d];
          place[d] <= origin_place[d];
        end
      end
      clamped <= |edge_clamped;
      unrefined <= unrefined_2;
    end
  end

  // tile reads, forward from cycle 3 and backward from cycle 4
  assign forward_read = {since[7] || since[9], since[5] || since[9]};
  assign backward_read = {since[8] || since[10], since[6] || since[10]};
  assign ref0_rd_valid = (since[3] || since[5] || since[7] || since[9]) && !unrefined;
  assign ref1_rd_valid = (since[4] || since[6] || since[8] || since[10]) && !unrefined;

  // Read k takes tile rows 2 k[1] and 2 k[1] + 1 of the patch, and columns
  // 2 k[0] and 2 k[0] + 1. When the patch starts on an odd tile, the first
  // tile of a pair sits in the odd bank, so the even bank takes the next one.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      ref0_rd_addr[b][7:4] = place[1] + 4'(forward_read[1]) + 4'(odd[1] && b < 2);
      ref0_rd_addr[b][3:0] = place[0] + 4'(forward_read[0]) + 4'(odd[0] && b % 2 == 0);
      ref1_rd_addr[b][7:4] = place[3] + 4'(backward_read[1]) + 4'(odd[3] && b < 2);
      ref1_rd_addr[b][3:0] = place[2] + 4'(backward_read[0]) + 4'(odd[2] && b % 2 == 0);
    end
  end

  // aligner setup with the first read
  assign ref0_start = since[3] && !unrefined;
  assign ref0_col_base = base[0];
  assign ref0_col_high = high[0];
  assign ref0_row_base = base[1];
  assign ref0_row_high = high[1];
  assign ref0_col_odd = odd[0];
  assign ref0_row_odd = odd[1];
  assign ref1_start = since[4] && !unrefined;
  assign ref1_col_base = base[2];
  assign ref1_col_high = high[2];
  assign ref1_row_base = base[3];
  assign ref1_row_high = high[3];
  assign ref1_col_odd = odd[2];
  assign ref1_row_odd = odd[3];

  // block rows reach the SAD array from cycle 12
  assign row_first = since[12];
  assign row_last = since[19];

  // record stages of one slot each
  always_comb begin
    arrived.mv0_x = chain_block.mv0_x;
    arrived.mv0_y = chain_block.mv0_y;
    arrived.mv1_x = chain_block.mv1_x;
    arrived.mv1_y = chain_block.mv1_y;
    arrived.block_x = chain_block.block_x;
    arrived.block_y = chain_block.block_y;
    arrived.last = chain_block.last;
    arrived.unrefined = chain_block.unrefined;
    arrived.hop_clamped = chain_block.hop_clamped;
  end

  always_ff @(posedge clk) begin
    if (chain_valid) begin
      record_0 <= arrived;
    end
    if (since[7]) begin
      record_1 <= record_0;
      clamped_1 <= clamped;
    end
    if (since[14]) begin
      record_2 <= record_1;
      clamped_2 <= clamped_1;
    end
    if (since[21]) begin
      record_3 <= record_2;
      clamped_3 <= clamped_2;
    end
  end

  always_comb begin
    search_block = '0;
    search_block.mv0_x = record_3.mv0_x;
    search_block.mv0_y = record_3.mv0_y;
    search_block.mv1_x = record_3.mv1_x;
    search_block.mv1_y = record_3.mv1_y;
    search_block.block_x = record_3.block_x;
    search_block.block_y = record_3.block_y;
    search_block.last = record_3.last;
    search_block.unrefined = record_3.unrefined;
    search_block.hop_clamped = record_3.hop_clamped;
  end

  assign search_clamped = clamped_3;

  // First sample of the region. Rounding, the block's position and the -1 of
  // the search border fold into one sum, because ((a + 2) >> 2) + 8 b - 1
  // equals (a + 32 b - 2) >> 2.
  function automatic logic [14:0] region_origin(input logic [15:0] vector, input logic [8:0] block);
    return 15'(({vector[15], vector} + {3'b000, block, 5'b00000} - 17'd2) >> 2);
  endfunction

  // blocks arrive in phase 1, one slot apart at least
  assert property (@(posedge clk) disable iff (!rst_n) chain_valid |-> phase == 3'd1);
  assert property (@(posedge clk) disable iff (!rst_n) chain_valid |-> !(|since[7:1]));

endmodule
