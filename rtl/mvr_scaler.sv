// Temporal scaling of both vectors of a block, bit for bit as HEVC does it.
// Each vector has its own multiplier, which forms the product for its
// distance scale factor first and then those for its x and y components. A
// multiply takes two cycles, one for three partial products and one to add
// them with the rounding constant. The two factor lookups share the read port of
// the registers, vector 0 in the cycle after the block arrives and vector 1 in
// the next.
module mvr_scaler
  import mvr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        block_valid,
  input  mvr_block_t  block,

  // factor lookup
  output logic        lookup_valid,
  output logic        lookup_set,
  output logic [6:0]  lookup_index,
  input  logic [14:0] lookup_factor,
  output logic [1:0]  lookup_busy,

  output logic        scaled_valid,
  output mvr_block_t  scaled_block
);

  // step c of the block, counted from its strobe
  logic [10:1] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[9:1], block_valid};
    end
  end

  // distances and vector magnitudes
  function automatic logic [7:0] clip_distance(logic [9:0] distance);
    if ($signed(distance) < -10'sd128) begin
      return 8'h80;
    end else if ($signed(distance) > 10'sd127) begin
      return 8'h7f;
    end
    return distance[7:0];
  endfunction

  logic [7:0]  td [2];
  logic [7:0]  tb [2];
  logic [15:0] component [2][2];

  assign td[0] = clip_distance(block.old_dist0);
  assign td[1] = clip_distance(block.old_dist1);
  assign tb[0] = clip_distance(block.new_dist0);
  assign tb[1] = clip_distance(block.new_dist1);
  assign component[0][0] = block.mv0_x;
  assign component[0][1] = block.mv0_y;
  assign component[1][0] = block.mv1_x;
  assign component[1][1] = block.mv1_y;

  // |td| - 1 addresses the factor table, which is ~td for a negative td
  function automatic logic [6:0] table_index(logic [7:0] distance);
    return distance[7] ? ~distance[6:0] : distance[6:0] - 7'd1;
  endfunction

  // fields that pass the scaler unchanged
  typedef struct packed {
    logic [8:0] block_x;
    logic [8:0] block_y;
    logic [8:0] col_lo;
    logic [8:0] col_hi;
    logic [8:0] row_lo;
    logic [8:0] row_hi;
    logic [5:0] stripe;
    logic [3:0] slot_base;
    logic [1:0] hops0;
    logic [1:0] hops1;
    logic       set;
    logic       last;
    logic       unrefined;
  } carried_t;

  logic        input_clk;
  logic [6:0]  td_index;
  logic        td_zero [2];
  logic        dsf_negative [2];
  logic [7:0]  tb_magnitude [2];
  logic [15:0] magnitude [2][2];
  logic        negative [2][2];
  carried_t    held;

  mvr_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (block_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  // distances, signs and magnitudes
  always_ff @(posedge input_clk) begin
    td_index <= table_index(td[1]);
    for (int vector = 0; vector < 2; vector++) begin
      td_zero[vector] <= td[vector] == 8'd0;
      dsf_negative[vector] <= td[vector][7] ^ tb[vector][7];
      tb_magnitude[vector] <= tb[vector][7] ? 8'd0 - tb[vector] : tb[vector];
      for (int axis = 0; axis < 2; axis++) begin
        negative[vector][axis] <= component[vector][axis][15];
        magnitude[vector][axis] <= component[vector][axis][15] ? 16'd0 - component[vector][axis] : component[vector][axis];
      end
    end
    held <= '{block_x: block.block_x, block_y: block.block_y, col_lo: block.col_lo, col_hi: block.col_hi,
              row_lo: block.row_lo, row_hi: block.row_hi, stripe: block.stripe, slot_base: block.slot_base,
              hops0: block.hops0, hops1: block.hops1, set: block.set, last: block.last, unrefined: block.unrefined};
  end

  // factor lookup, driven from registers because the table's read mux is deep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= block_valid | step[1];
    end
  end

  always_ff @(posedge clk) begin
    if (block_valid) begin
      lookup_index <= table_index(td[0]);
    end else if (step[1]) begin
      lookup_index <= td_index;
    end
  end

  assign lookup_set = held.set;
  assign lookup_busy[0] = (block_valid & !block.set) | (lookup_valid & !held.set);
  assign lookup_busy[1] = (block_valid & block.set) | (lookup_valid & held.set);

  function automatic logic [15:0] signed_clip(logic [19:0] size, logic minus);
    if (minus) begin
      return (size > 20'd32768) ? 16'h8000 : 16'd0 - size[15:0];
    end
    return (size > 20'd32767) ? 16'h7fff : size[15:0];
  endfunction

  // multipliers, one for each vector
  logic [20:0] product_low [2];
  logic [19:0] product_middle [2];
  logic [19:0] product_high [2];
  logic [6:0]  rounding [2];
  logic        partial_minus [2];
  logic [28:0] product [2];
  logic        product_minus [2];
  logic [15:0] scaled [2][2];

  for (genvar vector = 0; vector < 2; vector++) begin : g_multiplier
    logic        dsf_step;
    logic        x_step;
    logic [15:0] multiplicand;
    logic [12:0] multiplier;
    logic [16:0] dsf_rounded;
    logic [12:0] dsf_magnitude;

    assign dsf_step = step[2 + vector];
    assign x_step = step[5 + vector];

    // Operands are registered: first the factor and |tb|, then each
    // component's magnitude with the scale factor.
    always_ff @(posedge clk) begin
      if (step[1 + vector]) begin
        multiplicand <= {1'b0, lookup_factor};
        multiplier <= {5'd0, tb_magnitude[vector]};
      end else if (step[4 + vector]) begin
        multiplicand <= magnitude[vector][0];
        multiplier <= dsf_magnitude;
      end else if (step[5 + vector]) begin
        multiplicand <= magnitude[vector][1];
      end
    end

    // The sign travels with the product, because the next block's input is
    // taken before the last component of this one is rounded.
    always_ff @(posedge clk) begin
      product_low[vector] <= multiplicand * multiplier[4:0];
      product_middle[vector] <= multiplicand * multiplier[8:5];
      product_high[vector] <= multiplicand * multiplier[12:9];
      rounding[vector] <= dsf_step ? (dsf_negative[vector] ? 7'd31 : 7'd32) : 7'd127;
      partial_minus[vector] <= (x_step ? negative[vector][0] : negative[vector][1])
                             ^ (dsf_negative[vector] & !td_zero[vector]);
    end

    always_ff @(posedge clk) begin
      product[vector] <= {8'd0, product_low[vector]} + {4'd0, product_middle[vector], 5'd0}
                       + {product_high[vector], 9'd0} + {22'd0, rounding[vector]};
      product_minus[vector] <= partial_minus[vector];
    end

    // Scale factor, clipped to [-4096, 4095]. A negative product p rounds as
    // -((|p| + 31) >> 6), hence 31 above. Where td is 0 the factor is 256,
    // which returns the component unchanged, since (256 |m| + 127) >> 8 = |m|.
    assign dsf_rounded = product[vector][22:6];

    always_comb begin
      if (td_zero[vector]) begin
        dsf_magnitude = 13'd256;
      end else if (dsf_negative[vector]) begin
        dsf_magnitude = (dsf_rounded > 17'd4096) ? 13'd4096 : dsf_rounded[12:0];
      end else begin
        dsf_magnitude = (dsf_rounded > 17'd4095) ? 13'd4095 : dsf_rounded[12:0];
      end
    end

    // components, rounded, clipped to 16 bits and signed
    for (genvar axis = 0; axis < 2; axis++) begin : g_axis
      always_ff @(posedge clk) begin
        if (step[7 + vector + axis]) begin
          scaled[vector][axis] <= signed_clip(product[vector][27:8], product_minus[vector]);
        end
      end
    end
  end

  // record out, copied before the next block arrives
  logic     output_clk;
  carried_t kept;

  mvr_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (step[8]),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    kept <= held;
  end

  always_comb begin
    scaled_block = '0;
    scaled_block.mv0_x = scaled[0][0];
    scaled_block.mv0_y = scaled[0][1];
    scaled_block.mv1_x = scaled[1][0];
    scaled_block.mv1_y = scaled[1][1];
    scaled_block.block_x = kept.block_x;
    scaled_block.block_y = kept.block_y;
    scaled_block.col_lo = kept.col_lo;
    scaled_block.col_hi = kept.col_hi;
    scaled_block.row_lo = kept.row_lo;
    scaled_block.row_hi = kept.row_hi;
    scaled_block.stripe = kept.stripe;
    scaled_block.slot_base = kept.slot_base;
    scaled_block.hops0 = kept.hops0;
    scaled_block.hops1 = kept.hops1;
    scaled_block.set = kept.set;
    scaled_block.last = kept.last;
    scaled_block.unrefined = kept.unrefined;
  end

  assign scaled_valid = step[10];

endmodule
