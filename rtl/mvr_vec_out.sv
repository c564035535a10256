// Vector output. Each result is formed into its output word as it is queued,
// and the queue feeds the register at the pins. That register loads whenever
// vec_tready is high or it holds nothing, with vec_tready used unregistered so
// that no beat is repeated or dropped. A place that leaves the queue returns a
// credit to the intake.
module mvr_vec_out
  import mvr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         result_valid,
  input  mvr_search_t  result,
  input  mvr_block_t   result_block,

  // vector stream
  output logic         vec_tvalid,
  input  logic         vec_tready,
  output logic [127:0] vec_tdata,
  output logic         vec_tlast,

  output logic         credit_return
);

  localparam int WORD_BITS = 105;

  // offset of the chosen candidate, in quarter samples
  logic signed [3:0] offset_x;
  logic signed [3:0] offset_y;

  always_comb begin
    case (result.best_index)
      4'd0, 4'd3, 4'd6: offset_x = -4'sd4;
      4'd2, 4'd5, 4'd8: offset_x = 4'sd4;
      default:          offset_x = 4'sd0;
    endcase
    case (result.best_index)
      4'd0, 4'd1, 4'd2: offset_y = -4'sd4;
      4'd6, 4'd7, 4'd8: offset_y = 4'sd4;
      default:          offset_y = 4'sd0;
    endcase
  end

  function automatic logic [15:0] saturated_sum(logic [15:0] value, logic signed [3:0] offset);
    logic [16:0] sum;
    sum = {value[15], value} + {{13{offset[3]}}, offset};
    return (sum[16] != sum[15]) ? {sum[16], {15{!sum[16]}}} : sum[15:0];
  endfunction

  logic [WORD_BITS:0] word;

  assign word = {result_block.last,
                 result.search_clamped,
                 result_block.hop_clamped,
                 result_block.unrefined,
                 result.best_index,
                 result_block.block_y,
                 result_block.block_x,
                 result.best_sad,
                 saturated_sum(result_block.mv1_y, -offset_y),
                 saturated_sum(result_block.mv1_x, -offset_x),
                 saturated_sum(result_block.mv0_y, offset_y),
                 saturated_sum(result_block.mv0_x, offset_x)};

  // queue
  logic [WORD_BITS:0] queue [OUTPUT_DEPTH];
  logic [2:0]         write_pointer;
  logic [2:0]         read_pointer;
  logic [3:0]         count;
  logic               load;
  logic               valid;
  logic               pop;

  for (genvar slot = 0; slot < OUTPUT_DEPTH; slot++) begin : g_queue
    logic               slot_clk;
    logic [WORD_BITS:0] entry;

    mvr_clock_gate u_gate (
      .clk       (clk),
      .enable    (result_valid & (write_pointer == slot)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= word;
    end

    assign queue[slot] = entry;
  end

  assign load = vec_tready | !valid;
  assign pop = load & (count != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
      credit_return <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {2'd0, result_valid};
      read_pointer <= read_pointer + {2'd0, pop};
      count <= count + {3'd0, result_valid} - {3'd0, pop};
      credit_return <= pop;
    end
  end

  // pin register
  // The core reset is asserted asynchronously and masks the valid pin, since
  // the flop clears only at the next edge and a word would be sent there.
  assign vec_tvalid = valid & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (load) begin
      valid <= count != 4'd0;
    end
  end

  logic [WORD_BITS-1:0] data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vec_tlast <= 1'b0;
    end else if (pop) begin
      vec_tlast <= queue[read_pointer][WORD_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      data <= queue[read_pointer][WORD_BITS-1:0];
    end
  end

  assign vec_tdata = {{(128 - WORD_BITS){1'b0}}, data};

  // the intake's credits keep the queue from overflowing
  queue_room: assert property (@(posedge clk) disable iff (!rst_n)
    result_valid |-> (count != 4'(OUTPUT_DEPTH)) | pop);

endmodule
