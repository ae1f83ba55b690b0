module ahm_column #(
  parameter int COLUMN = 0
) (
  input  logic        clk,
  input  logic        reset_n,

  input  logic [1:0]  lane_valid,
  output logic [1:0]  lane_ready,
  input  logic [1:0]  lane_kind,
  input  logic [63:0] lane_data [2],

  output logic        head_valid,
  output logic        head_kind,
  output logic [63:0] head_data,
  input  logic        head_ready,
  output logic        busy
);

  logic [1:0]  input_valid;
  logic [1:0]  input_ready;
  logic [64:0] input_data [2];
  logic [1:0]  input_count [2];

  logic        column_ready;
  logic [64:0] column_data;
  logic [1:0]  column_count;

  logic [1:0]  request;
  logic [1:0]  grant;
  logic        last_upper;
  logic        lock_upper;
  logic [5:0]  sweep_words;
  logic        granted_kind;
  logic [63:0] granted_data;
  logic [2:0]  granted_lane;

  // lane input queues
  for (genvar side = 0; side < 2; side++) begin : g_input
    ahm_fifo #(
      .WIDTH(65),
      .DEPTH(ahm_pkg::LANE_IN_DEPTH)
    ) u_input (
      .clk(clk),
      .rst_n(reset_n),
      .in_valid(lane_valid[side]),
      .in_ready(lane_ready[side]),
      .in_data({lane_kind[side], lane_data[side]}),
      .out_valid(input_valid[side]),
      .out_ready(input_ready[side]),
      .out_data(input_data[side]),
      .count(input_count[side])
    );
  end

  // column arbiter, whole sweeps at a time
  assign request = input_valid & {2{column_ready}};

  always_comb begin
    grant = 2'b00;
    if (sweep_words != 6'd0) begin
      grant[lock_upper] = request[lock_upper];
    end else if (request == 2'b11) begin
      grant[!last_upper] = 1'b1;
    end else begin
      grant = request;
    end
  end

  assign input_ready = grant;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_upper <= 1'b1;
      lock_upper <= 1'b0;
      sweep_words <= 6'd0;
    end else if (grant != 2'b00) begin
      last_upper <= grant[1];
      if (granted_kind) begin
        lock_upper <= grant[1];
        sweep_words <= sweep_words + 6'd1;
      end
    end
  end

  // the lane number goes into bits [58:56] of a report
  assign granted_kind = grant[1] ? input_data[1][64] : input_data[0][64];
  assign granted_data = grant[1] ? input_data[1][63:0] : input_data[0][63:0];
  assign granted_lane = grant[1] ? 3'(COLUMN + 4) : 3'(COLUMN);
  assign column_data = granted_kind ? {1'b1, granted_data}
                                    : {1'b0, granted_data[63:59], granted_lane, granted_data[55:0]};

  // column queue
  ahm_fifo #(
    .WIDTH(65),
    .DEPTH(ahm_pkg::COLUMN_DEPTH)
  ) u_column (
    .clk(clk),
    .rst_n(reset_n),
    .in_valid(grant != 2'b00),
    .in_ready(column_ready),
    .in_data(column_data),
    .out_valid(head_valid),
    .out_ready(head_ready),
    .out_data({head_kind, head_data}),
    .count(column_count)
  );

  assign busy = (input_count[0] != 2'd0) || (input_count[1] != 2'd0) || (column_count != 2'd0);

endmodule
