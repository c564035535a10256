// Window fill. Beats land in a two-entry FIFO straight from the pins, and the
// first beat of each packet is checked against the expected column before the
// packet's slot is claimed. Luma beats then go to the window cache in their
// reference's write phases, field beats go whole to the chain unit, and the
// slot's tag turns complete once the chain unit has written both fields.
// The pins reach flops only, the ready flop through its last gate, and the
// FIFO counts a beat from its sampled handshake in the next cycle. Column
// indices, and so slots, run on from the previous picture's last column.
module mvr_window_fill
  import mvr_pkg::*;
(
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
  input  logic [PIC_BITS-1:0] query_pic,
  input  logic [13:0]         query_first,
  input  logic [13:0]         query_last,
  output logic                query_resident,
  output logic                query_gone,

  // release point
  input  logic [PIC_BITS-1:0] release_pic,
  input  logic [13:0]         release_index
);

  typedef enum logic [2:0] {
    OPEN,
    IDLE,
    PRODUCT,
    ORDER,
    DECIDE,
    CLAIM,
    LOAD,
    DROP
  } fill_state_t;

  fill_state_t state;
  fill_state_t state_next;

  // beat FIFO, written from the pins
  logic [1:0][511:0] beat_data;
  logic [1:0][1:0]   beat_dest;
  logic [1:0][14:0]  beat_user;
  logic [1:0]        beat_last;
  logic              ready;
  logic              sampled_valid;
  logic              sampled_ready;
  logic              taken;
  logic              write_base;
  logic              write_ptr;
  logic              read_ptr;
  logic [1:0]        count_base;
  logic [1:0]        beat_count;
  logic [1:0]        count_kept;
  logic              pop;

  // ready and picture end
  logic              holding;
  logic              hold_idle;
  logic              hold_beat;
  logic              hold_last;
  logic              final_load;
  logic              sampled_final;
  logic              ending;
  logic              ending_clear;
  logic              picture_ending;

  logic              head_valid;
  logic [511:0]      head_data;
  logic [14:0]       head_user;
  logic              head_last;

  // current picture and the size from its register set
  logic [PIC_BITS-1:0] fill_pic;
  logic [PIC_BITS-1:0] opening_pic;
  logic [8:0]        width;
  logic [8:0]        height;
  logic              set_avail;
  logic              resync;
  logic [13:0]       expected;
  logic [3:0]        first_slot;
  logic [3:0]        picture_columns;

  // packet in hand
  logic [14:0]       pkt_user;
  logic [5:0]        pkt_stripe;
  logic [8:0]        pkt_column;
  logic [13:0]       product;
  logic [9:0]        column_offset;
  logic              outside;
  logic              final_column;
  logic [13:0]       column_index;
  logic [13:0]       pkt_index;
  logic              earlier;
  logic              later;
  logic [3:0]        slot;
  logic [5:0]        beat_index;
  logic [PIC_BITS-1:0] slot_age;
  logic              slot_free;

  // column ring tags, whose low index bits are the slot number
  localparam logic [PIC_BITS-1:0] TAG_PICTURES = 7;
  logic [15:0]       tag_valid;
  logic [15:0]       tag_complete;
  logic [15:0][PIC_BITS-1:0] tag_pic;
  logic [15:0][9:0]  tag_high;

  // completion waiting for the field writes
  logic              pend_valid;
  logic [3:0]        pend_slot;

  // residency query
  logic [3:0]        span;
  logic [9:0]        first_high;
  logic [9:0]        next_high;
  logic [14:0]       behind;
  logic [PIC_BITS-1:0] pic_lead;
  logic [15:0][3:0]  offset;
  logic [15:0]       in_range;
  logic [15:0]       ready_column;
  logic [15:0]       passed;
  logic [15:0]       pending;

  // events of the packet state machine
  logic              take_set;
  logic              close_picture;
  logic              claim;
  logic              drop_outside;
  logic              drop_malformed;
  logic              packet_done;
  logic              skip_columns;

  // beat checks
  logic [1:0]        expected_dest;
  logic              expected_last;
  logic [1:0]        entry_ok;
  logic              format_ok;
  logic              luma_beat;
  logic              write_phase;

  // FIFO
  // The register holds the inverse of the ready, so that the flop's inverting
  // output drives it directly. The core reset, which is asserted
  // asynchronously, also masks the pin, because holding is reset only at the
  // next edge and a beat would otherwise be taken at that edge. The FIFO
  // keeps the unmasked ready, since its state is reset anyway.
  assign ready = !holding;
  assign pix_tready = ready && rst_n;

  // The pointer and count flops hold their values before the last cycle's
  // beat, which is added back from the sampled handshake. pix_tvalid thus
  // meets no logic on its way to a flop but the last gate of holding.
  assign taken = sampled_valid && sampled_ready;
  assign write_ptr = write_base ^ taken;
  assign beat_count = count_base + 2'(taken);
  assign count_kept = beat_count - 2'(pop);
  assign head_valid = beat_count != 2'd0;
  assign head_data = beat_data[read_ptr];
  assign head_user = beat_user[read_ptr];
  assign head_last = beat_last[read_ptr];

  // The entry under the write pointer is free whenever the ready is high, so
  // it loads on the ready alone and the pins see no enable logic.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (ready && write_ptr == 1'(e)) begin
        beat_data[e] <= pix_tdata;
        beat_dest[e] <= pix_tdest;
        beat_user[e] <= pix_tuser;
        beat_last[e] <= pix_tlast;
      end
    end
  end

  // The sampled valid has no reset, because sampled_ready masks it until the
  // first beat can be taken.
  always_ff @(posedge clk) begin
    sampled_valid <= pix_tvalid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sampled_ready <= 1'b0;
      write_base <= 1'b0;
      read_ptr <= 1'b0;
      count_base <= 2'd0;
    end else begin
      sampled_ready <= ready;
      write_base <= write_ptr;
      if (pop) begin
        read_ptr <= !read_ptr;
      end
      count_base <= count_kept;
    end
  end

  // ready for the next cycle
  // Each case of the beat now at the pins is decided ahead, so pix_tvalid
  // and pix_tlast only pick one of three results in front of the ready flop.
  assign final_load = state == LOAD && final_column;
  assign hold_idle = count_kept == 2'd2 || state_next == OPEN || picture_ending;
  assign hold_beat = hold_idle || (!holding && count_kept == 2'd1);
  assign hold_last = hold_beat || (!holding && final_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding <= 1'b1;
    end else begin
      holding <= pix_tvalid ? (pix_tlast ? hold_last : hold_beat) : hold_idle;
    end
  end

  // The stream stops once the last beat of a picture is taken, since the next
  // beat would start a picture that may have no register set yet. A packet
  // that turns out malformed lets it go on. The flag sees the last beat one
  // cycle late, from its FIFO entry, and holding covers that cycle. Its two
  // samples take no reset, because ending and taken are 0 after one.
  assign picture_ending = !ending_clear && (ending || (taken && beat_last[write_base] && sampled_final));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ending <= 1'b0;
    end else begin
      ending <= picture_ending;
    end
    ending_clear <= take_set || drop_malformed;
    sampled_final <= final_load;
  end

  // register set
  // The fill's picture number counts the sets taken, so its low bits are the
  // count that the registers compare with the commits.
  assign opening_pic = fill_pic + 1'b1;
  assign fill_taken = opening_pic[1:0];
  assign set_avail = commit_count != fill_taken;

  assign pkt_stripe = pkt_user[14:9];
  assign pkt_column = pkt_user[8:0];
  assign slot = pkt_index[3:0];

  // beat format
  assign expected_dest = {beat_index[5], beat_index[0]};
  assign expected_last = beat_index[5] && beat_index[0];
  // Each entry is checked on its own and the read pointer picks a result,
  // which keeps the wide head multiplexer off the write enables.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      entry_ok[e] = beat_dest[e] == expected_dest && beat_user[e] == pkt_user && beat_last[e] == expected_last;
    end
  end

  assign format_ok = entry_ok[read_ptr];
  assign luma_beat = !beat_index[5];
  assign write_phase = phase_odd ^ beat_index[0];

  // packet state machine
  always_comb begin
    state_next = state;
    pop = 1'b0;
    take_set = 1'b0;
    close_picture = 1'b0;
    claim = 1'b0;
    drop_outside = 1'b0;
    drop_malformed = 1'b0;
    packet_done = 1'b0;
    skip_columns = 1'b0;
    wr_valid = 2'b00;
    field_valid = 1'b0;

    case (state)
      OPEN: begin
        if (set_avail) begin
          take_set = 1'b1;
          state_next = IDLE;
        end
      end

      IDLE: begin
        if (head_valid) begin
          state_next = PRODUCT;
        end
      end

      PRODUCT: begin
        state_next = ORDER;
      end

      ORDER: begin
        state_next = DECIDE;
      end

      DECIDE: begin
        if (outside) begin
          drop_outside = 1'b1;
          state_next = DROP;
        end else if (earlier && !resync) begin
          close_picture = 1'b1;
          skip_columns = 1'b1;
          state_next = OPEN;
        end else begin
          skip_columns = later && !resync;
          state_next = CLAIM;
        end
      end

      CLAIM: begin
        if (slot_free && !(pend_valid && pend_slot == slot)) begin
          claim = 1'b1;
          state_next = LOAD;
        end
      end

      LOAD: begin
        if (head_valid) begin
          if (!format_ok) begin
            pop = 1'b1;
            drop_malformed = 1'b1;
            state_next = head_last ? IDLE : DROP;
          end else if (luma_beat) begin
            if (write_phase) begin
              pop = 1'b1;
              wr_valid[beat_index[0]] = 1'b1;
            end
          end else if (!pend_valid) begin
            field_valid = 1'b1;
            if (field_ready) begin
              pop = 1'b1;
              if (expected_last) begin
                packet_done = 1'b1;
                close_picture = final_column;
                state_next = final_column ? OPEN : IDLE;
              end
            end
          end
        end
      end

      DROP: begin
        if (head_valid) begin
          pop = 1'b1;
          if (head_last) begin
            state_next = IDLE;
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= OPEN;
      fill_pic <= '1;
      resync <= 1'b1;
      expected <= '1;
      pend_valid <= 1'b0;
      pkt_drop <= 1'b0;
      col_skip <= 1'b0;
    end else begin
      state <= state_next;
      pkt_drop <= drop_outside || drop_malformed;
      col_skip <= skip_columns;
      if (take_set) begin
        fill_pic <= opening_pic;
        expected <= {10'd0, first_slot};
      end

      // The packet's column becomes the expected one as soon as it is
      // decided, so the columns it skips count as passed while it waits for
      // its slot. Blocks that need them then leave, which frees that slot.
      if (state == DECIDE && state_next == CLAIM) begin
        resync <= 1'b0;
        expected <= pkt_index;
      end
      if (packet_done) begin
        expected <= pkt_index + 14'd1;
      end
      if (close_picture) begin
        expected <= '1;
      end
      if (packet_done) begin
        pend_valid <= 1'b1;
        pend_slot <= slot;
      end else if (pend_valid && !field_busy) begin
        pend_valid <= 1'b0;
      end
    end
  end

  // First slot of the open picture, or of the next one once the picture
  // closes. It moves on by the closing picture's column count S x W modulo 16,
  // from the width and height taken with its set, and the intake counts the
  // same pictures by the same sizes. take_set reads it in state OPEN, after
  // the close, and the first-beat checks only while the picture is open.
  function automatic logic [3:0] column_count(logic [8:0] columns, logic [8:0] rows);
    logic [3:0] stripes;
    stripes = rows[6:3] + {3'd0, |rows[2:0]};
    return stripes * columns[3:0];
  endfunction

  assign picture_columns = column_count(width, height);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_slot <= 4'd0;
    end else if (close_picture) begin
      first_slot <= first_slot + picture_columns;
    end
  end

  // The set of the picture that opens is bit 0 of its number, which is the
  // count of sets taken so far.
  always_ff @(posedge clk) begin
    if (take_set) begin
      width <= set_width[fill_taken[0]];
      height <= set_height[fill_taken[0]];
    end
  end

  // first-beat checks, one registered step at a time
  // The first slot joins the column beside the multiplier, so the index add in
  // front of the order compares keeps two operands.
  assign column_index = product + {4'd0, column_offset};

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      pkt_user <= head_user;
    end
    if (state == PRODUCT) begin
      product <= 14'(pkt_stripe * width);
      column_offset <= {1'b0, pkt_column} + {6'd0, first_slot};
      outside <= {pkt_stripe, 3'b000} >= height || pkt_column >= width;
      final_column <= {1'b0, pkt_stripe, 3'b000} + 10'd8 >= {1'b0, height} && {1'b0, pkt_column} + 10'd1 == {1'b0, width};
    end
    if (state == ORDER) begin
      pkt_index <= column_index;
      earlier <= column_index < expected;
      later <= column_index > expected;
    end
    if (claim) begin
      beat_index <= 6'd0;
    end
    if (pop && state == LOAD && format_ok) begin
      beat_index <= beat_index + 6'd1;
    end
  end

  // A slot may take the packet once its column lies five columns or more
  // behind the release point, or in an earlier picture. The age is a signed
  // picture distance.
  assign slot_age = release_pic - tag_pic[slot];

  always_ff @(posedge clk) begin
    slot_free <= !tag_valid[slot] || (slot_age != '0 && !slot_age[PIC_BITS-1])
                 || (slot_age == '0 && {tag_high[slot], slot} + 14'd5 <= release_index);
  end

  // Tags seven pictures behind the opening one are cleared, so that the valid
  // tags span the fill's picture and the six before it. No descriptor needs
  // them any more, because the fill is at most one picture ahead of the
  // intake. A block that read them has left its reading slot too, because
  // the intake must pass five more pictures before that set is committed.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (!rst_n) begin
        tag_valid[i] <= 1'b0;
      end else if (take_set && opening_pic - tag_pic[i] == TAG_PICTURES) begin
        tag_valid[i] <= 1'b0;
      end else if (claim && slot == 4'(i)) begin
        tag_valid[i] <= 1'b1;
      end else if (drop_malformed && slot == 4'(i)) begin
        tag_valid[i] <= 1'b0;
      end
      if (claim && slot == 4'(i)) begin
        tag_complete[i] <= 1'b0;
        tag_pic[i] <= fill_pic;
        tag_high[i] <= pkt_index[13:4];
      end else if (pending[i] && !field_busy) begin
        tag_complete[i] <= 1'b1;
      end
    end
  end

  // luma beat as four tiles, bank tc + 2 tr
  always_comb begin
    for (int tr = 0; tr < 2; tr++) begin
      for (int tc = 0; tc < 2; tc++) begin
        for (int i = 0; i < 4; i++) begin
          for (int j = 0; j < 4; j++) begin
            wr_tiles[tc + 2 * tr][32 * i + 8 * j +: 8] = head_data[64 * (4 * tr + i) + 8 * (4 * tc + j) +: 8];
          end
        end
      end
    end
  end

  assign wr_addr = {beat_index[4:1], slot};
  assign field_sel = beat_index[0];
  assign field_slot = slot;
  assign field_data = head_data;

  // residency query
  // The range holds at most nine columns, so its low index bits place it.
  assign span = query_last[3:0] - query_first[3:0];
  assign first_high = query_first[13:4];
  assign next_high = first_high + 10'd1;
  assign behind = {1'b0, expected} - {1'b0, query_first};
  assign pic_lead = fill_pic - query_pic;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      offset[i] = 4'(i) - query_first[3:0];
      in_range[i] = offset[i] <= span;
      pending[i] = pend_valid && pend_slot == 4'(i);
      ready_column[i] = tag_valid[i] && tag_complete[i] && tag_pic[i] == query_pic && tag_high[i] == (4'(i) < query_first[3:0] ? next_high : first_high);
      if (pic_lead == '0) begin
        passed[i] = !behind[14] && (behind[13:4] != 10'd0 || offset[i] < behind[3:0]);
      end else begin
        passed[i] = !pic_lead[PIC_BITS-1];
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) query_last - query_first < 14'd16);

  // valid tags within the picture span that the numbering orders
  for (genvar i = 0; i < 16; i++) begin : g_tag_span
    tag_span: assert property (@(posedge clk) disable iff (!rst_n)
      tag_valid[i] |-> fill_pic - tag_pic[i] < TAG_PICTURES);
  end

  // registered column terms against their definition
  column_offset_read: assert property (@(posedge clk) disable iff (!rst_n)
    state == ORDER |-> column_offset == {1'b0, pkt_column} + {6'd0, first_slot});
  column_index_read: assert property (@(posedge clk) disable iff (!rst_n)
    state == ORDER |-> column_index == {10'd0, first_slot} + {8'd0, pkt_stripe} * {5'd0, width} + {5'd0, pkt_column});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_resident <= 1'b0;
      query_gone <= 1'b0;
    end else begin
      query_resident <= &(~in_range | ready_column);
      query_gone <= |(in_range & ~ready_column & passed & ~pending);
    end
  end

endmodule
