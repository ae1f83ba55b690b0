`timescale 1ns / 1ps

module regfile_check_tb;

  localparam int EDGES = 256;

  logic clk = 1'b0;
  string collide;

  // left without a start value, so that the first edges see random ports
  logic        read_enable;
  logic        write_enable;
  logic [6:0]  read_address;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic        narrow_write_enable;
  logic        wide_write_enable;
  logic [63:0] narrow_data;
  logic [63:0] wide_data;

  fakeregfile_64x64 u_narrow (
    .rclk(clk),
    .wclk(clk),
    .raddr_in(read_address[5:0]),
    .waddr_in(write_address[5:0]),
    .ren_in(read_enable),
    .wen_in(narrow_write_enable),
    .wdata_in(write_data),
    .wmask_in(write_mask),
    .rdata_out(narrow_data)
  );

  fakeregfile_128x64 u_wide (
    .rclk(clk),
    .wclk(clk),
    .raddr_in(read_address),
    .waddr_in(write_address),
    .ren_in(read_enable),
    .wen_in(wide_write_enable),
    .wdata_in(write_data),
    .wmask_in(write_mask),
    .rdata_out(wide_data)
  );

  always #0.5 clk = ~clk;

  // the write enable reaches only the model under a collision test, and both otherwise
  assign narrow_write_enable = write_enable && collide != "128x64";
  assign wide_write_enable = write_enable && collide != "64x64";

  initial begin
    if (!$value$plusargs("collide=%s", collide)) begin
      collide = "";
    end

    // random start, then a collision at every edge before the flag
    repeat (4) @(negedge clk);
    repeat (EDGES) begin
      @(negedge clk);
      read_enable = 1'b1;
      write_enable = 1'b1;
      read_address = 7'($urandom);
      write_address = read_address;
      write_data = {$urandom, $urandom};
      write_mask = {$urandom, $urandom};
    end
    $display("regfile check: %0d edges with a collision before the flag, none reported", EDGES);

    // ports idle as in reset, the flag as the testbench sets it at the
    // release, then traffic that keeps the read and the write apart
    repeat (4) begin
      @(negedge clk);
      read_enable = 1'b0;
      write_enable = 1'b0;
    end
    regfile_check_pkg::armed = 1'b1;
    repeat (EDGES) begin
      @(negedge clk);
      read_enable = 1'($urandom);
      write_enable = 1'($urandom);
      read_address = 7'($urandom);
      write_address = {1'($urandom), read_address[5:0] ^ 6'(1 + $urandom_range(62))};
      write_data = {$urandom, $urandom};
      write_mask = {$urandom, $urandom};
    end
    $display("regfile check: %0d edges of traffic after the flag, none reported", EDGES);

    if (collide != "") begin
      @(negedge clk);
      read_enable = 1'b1;
      write_enable = 1'b1;
      read_address = 7'($urandom);
      write_address = read_address;
      $display("regfile check: collision driven into fakeregfile_%s", collide);
      @(negedge clk);
      read_enable = 1'b0;
      write_enable = 1'b0;
      @(negedge clk);
    end

    $display("regfile check: PASS");
    $finish;
  end

endmodule
