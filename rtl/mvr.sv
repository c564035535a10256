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

  import mvr_pkg::*;

  // resets
  logic core_rst_n;
  logic apb_rst_n;
  logic core_rst_apb;
  logic apb_rst_core;
  logic core_rst_apb_n;
  logic apb_rst_core_n;

  mvr_reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_rst_n)
  );

  mvr_reset_sync u_apb_reset (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .scan_mode   (scan_mode),
    .reset_out_n (apb_rst_n)
  );

  // each reset into the other domain, released and asserted synchronously there
  mvr_sync u_core_reset_to_apb (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_rst_apb)
  );

  mvr_sync u_apb_reset_to_core (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (apb_rst_n),
    .q     (apb_rst_core)
  );

  assign core_rst_apb_n = core_rst_apb | scan_mode;
  assign apb_rst_core_n = apb_rst_core | scan_mode;

  // register access
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [14:0] request_data;
  logic [8:0]  request_upper;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  mvr_apb_bridge u_apb_bridge (
    .pclk            (pclk),
    .apb_rst_n       (apb_rst_n),
    .core_rst_n      (core_rst_apb_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_upper   (request_upper),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  logic            enable;
  logic            order_err;
  logic            pos_err;
  logic            pkt_drop;
  logic            col_skip;
  logic [1:0]      commit_count;
  logic [1:0]      intake_taken;
  logic [1:0]      fill_taken;
  logic [1:0]      lookup_busy;
  logic [1:0][8:0] pic_width;
  logic [1:0][8:0] pic_height;
  logic [1:0][1:0] max_hops;
  logic            lookup_valid;
  logic            lookup_set;
  logic [6:0]      lookup_index;
  logic [14:0]     lookup_factor;

  mvr_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .apb_rst_n       (apb_rst_core_n),
    .scan_en         (scan_en),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_upper   (request_upper),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error),
    .enable          (enable),
    .order_err       (order_err),
    .pos_err         (pos_err),
    .pkt_drop        (pkt_drop),
    .col_skip        (col_skip),
    .commit_count    (commit_count),
    .intake_taken    (intake_taken),
    .fill_taken      (fill_taken),
    .lookup_busy     (lookup_busy),
    .pic_width       (pic_width),
    .pic_height      (pic_height),
    .max_hops        (max_hops),
    .lookup_valid    (lookup_valid),
    .lookup_set      (lookup_set),
    .lookup_index    (lookup_index),
    .lookup_factor   (lookup_factor)
  );

  // descriptor intake
  logic [2:0]  phase;
  logic [PIC_BITS-1:0] query_pic;
  logic [13:0] query_first;
  logic [13:0] query_last;
  logic        query_resident;
  logic        query_gone;
  logic [PIC_BITS-1:0] release_pic;
  logic [13:0] release_index;
  logic        credit_return;
  logic        block_valid;
  mvr_block_t  block;

  mvr_desc_in u_desc_in (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .desc_tvalid    (desc_tvalid),
    .desc_tready    (desc_tready),
    .desc_tdata     (desc_tdata),
    .desc_tlast     (desc_tlast),
    .enable         (enable),
    .commit_count   (commit_count),
    .intake_taken   (intake_taken),
    .pic_width      (pic_width),
    .pic_height     (pic_height),
    .max_hops       (max_hops),
    .order_err      (order_err),
    .pos_err        (pos_err),
    .query_pic      (query_pic),
    .query_first    (query_first),
    .query_last     (query_last),
    .query_resident (query_resident),
    .query_gone     (query_gone),
    .release_pic    (release_pic),
    .release_index  (release_index),
    .credit_return  (credit_return),
    .phase          (phase),
    .block_valid    (block_valid),
    .block          (block)
  );

  // scaler
  logic       scaled_valid;
  mvr_block_t scaled_block;

  mvr_scaler u_scaler (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .block_valid   (block_valid),
    .block         (block),
    .lookup_valid  (lookup_valid),
    .lookup_set    (lookup_set),
    .lookup_index  (lookup_index),
    .lookup_factor (lookup_factor),
    .lookup_busy   (lookup_busy),
    .scaled_valid  (scaled_valid),
    .scaled_block  (scaled_block)
  );

  // chain unit
  logic         field_valid;
  logic         field_ready;
  logic         field_sel;
  logic [3:0]   field_slot;
  logic [511:0] field_data;
  logic         field_busy;
  logic         chain_valid;
  mvr_block_t   chain_block;

  mvr_chain u_chain (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scaled_valid (scaled_valid),
    .scaled_block (scaled_block),
    .field_valid  (field_valid),
    .field_ready  (field_ready),
    .field_sel    (field_sel),
    .field_slot   (field_slot),
    .field_data   (field_data),
    .field_busy   (field_busy),
    .chain_valid  (chain_valid),
    .chain_block  (chain_block)
  );

  // window fill
  logic [1:0]        wr_valid;
  logic [7:0]        wr_addr;
  logic [3:0][127:0] wr_tiles;

  mvr_window_fill u_fill (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .phase_odd      (phase[0]),
    .pix_tvalid     (pix_tvalid),
    .pix_tready     (pix_tready),
    .pix_tdata      (pix_tdata),
    .pix_tdest      (pix_tdest),
    .pix_tuser      (pix_tuser),
    .pix_tlast      (pix_tlast),
    .commit_count   (commit_count),
    .set_width      (pic_width),
    .set_height     (pic_height),
    .fill_taken     (fill_taken),
    .pkt_drop       (pkt_drop),
    .col_skip       (col_skip),
    .wr_valid       (wr_valid),
    .wr_addr        (wr_addr),
    .wr_tiles       (wr_tiles),
    .field_valid    (field_valid),
    .field_ready    (field_ready),
    .field_sel      (field_sel),
    .field_slot     (field_slot),
    .field_data     (field_data),
    .field_busy     (field_busy),
    .query_pic      (query_pic),
    .query_first    (query_first),
    .query_last     (query_last),
    .query_resident (query_resident),
    .query_gone     (query_gone),
    .release_pic    (release_pic),
    .release_index  (release_index)
  );

  // window cache
  logic              ref0_rd_valid;
  logic [3:0][7:0]   ref0_rd_addr;
  logic [3:0][127:0] ref0_tiles;
  logic              ref1_rd_valid;
  logic [3:0][7:0]   ref1_rd_addr;
  logic [3:0][127:0] ref1_tiles;

  mvr_window_cache u_cache (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ref0_rd_valid (ref0_rd_valid),
    .ref0_rd_addr  (ref0_rd_addr),
    .ref0_tiles    (ref0_tiles),
    .ref1_rd_valid (ref1_rd_valid),
    .ref1_rd_addr  (ref1_rd_addr),
    .ref1_tiles    (ref1_tiles),
    .wr_valid      (wr_valid),
    .wr_addr       (wr_addr),
    .wr_tiles      (wr_tiles)
  );

  // search control
  logic       ref0_start;
  logic [4:0] ref0_col_base;
  logic [3:0] ref0_col_high;
  logic [4:0] ref0_row_base;
  logic [3:0] ref0_row_high;
  logic       ref0_col_odd;
  logic       ref0_row_odd;
  logic       ref1_start;
  logic [4:0] ref1_col_base;
  logic [3:0] ref1_col_high;
  logic [4:0] ref1_row_base;
  logic [3:0] ref1_row_high;
  logic       ref1_col_odd;
  logic       ref1_row_odd;
  logic       row_first;
  logic       row_last;
  mvr_block_t search_block;
  logic       search_clamped;

  mvr_search_ctrl u_search (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .phase          (phase),
    .chain_valid    (chain_valid),
    .chain_block    (chain_block),
    .ref0_rd_valid  (ref0_rd_valid),
    .ref0_rd_addr   (ref0_rd_addr),
    .ref1_rd_valid  (ref1_rd_valid),
    .ref1_rd_addr   (ref1_rd_addr),
    .ref0_start     (ref0_start),
    .ref0_col_base  (ref0_col_base),
    .ref0_col_high  (ref0_col_high),
    .ref0_row_base  (ref0_row_base),
    .ref0_row_high  (ref0_row_high),
    .ref0_col_odd   (ref0_col_odd),
    .ref0_row_odd   (ref0_row_odd),
    .ref1_start     (ref1_start),
    .ref1_col_base  (ref1_col_base),
    .ref1_col_high  (ref1_col_high),
    .ref1_row_base  (ref1_row_base),
    .ref1_row_high  (ref1_row_high),
    .ref1_col_odd   (ref1_col_odd),
    .ref1_row_odd   (ref1_row_odd),
    .row_first      (row_first),
    .row_last       (row_last),
    .search_block   (search_block),
    .search_clamped (search_clamped)
  );

  // aligners, forward reads one cycle ahead of backward ones
  logic [2:0][9:0][7:0] fwd_rows;
  logic [2:0][9:0][7:0] bwd_rows;

  mvr_aligner #(.STREAM_DELAY(9)) u_fwd_aligner (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .start    (ref0_start),
    .col_base (ref0_col_base),
    .col_high (ref0_col_high),
    .row_base (ref0_row_base),
    .row_high (ref0_row_high),
    .col_odd  (ref0_col_odd),
    .row_odd  (ref0_row_odd),
    .tiles    (ref0_tiles),
    .rows     (fwd_rows)
  );

  mvr_aligner #(.STREAM_DELAY(8)) u_bwd_aligner (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .start    (ref1_start),
    .col_base (ref1_col_base),
    .col_high (ref1_col_high),
    .row_base (ref1_row_base),
    .row_high (ref1_row_high),
    .col_odd  (ref1_col_odd),
    .row_odd  (ref1_row_odd),
    .tiles    (ref1_tiles),
    .rows     (bwd_rows)
  );

  // SAD array and best select
  logic             sad_valid;
  logic [8:0][13:0] sad;
  logic             result_valid;
  mvr_search_t      result;
  mvr_block_t       result_block;

  mvr_sad_array #(.LANES(LANES)) u_sad (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .row_first (row_first),
    .row_last  (row_last),
    .fwd_rows  (fwd_rows),
    .bwd_rows  (bwd_rows),
    .sad_valid (sad_valid),
    .sad       (sad)
  );

  mvr_best_select u_best (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .sad_valid      (sad_valid),
    .sad            (sad),
    .search_block   (search_block),
    .search_clamped (search_clamped),
    .result_valid   (result_valid),
    .result         (result),
    .result_block   (result_block)
  );

  // vector output
  mvr_vec_out u_vec_out (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .result_valid  (result_valid),
    .result        (result),
    .result_block  (result_block),
    .vec_tvalid    (vec_tvalid),
    .vec_tready    (vec_tready),
    .vec_tdata     (vec_tdata),
    .vec_tlast     (vec_tlast),
    .credit_return (credit_return)
  );

  // scan chains are stitched by the layout flow
  assign scan_out = 16'd0;

endmodule
