// Bilateral SAD of the nine candidates. Each cycle takes one block row of
// LANES samples per candidate, forward rows at +d against backward rows at
// -d, and adds its absolute differences into the candidate's accumulator.
module mvr_sad_array #(
  parameter int LANES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       row_first,
  input  logic                       row_last,
  input  logic [2:0][LANES+1:0][7:0] fwd_rows,
  input  logic [2:0][LANES+1:0][7:0] bwd_rows,
  output logic                       sad_valid,
  output logic [8:0][13:0]           sad
);

  localparam int HALF = LANES / 2;
  localparam int HALF_WIDTH = 8 + (HALF > 1) + (HALF > 2) + (HALF > 4) + (HALF > 8);

  logic [8:0][LANES-1:0][8:0]      difference;
  logic [8:0][1:0][HALF_WIDTH-1:0] total;
  logic [8:0][LANES-1:0][7:0]      magnitude;
  logic [8:0][LANES-1:0]           negative;
  logic [8:0][1:0][HALF_WIDTH-1:0] half_sum;
  logic                            first_1;
  logic                            first_2;
  logic                            last_1;
  logic                            last_2;

  // |F - B| as (F - B) with its low bits inverted when negative, plus one.
  // The plus one joins the lane sums in the next step.
  always_comb begin
    for (int n = 0; n < 9; n++) begin
      for (int j = 0; j < LANES; j++) begin
        difference[n][j] = {1'b0, fwd_rows[n / 3][j + n % 3]} - {1'b0, bwd_rows[2 - n / 3][j + 2 - n % 3]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 9; n++) begin
      for (int j = 0; j < LANES; j++) begin
        magnitude[n][j] <= difference[n][j][7:0] ^ {8{difference[n][j][8]}};
        negative[n][j] <= difference[n][j][8];
      end
    end
  end

  // lanes in two halves
  always_comb begin
    for (int n = 0; n < 9; n++) begin
      for (int h = 0; h < 2; h++) begin
        total[n][h] = '0;
        for (int j = h * HALF; j < (h + 1) * HALF; j++) begin
          total[n][h] = total[n][h] + HALF_WIDTH'(magnitude[n][j]) + HALF_WIDTH'(negative[n][j]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    half_sum <= total;
  end

  // accumulators, cleared by the first row of a block
  always_ff @(posedge clk) begin
    for (int n = 0; n < 9; n++) begin
      sad[n] <= (first_2 ? 14'd0 : sad[n]) + 14'(half_sum[n][0]) + 14'(half_sum[n][1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_1 <= 1'b0;
      first_2 <= 1'b0;
      last_1 <= 1'b0;
      last_2 <= 1'b0;
      sad_valid <= 1'b0;
    end else begin
      first_1 <= row_first;
      first_2 <= first_1;
      last_1 <= row_last;
      last_2 <= last_1;
      sad_valid <= last_2;
    end
  end

endmodule
