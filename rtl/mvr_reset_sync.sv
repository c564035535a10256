// Reset synchronizer: asynchronous assertion, synchronous release
module mvr_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stages <= '0;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // held inactive during scan shift
  assign reset_out_n = stages[1] | scan_mode;

endmodule
