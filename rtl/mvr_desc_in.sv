// Descriptor intake. Descriptors are registered at the pins, queued, and taken
// one at a time into the head register, where the window is cut to the picture
// and the index range of its columns is asked of the fill. In phase 0 the head
// is admitted when its columns are complete, or passed through unrefined when
// one of them can no longer arrive. The intake also keeps the output credits
// and publishes the release point for the column ring. Column indices run on
// from the previous picture's last slot, as in the fill.
module mvr_desc_in
  import mvr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // descriptor stream
  input  logic             desc_tvalid,
  output logic             desc_tready,
  input  logic [127:0]     desc_tdata,
  input  logic             desc_tlast,

  // registers
  input  logic             enable,
  input  logic [1:0]       commit_count,
  output logic [1:0]       intake_taken,
  input  logic [1:0][8:0]  pic_width,
  input  logic [1:0][8:0]  pic_height,
  input  logic [1:0][1:0]  max_hops,
  output logic             order_err,
  output logic             pos_err,

  // fill
  output logic [PIC_BITS-1:0] query_pic,
  output logic [13:0]      query_first,
  output logic [13:0]      query_last,
  input  logic             query_resident,
  input  logic             query_gone,
  output logic [PIC_BITS-1:0] release_pic,
  output logic [13:0]      release_index,

  // vector output
  input  logic             credit_return,

  // pipeline
  output logic [2:0]       phase,
  output logic             block_valid,
  output mvr_block_t       block
);

  // descriptor bits
  localparam int ENTRY_BITS = 127;
  localparam int LAST_BIT = 126;

  // slot phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 3'd0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // pin register
  logic                  ready;
  logic                  transfer;
  logic                  in_valid;
  logic [ENTRY_BITS-1:0] in_entry;

  assign transfer = desc_tvalid & ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      in_entry <= {desc_tlast, desc_tdata[125:0]};
    end
  end

  // queue
  logic [ENTRY_BITS-1:0] queue [DESC_DEPTH];
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic [2:0]            count;
  logic [2:0]            count_next;
  logic                  push;
  logic                  pop;

  assign push = in_valid;

  for (genvar slot = 0; slot < DESC_DEPTH; slot++) begin : g_queue
    logic                  slot_clk;
    logic [ENTRY_BITS-1:0] entry;

    mvr_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (write_pointer == slot)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= in_entry;
    end

    assign queue[slot] = entry;
  end

  assign count_next = count + {2'd0, push} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer <= read_pointer + {1'b0, pop};
      count <= count_next;
    end
  end

  // Ready is registered, so it must leave room for the descriptor that the
  // pin register may still pass on. The core reset is asserted
  // asynchronously and masks the pin, since the flop clears only at the next
  // edge and a descriptor would otherwise be taken there. The pin register
  // keeps the unmasked ready, since it is reset anyway.
  assign desc_tready = ready & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= enable & ((count_next + {2'd0, transfer}) < 3'(DESC_DEPTH));
    end
  end

  // head register
  logic                  head_valid;
  logic [ENTRY_BITS-1:0] head;
  logic                  head_clk;
  logic                  leave;

  assign pop = !head_valid & (count != 3'd0);

  mvr_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= queue[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= 1'b1;
    end else if (leave) begin
      head_valid <= 1'b0;
    end
  end

  logic [8:0] head_x;
  logic [8:0] head_y;
  logic [5:0] head_stripe;
  logic       head_last;

  assign head_x = head[116:108];
  assign head_y = head[125:117];
  assign head_stripe = head_y[8:3];
  assign head_last = head[LAST_BIT];

  // picture and register set
  logic       pic_open;
  logic       current_set;
  logic [PIC_BITS-1:0] pic_number;
  logic       take_set;
  logic [8:0] width;
  logic [8:0] height;
  logic [1:0] hop_limit;

  assign take_set = head_valid & !pic_open & (commit_count != intake_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pic_open <= 1'b0;
      current_set <= 1'b0;
      pic_number <= '0;
      intake_taken <= 2'd0;
    end else if (take_set) begin
      pic_open <= 1'b1;
      current_set <= intake_taken[0];
      intake_taken <= intake_taken + 2'd1;
    end else if (leave & head_last) begin
      pic_open <= 1'b0;
      pic_number <= pic_number + 1'b1;
    end
  end

  assign width = pic_width[current_set];
  assign height = pic_height[current_set];
  assign hop_limit = max_hops[current_set];

  // Slot after the last column of the picture whose set was taken last. It
  // moves on by that picture's column count S x W modulo 16 as the set is
  // taken, from the set's own registers, so the count's logic does not load
  // the width and height that the walk and the picture compare use.
  function automatic logic [3:0] column_count(logic [8:0] columns, logic [8:0] rows);
    logic [3:0] stripes;
    stripes = rows[6:3] + {3'd0, |rows[2:0]};
    return stripes * columns[3:0];
  endfunction

  logic [3:0] next_slot;
  logic [3:0] picture_columns;

  assign picture_columns = column_count(pic_width[intake_taken[0]], pic_height[intake_taken[0]]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_slot <= 4'd0;
    end else if (take_set) begin
      next_slot <= next_slot + picture_columns;
    end
  end

  // Stripe base first slot + s * W, walked one stripe a cycle from the last
  // head's stripe. Heads change stripe rarely and by one, so this replaces a
  // multiplier. The picture's first slot enters only as the load value at
  // the picture start, so the walk and the query adds keep two operands.
  logic [5:0]  walk_stripe;
  logic [13:0] walk_base;
  logic        in_picture;
  logic        window_valid;
  logic        derived_valid;
  logic        derive;

  assign in_picture = (head_x < width) & (head_y < height);
  assign derive = head_valid & pic_open & !window_valid & (!in_picture | (walk_stripe == head_stripe));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_stripe <= 6'd0;
      walk_base <= 14'd0;
    end else if (take_set) begin
      walk_stripe <= 6'd0;
      walk_base <= {10'd0, next_slot};
    end else if (head_valid & pic_open & in_picture & (walk_stripe < head_stripe)) begin
      walk_stripe <= walk_stripe + 6'd1;
      walk_base <= walk_base + {5'd0, width};
    end else if (head_valid & pic_open & in_picture & (walk_stripe > head_stripe)) begin
      walk_stripe <= walk_stripe - 6'd1;
      walk_base <= walk_base - {5'd0, width};
    end
  end

  // window cut to the picture
  logic [8:0]  col_lo;
  logic [8:0]  col_hi;
  logic [8:0]  row_lo;
  logic [8:0]  row_hi;
  logic        head_in_picture;
  logic [9:0]  col_reach;
  logic [9:0]  row_reach;
  logic [13:0] head_index;
  logic [3:0]  slot_base;

  assign col_reach = {1'b0, head_x} + 10'd4;
  assign row_reach = {1'b0, head_stripe, 3'd0} + 10'd11;

  always_ff @(posedge clk) begin
    if (derive) begin
      col_lo <= (head_x < 9'd4) ? 9'd0 : head_x - 9'd4;
      col_hi <= (col_reach >= {1'b0, width}) ? width - 9'd1 : col_reach[8:0];
      row_lo <= (head_stripe == 6'd0) ? 9'd0 : {head_stripe, 3'd0} - 9'd4;
      row_hi <= (row_reach >= {1'b0, height}) ? height - 9'd1 : row_reach[8:0];
      head_in_picture <= in_picture;
    end
  end

  // Column indices. A head outside the picture asks for one column, so that
  // the query range stays well formed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_first <= 14'd0;
      query_last <= 14'd0;
    end else if (window_valid & !derived_valid) begin
      query_first <= walk_base + {5'd0, col_lo};
      query_last <= walk_base + {5'd0, head_in_picture ? col_hi : col_lo};
    end
  end

  always_ff @(posedge clk) begin
    if (window_valid & !derived_valid) begin
      head_index <= walk_base + {5'd0, head_x};
      slot_base <= walk_base[3:0];
    end
  end

  // The fill may have started on a slot under the old release point until the
  // new one reaches it, so answers count only from the third cycle on.
  logic [1:0] settle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      derived_valid <= 1'b0;
      settle <= 2'd0;
    end else if (leave) begin
      window_valid <= 1'b0;
      derived_valid <= 1'b0;
      settle <= 2'd0;
    end else begin
      window_valid <= window_valid | derive;
      derived_valid <= derived_valid | window_valid;
      if (derived_valid & (settle != 2'd3)) begin
        settle <= settle + 2'd1;
      end
    end
  end

  assign query_pic = pic_number;

  // first slot and stripe base against the open picture's size
  next_slot_count: assert property (@(posedge clk) disable iff (!rst_n)
    pic_open & (walk_stripe == 6'd0) |-> next_slot == walk_base[3:0] + column_count(width, height));
  walk_base_read: assert property (@(posedge clk) disable iff (!rst_n)
    window_valid & !derived_valid & head_in_picture |->
      walk_base == {10'd0, 4'(next_slot - column_count(width, height))} + {8'd0, head_stripe} * {5'd0, width});

  // output credits
  logic [3:0] credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'(OUTPUT_DEPTH);
    end else begin
      credits <= credits - {3'd0, leave} + {3'd0, credit_return};
    end
  end

  // admission, phase 0 only
  logic decide;
  logic admit;
  logic pass;

  assign decide = derived_valid & enable & (credits != 4'd0) & (phase == 3'd0);
  assign admit = decide & head_in_picture & (settle == 2'd3) & query_resident;
  assign pass = decide & (!head_in_picture | ((settle == 2'd3) & query_gone & !query_resident));
  assign leave = admit | pass;

  // A head outside the picture is a position fault; a head inside it that is
  // passed is an order fault.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_err <= 1'b0;
      pos_err <= 1'b0;
    end else begin
      order_err <= pass & head_in_picture;
      pos_err <= pass & !head_in_picture;
    end
  end

  // block record
  logic [1:0] hops0;
  logic [1:0] hops1;
  logic [1:0] limit;
  logic       block_clk;

  assign limit = (hop_limit == 2'd3) ? 2'd2 : hop_limit;
  assign hops0 = (head[105:104] == 2'd3) ? 2'd2 : head[105:104];
  assign hops1 = (head[107:106] == 2'd3) ? 2'd2 : head[107:106];

  mvr_clock_gate u_block_gate (
    .clk       (clk),
    .enable    (leave),
    .scan_en   (scan_en),
    .gated_clk (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block.mv0_x <= head[15:0];
    block.mv0_y <= head[31:16];
    block.mv1_x <= head[47:32];
    block.mv1_y <= head[63:48];
    block.old_dist0 <= head[73:64];
    block.new_dist0 <= head[83:74];
    block.old_dist1 <= head[93:84];
    block.new_dist1 <= head[103:94];
    block.hops0 <= pass ? 2'd0 : ((hops0 < limit) ? hops0 : limit);
    block.hops1 <= pass ? 2'd0 : ((hops1 < limit) ? hops1 : limit);
    block.block_x <= head_x;
    block.block_y <= head_y;
    block.col_lo <= col_lo;
    block.col_hi <= col_hi;
    block.row_lo <= row_lo;
    block.row_hi <= row_hi;
    block.stripe <= head_stripe;
    block.slot_base <= slot_base;
    block.set <= current_set;
    block.last <= head_last;
    block.unrefined <= pass;
    block.hop_clamped <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= leave;
    end
  end

  // Release point candidates. The head counts from the moment its index is
  // known, and a head that starts a picture releases the whole picture before.
  // A head that passes through leaves the most recently admitted block in its
  // place, so with an empty queue the point is that block. Until the first
  // head the point stays at column 0 of picture 0.
  typedef struct packed {
    logic                valid;
    logic [PIC_BITS-1:0] pic;
    logic [13:0]         index;
  } point_t;

  // Candidates lie within eight pictures of each other, so the signed
  // distance of their picture numbers orders them.
  function automatic point_t earlier(point_t first, point_t second);
    logic                first_wins;
    logic [PIC_BITS-1:0] distance;
    distance = second.pic - first.pic;
    if (!second.valid) begin
      first_wins = 1'b1;
    end else if (!first.valid) begin
      first_wins = 1'b0;
    end else if (first.pic == second.pic) begin
      first_wins = first.index < second.index;
    end else begin
      first_wins = !distance[PIC_BITS-1];
    end
    return first_wins ? first : second;
  endfunction

  point_t head_point;
  point_t admitted_point;
  point_t admitted_kept;
  point_t reading [READING_SLOTS];

  // Pictures of passed blocks can leave the last admitted block any number of
  // pictures behind. It is kept at most eight pictures behind the intake's by
  // moving it to column 0 of the picture eight behind. The fill is at most
  // two pictures behind the intake and its tags span seven pictures, so no
  // valid tag lies before that point and the move releases nothing.
  localparam logic [PIC_BITS-1:0] POINT_LAG = 8;

  always_comb begin
    admitted_kept = admitted_point;
    if (leave & head_last & (pic_number - admitted_point.pic == POINT_LAG)) begin
      admitted_kept.pic = admitted_point.pic + 1'b1;
      admitted_kept.index = 14'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admitted_point <= '0;
    end else if (admit) begin
      admitted_point <= head_point;
    end else begin
      admitted_point <= admitted_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_point <= '0;
    end else if (pass) begin
      head_point <= admitted_kept;
    end else if (head_valid & !pic_open) begin
      head_point <= '{valid: 1'b1, pic: pic_number, index: 14'd0};
    end else if (window_valid & !derived_valid & head_in_picture) begin
      head_point <= '{valid: 1'b1, pic: pic_number, index: walk_base + {5'd0, head_x}};
    end
  end

  // one entry a slot, dropped 40 cycles after its admission
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < READING_SLOTS; slot++) begin
        reading[slot] <= '0;
      end
    end else if (phase == 3'd0) begin
      reading[0] <= '{valid: admit, pic: pic_number, index: head_index};
      for (int slot = 1; slot < READING_SLOTS; slot++) begin
        reading[slot] <= reading[slot-1];
      end
    end
  end

  candidate_span: assert property (@(posedge clk) disable iff (!rst_n)
    admitted_point.valid |-> pic_number - admitted_point.pic <= POINT_LAG);

  // earliest candidate, in two stages
  point_t pair [3];
  point_t earliest;

  assign earliest = earlier(earlier(pair[0], pair[1]), pair[2]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 3; slot++) begin
        pair[slot] <= '0;
      end
      release_pic <= '0;
      release_index <= 14'd0;
    end else begin
      pair[0] <= earlier(head_point, reading[0]);
      pair[1] <= earlier(reading[1], reading[2]);
      pair[2] <= earlier(reading[3], reading[4]);
      if (earliest.valid) begin
        release_pic <= earliest.pic;
        release_index <= earliest.index;
      end
    end
  end

endmodule
