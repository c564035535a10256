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

  candidate_t [7:0] candidate;
  candidate_t       upper;
  candidate_t       lower;
  logic [13:0]      corner_sum;
  candidate_t       corner;
  candidate_t       best;
  logic             chosen;
  logic [13:0]      best_sad;
  logic [3:0]       best_index;
  logic             best_clamped;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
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
      corner_sum <= sad[8];
    end
  end

  assign corner = '{corner_sum, 4'd8};
  assign best = lower_of(lower_of(upper, lower), corner);

  always_ff @(posedge clk) begin
    if (chosen) begin
      best_sad <= search_block.unrefined ? 14'd0 : best.sum;
      best_index <= search_block.unrefined ? 4'd4 : best.index;
      best_clamped <= search_clamped && !search_block.unrefined;
    end
  end

  assign result = '{{2'b00, best_sad}, best_index, best_clamped};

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
