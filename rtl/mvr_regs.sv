// Control and status registers, the two register sets and their commit state.
// An APB access arrives as a request toggle from the bridge, with its address
// and data held stable in the APB domain. The cycle after the synchronized
// request toggles, the entry index is taken into a core flop, and from the
// cycle after that the access can execute, in one core cycle. The factor
// tables share one read port between the scaler and APB reads, and the scaler
// always wins it, so an access waits while a lookup is under way.
module mvr_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_rst_n,
  input  logic        scan_en,

  // bridge
  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [14:0] request_data,
  input  logic [8:0]  request_upper,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,

  // control and status
  output logic        enable,
  input  logic        order_err,
  input  logic        pos_err,
  input  logic        pkt_drop,
  input  logic        col_skip,

  // set turns
  output logic [1:0]  commit_count,
  input  logic [1:0]  intake_taken,
  input  logic [1:0]  fill_taken,
  input  logic [1:0]  lookup_busy,

  // set contents
  output logic [1:0][8:0] pic_width,
  output logic [1:0][8:0] pic_height,
  output logic [1:0][1:0] max_hops,

  // factor lookup
  input  logic        lookup_valid,
  input  logic        lookup_set,
  input  logic [6:0]  lookup_index,
  output logic [14:0] lookup_factor
);

  localparam logic [9:0] CTRL_WORD = 10'h000;
  localparam logic [9:0] STATUS_WORD = 10'h001;
  localparam logic [9:0] PIC_SIZE_WORD = 10'h002;
  localparam logic [9:0] LIMITS_WORD = 10'h003;

  // handshake, reset from either side
  logic handshake_rst_n;
  logic request_seen;
  logic request_staged;
  logic request_last;
  logic execute;

  assign handshake_rst_n = rst_n & apb_rst_n;

  // Three stages on the request: a presetn clears the far toggle at about the
  // time it reaches us, and the extra stage lets our reset land first.
  mvr_sync #(.STAGES(3)) u_request_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // The access runs on the synchronized toggle one cycle late, so that the
  // factor port's index flop below holds its entry before the response is
  // taken from the port.
  assign execute = (request_staged != request_last) & !lookup_valid;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      request_staged <= 1'b0;
      request_last <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_staged <= request_seen;
      if (execute) begin
        request_last <= request_staged;
        acknowledge <= request_staged;
      end
    end
  end

  // register-read index of the factor port, taken from the held address in
  // the cycle after the synchronized request toggles
  logic [6:0] access_index;

  always_ff @(posedge clk) begin
    if (request_seen != request_staged) begin
      access_index <= request_address[6:0];
    end
  end

  // set state
  logic       write_set;
  logic       two_commits;
  logic       write_free;

  assign write_set = commit_count[0];
  assign write_free = !two_commits
                    | ((intake_taken == commit_count) & (fill_taken == commit_count) & !lookup_busy[write_set]);

  // decode
  logic is_ctrl;
  logic is_status;
  logic is_pic_size;
  logic is_limits;
  logic is_factor;
  logic is_set;
  logic refused;
  logic write_ok;
  logic commit;

  assign is_ctrl = request_address == CTRL_WORD;
  assign is_status = request_address == STATUS_WORD;
  assign is_pic_size = request_address == PIC_SIZE_WORD;
  assign is_limits = request_address == LIMITS_WORD;
  assign is_factor = request_address[9:7] == 3'b010;
  assign is_set = is_pic_size | is_limits | is_factor;

  assign refused = !(is_ctrl | is_status | is_set)
                 | (request_write & !write_free & (is_set | (is_ctrl & request_data[1])));
  assign write_ok = execute & request_write & !refused;
  assign commit = write_ok & is_ctrl & request_data[1];

  // control, commits and status
  logic [3:0] status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      commit_count <= 2'd0;
      two_commits <= 1'b0;
    end else begin
      if (write_ok & is_ctrl) begin
        enable <= request_data[0];
      end
      if (commit) begin
        commit_count <= commit_count + 2'd1;
        two_commits <= two_commits | commit_count[0];
      end
    end
  end

  // A new event wins over a clear in the same cycle, so none is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= 4'd0;
    end else begin
      status <= (status & ~((write_ok & is_status) ? request_data[3:0] : 4'd0))
              | {pos_err, col_skip, pkt_drop, order_err};
    end
  end

  // set registers, kept through a core reset
  always_ff @(posedge clk) begin
    for (int set = 0; set < 2; set++) begin
      if (write_ok & is_pic_size & (write_set == set[0])) begin
        pic_width[set] <= request_data[8:0];
        pic_height[set] <= request_upper;
      end
      if (write_ok & is_limits & (write_set == set[0])) begin
        max_hops[set] <= request_data[1:0];
      end
    end
  end

  // Factor tables, one clock gate for each entry. The gates are not opened by
  // a core reset, because the tables must keep their contents through it.
  logic [14:0] factor [2][128];
  logic [6:0]  read_index;
  logic        read_set;

  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar entry = 0; entry < 128; entry++) begin : g_entry
      logic        entry_clk;
      logic [14:0] value;

      mvr_clock_gate u_gate (
        .clk       (clk),
        .enable    (write_ok & is_factor & (write_set == set) & (request_address[6:0] == entry)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= request_data;
      end

      assign factor[set][entry] = value;
    end
  end

  // shared read port
  assign read_set = lookup_valid ? lookup_set : write_set;
  assign read_index = lookup_valid ? lookup_index : access_index;
  assign lookup_factor = factor[read_set][read_index];

  // response, held until the next access
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    if (is_ctrl) begin
      read_data[1:0] = {!write_free, enable};
    end
    if (is_status) begin
      read_data[3:0] = status;
    end
    if (is_pic_size) begin
      read_data[8:0] = pic_width[write_set];
      read_data[24:16] = pic_height[write_set];
    end
    if (is_limits) begin
      read_data[1:0] = max_hops[write_set];
    end
    if (is_factor) begin
      read_data[14:0] = lookup_factor;
    end
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      response_data <= request_write ? 32'd0 : read_data;
      response_error <= refused;
    end
  end

endmodule
