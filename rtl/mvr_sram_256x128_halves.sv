// Single-port 256x128 SRAM of one luma bank, built from two 256x64 macros for the derivative mvr_c64:
// both halves take the same clock, enable, write enable and address in every cycle, the low half holds
// bits 63 to 0 of the word and the high half bits 127 to 64, and the read data is the two halves joined.
// The other levels build the bank from one 256x128 macro (mvr_sram_256x128.sv); each level's design
// description lists one of the two files.
module mvr_sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  fakeram_256x64 u_low (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[63:0]),
    .rd_out  (rdata[63:0])
  );

  fakeram_256x64 u_high (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[127:64]),
    .rd_out  (rdata[127:64])
  );

endmodule
