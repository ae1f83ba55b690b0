module ahm_booth_rows #(
  parameter int A_WIDTH = 16,
  parameter int DIGITS = 8,
  parameter int WIDTH = 32
) (
  input  logic [A_WIDTH-1:0] multiplicand,
  input  logic [DIGITS-1:0]  one,
  input  logic [DIGITS-1:0]  two,
  input  logic [DIGITS-1:0]  negative,
  input  logic               negate,
  output logic [WIDTH-1:0]   rows [DIGITS+1]
);

  // each row carries an inverted sign bit instead of its sign extension; the
  // parent adds the constant that restores the extensions, and the last row
  // holds the +1 of every negated row
  logic [A_WIDTH:0] extended;
  logic [A_WIDTH:0] doubled;
  logic [WIDTH-1:0] negation_bits;

  assign extended = {multiplicand[A_WIDTH-1], multiplicand};
  assign doubled = {multiplicand, 1'b0};

  for (genvar j = 0; j < DIGITS; j++) begin : g_row
    logic             invert;
    logic [A_WIDTH:0] magnitude;
    logic [A_WIDTH:0] partial;
    logic [WIDTH-1:0] row;

    assign invert = negative[j] ^ negate;
    assign magnitude = ({(A_WIDTH + 1){one[j]}} & extended) | ({(A_WIDTH + 1){two[j]}} & doubled);
    assign partial = magnitude ^ {(A_WIDTH + 1){invert}};
    assign row = WIDTH'({~partial[A_WIDTH], partial[A_WIDTH-1:0]});
    assign rows[j] = row << (2 * j);
  end

  for (genvar b = 0; b < WIDTH; b++) begin : g_negation
    if (b % 2 == 0 && b / 2 < DIGITS) begin : g_used
      assign negation_bits[b] = negative[b/2] ^ negate;
    end else begin : g_unused
      assign negation_bits[b] = 1'b0;
    end
  end

  assign rows[DIGITS] = negation_bits;

endmodule
