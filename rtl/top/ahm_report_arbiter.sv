module ahm_report_arbiter (
  input  logic        clk,
  input  logic        reset_n,

  input  logic [3:0]  column_valid,
  input  logic [3:0]  column_kind,
  input  logic [63:0] column_data [4],
  output logic [3:0]  column_take,
  input  logic        fault_valid,
  input  logic [63:0] fault_data,
  output logic        fault_take,

  output logic        report_valid,
  input  logic        report_ready,
  output logic [63:0] report_data,
  output logic        busy
);

  logic        queue_ready;
  logic [1:0]  report_count;
  logic [4:0]  request;
  logic [4:0]  grant;
  logic [2:0]  last;
  logic [63:0] granted_data;

  // five requesters, the first after the one granted last wins
  assign request = {fault_valid, column_valid & ~column_kind} & {5{queue_ready}};

  always_comb begin
    grant = 5'd0;
    case (last)
      3'd0: grant = first_of({request[0], request[4:1]}, 3'd1);
      3'd1: grant = first_of({request[1:0], request[4:2]}, 3'd2);
      3'd2: grant = first_of({request[2:0], request[4:3]}, 3'd3);
      3'd3: grant = first_of({request[3:0], request[4]}, 3'd4);
      default: grant = first_of(request, 3'd0);
    endcase
  end

  // lowest set bit of a rotated request vector, rotated back by start
  function automatic logic [4:0] first_of(input logic [4:0] rotated, input logic [2:0] start);
    logic [4:0] lowest;
    lowest = rotated & (~rotated + 5'd1);
    return (lowest << start) | (lowest >> (3'd5 - start));
  endfunction

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last <= 3'd4;
    end else begin
      for (int index = 0; index < 5; index++) begin
        if (grant[index]) begin
          last <= 3'(index);
        end
      end
    end
  end

  assign column_take = grant[3:0];
  assign fault_take = grant[4];

  always_comb begin
    granted_data = 64'd0;
    for (int index = 0; index < 4; index++) begin
      granted_data = granted_data | (column_data[index] & {64{grant[index]}});
    end
    granted_data = granted_data | (fault_data & {64{grant[4]}});
  end

  // report queue
  ahm_fifo #(
    .WIDTH(64),
    .DEPTH(ahm_pkg::REPORT_DEPTH)
  ) u_report (
    .clk(clk),
    .rst_n(reset_n),
    .in_valid(grant != 5'd0),
    .in_ready(queue_ready),
    .in_data(granted_data),
    .out_valid(report_valid),
    .out_ready(report_ready),
    .out_data(report_data),
    .count(report_count)
  );

  assign busy = (report_count != 2'd0);

endmodule
