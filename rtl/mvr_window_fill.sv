module mvr_window_fill (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                phase_odd,

  // window stream
  input  logic                pix_tvalid,
  output logic                pix_tready,
  input  logic [511:0]        pix_tdata,
  input  logic [1:0]          pix_tdest,
  input  logic [14:0]         pix_tuser,
  input  logic                pix_tlast,

  // register sets
  input  logic [1:0]          commit_count,
  input  logic [1:0][8:0]     set_width,
  input  logic [1:0][8:0]     set_height,
  output logic [1:0]          fill_taken,
  output logic                pkt_drop,
  output logic                col_skip,

  // luma writes into the window cache
  output logic [1:0]          wr_valid,
  output logic [7:0]          wr_addr,
  output logic [3:0][127:0]   wr_tiles,

  // field beats to the chain unit
  output logic                field_valid,
  input  logic                field_ready,
  output logic                field_sel,
  output logic [3:0]          field_slot,
  output logic [511:0]        field_data,
  input  logic                field_busy,

  // residency of the head descriptor's columns
  input  logic [1:0]          query_pic,
  input  logic [13:0]         query_first,
  input  logic [13:0]         query_last,
  output logic                query_resident,
  output logic                query_gone,

  // release point
  input  logic [1:0]          release_pic,
  input  logic [13:0]         release_index
);

endmodule
