// Control outputs of mvr after both resets, from an all-unknown start
`timescale 1ns / 100fs

module reset_x_tb;

  // minimum reset length, from the Novaculite-MVR interface (section Resets)
  localparam realtime RESET_LENGTH = 20ns;
  localparam realtime WATCH = 1000ns;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #0.4445 clk = !clk;
  always #2.5 pclk = !pclk;

  // Handshakes stay idle and scan off. Payloads stay unknown, since no control output may depend on
  // them while their valid is low.
  logic         desc_tvalid = 1'b0;
  logic         desc_tready;
  logic [127:0] desc_tdata = 'x;
  logic         desc_tlast = 1'bx;
  logic         pix_tvalid = 1'b0;
  logic         pix_tready;
  logic [511:0] pix_tdata = 'x;
  logic [1:0]   pix_tdest = 'x;
  logic [14:0]  pix_tuser = 'x;
  logic         pix_tlast = 1'bx;
  logic         vec_tvalid;
  logic         vec_tready = 1'b1;
  logic [127:0] vec_tdata;
  logic         vec_tlast;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'bx;
  logic [11:0]  apb_paddr = 'x;
  logic [31:0]  apb_pwdata = 'x;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = 'x;
  logic [15:0]  scan_out;

  mvr u_mvr (.*);

  // control outputs
  logic [5:0] control;
  string      control_names [6] = '{"desc_tready", "pix_tready", "vec_tvalid", "vec_tlast", "apb_pready",
                                    "apb_pslverr"};

  assign control = {apb_pslverr, apb_pready, vec_tlast, vec_tvalid, pix_tready, desc_tready};

  string   check_name = "reset-x";
  bit      watching = 1'b0;
  int      samples = 0;
  int      unknown [6] = '{default: 0};
  realtime first_unknown [6];

  function automatic void sample();
    samples++;
    for (int output_index = 0; output_index < 6; output_index++) begin
      if ($isunknown(control[output_index])) begin
        if (unknown[output_index] == 0) begin
          first_unknown[output_index] = $realtime;
        end
        unknown[output_index]++;
      end
    end
  endfunction

  always @(negedge clk) begin
    if (watching) begin
      sample();
    end
  end

  always @(negedge pclk) begin
    if (watching) begin
      sample();
    end
  end

  initial begin
    string report;

    void'($value$plusargs("check=%s", check_name));

    #RESET_LENGTH;
    rst_n = 1'b1;
    presetn = 1'b1;
    watching = 1'b1;
    #0.001;
    sample();
    #WATCH;
    watching = 1'b0;

    report = "";
    for (int output_index = 0; output_index < 6; output_index++) begin
      if (unknown[output_index] != 0) begin
        report = $sformatf("%s, %s in %0d from %0.3f ns", report, control_names[output_index],
                           unknown[output_index], first_unknown[output_index]);
      end
    end
    if (report == "") begin
      $display("PASS %s: control outputs known in all %0d samples for %0.0f ns after both resets (%0.0f ns)",
               check_name, samples, WATCH, RESET_LENGTH);
    end else begin
      $display("FAIL %s: control outputs unknown after both resets (%0.0f ns), of %0d samples%s", check_name,
               RESET_LENGTH, samples, report);
    end
    $finish;
  end

endmodule
