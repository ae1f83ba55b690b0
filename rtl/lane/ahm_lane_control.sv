module ahm_lane_control
  import ahm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         snap_valid,
  input  logic [127:0] snap_data,
  input  logic [3:0]   snap_beat,
  input  logic [2:0]   snap_subband,
  input  logic [9:0]   snap_symbol,
  output logic         snap_credit,

  input  logic         close_request,
  input  logic         init_valid,
  input  logic         init_all,
  input  logic [2:0]   init_subband,

  output logic         ring_write_enable,
  output logic [5:0]   ring_write_address,
  output logic [127:0] ring_write_data,

  output logic         pass_active,
  output logic [8:0]   pass_count,
  output logic         pass_update,
  output logic         pass_project,
  output logic         same_subband,
  output logic [2:0]   current_subband,
  output logic [1:0]   current_slot,
  output logic [2:0]   next_subband,
  output logic [1:0]   next_slot,
  output logic         issue_update,
  output logic         issue_project,
  output logic [7:0]   issue_row,
  output logic         sample,

  input  logic         update,
  input  logic [4:0]   denominator_exponent,
  input  logic [31:0]  residual_energy,

  output logic [7:0]   init_weight_enable,
  output logic [6:0]   init_weight_address,
  output logic [63:0]  init_weight_data,
  output logic         init_matrix_enable,
  output logic [5:0]   init_matrix_address,
  output logic [63:0]  init_matrix_data,
  output logic         init_health_enable,
  output logic [5:0]   init_health_address,

  output logic         sweep_read_enable,
  output logic [5:0]   sweep_read_address,
  output logic         sweep_write_enable,
  output logic [5:0]   sweep_write_address,
  input  logic [63:0]  health_read_data,

  input  logic [2:0]   queue_count,
  output logic         queue_push,
  output logic [64:0]  queue_data,

  output logic         busy
);

  localparam int ISSUE_ROWS = 256 / RANKS_PER_CYCLE;
  localparam logic [8:0] CREDIT_AT = 9'(FREE_EDGES - 4);
  localparam logic [8:0] SAMPLE_AT = 9'(SAMPLE_EDGES - 1);
  localparam logic [8:0] REPORT_AT = 9'(REPORT_EDGES - 1);
  localparam logic [8:0] PASS_END = 9'(PASS_EDGES - 2);
  localparam logic [7:0] INIT_END = 8'(INIT_EDGES - 2);
  localparam logic [4:0] TAIL_EDGES = 5'd20;

  // beat input registers
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [3:0]   beat_number;
  logic [2:0]   beat_subband;
  logic [9:0]   beat_symbol;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= snap_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= snap_data;
    beat_number <= snap_beat;
    beat_subband <= snap_subband;
    beat_symbol <= snap_symbol;
  end

  // ring fill; an abandoned snapshot is overwritten by the next beat 0
  logic [1:0] fill_slot;
  logic [2:0] fill_subband;
  logic [9:0] fill_symbol;
  logic       commit_valid;
  logic [1:0] commit_slot;
  logic [2:0] commit_subband;
  logic [9:0] commit_symbol;
  logic       beat_last;

  assign beat_last = beat_valid && beat_number == 4'd15;
  assign ring_write_enable = beat_valid;
  assign ring_write_address = {fill_slot, beat_number};
  assign ring_write_data = beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_slot <= '0;
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= beat_last;
      if (beat_last) begin
        fill_slot <= fill_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_number == 4'd0) begin
      fill_subband <= beat_subband;
      fill_symbol <= beat_symbol;
    end
    commit_slot <= fill_slot;
    commit_subband <= fill_subband;
    commit_symbol <= fill_symbol;
  end

  // snapshot queue, oldest first
  logic [1:0] entry_slot [4];
  logic [2:0] entry_subband [4];
  logic [9:0] entry_symbol [4];
  logic [3:0] entry_projected;
  logic [2:0] entry_count;

  // close token
  logic       token_arriving;
  logic       token_valid;
  logic [2:0] token_count;

  // pending initialisations
  logic [7:0] init_pending;
  logic       init_all_pending;
  logic       init_health_pending;
  logic [7:0] pending_now;
  logic       all_now;
  logic [2:0] lowest_pending;

  assign pending_now = init_pending | ((init_valid && !init_all) ? (8'd1 << init_subband) : 8'd0);
  assign all_now = init_all_pending || init_all;

  always_comb begin
    lowest_pending = '0;
    for (int s = 7; s >= 0; s--) begin
      if (pending_now[s]) begin
        lowest_pending = 3'(s);
      end
    end
  end

  // engine state
  logic       init_active;
  logic [7:0] init_count;
  logic       init_every;
  logic       init_health;
  logic [2:0] init_target;
  logic       sweep_active;
  logic [4:0] pass_tail;

  logic free;
  logic decide_init;
  logic decide_sweep;
  logic decide_update;
  logic decide_project;

  assign free = !pass_active && !init_active && !sweep_active;
  assign decide_init = free && (all_now || pending_now != 8'd0);
  assign decide_sweep = free && !decide_init && token_valid && token_count == 3'd0;
  assign decide_update = free && !decide_init && !decide_sweep && entry_count != 3'd0
                         && entry_projected[0] && queue_count < 3'(LANE_OUT_DEPTH);
  assign decide_project = free && !decide_init && !decide_sweep && entry_count != 3'd0
                          && !entry_projected[0];

  // queue next state: flags, then pop, then push
  logic [3:0] projected_flags;
  logic [1:0] next_entry_slot [4];
  logic [2:0] next_entry_subband [4];
  logic [9:0] next_entry_symbol [4];
  logic [3:0] next_entry_projected;
  logic [2:0] next_entry_count;

  always_comb begin
    projected_flags = entry_projected;
    if (decide_init) begin
      for (int k = 0; k < 4; k++) begin
        if (all_now || entry_subband[k] == lowest_pending) begin
          projected_flags[k] = 1'b0;
        end
      end
    end
    if (pass_active && pass_project && pass_count == PASS_END - 9'd1) begin
      projected_flags[0] = 1'b1;
    end

    next_entry_slot = entry_slot;
    next_entry_subband = entry_subband;
    next_entry_symbol = entry_symbol;
    next_entry_projected = projected_flags;
    next_entry_count = entry_count;
    if (decide_update) begin
      for (int k = 0; k < 3; k++) begin
        next_entry_slot[k] = entry_slot[k+1];
        next_entry_subband[k] = entry_subband[k+1];
        next_entry_symbol[k] = entry_symbol[k+1];
        next_entry_projected[k] = projected_flags[k+1];
      end
      next_entry_projected[3] = 1'b0;
      next_entry_count = entry_count - 3'd1;
    end
    if (commit_valid) begin
      for (int k = 0; k < 4; k++) begin
        if (3'(k) == next_entry_count) begin
          next_entry_slot[k] = commit_slot;
          next_entry_subband[k] = commit_subband;
          next_entry_symbol[k] = commit_symbol;
          next_entry_projected[k] = 1'b0;
        end
      end
      next_entry_count = next_entry_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_projected <= '0;
      entry_count <= '0;
    end else begin
      entry_projected <= next_entry_projected;
      entry_count <= next_entry_count;
    end
  end

  always_ff @(posedge clk) begin
    entry_slot <= next_entry_slot;
    entry_subband <= next_entry_subband;
    entry_symbol <= next_entry_symbol;
  end

  // a token counts the snapshots queued by the edge at which it is queued
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_arriving <= 1'b0;
      token_valid <= 1'b0;
      token_count <= '0;
    end else begin
      token_arriving <= close_request;
      if (token_arriving) begin
        token_valid <= 1'b1;
        token_count <= next_entry_count;
      end else if (decide_sweep) begin
        token_valid <= 1'b0;
      end else if (decide_update && token_valid) begin
        token_count <= token_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_pending <= '0;
      init_all_pending <= 1'b1;
      init_health_pending <= 1'b1;
    end else if (decide_init && all_now) begin
      init_pending <= '0;
      init_all_pending <= 1'b0;
      init_health_pending <= 1'b0;
    end else if (decide_init) begin
      init_pending <= pending_now & ~(8'd1 << lowest_pending);
    end else begin
      init_pending <= pending_now;
      init_all_pending <= all_now;
    end
  end

  // passes
  logic [9:0] current_symbol;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pass_count <= '0;
      pass_tail <= '0;
    end else if (decide_update || decide_project) begin
      pass_active <= 1'b1;
      pass_count <= '0;
    end else if (pass_active) begin
      pass_count <= pass_count + 9'd1;
      if (pass_count == PASS_END) begin
        pass_active <= 1'b0;
        pass_tail <= TAIL_EDGES;
      end
    end else if (pass_tail != 5'd0) begin
      pass_tail <= pass_tail - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_update) begin
      pass_update <= 1'b1;
      pass_project <= entry_count >= 3'd2;
      current_slot <= entry_slot[0];
      current_subband <= entry_subband[0];
      current_symbol <= entry_symbol[0];
      next_slot <= entry_slot[1];
      next_subband <= entry_subband[1];
      same_subband <= entry_subband[1] == entry_subband[0];
    end else if (decide_project) begin
      pass_update <= 1'b0;
      pass_project <= 1'b1;
      next_slot <= entry_slot[0];
      next_subband <= entry_subband[0];
      same_subband <= 1'b0;
    end
  end

  assign issue_update = pass_active && pass_update && pass_count < 9'(ISSUE_ROWS);
  assign issue_project = pass_active && pass_project && pass_count < 9'(ISSUE_ROWS);
  assign issue_row = pass_count[7:0];
  assign sample = pass_active && pass_project && pass_count == SAMPLE_AT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_credit <= 1'b0;
    end else begin
      snap_credit <= pass_active && pass_update && pass_count == CREDIT_AT;
    end
  end

  // initialisation: Walsh columns, identity, zero health
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b0;
      init_count <= '0;
    end else if (decide_init) begin
      init_active <= 1'b1;
      init_count <= '0;
    end else if (init_active) begin
      init_count <= init_count + 8'd1;
      if (init_count == INIT_END) begin
        init_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide_init) begin
      init_every <= all_now;
      init_health <= all_now && init_health_pending;
      init_target <= lowest_pending;
    end
  end

  logic       init_writing;
  logic [1:0] walsh_element;
  logic [1:0] walsh_rank [2];
  logic [15:0] walsh_value [2];

  assign init_writing = init_active && !init_count[7];
  assign walsh_element = init_count[2:1];
  assign walsh_rank[0] = {init_count[0], 1'b0};
  assign walsh_rank[1] = {init_count[0], 1'b1};

  for (genvar k = 0; k < 2; k++) begin : g_walsh
    assign walsh_value[k] = ^(walsh_element & walsh_rank[k]) ? 16'hf000 : 16'h1000;
  end

  for (genvar s = 0; s < 8; s++) begin : g_init_weight
    assign init_weight_enable[s] = init_writing && (init_every || init_target == 3'(s));
  end
  assign init_weight_address = init_count[6:0];
  assign init_weight_data = {16'd0, walsh_value[1], 16'd0, walsh_value[0]};

  assign init_matrix_enable = init_writing && (init_every ? !init_count[6] : init_count[6:3] == 4'd0);
  assign init_matrix_address = init_every ? init_count[5:0] : {init_target, init_count[2:0]};
  assign init_matrix_data = (init_count[2:1] == 2'd0) ? {32'h0100_0000, 32'h0100_0000} : 64'd0;

  assign init_health_enable = init_writing && init_health && !init_count[6];
  assign init_health_address = init_count[5:0];

  // health sweep: a word is read only while the queue has room for it
  logic [6:0] sweep_index;
  logic [2:0] sweep_flight;
  logic [5:0] sweep_address [3];
  logic [2:0] room_used;

  assign room_used = queue_count + 3'(sweep_flight[0]) + 3'(sweep_flight[1]) + 3'(sweep_flight[2]);
  assign sweep_read_enable = sweep_active && !sweep_index[6] && room_used < 3'(LANE_OUT_DEPTH);
  assign sweep_read_address = sweep_index[5:0];
  assign sweep_write_enable = sweep_flight[0];
  assign sweep_write_address = sweep_address[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_index <= '0;
      sweep_flight <= '0;
    end else begin
      sweep_flight <= {sweep_flight[1:0], sweep_read_enable};
      if (decide_sweep) begin
        sweep_active <= 1'b1;
        sweep_index <= '0;
      end else begin
        if (sweep_read_enable) begin
          sweep_index <= sweep_index + 7'd1;
        end
        if (sweep_flight[2] && sweep_address[2] == 6'd63) begin
          sweep_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    sweep_address[0] <= sweep_index[5:0];
    sweep_address[1] <= sweep_address[0];
    sweep_address[2] <= sweep_address[1];
  end

  // lane output queue: reports and health words
  logic report_push;

  assign report_push = pass_active && pass_update && pass_count == REPORT_AT;
  assign queue_push = report_push || sweep_flight[2];
  assign queue_data = report_push
                      ? {1'b0, KIND_SNAPSHOT, current_subband, 3'b000, current_symbol, update,
                         denominator_exponent, 8'd0, residual_energy}
                      : {1'b1, health_read_data};

  assign busy = pass_active || pass_tail != 5'd0 || init_active || sweep_active || beat_valid
                || commit_valid || entry_count != 3'd0 || token_arriving || token_valid
                || init_pending != 8'd0 || init_all_pending || queue_count != 3'd0 || snap_credit;

endmodule
