module ahm_ingress (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         core_reset_n,
  input  logic         scan_en,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tuser,
  input  logic         s_axis_tlast,

  input  logic [9:0]   window_limit,
  input  logic         window_taken,

  input  logic [7:0]   snap_credit,
  output logic [7:0]   snap_valid,
  output logic [127:0] snap_data,
  output logic [3:0]   snap_beat,
  output logic [2:0]   snap_subband,
  output logic [9:0]   snap_symbol,
  output logic         snap_close,
  output logic [7:0]   lane_wake,

  output logic [31:0]  snapshots,
  output logic [31:0]  dropped
);

  localparam int ENTRY = 153;

  logic             gated_clk;
  logic             gate_enable;

  logic             framing_discard;
  logic [3:0]       framing_beat;
  logic [2:0]       framing_lane;
  logic             in_first;
  logic             in_pass;
  logic             in_commit;
  logic             in_abandon;
  logic             in_short;
  logic [2:0]       in_lane;
  logic             push;

  logic             buffer_ready;
  logic             head_valid;
  logic             head_ready;
  logic [ENTRY-1:0] in_entry;
  logic [ENTRY-1:0] head_entry;
  logic [1:0]       buffer_count;

  logic [127:0]     head_data;
  logic [9:0]       head_symbol;
  logic [2:0]       head_local;
  logic [2:0]       head_lane;
  logic [3:0]       head_beat;
  logic             head_first;
  logic             head_pass;
  logic             head_commit;
  logic             head_abandon;
  logic             head_short;

  logic             symbol_seen;
  logic [9:0]       last_symbol;
  logic [9:0]       symbol_count;
  logic             symbol_changed;
  logic             window_full;
  logic             closes;
  logic             hold;
  logic             issue_close;
  logic             take_first;
  logic             forward;

  logic [2:0]       credit [8];
  logic [7:0]       credit_return;
  logic [7:0]       credit_available;
  logic [7:0]       credit_take;
  logic [7:0]       credit_abandon;

  logic [1:0]       held [8];
  logic [7:0]       held_push;
  logic [7:0]       held_pop;

  // ingress clock gate
  assign gate_enable = !reset_n || !core_reset_n || s_axis_tvalid || (buffer_count != 2'd0) ||
                       (snap_valid != 8'd0) || snap_close;

  ahm_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // framing of the incoming beats
  assign push = s_axis_tvalid && buffer_ready;
  assign s_axis_tready = reset_n && buffer_ready;

  always_comb begin
    in_first = 1'b0;
    in_pass = 1'b0;
    in_commit = 1'b0;
    in_abandon = 1'b0;
    in_short = 1'b0;
    if (!framing_discard) begin
      if (framing_beat == 4'd0) begin
        in_first = !s_axis_tlast;
        in_short = s_axis_tlast;
      end else if (framing_beat == 4'd15) begin
        in_pass = s_axis_tlast;
        in_commit = s_axis_tlast;
        in_abandon = !s_axis_tlast;
      end else begin
        in_pass = !s_axis_tlast;
        in_abandon = s_axis_tlast;
      end
    end
  end

  assign in_lane = in_first ? s_axis_tuser[2:0] : framing_lane;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      framing_discard <= 1'b0;
      framing_beat <= 4'd0;
      framing_lane <= 3'd0;
    end else if (push) begin
      if (framing_discard) begin
        framing_discard <= !s_axis_tlast;
      end else begin
        framing_discard <= (framing_beat == 4'd15) && !s_axis_tlast;
      end
      framing_beat <= (in_first || (in_pass && !in_commit)) ? framing_beat + 4'd1 : 4'd0;
      framing_lane <= in_lane;
    end
  end

  // two-entry buffer
  assign in_entry = {in_short, in_abandon, in_commit, in_pass, in_first, framing_beat, in_lane,
                     s_axis_tuser[5:3], s_axis_tuser[15:6], s_axis_tdata};

  ahm_fifo #(
    .WIDTH(ENTRY),
    .DEPTH(ahm_pkg::INGRESS_DEPTH)
  ) u_buffer (
    .clk(gated_clk),
    .rst_n(reset_n),
    .in_valid(s_axis_tvalid),
    .in_ready(buffer_ready),
    .in_data(in_entry),
    .out_valid(head_valid),
    .out_ready(head_ready),
    .out_data(head_entry),
    .count(buffer_count)
  );

  assign {head_short, head_abandon, head_commit, head_pass, head_first, head_beat, head_lane,
          head_local, head_symbol, head_data} = head_entry;

  // head rules
  assign symbol_changed = symbol_seen && (head_symbol != last_symbol);
  assign window_full = (symbol_count >= window_limit);
  assign closes = symbol_changed && window_full;
  assign issue_close = head_valid && head_first && closes && !hold;
  assign take_first = head_valid && head_first && !closes && credit_available[head_lane];
  assign forward = take_first || (head_valid && head_pass);
  assign head_ready = take_first || !head_first;

  always_ff @(posedge gated_clk) begin
    if (!core_reset_n) begin
      symbol_seen <= 1'b0;
      last_symbol <= 10'd0;
      symbol_count <= 10'd0;
    end else if (issue_close) begin
      last_symbol <= head_symbol;
      symbol_count <= 10'd0;
    end else if (take_first) begin
      symbol_seen <= 1'b1;
      last_symbol <= head_symbol;
      symbol_count <= symbol_count + {9'd0, symbol_changed};
    end
  end

  // the hold is cleared by the merge, so it stays on the free-running clock
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      hold <= 1'b0;
    end else if (issue_close) begin
      hold <= 1'b1;
    end else if (window_taken) begin
      hold <= 1'b0;
    end
  end

  // snapshot broadcast
  always_ff @(posedge gated_clk) begin
    if (!core_reset_n) begin
      snap_valid <= 8'd0;
      snap_close <= 1'b0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        snap_valid[lane] <= forward && (head_lane == 3'(lane));
      end
      snap_close <= issue_close;
    end
  end

  // the lanes look at the beat only with snap_valid
  always_ff @(posedge gated_clk) begin
    snap_data <= head_data;
    snap_beat <= head_beat;
    snap_subband <= head_local;
    snap_symbol <= head_symbol;
  end

  // credits
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      credit_return <= 8'd0;
    end else begin
      credit_return <= snap_credit;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      credit_take[lane] = take_first && (head_lane == 3'(lane));
      credit_abandon[lane] = head_valid && head_abandon && (head_lane == 3'(lane));
      credit_available[lane] = (credit[lane] != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (!core_reset_n) begin
        credit[lane] <= 3'(ahm_pkg::RING_SLOTS);
      end else begin
        credit[lane] <= credit[lane] + {2'd0, credit_return[lane]} +
                        {2'd0, credit_abandon[lane]} - {2'd0, credit_take[lane]};
      end
    end
  end

  // lane wake: up with the handshake, down an edge after the lane's last held beat leaves
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      held_push[lane] = push && (in_first || in_pass) && (in_lane == 3'(lane));
      held_pop[lane] = forward && (head_lane == 3'(lane));
    end
  end

  // the counts follow the buffer, so they share its reset
  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (!reset_n) begin
        held[lane] <= 2'd0;
        lane_wake[lane] <= 1'b0;
      end else begin
        held[lane] <= held[lane] + {1'b0, held_push[lane]} - {1'b0, held_pop[lane]};
        lane_wake[lane] <= held_push[lane] || (held[lane] != 2'd0);
      end
    end
  end

  // snapshot and drop counters
  always_ff @(posedge gated_clk) begin
    if (!core_reset_n) begin
      snapshots <= 32'd0;
      dropped <= 32'd0;
    end else if (head_valid) begin
      if (head_commit) begin
        snapshots <= snapshots + 32'd1;
      end
      if (head_short || head_abandon) begin
        dropped <= dropped + 32'd1;
      end
    end
  end

endmodule
