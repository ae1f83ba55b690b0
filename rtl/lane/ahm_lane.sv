module ahm_lane
  import ahm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lane_wake,

  input  logic         snap_valid,
  input  logic [127:0] snap_data,
  input  logic [3:0]   snap_beat,
  input  logic [2:0]   snap_subband,
  input  logic [9:0]   snap_symbol,
  input  logic         snap_close,
  output logic         snap_credit,

  input  logic [15:0]  cfg_beta,
  input  logic [15:0]  cfg_inv_beta,
  input  logic         cfg_adapt,
  /* verilator lint_off UNUSEDSIGNAL */
  // reserved for the floor test of the late change
  input  logic [4:0]   cfg_floor,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         cfg_init_valid,
  input  logic         cfg_init_all,
  input  logic [2:0]   cfg_init_subband,

  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_kind,
  output logic [63:0]  out_data,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out
);

  // chains are stitched in the layout database
  assign scan_out = 2'b00;

  // captured on the ungated clock, ahead of the root gate
  logic        reset_captured;
  logic        wake_captured;
  logic        close_captured;
  logic        init_valid_captured;
  logic        init_all_captured;
  logic [2:0]  init_subband_captured;
  logic [15:0] beta_captured;
  logic [15:0] inv_beta_captured;
  logic        adapt_captured;
  logic        config_event;

  always_ff @(posedge clk) begin
    reset_captured <= rst_n;
    wake_captured <= lane_wake;
    init_subband_captured <= cfg_init_subband;
    beta_captured <= cfg_beta;
    inv_beta_captured <= cfg_inv_beta;
    adapt_captured <= cfg_adapt;
  end

  always_ff @(posedge clk) begin
    if (!reset_captured) begin
      close_captured <= 1'b0;
      init_valid_captured <= 1'b0;
      init_all_captured <= 1'b0;
      config_event <= 1'b0;
    end else begin
      close_captured <= snap_close;
      init_valid_captured <= cfg_init_valid;
      init_all_captured <= cfg_init_all;
      config_event <= {cfg_beta, cfg_inv_beta, cfg_adapt} != {beta_captured, inv_beta_captured, adapt_captured};
    end
  end

  // root clock gate
  logic control_busy;
  logic gate_enable;
  logic lane_clk;

  assign gate_enable = !reset_captured || wake_captured || snap_valid || close_captured
                       || init_valid_captured || init_all_captured || config_event || control_busy;

  ahm_clock_gate u_root_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  // control
  logic         ring_write_enable;
  logic [5:0]   ring_write_address;
  logic [127:0] ring_write_data;
  logic         pass_active;
  logic [8:0]   pass_count;
  logic         pass_update;
  logic         pass_project;
  logic         same_subband;
  logic [2:0]   current_subband;
  logic [1:0]   current_slot;
  logic [2:0]   next_subband;
  logic [1:0]   next_slot;
  logic         issue_update;
  logic         issue_project;
  logic [7:0]   issue_row;
  logic         sample;
  logic         update;
  logic         weight_restart;
  logic [4:0]   denominator_exponent;
  logic [31:0]  residual_energy;
  logic [7:0]   init_weight_enable;
  logic [6:0]   init_weight_address;
  logic [63:0]  init_weight_data;
  logic         init_matrix_enable;
  logic [5:0]   init_matrix_address;
  logic [63:0]  init_matrix_data;
  logic         init_health_enable;
  logic [5:0]   init_health_address;
  logic         sweep_read_enable;
  logic [5:0]   sweep_read_address;
  logic         sweep_write_enable;
  logic [5:0]   sweep_write_address;
  logic [2:0]   queue_count;
  logic         queue_push;
  logic [64:0]  queue_data;
  logic [63:0]  health_read_data;

  ahm_lane_control u_control (
    .clk(lane_clk),
    .rst_n(reset_captured),
    .snap_valid(snap_valid),
    .snap_data(snap_data),
    .snap_beat(snap_beat),
    .snap_subband(snap_subband),
    .snap_symbol(snap_symbol),
    .snap_credit(snap_credit),
    .close_request(close_captured),
    .init_valid(init_valid_captured),
    .init_all(init_all_captured),
    .init_subband(init_subband_captured),
    .ring_write_enable(ring_write_enable),
    .ring_write_address(ring_write_address),
    .ring_write_data(ring_write_data),
    .pass_active(pass_active),
    .pass_count(pass_count),
    .pass_update(pass_update),
    .pass_project(pass_project),
    .same_subband(same_subband),
    .current_subband(current_subband),
    .current_slot(current_slot),
    .next_subband(next_subband),
    .next_slot(next_slot),
    .issue_update(issue_update),
    .issue_project(issue_project),
    .issue_row(issue_row),
    .sample(sample),
    .update(update),
    .denominator_exponent(denominator_exponent),
    .residual_energy(residual_energy),
    .init_weight_enable(init_weight_enable),
    .init_weight_address(init_weight_address),
    .init_weight_data(init_weight_data),
    .init_matrix_enable(init_matrix_enable),
    .init_matrix_address(init_matrix_address),
    .init_matrix_data(init_matrix_data),
    .init_health_enable(init_health_enable),
    .init_health_address(init_health_address),
    .sweep_read_enable(sweep_read_enable),
    .sweep_read_address(sweep_read_address),
    .sweep_write_enable(sweep_write_enable),
    .sweep_write_address(sweep_write_address),
    .health_read_data(health_read_data),
    .queue_count(queue_count),
    .queue_push(queue_push),
    .queue_data(queue_data),
    .busy(control_busy)
  );

  // weight update array
  logic [31:0]  gain [4];
  logic [7:0]   weight_read_enable;
  logic [6:0]   weight_read_address [8];
  logic [63:0]  weight_read_data [8];
  logic         weight_write_enable;
  logic [6:0]   weight_write_address;
  logic [63:0]  weight_write_data;
  logic         ring_read_enable;
  logic [5:0]   ring_read_address;
  logic [127:0] ring_read_data;
  logic         pass_health_read_enable;
  logic [5:0]   pass_health_read_address;
  logic         pass_health_write_enable;
  logic [5:0]   pass_health_write_address;
  logic [63:0]  pass_health_write_data;
  logic         projection_valid;
  logic [1:0]   projection_rank;
  logic [47:0]  projection_digits [4];
  logic [47:0]  column_digits;

  ahm_weight_array u_array (
    .clk(lane_clk),
    .rst_n(reset_captured),
    .issue_update(issue_update),
    .issue_project(issue_project),
    .issue_row(issue_row),
    .current_subband(current_subband),
    .current_slot(current_slot),
    .next_subband(next_subband),
    .next_slot(next_slot),
    .same_subband(same_subband),
    .update(update),
    .restart(weight_restart),
    .gain(gain),
    .weight_read_enable(weight_read_enable),
    .weight_read_address(weight_read_address),
    .weight_read_data(weight_read_data),
    .weight_write_enable(weight_write_enable),
    .weight_write_address(weight_write_address),
    .weight_write_data(weight_write_data),
    .ring_read_enable(ring_read_enable),
    .ring_read_address(ring_read_address),
    .ring_read_data(ring_read_data),
    .health_read_enable(pass_health_read_enable),
    .health_read_address(pass_health_read_address),
    .health_read_data(health_read_data),
    .health_write_enable(pass_health_write_enable),
    .health_write_address(pass_health_write_address),
    .health_write_data(pass_health_write_data),
    .projection_valid(projection_valid),
    .projection_rank(projection_rank),
    .projection_digits(projection_digits),
    .column_digits(column_digits),
    .residual_energy(residual_energy)
  );

  // gain unit
  logic        matrix_read_enable;
  logic [5:0]  matrix_read_address;
  logic [63:0] matrix_read_data;
  logic        pass_matrix_write_enable;
  logic [5:0]  pass_matrix_write_address;
  logic [63:0] pass_matrix_write_data;

  ahm_gain_unit u_gain (
    .clk(lane_clk),
    .rst_n(reset_captured),
    .projection_valid(projection_valid),
    .projection_rank(projection_rank),
    .projection_digits(projection_digits),
    .column_digits(column_digits),
    .pass_active(pass_active),
    .pass_count(pass_count),
    .pass_update(pass_update),
    .pass_project(pass_project),
    .same_subband(same_subband),
    .current_subband(current_subband),
    .next_subband(next_subband),
    .sample(sample),
    .beta(beta_captured),
    .inv_beta(inv_beta_captured),
    .adapt(adapt_captured),
    .matrix_read_enable(matrix_read_enable),
    .matrix_read_address(matrix_read_address),
    .matrix_read_data(matrix_read_data),
    .matrix_write_enable(pass_matrix_write_enable),
    .matrix_write_address(pass_matrix_write_address),
    .matrix_write_data(pass_matrix_write_data),
    .gain(gain),
    .update(update),
    .weight_restart(weight_restart),
    .denominator_exponent(denominator_exponent)
  );

  // snapshot ring
  logic [63:0] ring_lo_data;
  logic [63:0] ring_hi_data;

  assign ring_read_data = {ring_hi_data, ring_lo_data};

  ahm_sram_1r1w #(.DEPTH(64), .WIDTH(64)) u_ring_lo (
    .clk(lane_clk),
    .read_enable(ring_read_enable),
    .read_address(ring_read_address),
    .read_data(ring_lo_data),
    .write_enable(ring_write_enable),
    .write_address(ring_write_address),
    .write_data(ring_write_data[63:0])
  );

  ahm_sram_1r1w #(.DEPTH(64), .WIDTH(64)) u_ring_hi (
    .clk(lane_clk),
    .read_enable(ring_read_enable),
    .read_address(ring_read_address),
    .read_data(ring_hi_data),
    .write_enable(ring_write_enable),
    .write_address(ring_write_address),
    .write_data(ring_write_data[127:64])
  );

  // inverse correlation matrices
  ahm_sram_1r1w #(.DEPTH(64), .WIDTH(64)) u_pmat (
    .clk(lane_clk),
    .read_enable(matrix_read_enable),
    .read_address(matrix_read_address),
    .read_data(matrix_read_data),
    .write_enable(init_matrix_enable || pass_matrix_write_enable),
    .write_address(init_matrix_enable ? init_matrix_address : pass_matrix_write_address),
    .write_data(init_matrix_enable ? init_matrix_data : pass_matrix_write_data)
  );

  // health sums; passes, sweeps and initialisation never overlap
  logic        health_write_enable;
  logic [5:0]  health_write_address;
  logic [63:0] health_write_data;

  assign health_write_enable = pass_health_write_enable || sweep_write_enable || init_health_enable;
  assign health_write_address = pass_health_write_enable ? pass_health_write_address
                              : sweep_write_enable ? sweep_write_address : init_health_address;
  assign health_write_data = pass_health_write_enable ? pass_health_write_data : 64'd0;

  ahm_sram_1r1w #(.DEPTH(64), .WIDTH(64)) u_health (
    .clk(lane_clk),
    .read_enable(pass_health_read_enable || sweep_read_enable),
    .read_address(sweep_read_enable ? sweep_read_address : pass_health_read_address),
    .read_data(health_read_data),
    .write_enable(health_write_enable),
    .write_address(health_write_address),
    .write_data(health_write_data)
  );

  // weights, one macro a local subband
  logic [7:0] weight_enable;

  for (genvar s = 0; s < 8; s++) begin : g_weight_enable
    assign weight_enable[s] = init_weight_enable[s] || (weight_write_enable && current_subband == 3'(s));
  end

  ahm_sram_1r1w #(.DEPTH(128), .WIDTH(64)) u_wgt0 (
    .clk(lane_clk), .read_enable(weight_read_enable[0]), .read_address(weight_read_address[0]),
    .read_data(weight_read_data[0]), .write_enable(weight_enable[0]),
    .write_address(init_weight_enable[0] ? init_weight_address : weight_write_address),
    .write_data(init_weight_enable[0] ? init_weight_data : weight_write_data));

  ahm_sram_1r1w #(.DEPTH(128), .WIDTH(64)) u_wgt1 (
    .clk(lane_clk), .read_enable(weight_read_enable[1]), .read_address(weight_read_address[1]),
    .read_data(weight_read_data[1]), .write_enable(weight_enable[1]),
    .write_address(init_weight_enable[1] ? init_weight_address : weight_write_address),
    .write_data(init_weight_enable[1] ? init_weight_data : weight_write_data));

  ahm_sram_1r1w #(.DEPTH(128), .WIDTH(64)) u_wgt2 (
    .clk(lane_clk), .read_enable(weight_read_enable[2]), .read_address(weight_read_address[2]),
    .read_data(weight_read_data[2]), .write_enable(weight_enable[2]),
    .write_address(init_weight_enable[2] ? init_weight_address : weight_write_address),
    .write_data(init_weight_enable[2] ? init_weight_data : weight_write_data));

  ahm_sram_1r1w #(.DEPTH(128), .WIDTH(64)) u_wgt3 (
    .clk(lane_clk), .read_enable(weight_read_enable[3]), .read_address(weight_read_address[3]),
    .read_data(weight_read_data[3]), .write_enable(weight_enable[3]),
    .write_address(init_weight_enable[3] ? init_weight_address : weight_write_address),
    .write_data(init_weight_enable[3] ? init_weight_data : weight_write_data));

  ahm_sram_1r1w #(.DEPTH(128), .WIDTH(64)) u_wgt4 (
    .clk(lane_clk), .read_enable(weight_read_enable[4]), .read_address(weight_read_address[4]),
    .read_data(weight_read_data[4]), .write_enable(weight_enable[4]),
    .write_address(init_weight_enable[4] ? init_weight_address : weight_write_address),
    .write_data(init_weight_enable[4] ? init_weight_data : weight_write_data));

  ahm_sram_1r1w #(.DEPTH(128), .WIDTH(64)) u_wgt5 (
    .clk(lane_clk), .read_enable(weight_read_enable[5]), .read_address(weight_read_address[5]),
    .read_data(weight_read_data[5]), .write_enable(weight_enable[5]),
    .write_address(init_weight_enable[5] ? init_weight_address : weight_write_address),
    .write_data(init_weight_enable[5] ? init_weight_data : weight_write_data));

  ahm_sram_1r1w #(.DEPTH(128), .WIDTH(64)) u_wgt6 (
    .clk(lane_clk), .read_enable(weight_read_enable[6]), .read_address(weight_read_address[6]),
    .read_data(weight_read_data[6]), .write_enable(weight_enable[6]),
    .write_address(init_weight_enable[6] ? init_weight_address : weight_write_address),
    .write_data(init_weight_enable[6] ? init_weight_data : weight_write_data));

  ahm_sram_1r1w #(.DEPTH(128), .WIDTH(64)) u_wgt7 (
    .clk(lane_clk), .read_enable(weight_read_enable[7]), .read_address(weight_read_address[7]),
    .read_data(weight_read_data[7]), .write_enable(weight_enable[7]),
    .write_address(init_weight_enable[7] ? init_weight_address : weight_write_address),
    .write_data(init_weight_enable[7] ? init_weight_data : weight_write_data));

  // lane output queue
  logic        queue_ready;
  logic [64:0] queue_head;

  ahm_fifo #(
    .WIDTH(65),
    .DEPTH(LANE_OUT_DEPTH)
  ) u_out_queue (
    .clk(lane_clk),
    .rst_n(reset_captured),
    .in_valid(queue_push),
    .in_ready(queue_ready),
    .in_data(queue_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(queue_head),
    .count(queue_count)
  );

  // A report or sweep word is only offered when the queue has room for it.
  // The check starts at the first reset, since the flops hold arbitrary
  // values before it.
`ifndef SYNTHESIS
  logic overflow_check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_captured) begin
      overflow_check_armed <= 1'b1;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (overflow_check_armed && reset_captured && queue_push) begin
      assert (queue_ready) else $error("ahm_lane: output queue overflow");
    end
  end
`endif

  assign out_kind = queue_head[64];
  assign out_data = queue_head[63:0];

endmodule
