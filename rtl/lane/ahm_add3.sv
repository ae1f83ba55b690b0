module ahm_add3 #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] sum
);

  // one carry-save level ahead of a two-input adder, so that synthesis
  // never sees a three-operand sum
  logic [WIDTH-1:0] pair [2];

  ahm_csa_tree #(
    .ROWS(3),
    .WIDTH(WIDTH)
  ) u_level (
    .rows('{a, b, c}),
    .result(pair)
  );

  assign sum = pair[0] + pair[1];

endmodule
