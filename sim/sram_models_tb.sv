// Checks the project's models of the SRAM macros
`timescale 1ns / 1ps

module sram_models_tb;

  logic         clk = 1'b0;
  logic         ce = 1'b0;
  logic         we = 1'b0;
  logic [7:0]   addr = '0;
  logic [127:0] wide_data = '0;
  logic [127:0] wide_read;
  logic [63:0]  half_read;
  logic [31:0]  narrow_read;

  int checks = 0;
  int failures = 0;

  fakeram_256x128 u_wide (
    .rd_out  (wide_read),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wide_data),
    .clk     (clk),
    .ce_in   (ce)
  );

  fakeram_256x64 u_half (
    .rd_out  (half_read),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wide_data[63:0]),
    .clk     (clk),
    .ce_in   (ce)
  );

  fakeram7_256x32 u_narrow (
    .rd_out  (narrow_read),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wide_data[31:0]),
    .clk     (clk),
    .ce_in   (ce)
  );

  always #1 clk = !clk;

  // one access, ending after the edge that takes it
  task automatic access(input logic enable, input logic write, input logic [7:0] address,
                        input logic [127:0] data);
    @(negedge clk);
    ce = enable;
    we = write;
    addr = address;
    wide_data = data;
    @(posedge clk);
    #0.1;
  endtask

  task automatic expect_read(input string what, input logic [127:0] wanted);
    checks++;
    if (wide_read !== wanted || half_read !== wanted[63:0] || narrow_read !== wanted[31:0]) begin
      failures++;
      $display("sram models: %s: read %h, %h and %h, expected %h", what, wide_read, half_read, narrow_read,
               wanted);
    end
  endtask

  localparam logic [127:0] FIRST = {4{32'hffff_0f0f}};
  localparam logic [127:0] SECOND = {4{32'h0000_f0f0}};
  localparam logic [127:0] OTHER = {4{32'h1234_5678}};

  initial begin
    // write replaces the old word
    access(1'b1, 1'b1, 8'd5, FIRST);
    access(1'b1, 1'b1, 8'd5, SECOND);
    access(1'b1, 1'b0, 8'd5, '0);
    expect_read("second write over the first", SECOND);

    // read during a write gives the old word
    access(1'b1, 1'b1, 8'd5, OTHER);
    expect_read("read during a write", SECOND);
    access(1'b1, 1'b0, 8'd5, '0);
    expect_read("read after the write", OTHER);

    // neighbours untouched
    access(1'b1, 1'b1, 8'd6, FIRST);
    access(1'b1, 1'b0, 8'd5, '0);
    expect_read("neighbour of a write", OTHER);

    // chip enable low
    access(1'b0, 1'b0, 8'd5, '0);
    expect_read("chip enable low", 'x);
    access(1'b0, 1'b1, 8'd6, SECOND);
    access(1'b1, 1'b0, 8'd6, '0);
    expect_read("write with chip enable low", FIRST);

    // unknown read address leaves the contents alone
    access(1'b1, 1'b0, 8'bxxxx_0101, '0);
    expect_read("read at an unknown address", 'x);
    access(1'b1, 1'b0, 8'd6, '0);
    expect_read("after a read at an unknown address", FIRST);

    // write at an unknown address may hit any word
    access(1'b1, 1'b1, 8'bxxxx_0101, SECOND);
    access(1'b1, 1'b0, 8'd6, '0);
    expect_read("after a write at an unknown address", 'x);

    if (failures == 0) begin
      $display("PASS sram-models: %0d checks on fakeram_256x128, fakeram_256x64 and fakeram7_256x32", checks);
    end else begin
      $display("FAIL sram-models: %0d of %0d checks failed", failures, checks);
    end
    $finish;
  end

endmodule
