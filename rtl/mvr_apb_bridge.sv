// APB slave in the pclk domain. An access phase toggles the request into the
// core and holds address and data until the acknowledge toggle comes back, then
// returns the core's result with PREADY. While the core is in reset, and for an
// access that the core reset overtakes, the bridge answers PSLVERR itself.
module mvr_apb_bridge (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        core_rst_n,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // core
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [14:0] request_data,
  output logic [8:0]  request_upper,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  // handshake, reset from either side
  logic handshake_rst_n;
  logic acknowledge_seen;
  logic waiting;
  logic start;

  assign handshake_rst_n = apb_rst_n & core_rst_n;

  // Three stages on the acknowledge: a core reset clears it at about the time
  // the reset itself reaches us, and the reset must be seen first.
  mvr_sync #(.STAGES(3)) u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (handshake_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  assign start = apb_psel & apb_penable & !apb_pready & !waiting & core_rst_n;

  always_ff @(posedge pclk) begin
    if (!handshake_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= !request;
    end
  end

  // held for the core
  always_ff @(posedge pclk) begin
    if (start) begin
      request_write <= apb_pwrite;
      request_address <= apb_paddr[11:2];
      request_data <= apb_pwdata[14:0];
      request_upper <= apb_pwdata[24:16];
    end
  end

  // transfer end
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      waiting <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      if (start) begin
        waiting <= 1'b1;
      end else if (waiting & !core_rst_n) begin
        waiting <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= 32'd0;
      end else if (waiting & (acknowledge_seen == request)) begin
        waiting <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= response_error;
        apb_prdata <= response_data;
      end else if (apb_psel & apb_penable & !apb_pready & !waiting) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= 32'd0;
      end
    end
  end

endmodule
