module ahm_gain_unit (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        projection_valid,
  input  logic [1:0]  projection_rank,
  input  logic [47:0] projection_digits [4],
  input  logic [47:0] column_digits,

  input  logic        pass_active,
  input  logic [8:0]  pass_count,
  input  logic        pass_update,
  input  logic        pass_project,
  input  logic        same_subband,
  input  logic [2:0]  current_subband,
  input  logic [2:0]  next_subband,

  input  logic        sample,
  input  logic [15:0] beta,
  input  logic [15:0] inv_beta,
  input  logic        adapt,

  output logic        matrix_read_enable,
  output logic [5:0]  matrix_read_address,
  input  logic [63:0] matrix_read_data,
  output logic        matrix_write_enable,
  output logic [5:0]  matrix_write_address,
  output logic [63:0] matrix_write_data,

  output logic [31:0] gain [4],
  output logic        update,
  output logic        weight_restart,
  output logic [4:0]  denominator_exponent
);

  // pass edges of the matrix work
  localparam int PU_START = 23;
  localparam int PU_STEPS = 7;
  localparam int WRITE_START = 140;
  localparam int READ_START = 156;
  localparam int READ_DONE = READ_START + 3;

  function automatic logic [31:0] saturate32(logic signed [63:0] value);
    if (value > 64'sh7fff_ffff) begin
      return 32'h7fff_ffff;
    end else if (value < -64'sh8000_0000) begin
      return 32'h8000_0000;
    end
    return value[31:0];
  endfunction

  function automatic logic [15:0] saturate16(logic signed [63:0] value);
    if (value > 64'sd32767) begin
      return 16'h7fff;
    end else if (value < -64'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // carry out of the low bits that rounding discards
  function automatic logic low_carry(logic [63:0] a, logic [63:0] b, logic [6:0] width);
    logic [64:0] total;
    total = {1'b0, a} + {1'b0, b};
    return total[width];
  endfunction

  // upper-triangle position of an off-diagonal entry, row < column
  function automatic logic [2:0] entry(logic [1:0] row, logic [1:0] column);
    case ({row, column})
      4'b0001: return 3'd0;
      4'b0010: return 3'd1;
      4'b0011: return 3'd2;
      4'b0110: return 3'd3;
      4'b0111: return 3'd4;
      default: return 3'd5;
    endcase
  endfunction

  // P of the next snapshot's subband
  logic [31:0] diagonal [4];
  logic [31:0] off_real [6];
  logic [31:0] off_imag [6];

  // h of the projected snapshot
  logic [31:0] h_real [4];
  logic [31:0] h_imag [4];

  // column and denominator trees
  logic        h_ready;
  logic [1:0]  column;
  logic [31:0] column_real [4];
  logic [31:0] column_imag [4];
  logic [3:0]  above_column;
  logic [3:0]  below_column;
  logic [51:0] array_rows [8][2];
  logic [51:0] array_sum [8][2];

  assign column = projection_rank;
  assign above_column = 4'b1110 << column;
  assign below_column = ~above_column & ~(4'b0001 << column);

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      if (!above_column[r] && !below_column[r]) begin
        column_real[r] = diagonal[r];
        column_imag[r] = '0;
      end else if (below_column[r]) begin
        column_real[r] = off_real[entry(2'(r), column)];
        column_imag[r] = off_imag[entry(2'(r), column)];
      end else begin
        column_real[r] = off_real[entry(column, 2'(r))];
        column_imag[r] = off_imag[entry(column, 2'(r))];
      end
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_rank
    logic [31:0] multiplicand_real [2];
    logic [31:0] multiplicand_imag [2];
    logic [23:0] digits_real [2];
    logic [23:0] digits_imag [2];
    logic        negate_real;
    logic        negate_imag;

    // hI += PR yI - PI yQ, hQ += PR yQ + PI yI; the denominator takes the
    // real trees for yI hI + yQ hQ of this rank
    assign multiplicand_real[0] = h_ready ? h_real[r] : column_real[r];
    assign multiplicand_real[1] = h_ready ? h_imag[r] : column_imag[r];
    assign digits_real[0] = h_ready ? projection_digits[r][23:0] : column_digits[23:0];
    assign digits_real[1] = h_ready ? projection_digits[r][47:24] : column_digits[47:24];
    assign negate_real = !h_ready && below_column[r];

    assign multiplicand_imag[0] = column_real[r];
    assign multiplicand_imag[1] = column_imag[r];
    assign digits_imag[0] = column_digits[47:24];
    assign digits_imag[1] = column_digits[23:0];
    assign negate_imag = above_column[r];

    ahm_dot_product #(
      .TERMS(2), .A_WIDTH(32), .DIGITS(8), .WIDTH(52), .EXTRA(1), .EXTRA_MASK('0)
    ) u_real (
      .multiplicand(multiplicand_real),
      .one('{digits_real[0][7:0], digits_real[1][7:0]}),
      .two('{digits_real[0][15:8], digits_real[1][15:8]}),
      .negative('{digits_real[0][23:16], digits_real[1][23:16]}),
      .negate('{1'b0, negate_real}),
      .extra('{52'd0}),
      .result(array_rows[2*r])
    );

    ahm_dot_product #(
      .TERMS(2), .A_WIDTH(32), .DIGITS(8), .WIDTH(52), .EXTRA(1), .EXTRA_MASK('0)
    ) u_imag (
      .multiplicand(multiplicand_imag),
      .one('{digits_imag[0][7:0], digits_imag[1][7:0]}),
      .two('{digits_imag[0][15:8], digits_imag[1][15:8]}),
      .negative('{digits_imag[0][23:16], digits_imag[1][23:16]}),
      .negate('{1'b0, negate_imag}),
      .extra('{52'd0}),
      .result(array_rows[2*r+1])
    );
  end

  // stage 1 of a column or of the denominator
  logic       column_valid;
  logic [1:0] column_held;
  logic       denominator_rows_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
      denominator_rows_valid <= 1'b0;
    end else begin
      column_valid <= projection_valid;
      denominator_rows_valid <= h_ready;
    end
  end

  always_ff @(posedge clk) begin
    array_sum <= array_rows;
    column_held <= column;
  end

  // stage 2: h as row pairs, column by column, rounding constant preloaded;
  // only the carry out of the rounded-off bits is resolved here
  logic [51:0] h_sum [8][2];
  logic [39:0] h_high [8][2];
  logic [7:0]  h_carry;
  logic        h_sum_done;

  for (genvar t = 0; t < 8; t++) begin : g_h_sum
    logic [51:0] h_next [2];

    ahm_csa_tree #(.ROWS(4), .WIDTH(52)) u_level (
      .rows('{column_held == 2'd0 ? 52'h800 : h_sum[t][0], column_held == 2'd0 ? 52'd0 : h_sum[t][1],
              array_sum[t][0], array_sum[t][1]}),
      .result(h_next)
    );

    always_ff @(posedge clk) begin
      if (column_valid) begin
        h_sum[t] <= h_next;
        h_high[t] <= '{h_next[0][51:12], h_next[1][51:12]};
        h_carry[t] <= low_carry(64'(h_next[0][11:0]), 64'(h_next[1][11:0]), 12);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_sum_done <= 1'b0;
      h_ready <= 1'b0;
    end else begin
      h_sum_done <= column_valid && column_held == 2'd3;
      h_ready <= h_sum_done;
    end
  end

  // stage 3: h
  logic [39:0] h_total [8];
  logic [7:0]  h_clipped;
  logic        h_overflow;

  for (genvar t = 0; t < 8; t++) begin : g_h_total
    assign h_total[t] = h_high[t][0] + h_high[t][1] + 40'(h_carry[t]);
    assign h_clipped[t] = !(&h_total[t][39:31] || !(|h_total[t][39:31]));
  end

  always_ff @(posedge clk) begin
    if (h_sum_done) begin
      for (int r = 0; r < 4; r++) begin
        h_real[r] <= saturate32(64'($signed(h_total[2*r])));
        h_imag[r] <= saturate32(64'($signed(h_total[2*r+1])));
      end
      h_overflow <= |h_clipped;
    end
  end

  // denominator: reduce the four rank sums with beta 2^21 + 2^11
  logic [15:0] beta_sampled;
  logic [15:0] inv_beta_sampled;
  logic        adapt_sampled;
  logic [51:0] denominator_rows [9];
  logic [51:0] denominator_reduced [2];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [51:0] denominator_sum [2];
  /* verilator lint_on UNUSEDSIGNAL */
  logic        denominator_sum_valid;
  logic        denominator_valid;
  logic [31:0] denominator;
  logic        denominator_overflow;

  always_ff @(posedge clk) begin
    if (sample) begin
      beta_sampled <= beta;
      inv_beta_sampled <= inv_beta;
      adapt_sampled <= adapt;
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_denominator_rows
    assign denominator_rows[2*r] = array_sum[2*r][0];
    assign denominator_rows[2*r+1] = array_sum[2*r][1];
  end
  assign denominator_rows[8] = {15'd0, beta_sampled, 21'd0};

  ahm_csa_tree #(
    .ROWS(9),
    .WIDTH(52),
    .MASK({52'h00_001f_ffe0_0000, {8{52'hf_ffff_ffff_ffff}}}),
    .CONSTANT(52'h800)
  ) u_denominator_tree (
    .rows(denominator_rows),
    .result(denominator_reduced)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      denominator_sum_valid <= 1'b0;
      denominator_valid <= 1'b0;
    end else begin
      denominator_sum_valid <= denominator_rows_valid;
      denominator_valid <= denominator_sum_valid;
    end
  end

  logic denominator_carry;

  always_ff @(posedge clk) begin
    denominator_sum <= '{52'(denominator_reduced[0][51:12]), 52'(denominator_reduced[1][51:12])};
    denominator_carry <= low_carry(64'(denominator_reduced[0][11:0]), 64'(denominator_reduced[1][11:0]), 12);
  end

  logic [39:0] denominator_scaled;

  assign denominator_scaled = denominator_sum[0][39:0] + denominator_sum[1][39:0] + 40'(denominator_carry);

  // y^H P y of 0.5 or more: d = beta + y^H P y at or above beta 2^9 + 2^23, tested on the clamped
  // d one edge after it is written (a d clamped to 1 is below the bound, one clamped to 2^32 - 1
  // above it, as the unclamped value is)
  logic [31:0] loud_bound;
  logic        denominator_loud;

  always_ff @(posedge clk) begin
    loud_bound <= {7'd0, beta_sampled, 9'd0} + 32'h0080_0000;
    if (denominator_valid) begin
      denominator_loud <= denominator >= loud_bound;
    end
  end

  always_ff @(posedge clk) begin
    if (denominator_sum_valid) begin
      denominator_overflow <= !denominator_scaled[39] && denominator_scaled[38:32] != 7'd0;
      if (denominator_scaled[39]) begin
        denominator <= 32'd1;
      end else if (denominator_scaled[38:32] != 7'd0) begin
        denominator <= 32'hffff_ffff;
      end else if (denominator_scaled[31:0] == 32'd0) begin
        denominator <= 32'd1;
      end else begin
        denominator <= denominator_scaled[31:0];
      end
    end
  end

  // reciprocal
  logic        reciprocal_almost;
  logic [4:0]  exponent;
  logic [26:0] reciprocal_digits;

  ahm_reciprocal u_reciprocal (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(denominator_valid),
    .denominator(denominator),
    .denominator_exponent(exponent),
    .almost_valid(reciprocal_almost),
    .reciprocal_digits(reciprocal_digits)
  );

  assign denominator_exponent = exponent;

  // gain and matrix trees; operands are registered one edge ahead
  logic [2:0]  gain_step;
  logic [1:0]  gain_rank [3];
  logic [1:0]  gain_operand_rank;
  logic [33:0] tree_multiplicand [2];
  logic [26:0] tree_digits [2];
  logic        tree_negate;
  logic [51:0] tree_extra;
  logic [26:0] digits_used [2];
  logic [51:0] tree_rows [2][2];
  logic [51:0] tree_sum [2][2];

  logic        matrix_update;
  logic        restart;
  logic [3:0]  matrix_index;
  logic [2:0]  matrix_step;
  logic        matrix_load;
  logic [2:0]  matrix_load_word;
  logic [2:0]  write_word;
  logic [2:0]  read_word;

  // h_r is loaded for ranks 0 to 3, rank 0 at the edge that loads q
  logic gain_load;
  logic gain_loading;
  logic [1:0] load_rank;

  assign gain_load = reciprocal_almost || gain_loading;
  assign load_rank = reciprocal_almost ? 2'd0 : gain_operand_rank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain_loading <= 1'b0;
      gain_operand_rank <= '0;
    end else if (gain_load) begin
      gain_loading <= load_rank != 2'd3;
      gain_operand_rank <= load_rank + 2'd1;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_gain_tree
    assign digits_used[k] = gain_step[0] ? reciprocal_digits : tree_digits[k];

    ahm_dot_product #(
      .TERMS(1), .A_WIDTH(34), .DIGITS(9), .WIDTH(52), .EXTRA(1), .EXTRA_MASK(52'h7fff_ffff)
    ) u_tree (
      .multiplicand('{tree_multiplicand[k]}),
      .one('{digits_used[k][8:0]}),
      .two('{digits_used[k][17:9]}),
      .negative('{digits_used[k][26:18]}),
      .negate('{k == 1 && tree_negate}),
      .extra('{k == 0 ? tree_extra : (gain_step[0] ? tree_extra : 52'd0)}),
      .result(tree_rows[k])
    );
  end

  // matrix update steps: 0 operands, 1 rows, 2 rounded g conj(h),
  // 3 v and its operands, 4 rows, 5 sum, 6 P'
  logic        matrix_diagonal;
  logic        matrix_imag;
  logic [1:0]  matrix_row;
  logic [1:0]  matrix_column;
  logic [2:0]  matrix_entry;
  logic [31:0] matrix_value;
  logic [31:0] matrix_value_held;
  logic [15:0] gain_real;
  logic [15:0] gain_imag;
  logic [8:0]  gi_one;
  logic [8:0]  gi_two;
  logic [8:0]  gi_negative;
  logic [8:0]  gq_one;
  logic [8:0]  gq_two;
  logic [8:0]  gq_negative;
  logic [8:0]  ib_one;
  logic [8:0]  ib_two;
  logic [8:0]  ib_negative;
  logic        matrix_hold;
  logic [15:0] matrix_scale;
  logic [33:0] rounded_product;
  logic [33:0] difference;
  logic [37:0] scaled_product;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [51:0] product_total;
  logic [51:0] scaled_total;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    matrix_diagonal = matrix_index < 4'd4;
    matrix_imag = matrix_index >= 4'd10;
    matrix_entry = matrix_imag ? 3'(matrix_index - 4'd10) : 3'(matrix_index - 4'd4);
    case (matrix_entry)
      3'd0: {matrix_row, matrix_column} = 4'b0001;
      3'd1: {matrix_row, matrix_column} = 4'b0010;
      3'd2: {matrix_row, matrix_column} = 4'b0011;
      3'd3: {matrix_row, matrix_column} = 4'b0110;
      3'd4: {matrix_row, matrix_column} = 4'b0111;
      default: {matrix_row, matrix_column} = 4'b1011;
    endcase
    if (matrix_diagonal) begin
      matrix_row = matrix_index[1:0];
      matrix_column = matrix_index[1:0];
      matrix_value = diagonal[matrix_index[1:0]];
    end else if (matrix_imag) begin
      matrix_value = off_imag[matrix_entry];
    end else begin
      matrix_value = off_real[matrix_entry];
    end
  end

  assign gain_real = gain[matrix_row][15:0];
  assign gain_imag = gain[matrix_row][31:16];

  ahm_booth_encode #(.WIDTH(18)) u_gi_encode (
    .value({{2{gain_real[15]}}, gain_real}), .one(gi_one), .two(gi_two), .negative(gi_negative));
  ahm_booth_encode #(.WIDTH(18)) u_gq_encode (
    .value({{2{gain_imag[15]}}, gain_imag}), .one(gq_one), .two(gq_two), .negative(gq_negative));
  // a pass that starts with a diagonal part of P outside [0, 2^27) scales by 1.0, not inv_beta,
  // so that a subband without signal keeps its P instead of inflating it
  assign matrix_scale = matrix_hold ? 16'h4000 : inv_beta_sampled;

  ahm_booth_encode #(.WIDTH(18)) u_ib_encode (
    .value({2'b00, matrix_scale}), .one(ib_one), .two(ib_two), .negative(ib_negative));

  logic [51:0] product_pair [2];

  ahm_csa_tree #(
    .ROWS(4),
    .WIDTH(52),
    .CONSTANT(52'h4000)
  ) u_product_tree (
    .rows('{tree_sum[0][0], tree_sum[0][1], tree_sum[1][0], tree_sum[1][1]}),
    .result(product_pair)
  );

  assign product_total = product_pair[0] + product_pair[1];
  assign scaled_total = tree_sum[0][0] + tree_sum[0][1];
  assign difference = {{2{matrix_value_held[31]}}, matrix_value_held} - rounded_product;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      matrix_update <= 1'b0;
      matrix_index <= '0;
      matrix_step <= '0;
    end else if (pass_active && pass_update && (update || restart) && pass_count == 9'(PU_START)) begin
      matrix_update <= 1'b1;
      matrix_index <= '0;
      matrix_step <= '0;
    end else if (matrix_update) begin
      if (matrix_step == 3'(PU_STEPS - 1)) begin
        matrix_step <= '0;
        matrix_index <= matrix_index + 4'd1;
        matrix_update <= matrix_index != 4'd15;
      end else begin
        matrix_step <= matrix_step + 3'd1;
      end
    end
  end

  // ceiling test on P before the update, frozen while the update runs; P is high when any
  // diagonal part is negative or at or above 2^25 (2.0), and raised when every diagonal part lies
  // at or above 2^26 (4.0)
  logic matrix_high;
  logic matrix_raised;

  always_ff @(posedge clk) begin
    if (!matrix_update) begin
      matrix_hold <= |{diagonal[0][31:27], diagonal[1][31:27], diagonal[2][31:27], diagonal[3][31:27]};
      matrix_high <= |{diagonal[0][31:25], diagonal[1][31:25], diagonal[2][31:25], diagonal[3][31:25]};
      matrix_raised <= &{!diagonal[0][31] && |diagonal[0][30:26], !diagonal[1][31] && |diagonal[1][30:26],
                         !diagonal[2][31] && |diagonal[2][30:26], !diagonal[3][31] && |diagonal[3][30:26]};
    end
  end

  always_ff @(posedge clk) begin
    if (gain_load) begin
      tree_multiplicand[0] <= {{2{h_real[load_rank][31]}}, h_real[load_rank]};
      tree_multiplicand[1] <= {{2{h_imag[load_rank][31]}}, h_imag[load_rank]};
      tree_negate <= 1'b0;
      tree_extra <= (exponent == 5'd0) ? 52'd0 : (52'd1 << (exponent - 5'd1));
    end else if (matrix_update && matrix_step == 3'd0) begin
      // Re: gI hI + gQ hQ, Im: gQ hI - gI hQ
      tree_multiplicand[0] <= {{2{h_real[matrix_column][31]}}, h_real[matrix_column]};
      tree_multiplicand[1] <= {{2{h_imag[matrix_column][31]}}, h_imag[matrix_column]};
      tree_digits[0] <= matrix_imag ? {gq_negative, gq_two, gq_one} : {gi_negative, gi_two, gi_one};
      tree_digits[1] <= matrix_imag ? {gi_negative, gi_two, gi_one} : {gq_negative, gq_two, gq_one};
      tree_negate <= matrix_imag;
      tree_extra <= '0;
    end else if (matrix_update && matrix_step == 3'd3) begin
      tree_multiplicand[0] <= difference;
      tree_digits[0] <= {ib_negative, ib_two, ib_one};
      tree_extra <= 52'h2000;
    end
  end

  always_ff @(posedge clk) begin
    tree_sum <= tree_rows;
    rounded_product <= product_total[48:15];
    matrix_value_held <= matrix_value;
    scaled_product <= scaled_total[51:14];
    if (matrix_update && matrix_step == 3'd6) begin
      if (matrix_diagonal) begin
        diagonal[matrix_index[1:0]] <= restart ? 32'h0100_0000 : saturate32(64'($signed(scaled_product)));
      end else if (matrix_imag) begin
        off_imag[matrix_entry] <= restart ? 32'd0 : saturate32(64'($signed(scaled_product)));
      end else begin
        off_real[matrix_entry] <= restart ? 32'd0 : saturate32(64'($signed(scaled_product)));
      end
    end else if (matrix_load) begin
      case (matrix_load_word)
        3'd0: {diagonal[1], diagonal[0]} <= matrix_read_data;
        3'd1: {diagonal[3], diagonal[2]} <= matrix_read_data;
        default: {off_imag[matrix_load_word - 3'd2], off_real[matrix_load_word - 3'd2]} <= matrix_read_data;
      endcase
    end
  end

  // gain stages: 1 rows, 2 sums, 3 shift by E and saturate
  logic [51:0] gain_total [2];
  logic [51:0] gain_sum [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain_step <= '0;
    end else begin
      gain_step <= {gain_step[1:0], gain_load};
    end
  end

  always_ff @(posedge clk) begin
    gain_rank[0] <= load_rank;
    for (int k = 1; k < 3; k++) begin
      gain_rank[k] <= gain_rank[k-1];
    end
  end

  assign gain_sum[0] = tree_sum[0][0] + tree_sum[0][1];
  assign gain_sum[1] = tree_sum[1][0] + tree_sum[1][1];

  logic [51:0] gain_shifted [2];
  logic        gain_clipped;
  logic        gain_overflow;
  logic        clipped;
  logic        overflow_restart;
  logic        gain_hold;

  assign gain_shifted[0] = $signed(gain_total[0]) >>> exponent[2:0];
  assign gain_shifted[1] = $signed(gain_total[1]) >>> exponent[2:0];
  assign gain_clipped = !(&gain_shifted[0][51:15] || !(|gain_shifted[0][51:15]))
                        || !(&gain_shifted[1][51:15] || !(|gain_shifted[1][51:15]));

  always_ff @(posedge clk) begin
    // the shift by E is split: multiples of 8 here, the rest in stage 3
    gain_total[0] <= $signed(gain_sum[0]) >>> {exponent[4:3], 3'b000};
    gain_total[1] <= $signed(gain_sum[1]) >>> {exponent[4:3], 3'b000};
    if (gain_step[2]) begin
      gain[gain_rank[2]] <= {saturate16(64'($signed(gain_shifted[1]))), saturate16(64'($signed(gain_shifted[0])))};
      clipped <= gain_clipped || (gain_rank[2] != 2'd0 && clipped);
    end
  end

  // h or d out of range, a snapshot with d of 2.0 or more on a high P, or one
  // with y^H P y of 0.5 or more on a raised P: the gain is not taken, and W
  // and P restart at their initial values so that P stays positive definite.
  // A clipped gain part restarts P alone, and W as well when P was held.
  assign gain_overflow = h_overflow || denominator_overflow || (matrix_high && exponent >= 5'd25)
                         || (matrix_raised && denominator_loud);

  always_ff @(posedge clk) begin
    if (gain_step[2] && gain_rank[2] == 2'd0) begin
      gain_hold <= matrix_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update <= 1'b0;
      overflow_restart <= 1'b0;
    end else if (gain_step[2] && gain_rank[2] == 2'd0) begin
      update <= adapt_sampled && !gain_overflow;
      overflow_restart <= adapt_sampled && gain_overflow;
    end
  end

  assign restart = overflow_restart || (update && clipped);
  assign weight_restart = overflow_restart || (update && clipped && gain_hold);

  // matrix write-back and load of the next subband
  assign write_word = 3'(pass_count - 9'(WRITE_START));
  assign read_word = 3'(pass_count - 9'(READ_START));
  assign matrix_load_word = 3'(pass_count - 9'(READ_DONE));

  assign matrix_write_enable = pass_active && pass_update && (update || restart)
                               && pass_count >= 9'(WRITE_START) && pass_count < 9'(WRITE_START + 8);
  assign matrix_write_address = {current_subband, write_word};

  always_comb begin
    case (write_word)
      3'd0: matrix_write_data = {diagonal[1], diagonal[0]};
      3'd1: matrix_write_data = {diagonal[3], diagonal[2]};
      default: matrix_write_data = {off_imag[write_word - 3'd2], off_real[write_word - 3'd2]};
    endcase
  end

  assign matrix_read_enable = pass_active && pass_project && !(pass_update && same_subband)
                              && pass_count >= 9'(READ_START) && pass_count < 9'(READ_START + 8);
  assign matrix_read_address = {next_subband, read_word};
  assign matrix_load = pass_active && pass_project && !(pass_update && same_subband)
                       && pass_count >= 9'(READ_DONE) && pass_count < 9'(READ_DONE + 8);

endmodule
