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

  typedef struct packed {
    logic [13:0] sum;
    logic [3:0]  index;
  } candidate_t;

  candidate_t [8:0] candidate;
  candidate_t       upper;
  candidate_t       lower;
  candidate_t       bottom_right;
  candidate_t       best;
  logic             chosen;

  always_comb begin
    for (int n = 0; n < 9; n++) begin
      candidate[n].sum = sad[n];
      candidate[n].index = 4'(n);
    end
  end

  // Each comparison keeps its left side on a tie, and the left side always
  // comes earlier in the order 4, 0, 1, 2, 3, 5, 6, 7, 8.
  always_ff @(posedge clk) begin
    if (sad_valid) begin
      upper <= lower_of(lower_of(candidate[4], candidate[0]), lower_of(candidate[1], candidate[2]));
      lower <= lower_of(lower_of(candidate[3], candidate[5]), lower_of(candidate[6], candidate[7]));
      bottom_right <= candidate[8];
    end
  end

  assign best = lower_of(lower_of(upper, lower), bottom_right);

  always_ff @(posedge clk) begin
    if (chosen) begin
      result.best_sad <= search_block.unrefined ? 16'd0 : {2'b00, best.sum};
      result.best_index <= search_block.unrefined ? 4'd4 : best.index;
      result.search_clamped <= search_clamped && !search_block.unrefined;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      chosen <= sad_valid;
      result_valid <= chosen;
    end
  end

  // The record stays in search control's last stage until the result is out.
  assign result_block = search_block;

  function automatic candidate_t lower_of(input candidate_t left, input candidate_t right);
    return right.sum < left.sum ? right : left;
  endfunction

endmodule
