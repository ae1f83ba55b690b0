`timescale 1ps / 1ps

module reset_tb;

  // the macros' read and write check, armed after the first reset
  import regfile_check_pkg::armed;

  localparam int CLK_HALF = 509;
  localparam int PCLK_HALF = 5000;
  localparam int RESET_LENGTH = 50000;
  localparam int SETTLE = 2000000;
  localparam int PULSE_GAP = 400000;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  wire s_axis_tready;
  wire m_axis_tvalid;
  wire [63:0] m_axis_tdata;
  wire irq;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire [17:0] scan_out;

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  // every input quiet, so that only the resets bring the outputs to a value
  ahm_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(128'd0),
    .s_axis_tuser(16'd0),
    .s_axis_tlast(1'b0),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .m_axis_tdata(m_axis_tdata),
    .irq(irq),
    .pclk(pclk),
    .presetn(presetn),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'b0),
    .paddr(12'd0),
    .pwdata(32'd0),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(1'b0),
    .scan_in(18'd0),
    .scan_out(scan_out)
  );

  // checked from the end of the first minimum-length reset onwards
  bit clk_checked = 1'b0;
  bit pclk_checked = 1'b0;
  int clk_edges = 0;
  int pclk_edges = 0;
  int unknowns = 0;

  always @(negedge clk) begin
    if (clk_checked) begin
      clk_edges++;
      if ((^{s_axis_tready, m_axis_tvalid, irq}) === 1'bx) begin
        unknowns++;
        if (unknowns <= 8) begin
          $display("xprop: %0t ps: s_axis_tready %b m_axis_tvalid %b irq %b", $time, s_axis_tready, m_axis_tvalid, irq);
        end
      end
    end
  end

  always @(negedge pclk) begin
    if (pclk_checked) begin
      pclk_edges++;
      if ((^{pready, pslverr}) === 1'bx) begin
        unknowns++;
        if (unknowns <= 8) begin
          $display("xprop: %0t ps: pready %b pslverr %b", $time, pready, pslverr);
        end
      end
    end
  end

  task automatic pulse_clk_reset();
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset();
    presetn = 1'b0;
    #(RESET_LENGTH);
    presetn = 1'b1;
  endtask

  initial begin
    // both resets from the all-unknown start, at their minimum length
    #(RESET_LENGTH);
    clk_checked = 1'b1;
    pclk_checked = 1'b1;
    armed = 1'b1;
    rst_n = 1'b1;
    presetn = 1'b1;
    #(SETTLE);

    // each reset alone, then both together
    pulse_clk_reset();
    #(PULSE_GAP);
    pulse_apb_reset();
    #(PULSE_GAP);
    fork
      pulse_clk_reset();
      pulse_apb_reset();
    join
    #(PULSE_GAP);

    if (unknowns != 0) begin
      $fatal(1, "xprop: FAIL, %0d samples with an unknown control output", unknowns);
    end
    $display("xprop: PASS, control outputs known at %0d clk and %0d pclk edges after reset", clk_edges, pclk_edges);
    $finish;
  end

endmodule
