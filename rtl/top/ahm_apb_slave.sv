module ahm_apb_slave (
  input  logic        pclk,
  input  logic        reset_n,
  input  logic        clk_reset_n,

  input  logic        psel,
  // an idle slave starts on psel alone, so the phase is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        pwrite,
  // byte address, bits [1:0] ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        request,
  input  logic        acknowledge,
  output logic [9:0]  hold_address,
  output logic        hold_write,
  output logic [31:0] hold_wdata,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } state_t;

  state_t state;
  logic   setup;
  logic   acknowledge_seen;
  logic   clk_released;
  logic   clk_in_reset;
  logic   ready;

  ahm_sync u_acknowledge_sync (
    .clk(pclk),
    .rst_n(reset_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // the view of the clk reset keeps tracking through a pclk reset, so it has none of its own
  ahm_sync u_clk_reset_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .d(clk_reset_n),
    .q(clk_released)
  );

  assign clk_in_reset = !clk_released;

  // an access whose setup edge fell inside the reset is taken up in its access phase
  assign setup = psel;

  // holding registers, no reset, so that a request already on the clk side completes whole
  always_ff @(posedge pclk) begin
    if ((state == IDLE) && setup) begin
      hold_address <= paddr[11:2];
      hold_write <= pwrite;
      hold_wdata <= pwdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      state <= IDLE;
      request <= 1'b0;
      ready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (setup && clk_in_reset) begin
            ready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= 32'd0;
            state <= DONE;
          end else if (setup) begin
            request <= !acknowledge_seen;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (clk_in_reset) begin
            request <= 1'b0;
            ready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= 32'd0;
            state <= DONE;
          end else if (request && acknowledge_seen) begin
            request <= 1'b0;
            ready <= 1'b1;
            pslverr <= read_error;
            prdata <= read_data;
            state <= DONE;
          end else if (!request && !acknowledge_seen) begin
            request <= 1'b1;
          end
        end
        default: begin
          ready <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

  assign pready = reset_n && ready;

endmodule
