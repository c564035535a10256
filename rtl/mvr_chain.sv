// Chain unit. One accumulator serves both vectors of a block in alternate
// cycles: vector 0 addresses a field in one cycle and vector 1 in the next,
// and each read comes back in the cycle after its address, added to the
// value that the accumulator held two cycles before. Hop 1 reads field 0 and
// hop 2 reads field 1, and a hop that is not made keeps the old value in the
// same cycles. The field beats from the fill are written in the cycles that
// no hop reads.
module mvr_chain
  import mvr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         scaled_valid,
  input  mvr_block_t   scaled_block,

  // field beats from the fill
  input  logic         field_valid,
  output logic         field_ready,
  input  logic         field_sel,
  input  logic [3:0]   field_slot,
  input  logic [511:0] field_data,
  output logic         field_busy,

  output logic         chain_valid,
  output mvr_block_t   chain_block
);

  // step c of the block, counted from its strobe
  logic [6:1] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[5:1], scaled_valid};
    end
  end

  // fields that pass the chain unchanged
  typedef struct packed {
    logic [8:0]  block_x;
    logic [8:0]  block_y;
    logic [8:0]  col_lo;
    logic [8:0]  col_hi;
    logic [8:0]  row_lo;
    logic [8:0]  row_hi;
    logic [5:0]  stripe;
    logic [3:0]  slot_base;
    logic        set;
    logic        last;
    logic        unrefined;
  } carried_t;

  logic        input_clk;
  carried_t    held;
  logic [15:0] vector1_x;
  logic [15:0] vector1_y;
  logic [1:0]  hops0;
  logic [1:0]  hops1;
  logic signed [16:0] x_low;
  logic signed [16:0] x_high;
  logic signed [16:0] y_low;
  logic signed [16:0] y_high;
  logic [3:0]  slot_low;
  logic [3:0]  slot_high;
  logic [3:0]  slot_offset;
  logic [3:0]  band_low;
  logic [3:0]  band_high;
  logic [3:0]  band_offset;

  mvr_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (scaled_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  logic signed [9:0] col_below;
  logic signed [9:0] col_above;
  logic signed [9:0] row_below;
  logic signed [9:0] row_above;
  logic [3:0]        band_origin;

  assign col_below = $signed({1'b0, scaled_block.col_lo}) - $signed({1'b0, scaled_block.block_x});
  assign col_above = $signed({1'b0, scaled_block.col_hi}) - $signed({1'b0, scaled_block.block_x}) + 10'sd1;
  assign row_below = $signed({1'b0, scaled_block.row_lo}) - $signed({1'b0, scaled_block.block_y});
  assign row_above = $signed({1'b0, scaled_block.row_hi}) - $signed({1'b0, scaled_block.block_y}) + 10'sd1;

  // band = row - (8 stripe - 4), taken modulo 16
  assign band_origin = {scaled_block.stripe[0], 3'd0} - 4'd4;

  // Clamp limits in accumulator units. The column bx + ((a + 16) >> 5) lies
  // below col_lo exactly when a < 32 (col_lo - bx) - 16, and above col_hi when
  // a >= 32 (col_hi - bx + 1) - 16, so the compares need no add in front.
  always_ff @(posedge input_clk) begin
    held <= '{block_x: scaled_block.block_x, block_y: scaled_block.block_y,
              col_lo: scaled_block.col_lo, col_hi: scaled_block.col_hi,
              row_lo: scaled_block.row_lo, row_hi: scaled_block.row_hi,
              stripe: scaled_block.stripe, slot_base: scaled_block.slot_base,
              set: scaled_block.set, last: scaled_block.last, unrefined: scaled_block.unrefined};
    vector1_x <= scaled_block.mv1_x;
    vector1_y <= scaled_block.mv1_y;
    hops0 <= scaled_block.hops0;
    hops1 <= scaled_block.hops1;
    x_low <= $signed({{2{col_below[9]}}, col_below, 5'd0}) - 17'sd16;
    x_high <= $signed({{2{col_above[9]}}, col_above, 5'd0}) - 17'sd16;
    y_low <= $signed({{2{row_below[9]}}, row_below, 5'd0}) - 17'sd16;
    y_high <= $signed({{2{row_above[9]}}, row_above, 5'd0}) - 17'sd16;
    slot_low <= scaled_block.slot_base + scaled_block.col_lo[3:0];
    slot_high <= scaled_block.slot_base + scaled_block.col_hi[3:0];
    slot_offset <= scaled_block.slot_base + scaled_block.block_x[3:0];
    band_low <= scaled_block.row_lo[3:0] - band_origin;
    band_high <= scaled_block.row_hi[3:0] - band_origin;
    band_offset <= scaled_block.block_y[3:0] - band_origin;
  end

  // accumulator and the value two cycles back
  logic [15:0] accumulator_x;
  logic [15:0] accumulator_y;
  logic [15:0] previous_x;
  logic [15:0] previous_y;

  // hop issued in this cycle: vector 0 in steps 1 and 3, vector 1 in 2 and 4
  logic read_field0;
  logic read_field1;

  assign read_field0 = (step[1] & (hops0 != 2'd0)) | (step[2] & (hops1 != 2'd0));
  assign read_field1 = (step[3] & hops0[1]) | (step[4] & hops1[1]);

  // address from the accumulator: displaced block, clamp, band and slot
  logic       below_x;
  logic       above_x;
  logic       below_y;
  logic       above_y;
  logic [3:0] slot_free;
  logic [3:0] band_free;
  logic [3:0] read_slot;
  logic [3:0] read_band;
  logic [7:0] read_address;

  assign below_x = $signed({accumulator_x[15], accumulator_x}) < x_low;
  assign above_x = $signed({accumulator_x[15], accumulator_x}) >= x_high;
  assign below_y = $signed({accumulator_y[15], accumulator_y}) < y_low;
  assign above_y = $signed({accumulator_y[15], accumulator_y}) >= y_high;
  assign slot_free = accumulator_x[8:5] + slot_offset + {3'd0, accumulator_x[4]};
  assign band_free = accumulator_y[8:5] + band_offset + {3'd0, accumulator_y[4]};
  assign read_slot = below_x ? slot_low : (above_x ? slot_high : slot_free);
  assign read_band = below_y ? band_low : (above_y ? band_high : band_free);
  assign read_address = {read_band, read_slot};

  // read data, sum, saturation and bypass
  logic        from_field1;
  logic        hop_made;
  logic [31:0] field_word [2];
  logic [31:0] read_word;
  logic [16:0] sum_x;
  logic [16:0] sum_y;
  logic [15:0] hop_x;
  logic [15:0] hop_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      from_field1 <= 1'b0;
      hop_made <= 1'b0;
    end else begin
      from_field1 <= step[3] | step[4];
      hop_made <= read_field0 | read_field1;
    end
  end

  assign read_word = from_field1 ? field_word[1] : field_word[0];
  assign sum_x = {previous_x[15], previous_x} + {read_word[15], read_word[15:0]};
  assign sum_y = {previous_y[15], previous_y} + {read_word[31], read_word[31:16]};
  assign hop_x = (sum_x[16] != sum_x[15]) ? {sum_x[16], {15{!sum_x[16]}}} : sum_x[15:0];
  assign hop_y = (sum_y[16] != sum_y[15]) ? {sum_y[16], {15{!sum_y[16]}}} : sum_y[15:0];

  always_ff @(posedge clk) begin
    previous_x <= accumulator_x;
    previous_y <= accumulator_y;
    if (scaled_valid) begin
      accumulator_x <= scaled_block.mv0_x;
      accumulator_y <= scaled_block.mv0_y;
    end else if (step[1]) begin
      accumulator_x <= vector1_x;
      accumulator_y <= vector1_y;
    end else if (hop_made) begin
      accumulator_x <= hop_x;
      accumulator_y <= hop_y;
    end else if (step[2] | step[3] | step[4] | step[5]) begin
      accumulator_x <= previous_x;
      accumulator_y <= previous_y;
    end
  end

  // clamp flag of the hops made
  logic hop_clamped;

  always_ff @(posedge clk) begin
    if (step[1]) begin
      hop_clamped <= read_field0 & (below_x | above_x | below_y | above_y);
    end else if (read_field0 | read_field1) begin
      hop_clamped <= hop_clamped | below_x | above_x | below_y | above_y;
    end
  end

  // field beats, one buffer for each field
  logic [1:0]  pending;
  logic        write_field [2];
  logic [7:0]  write_address [2];
  logic [31:0] write_word [2];
  logic        reading [2];

  assign reading[0] = read_field0;
  assign reading[1] = read_field1;
  assign field_ready = !pending[field_sel];
  assign field_busy = pending[0] | pending[1];

  for (genvar field = 0; field < 2; field++) begin : g_field
    logic         beat_clk;
    logic [511:0] beat;
    logic [3:0]   slot;
    logic [3:0]   entry;
    logic         busy;
    logic         take;

    assign take = field_valid & field_ready & (field_sel == field);

    mvr_clock_gate u_beat_gate (
      .clk       (clk),
      .enable    (take),
      .scan_en   (scan_en),
      .gated_clk (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat <= field_data;
      slot <= field_slot;
    end

    // entry e is block row 8s - 4 + e, which is band e
    assign write_field[field] = pending[field] & !reading[field];
    assign write_address[field] = {entry, slot};
    assign write_word[field] = beat[32 * entry +: 32];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy <= 1'b0;
        entry <= 4'd0;
      end else if (take) begin
        busy <= 1'b1;
        entry <= 4'd0;
      end else if (write_field[field]) begin
        busy <= entry != 4'd15;
        entry <= entry + 4'd1;
      end
    end

    assign pending[field] = busy;
  end

  // field macros
  mvr_sram_256x32 u_field0 (
    .clk        (clk),
    .enable     (read_field0 | write_field[0]),
    .write      (write_field[0]),
    .address    (read_field0 ? read_address : write_address[0]),
    .write_data (write_word[0]),
    .read_data  (field_word[0])
  );

  mvr_sram_256x32 u_field1 (
    .clk        (clk),
    .enable     (read_field1 | write_field[1]),
    .write      (write_field[1]),
    .address    (read_field1 ? read_address : write_address[1]),
    .write_data (write_word[1]),
    .read_data  (field_word[1])
  );

  // record out
  always_comb begin
    chain_block = '0;
    chain_block.mv0_x = previous_x;
    chain_block.mv0_y = previous_y;
    chain_block.mv1_x = accumulator_x;
    chain_block.mv1_y = accumulator_y;
    chain_block.block_x = held.block_x;
    chain_block.block_y = held.block_y;
    chain_block.col_lo = held.col_lo;
    chain_block.col_hi = held.col_hi;
    chain_block.row_lo = held.row_lo;
    chain_block.row_hi = held.row_hi;
    chain_block.stripe = held.stripe;
    chain_block.slot_base = held.slot_base;
    chain_block.set = held.set;
    chain_block.last = held.last;
    chain_block.unrefined = held.unrefined;
    chain_block.hop_clamped = hop_clamped;
  end

  assign chain_valid = step[6];

  // Every hop closes within five cycles, accumulator to accumulator. The sum
  // is taken in the cycle after the read, so a hop takes two.
  hop_latency: assert property (@(posedge clk) disable iff (!rst_n)
    (read_field0 | read_field1) |=> hop_made);

  // a hop read never meets a field write
  field0_collision: assert property (@(posedge clk) disable iff (!rst_n)
    !(read_field0 & write_field[0]));
  field1_collision: assert property (@(posedge clk) disable iff (!rst_n)
    !(read_field1 & write_field[1]));

endmodule
