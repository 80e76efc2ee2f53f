`timescale 1ns/1ps

// A core reset that falls just after the edge that opens a port 1 read, then
// the clearing's writes on port 0 across the same row. The bench runs hold no
// reset during an open port 1 access, so a lost reset term of the SRAM gates
// shows only here.
module sram_reset_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        port0_enable = 1'b0;
  logic        port0_write = 1'b0;
  logic [7:0]  port0_address = '0;
  logic [31:0] port0_wdata = '0;
  logic [31:0] port0_rdata;
  logic        port1_enable = 1'b0;
  logic [7:0]  port1_address = '0;
  logic [31:0] port1_rdata;

  always #5 clk = !clk;

  dba_sram_256x32 dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .port0_enable (port0_enable),
    .port0_write  (port0_write),
    .port0_address(port0_address),
    .port0_wdata  (port0_wdata),
    .port0_rdata  (port0_rdata),
    .port1_enable (port1_enable),
    .port1_address(port1_address),
    .port1_rdata  (port1_rdata)
  );

  initial begin
    $display("run wrapper_reset seed 0");
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    // port 1 reads row 7
    @(negedge clk);
    port1_enable = 1'b1;
    port1_address = 8'd7;
    @(negedge clk);
    port1_enable = 1'b0;

    // the reset falls just after the edge at which the macro takes the read
    @(posedge clk);
    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    // clearing writes on port 0 over rows 0 to 15
    for (int row = 0; row < 16; row++) begin
      @(negedge clk);
      port0_enable = 1'b1;
      port0_write = 1'b1;
      port0_address = row[7:0];
    end
    @(negedge clk);
    port0_enable = 1'b0;
    port0_write = 1'b0;
    repeat (4) @(posedge clk);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #2000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
