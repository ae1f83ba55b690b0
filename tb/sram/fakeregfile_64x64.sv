module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] store [64];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      store[waddr_in] <= (store[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= store[raddr_in];
    end
  end

  // One address read and written at one edge is outside the design's rules.
  // The testbench arms the check once the design's reset has acted, because
  // a random start gives the ports any values before then.
  always_ff @(posedge rclk) begin
    if (regfile_check_pkg::armed && ren_in && wen_in) begin
      assert (raddr_in != waddr_in)
        else $error("fakeregfile_64x64: read and write of address %0d at one edge", raddr_in);
    end
  end

endmodule
