// Luma bank built from two 256x64 halves against one 256x128 macro
`timescale 1ns / 1ps

module sram_halves_tb;

  localparam int RANDOM_CYCLES = 4000;
  localparam int PAIRS_NEEDED = 50;

  typedef enum logic [1:0] {IDLE, READ, WRITE} access_t;

  logic         clk = 1'b0;
  logic         ce = 1'b0;
  logic         we = 1'b0;
  logic [7:0]   addr = '0;
  logic [127:0] wdata = '0;
  logic [127:0] split_read;
  logic [127:0] single_read;

  always #1 clk = !clk;

  // The split wrapper and the single macro share the module name of the bank wrapper, so only the
  // split one is compiled and the single macro stands in for the other.
  mvr_sram_256x128 u_split (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (split_read)
  );

  fakeram_256x128 u_single (
    .rd_out  (single_read),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  // run label and stimulus seed
  string models = "project";
  int    seed = 1;

  int cycles = 0;
  int known_cycles = 0;
  int unknown_cycles = 0;
  longint known_bits = 0;
  int mismatches = 0;
  string first_mismatch;

  // back-to-back accesses of one address
  int write_read = 0;
  int read_write = 0;
  int write_write = 0;
  int write_idle_read = 0;

  access_t     last_access = IDLE;
  access_t     before_last = IDLE;
  logic [7:0]  last_address = '0;
  logic [7:0]  address_before_last = '0;
  logic [7:0]  last_enabled_address = '0;

  // Read data is compared in every cycle with !==, which compares all four states, so a bit that is
  // unknown in one word must be unknown in the other too. Cycles whose words are both fully known
  // and those with unknown bits are counted apart.
  task automatic compare();
    cycles++;
    if (split_read !== single_read) begin
      if (mismatches == 0) begin
        first_mismatch = $sformatf("cycle %0d (address %0d): halves read %h, single macro %h", cycles,
                                   last_address, split_read, single_read);
      end
      mismatches++;
    end else if ($isunknown(split_read)) begin
      unknown_cycles++;
    end else begin
      known_cycles++;
    end
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      known_bits += !$isunknown(split_read[bit_index]) && !$isunknown(single_read[bit_index]);
    end
  endtask

  // Idle cycles drive a random write enable, which both banks must ignore with ce low.
  task automatic drive(input access_t access, input logic [7:0] address, input logic [127:0] data);
    ce = (access != IDLE);
    we = (access == WRITE) ? 1'b1 : (access == IDLE) ? 1'($urandom) : 1'b0;
    addr = address;
    wdata = data;

    if (access != IDLE && address == last_address) begin
      if (last_access == WRITE && access == READ) begin
        write_read++;
      end
      if (last_access == READ && access == WRITE) begin
        read_write++;
      end
      if (last_access == WRITE && access == WRITE) begin
        write_write++;
      end
    end
    if (before_last == WRITE && last_access == IDLE && access == READ && address == address_before_last) begin
      write_idle_read++;
    end

    before_last = last_access;
    address_before_last = last_address;
    last_access = access;
    last_address = address;
    if (access != IDLE) begin
      last_enabled_address = address;
    end
  endtask

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Half of the accesses go to the address of the access before (across idle cycles too), a quarter
  // to eight busy words and the rest anywhere.
  function automatic logic [7:0] random_address();
    int choice = $urandom_range(3);
    if (choice < 2) begin
      return last_enabled_address;
    end else if (choice == 2) begin
      return 8'($urandom_range(7));
    end
    return 8'($urandom);
  endfunction

  function automatic access_t random_access();
    int choice = $urandom_range(9);
    if (choice < 2) begin
      return IDLE;
    end else if (choice < 6) begin
      return READ;
    end
    return WRITE;
  endfunction

  initial begin
    void'($value$plusargs("models=%s", models));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // every word written once
    for (int address = 0; address < 256; address++) begin
      @(negedge clk);
      if (address > 0) begin
        compare();
      end
      drive(WRITE, 8'(address), random_word());
    end

    // random accesses
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      @(negedge clk);
      compare();
      drive(random_access(), random_address(), random_word());
    end

    @(negedge clk);
    compare();
    drive(IDLE, '0, '0);
    @(negedge clk);
    compare();

    if (mismatches != 0) begin
      $display("FAIL sram-halves: %s models, read data differs in %0d of %0d cycles, first at %s", models,
               mismatches, cycles, first_mismatch);
    end else if (write_read < PAIRS_NEEDED || read_write < PAIRS_NEEDED || write_write < PAIRS_NEEDED
                 || write_idle_read < PAIRS_NEEDED) begin
      $display("FAIL sram-halves: %s models, too few back-to-back accesses of one address (write-read %0d, read-write %0d, write-write %0d, write-idle-read %0d, %0d each needed)",
               models, write_read, read_write, write_write, write_idle_read, PAIRS_NEEDED);
    end else begin
      $display("PASS sram-halves: %s models, read data equal in all %0d cycles (%0d fully known, %0d with the same unknown bits, %0d bits compared known); one address back to back: write-read %0d, read-write %0d, write-write %0d, write-idle-read %0d",
               models, cycles, known_cycles, unknown_cycles, known_bits, write_read, read_write, write_write,
               write_idle_read);
    end
    $finish;
  end

endmodule
