module ahm_reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] denominator,
  output logic [4:0]  denominator_exponent,
  output logic        almost_valid,
  output logic [26:0] reciprocal_digits
);

  function automatic logic [15:0] seed(int index);
    int quotient;
    quotient = (1 << 23) / (129 + 2 * index);
    return 16'((quotient + 1) / 2);
  endfunction

  logic [4:0] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[3:0], in_valid};
    end
  end

  assign almost_valid = valid[4];

  // stage 1: normalise
  logic [4:0]  leading_one;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] normalised;
  logic [33:0] error_total;
  logic [33:0] product_total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] mantissa;

  always_comb begin
    leading_one = '0;
    for (int b = 0; b < 32; b++) begin
      if (denominator[b]) begin
        leading_one = 5'(b);
      end
    end
  end

  assign normalised = denominator << (5'd31 - leading_one);

  always_ff @(posedge clk) begin
    if (in_valid) begin
      denominator_exponent <= leading_one;
    end
    mantissa <= normalised[31:16];
  end

  // stage 2: seed table and digits of the mantissa
  logic [15:0] seed_value;
  logic [16:0] estimate;
  logic [8:0]  mantissa_one;
  logic [8:0]  mantissa_two;
  logic [8:0]  mantissa_negative;
  logic [26:0] mantissa_digits;

  always_comb begin
    seed_value = '0;
    for (int k = 0; k < 64; k++) begin
      if (mantissa[14:9] == 6'(k)) begin
        seed_value = seed(k);
      end
    end
  end

  ahm_booth_encode #(.WIDTH(18)) u_mantissa_encode (
    .value({2'b00, mantissa}),
    .one(mantissa_one),
    .two(mantissa_two),
    .negative(mantissa_negative)
  );

  always_ff @(posedge clk) begin
    estimate <= {1'b0, seed_value};
    mantissa_digits <= {mantissa_negative, mantissa_two, mantissa_one};
  end

  // stage 3: 2^31 + 2^14 - m q0 as carry-save rows
  logic [33:0] error_rows [2];
  logic [33:0] error_sum [2];

  ahm_dot_product #(
    .TERMS(1), .A_WIDTH(17), .DIGITS(9), .WIDTH(34), .EXTRA(1), .EXTRA_MASK('0),
    .CONSTANT(34'h0_8000_4000)
  ) u_error (
    .multiplicand('{estimate}),
    .one('{mantissa_digits[8:0]}),
    .two('{mantissa_digits[17:9]}),
    .negative('{mantissa_digits[26:18]}),
    .negate('{1'b1}),
    .extra('{34'd0}),
    .result(error_rows)
  );

  always_ff @(posedge clk) begin
    error_sum <= error_rows;
  end

  // stage 4: u and its digits
  logic [8:0]  correction_one;
  logic [8:0]  correction_two;
  logic [8:0]  correction_negative;
  logic [26:0] correction_digits;
  logic [16:0] estimate_held;

  assign error_total = error_sum[0] + error_sum[1];

  ahm_booth_encode #(.WIDTH(18)) u_correction_encode (
    .value({1'b0, error_total[31:15]}),
    .one(correction_one),
    .two(correction_two),
    .negative(correction_negative)
  );

  always_ff @(posedge clk) begin
    correction_digits <= {correction_negative, correction_two, correction_one};
    estimate_held <= estimate;
  end

  // stage 5: q0 u + 2^14 as carry-save rows
  logic [33:0] product_rows [2];
  logic [33:0] product_sum [2];

  ahm_dot_product #(
    .TERMS(1), .A_WIDTH(17), .DIGITS(9), .WIDTH(34), .EXTRA(1), .EXTRA_MASK('0),
    .CONSTANT(34'h4000)
  ) u_product (
    .multiplicand('{estimate_held}),
    .one('{correction_digits[8:0]}),
    .two('{correction_digits[17:9]}),
    .negative('{correction_digits[26:18]}),
    .negate('{1'b0}),
    .extra('{34'd0}),
    .result(product_rows)
  );

  always_ff @(posedge clk) begin
    product_sum <= product_rows;
  end

  // stage 6: q and its digits
  logic [15:0] saturated;
  logic [8:0]  reciprocal_one;
  logic [8:0]  reciprocal_two;
  logic [8:0]  reciprocal_negative;

  assign product_total = product_sum[0] + product_sum[1];
  assign saturated = (product_total[33:31] != 3'd0) ? 16'hffff : product_total[30:15];

  ahm_booth_encode #(.WIDTH(18)) u_reciprocal_encode (
    .value({2'b00, saturated}),
    .one(reciprocal_one),
    .two(reciprocal_two),
    .negative(reciprocal_negative)
  );

  always_ff @(posedge clk) begin
    if (valid[4]) begin
      reciprocal_digits <= {reciprocal_negative, reciprocal_two, reciprocal_one};
    end
  end

endmodule
