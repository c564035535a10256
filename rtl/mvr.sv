module mvr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // descriptors
  input  logic         desc_tvalid,
  output logic         desc_tready,
  input  logic [127:0] desc_tdata,
  input  logic         desc_tlast,

  // window data
  input  logic         pix_tvalid,
  output logic         pix_tready,
  input  logic [511:0] pix_tdata,
  input  logic [1:0]   pix_tdest,
  input  logic [14:0]  pix_tuser,
  input  logic         pix_tlast,

  // refined vectors
  output logic         vec_tvalid,
  input  logic         vec_tready,
  output logic [127:0] vec_tdata,
  output logic         vec_tlast,

  // register access
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
