module ahm_sram_1r1w #(
  parameter int DEPTH = 64,
  parameter int WIDTH = 64
) (
  input  logic                     clk,
  input  logic                     read_enable,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0]         read_data,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data
);

  localparam int ADDRESS = $clog2(DEPTH);

  logic               read_enable_q;
  logic [ADDRESS-1:0] read_address_q;
  logic               write_enable_q;
  logic [ADDRESS-1:0] write_address_q;
  logic [WIDTH-1:0]   write_data_q;
  logic               read_done;
  logic [WIDTH-1:0]   macro_data;

  // input registers beside the macro pins
  always_ff @(posedge clk) begin
    read_enable_q <= read_enable;
    read_address_q <= read_address;
    write_enable_q <= write_enable;
    write_address_q <= write_address;
    write_data_q <= write_data;
    read_done <= read_enable_q;
  end

  generate
    if (DEPTH == 64 && WIDTH == 64) begin : g_64x64
      fakeregfile_64x64 u_macro (
        .rclk(clk),
        .wclk(clk),
        .raddr_in(read_address_q),
        .waddr_in(write_address_q),
        .ren_in(read_enable_q),
        .wen_in(write_enable_q),
        .wdata_in(write_data_q),
        .wmask_in({WIDTH{1'b1}}),
        .rdata_out(macro_data)
      );
    end else begin : g_128x64
      fakeregfile_128x64 u_macro (
        .rclk(clk),
        .wclk(clk),
        .raddr_in(read_address_q),
        .waddr_in(write_address_q),
        .ren_in(read_enable_q),
        .wen_in(write_enable_q),
        .wdata_in(write_data_q),
        .wmask_in({WIDTH{1'b1}}),
        .rdata_out(macro_data)
      );
    end
  endgenerate

  // output register beside the macro pins
  always_ff @(posedge clk) begin
    if (read_done) begin
      read_data <= macro_data;
    end
  end

endmodule
