// Simulation model of the 256x64 macro (half a luma bank in mvr_c64), in place of the kit's
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] words [0:255];

  integer index;

  // A write replaces the word, and a read gives the word as it was before the edge. Read data is
  // unknown after any other cycle. Where a write may have happened at an unknown address, every
  // word becomes unknown.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= words[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      words[addr_in] <= wd_in;
      rd_out <= words[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
      if (ce_in !== 1'b0 && we_in !== 1'b0) begin
        for (index = 0; index < 256; index = index + 1) begin
          words[index] <= {64{1'bx}};
        end
      end
    end
  end

endmodule
