// Shifts a pattern through every scan chain of mvr
`timescale 1ns / 1ps

module scan_shift_tb;

  // chain lengths and inversions, traced from the layout
  `include "chains.svh"

  // Bits shifted out past the chain length. Before its length a chain shows only the unknown start
  // state of its flops, so an early or late pattern is caught too.
  localparam int EXTRA = 64;

  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #5 clk = !clk;
  always #5 pclk = !pclk;

  logic         desc_tready;
  logic         pix_tready;
  logic         vec_tvalid;
  logic [127:0] vec_tdata;
  logic         vec_tlast;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  mvr u_mvr (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
    .desc_tvalid (1'b0),
    .desc_tready (desc_tready),
    .desc_tdata  (128'd0),
    .desc_tlast  (1'b0),
    .pix_tvalid  (1'b0),
    .pix_tready  (pix_tready),
    .pix_tdata   (512'd0),
    .pix_tdest   (2'd0),
    .pix_tuser   (15'd0),
    .pix_tlast   (1'b0),
    .vec_tvalid  (vec_tvalid),
    .vec_tready  (1'b0),
    .vec_tdata   (vec_tdata),
    .vec_tlast   (vec_tlast),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // patterns
  bit pattern [CHAINS][];
  int longest = 0;

  initial begin
    logic [31:0] state;

    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[LENGTH[chain] + EXTRA];
      state = 32'h1 + chain;
      for (int position = 0; position < LENGTH[chain] + EXTRA; position++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[chain][position] = state[0];
      end
      longest = (LENGTH[chain] > longest) ? LENGTH[chain] : longest;
    end
  end

  // Cycle k reads each chain after k rising edges, where bit k - LENGTH should stand, and then drives
  // bit k for the edge at 10k + 5 ns.
  int    mismatches [CHAINS];
  string first_mismatch [CHAINS];

  initial begin
    int total;
    int failed;
    logic expected;

    #1;
    for (int cycle = 0; cycle <= longest + EXTRA; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] + EXTRA) begin
          continue;
        end
        expected = (cycle < LENGTH[chain]) ? 1'bx : pattern[chain][cycle - LENGTH[chain]] ^ INVERTS[chain];
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] == 0) begin
            first_mismatch[chain] = $sformatf("cycle %0d read %b for %b", cycle, scan_out[chain], expected);
          end
          mismatches[chain]++;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (cycle < LENGTH[chain] + EXTRA) ? pattern[chain][cycle] : 1'b0;
      end
      #10;
    end

    total = 0;
    failed = 0;
    foreach (LENGTH[chain]) begin
      total += LENGTH[chain];
      if (mismatches[chain] != 0) begin
        failed++;
        $display("scan-shift: chain %0d (%0d flops, %s): %0d wrong bits, first at %s", chain, LENGTH[chain],
                 INVERTS[chain] ? "inverting" : "not inverting", mismatches[chain], first_mismatch[chain]);
      end
    end
    if (failed == 0) begin
      $display("PASS scan-shift: %0d chains, %0d flops, every pattern out after exactly its chain length (up to %0d) with the traced polarity",
               CHAINS, total, longest);
    end else begin
      $display("FAIL scan-shift: %0d of %0d chains shift wrongly", failed, CHAINS);
    end
    $finish;
  end

endmodule
