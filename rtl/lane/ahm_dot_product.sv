module ahm_dot_product #(
  parameter int                     TERMS = 2,
  parameter int                     A_WIDTH = 16,
  parameter int                     DIGITS = 8,
  parameter int                     WIDTH = 32,
  parameter int                     EXTRA = 1,
  parameter logic [EXTRA*WIDTH-1:0] EXTRA_MASK = '1,
  parameter logic [WIDTH-1:0]       CONSTANT = '0
) (
  input  logic [A_WIDTH-1:0] multiplicand [TERMS],
  input  logic [DIGITS-1:0]  one [TERMS],
  input  logic [DIGITS-1:0]  two [TERMS],
  input  logic [DIGITS-1:0]  negative [TERMS],
  input  logic               negate [TERMS],
  input  logic [WIDTH-1:0]   extra [EXTRA],
  output logic [WIDTH-1:0]   result [2]
);

  localparam int ROWS_PER_TERM = DIGITS + 1;
  localparam int ROWS = TERMS * ROWS_PER_TERM + EXTRA;

  // bits that can be set: partial products, negation bits, extra rows
  function automatic logic [ROWS*WIDTH-1:0] row_mask();
    logic [ROWS*WIDTH-1:0] mask;
    mask = '0;
    for (int t = 0; t < TERMS; t++) begin
      for (int j = 0; j < DIGITS; j++) begin
        for (int b = 2 * j; b <= 2 * j + A_WIDTH && b < WIDTH; b++) begin
          mask[(t*ROWS_PER_TERM+j)*WIDTH+b] = 1'b1;
        end
        if (2 * j < WIDTH) begin
          mask[(t*ROWS_PER_TERM+DIGITS)*WIDTH+2*j] = 1'b1;
        end
      end
    end
    for (int k = 0; k < EXTRA * WIDTH; k++) begin
      mask[TERMS*ROWS_PER_TERM*WIDTH+k] = EXTRA_MASK[k];
    end
    return mask;
  endfunction

  // sign extensions of every partial product, plus the caller's constant
  function automatic logic [WIDTH-1:0] total_constant();
    logic [WIDTH-1:0] constant;
    constant = CONSTANT;
    for (int t = 0; t < TERMS; t++) begin
      for (int j = 0; j < DIGITS; j++) begin
        if (A_WIDTH + 2 * j < WIDTH) begin
          constant = constant - (WIDTH'(1) << (A_WIDTH + 2 * j));
        end
      end
    end
    return constant;
  endfunction

  logic [WIDTH-1:0] rows [ROWS];

  for (genvar t = 0; t < TERMS; t++) begin : g_term
    logic [WIDTH-1:0] term_rows [ROWS_PER_TERM];

    ahm_booth_rows #(
      .A_WIDTH(A_WIDTH),
      .DIGITS(DIGITS),
      .WIDTH(WIDTH)
    ) u_rows (
      .multiplicand(multiplicand[t]),
      .one(one[t]),
      .two(two[t]),
      .negative(negative[t]),
      .negate(negate[t]),
      .rows(term_rows)
    );

    for (genvar k = 0; k < ROWS_PER_TERM; k++) begin : g_copy
      assign rows[t*ROWS_PER_TERM+k] = term_rows[k];
    end
  end

  for (genvar k = 0; k < EXTRA; k++) begin : g_extra
    assign rows[TERMS*ROWS_PER_TERM+k] = extra[k];
  end

  ahm_csa_tree #(
    .ROWS(ROWS),
    .WIDTH(WIDTH),
    .MASK(row_mask()),
    .CONSTANT(total_constant())
  ) u_tree (
    .rows(rows),
    .result(result)
  );

endmodule
