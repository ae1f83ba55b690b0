module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] store [128];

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
  // A bench names its flag in REGFILE_CHECK_ARMED and raises it once the
  // design's reset has acted, because a random start gives the ports any
  // values before then. Without the define the check is always armed.
`ifndef REGFILE_CHECK_ARMED
`define REGFILE_CHECK_ARMED 1'b1
`endif

  always_ff @(posedge rclk) begin
    if (`REGFILE_CHECK_ARMED && ren_in && wen_in) begin
      assert (raddr_in != waddr_in)
        else $error("fakeregfile_128x64: read and write of address %0d at one edge", raddr_in);
    end
  end

endmodule
