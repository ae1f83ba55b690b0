module ahm_weight_array (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                issue_update,
  input  logic                issue_project,
  input  logic [7:0]          issue_row,
  input  logic [2:0]          current_subband,
  input  logic [1:0]          current_slot,
  input  logic [2:0]          next_subband,
  input  logic [1:0]          next_slot,
  input  logic                same_subband,
  input  logic                update,
  input  logic                restart,
  input  logic [31:0]         gain [4],

  output logic [7:0]          weight_read_enable,
  output logic [6:0]          weight_read_address [8],
  input  logic [63:0]         weight_read_data [8],
  output logic                weight_write_enable,
  output logic [6:0]          weight_write_address,
  output logic [63:0]         weight_write_data,

  output logic                ring_read_enable,
  output logic [5:0]          ring_read_address,
  input  logic [127:0]        ring_read_data,

  output logic                health_read_enable,
  output logic [5:0]          health_read_address,
  input  logic [63:0]         health_read_data,
  output logic                health_write_enable,
  output logic [5:0]          health_write_address,
  output logic [63:0]         health_write_data,

  output logic                projection_valid,
  output logic [1:0]          projection_rank,
  output logic [47:0]         projection_digits [4],
  output logic [47:0]         column_digits,
  output logic [31:0]         residual_energy
);

  localparam int STAGES = 19;
  localparam int PROJECT_STAGES = 15;

  // row control travels with the data; stage k loads at issue + k
  logic [STAGES-1:0]         row_update;
  logic [PROJECT_STAGES-1:0] row_project;
  logic [7:0]                row_index [STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_update <= '0;
      row_project <= '0;
    end else begin
      row_update <= {row_update[STAGES-2:0], issue_update};
      row_project <= {row_project[PROJECT_STAGES-2:0], issue_project};
    end
  end

  always_ff @(posedge clk) begin
    row_index[0] <= issue_row;
    for (int k = 1; k < STAGES; k++) begin
      row_index[k] <= row_index[k-1];
    end
  end

  function automatic logic [15:0] saturate16(logic signed [63:0] value);
    if (value > 64'sd32767) begin
      return 16'h7fff;
    end else if (value < -64'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [31:0] add_saturate32(logic [31:0] sum, logic [31:0] term);
    logic [32:0] total;
    total = {1'b0, sum} + {1'b0, term};
    return total[32] ? 32'hffff_ffff : total[31:0];
  endfunction

  // carry out of the low bits that rounding discards
  function automatic logic low_carry(logic [63:0] a, logic [63:0] b, logic [6:0] width);
    logic [64:0] total;
    total = {1'b0, a} + {1'b0, b};
    return total[width];
  endfunction

  // digit bundle of a 16-bit value: {negative, two, one}
  function automatic logic [23:0] pack_digits(logic [7:0] one, logic [7:0] two, logic [7:0] negative);
    return {negative, two, one};
  endfunction

  // weight reads: the update stream reads its subband at issue, the
  // projection stream reads the next subband nine edges later
  logic        project_read;
  logic [6:0]  project_address;

  assign project_read = row_project[8] && !same_subband && !row_index[8][0];
  assign project_address = row_index[8][7:1];

  for (genvar k = 0; k < 8; k++) begin : g_weight_read
    logic update_read;
    logic next_read;

    assign update_read = issue_update && !issue_row[0] && (current_subband == 3'(k));
    assign next_read = project_read && (next_subband == 3'(k));
    assign weight_read_enable[k] = update_read || next_read;
    assign weight_read_address[k] = update_read ? issue_row[7:1] : project_address;
  end

  // ring reads: current beat at issue of rows 16b, next beat eight edges later
  logic current_beat_read;
  logic next_beat_read;

  assign current_beat_read = issue_update && (issue_row[3:0] == 4'd0);
  assign next_beat_read = row_project[7] && (row_index[7][3:0] == 4'd0);
  assign ring_read_enable = current_beat_read || next_beat_read;
  assign ring_read_address = current_beat_read ? {current_slot, issue_row[7:4]} : {next_slot, row_index[7][7:4]};

  // stage 3: weight word and projection of this rank
  logic [63:0] current_word;
  logic [31:0] weight_row;
  logic [47:0] projection_row;

  always_comb begin
    current_word = '0;
    for (int k = 0; k < 8; k++) begin
      if (current_subband == 3'(k)) begin
        current_word = weight_read_data[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    weight_row <= row_index[2][0] ? current_word[63:32] : current_word[31:0];
    projection_row <= projection_digits[row_index[2][1:0]];
  end

  // stage 4: minus W y as carry-save rows
  logic [15:0] residual_multiplicand [2];
  logic [7:0]  y_one [2];
  logic [7:0]  y_two [2];
  logic [7:0]  y_negative [2];
  logic [35:0] residual_rows_i [2];
  logic [35:0] residual_rows_q [2];
  logic [35:0] residual_sum_i [2];
  logic [35:0] residual_sum_q [2];

  assign residual_multiplicand[0] = weight_row[15:0];
  assign residual_multiplicand[1] = weight_row[31:16];
  for (genvar c = 0; c < 2; c++) begin : g_y_digits
    assign y_one[c] = projection_row[24*c +: 8];
    assign y_two[c] = projection_row[24*c+8 +: 8];
    assign y_negative[c] = projection_row[24*c+16 +: 8];
  end

  ahm_dot_product #(
    .TERMS(2), .A_WIDTH(16), .DIGITS(8), .WIDTH(36), .EXTRA(1), .EXTRA_MASK('0)
  ) u_residual_i (
    .multiplicand(residual_multiplicand),
    .one('{y_one[0], y_one[1]}),
    .two('{y_two[0], y_two[1]}),
    .negative('{y_negative[0], y_negative[1]}),
    .negate('{1'b1, 1'b0}),
    .extra('{36'd0}),
    .result(residual_rows_i)
  );

  ahm_dot_product #(
    .TERMS(2), .A_WIDTH(16), .DIGITS(8), .WIDTH(36), .EXTRA(1), .EXTRA_MASK('0)
  ) u_residual_q (
    .multiplicand(residual_multiplicand),
    .one('{y_one[1], y_one[0]}),
    .two('{y_two[1], y_two[0]}),
    .negative('{y_negative[1], y_negative[0]}),
    .negate('{1'b1, 1'b1}),
    .extra('{36'd0}),
    .result(residual_rows_q)
  );

  always_ff @(posedge clk) begin
    residual_sum_i <= residual_rows_i;
    residual_sum_q <= residual_rows_q;
  end

  // stage 5: x 2^12 + 2^11 - s accumulated over the four ranks
  logic [127:0] current_beat;
  logic [31:0]  current_element;
  logic [35:0]  residual_base_i;
  logic [35:0]  residual_base_q;

  always_ff @(posedge clk) begin
    if (row_update[2] && row_index[2][3:0] == 4'd0) begin
      current_beat <= ring_read_data;
    end
  end

  assign current_element = current_beat[32*row_index[4][3:2] +: 32];
  assign residual_base_i = {{8{current_element[15]}}, current_element[15:0], 12'h800};
  assign residual_base_q = {{8{current_element[31]}}, current_element[31:16], 12'h800};

  logic [35:0] residual_next_i [2];
  logic [35:0] residual_next_q [2];
  logic [35:0] residual_pair_i [2];
  logic [35:0] residual_pair_q [2];
  logic        residual_carry_i;
  logic        residual_carry_q;
  logic        first_rank;

  assign first_rank = row_index[4][1:0] == 2'd0;

  ahm_csa_tree #(.ROWS(4), .WIDTH(36)) u_residual_level_i (
    .rows('{first_rank ? residual_base_i : residual_pair_i[0], first_rank ? 36'd0 : residual_pair_i[1],
            residual_sum_i[0], residual_sum_i[1]}),
    .result(residual_next_i)
  );

  ahm_csa_tree #(.ROWS(4), .WIDTH(36)) u_residual_level_q (
    .rows('{first_rank ? residual_base_q : residual_pair_q[0], first_rank ? 36'd0 : residual_pair_q[1],
            residual_sum_q[0], residual_sum_q[1]}),
    .result(residual_next_q)
  );

  always_ff @(posedge clk) begin
    residual_pair_i <= residual_next_i;
    residual_pair_q <= residual_next_q;
    residual_carry_i <= low_carry(64'(residual_next_i[0][11:0]), 64'(residual_next_i[1][11:0]), 12);
    residual_carry_q <= low_carry(64'(residual_next_q[0][11:0]), 64'(residual_next_q[1][11:0]), 12);
  end

  // stage 6: residual e of the element
  logic [15:0] error_i;
  logic [15:0] error_q;
  logic [23:0] residual_i;
  logic [23:0] residual_q;

  assign residual_i = residual_pair_i[0][35:12] + residual_pair_i[1][35:12] + 24'(residual_carry_i);
  assign residual_q = residual_pair_q[0][35:12] + residual_pair_q[1][35:12] + 24'(residual_carry_q);

  always_ff @(posedge clk) begin
    if (row_update[5] && row_index[5][1:0] == 2'd3) begin
      error_i <= saturate16(64'($signed(residual_i)));
      error_q <= saturate16(64'($signed(residual_q)));
    end
  end

  // stage 9: gain of the row's rank, cleared when the snapshot does not adapt
  logic [31:0] fanout_gain;
  logic [7:0]  gain_one [2];
  logic [7:0]  gain_two [2];
  logic [7:0]  gain_negative [2];
  logic [47:0] fanout_digits;

  assign fanout_gain = update ? gain[row_index[8][1:0]] : 32'd0;

  for (genvar c = 0; c < 2; c++) begin : g_gain_encode
    ahm_booth_encode #(.WIDTH(16)) u_encode (
      .value(fanout_gain[16*c +: 16]),
      .one(gain_one[c]),
      .two(gain_two[c]),
      .negative(gain_negative[c])
    );
  end

  always_ff @(posedge clk) begin
    fanout_digits <= {pack_digits(gain_one[1], gain_two[1], gain_negative[1]),
                      pack_digits(gain_one[0], gain_two[0], gain_negative[0])};
  end

  // weight held for the update
  logic [31:0] weight_delay [7];

  always_ff @(posedge clk) begin
    weight_delay[0] <= weight_row;
    for (int k = 1; k < 7; k++) begin
      weight_delay[k] <= weight_delay[k-1];
    end
  end

  // stage 10: e conj(g) as carry-save rows
  logic [15:0] error_multiplicand [2];
  logic [7:0]  g_one [2];
  logic [7:0]  g_two [2];
  logic [7:0]  g_negative [2];
  logic [33:0] update_rows_i [2];
  logic [33:0] update_rows_q [2];
  logic [33:0] update_sum_i [2];
  logic [33:0] update_sum_q [2];

  assign error_multiplicand[0] = error_i;
  assign error_multiplicand[1] = error_q;
  for (genvar c = 0; c < 2; c++) begin : g_fanout_digits
    assign g_one[c] = fanout_digits[24*c +: 8];
    assign g_two[c] = fanout_digits[24*c+8 +: 8];
    assign g_negative[c] = fanout_digits[24*c+16 +: 8];
  end

  ahm_dot_product #(
    .TERMS(2), .A_WIDTH(16), .DIGITS(8), .WIDTH(34), .EXTRA(1), .EXTRA_MASK('0)
  ) u_update_i (
    .multiplicand(error_multiplicand),
    .one('{g_one[0], g_one[1]}),
    .two('{g_two[0], g_two[1]}),
    .negative('{g_negative[0], g_negative[1]}),
    .negate('{1'b0, 1'b0}),
    .extra('{34'd0}),
    .result(update_rows_i)
  );

  ahm_dot_product #(
    .TERMS(2), .A_WIDTH(16), .DIGITS(8), .WIDTH(34), .EXTRA(1), .EXTRA_MASK('0)
  ) u_update_q (
    .multiplicand('{error_q, error_i}),
    .one('{g_one[0], g_one[1]}),
    .two('{g_two[0], g_two[1]}),
    .negative('{g_negative[0], g_negative[1]}),
    .negate('{1'b0, 1'b1}),
    .extra('{34'd0}),
    .result(update_rows_q)
  );

  always_ff @(posedge clk) begin
    update_sum_i <= update_rows_i;
    update_sum_q <= update_rows_q;
  end

  // stage 11: W 2^15 + 2^14 + e conj(g), the high part kept as two rows
  logic [33:0] weight_base_i;
  logic [33:0] weight_base_q;
  logic [33:0] update_pair_i [2];
  logic [33:0] update_pair_q [2];
  logic [18:0] updated_i [2];
  logic [18:0] updated_q [2];
  logic        updated_carry_i;
  logic        updated_carry_q;

  assign weight_base_i = {{3{weight_delay[6][15]}}, weight_delay[6][15:0], 15'h4000};
  assign weight_base_q = {{3{weight_delay[6][31]}}, weight_delay[6][31:16], 15'h4000};

  ahm_csa_tree #(.ROWS(3), .WIDTH(34)) u_update_level_i (
    .rows('{weight_base_i, update_sum_i[0], update_sum_i[1]}),
    .result(update_pair_i)
  );

  ahm_csa_tree #(.ROWS(3), .WIDTH(34)) u_update_level_q (
    .rows('{weight_base_q, update_sum_q[0], update_sum_q[1]}),
    .result(update_pair_q)
  );

  always_ff @(posedge clk) begin
    updated_i <= '{update_pair_i[0][33:15], update_pair_i[1][33:15]};
    updated_q <= '{update_pair_q[0][33:15], update_pair_q[1][33:15]};
    updated_carry_i <= low_carry(64'(update_pair_i[0][14:0]), 64'(update_pair_i[1][14:0]), 15);
    updated_carry_q <= low_carry(64'(update_pair_q[0][14:0]), 64'(update_pair_q[1][14:0]), 15);
  end

  // stage 12: W' and its digits
  logic [15:0] new_weight_i;
  logic [15:0] new_weight_q;
  logic [15:0] saturated_i;
  logic [15:0] saturated_q;
  logic [23:0] new_digits_i;
  logic [23:0] new_digits_q;
  logic [31:0] held_weight;

  logic [18:0] updated_total_i;
  logic [18:0] updated_total_q;

  assign updated_total_i = updated_i[0] + updated_i[1] + 19'(updated_carry_i);
  assign updated_total_q = updated_q[0] + updated_q[1] + 19'(updated_carry_q);
  // a restarted subband writes the initial Walsh columns instead of W'
  logic walsh_negative;

  assign walsh_negative = ^(row_index[11][3:2] & row_index[11][1:0]);
  assign saturated_i = restart ? (walsh_negative ? 16'hf000 : 16'h1000) : saturate16(64'($signed(updated_total_i)));
  assign saturated_q = restart ? 16'h0000 : saturate16(64'($signed(updated_total_q)));

  for (genvar c = 0; c < 2; c++) begin : g_weight_encode
    logic [7:0] one;
    logic [7:0] two;
    logic [7:0] negative;

    ahm_booth_encode #(.WIDTH(16)) u_encode (
      .value(c == 0 ? saturated_i : saturated_q),
      .one(one),
      .two(two),
      .negative(negative)
    );
    if (c == 0) begin : g_i
      always_ff @(posedge clk) begin
        new_digits_i <= pack_digits(one, two, negative);
      end
    end else begin : g_q
      always_ff @(posedge clk) begin
        new_digits_q <= pack_digits(one, two, negative);
      end
    end
  end

  always_ff @(posedge clk) begin
    new_weight_i <= saturated_i;
    new_weight_q <= saturated_q;
    held_weight <= {new_weight_q, new_weight_i};
  end

  // stage 13: write-back of the word after its second rank
  assign weight_write_enable = row_update[12] && row_index[12][0] && (update || restart);
  assign weight_write_address = row_index[12][7:1];
  assign weight_write_data = {new_weight_q, new_weight_i, held_weight};

  // weights of another subband for the projection, aligned with W'
  logic [63:0] next_word;
  logic [31:0] next_weight;

  always_comb begin
    next_word = '0;
    for (int k = 0; k < 8; k++) begin
      if (next_subband == 3'(k)) begin
        next_word = weight_read_data[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    next_weight <= row_index[11][0] ? next_word[63:32] : next_word[31:0];
  end

  // next snapshot: beat and element digits
  logic [127:0] next_beat;
  logic [31:0]  next_element;
  logic [7:0]   x_one [2];
  logic [7:0]   x_two [2];
  logic [7:0]   x_negative [2];
  logic [47:0]  element_digits;

  always_ff @(posedge clk) begin
    if (row_project[10] && row_index[10][3:0] == 4'd0) begin
      next_beat <= ring_read_data;
    end
  end

  assign next_element = next_beat[32*row_index[11][3:2] +: 32];

  for (genvar c = 0; c < 2; c++) begin : g_element_encode
    ahm_booth_encode #(.WIDTH(16)) u_encode (
      .value(next_element[16*c +: 16]),
      .one(x_one[c]),
      .two(x_two[c]),
      .negative(x_negative[c])
    );
  end

  always_ff @(posedge clk) begin
    if (row_project[11] && row_index[11][1:0] == 2'd0) begin
      element_digits <= {pack_digits(x_one[1], x_two[1], x_negative[1]),
                         pack_digits(x_one[0], x_two[0], x_negative[0])};
    end
  end

  // stage 13: conj(W') x' as carry-save rows
  logic [15:0] projection_multiplicand [2];
  logic [7:0]  e_one [2];
  logic [7:0]  e_two [2];
  logic [7:0]  e_negative [2];
  logic [39:0] projection_rows_i [2];
  logic [39:0] projection_rows_q [2];
  logic [39:0] projection_sum_i [2];
  logic [39:0] projection_sum_q [2];

  assign projection_multiplicand[0] = same_subband ? new_weight_i : next_weight[15:0];
  assign projection_multiplicand[1] = same_subband ? new_weight_q : next_weight[31:16];
  for (genvar c = 0; c < 2; c++) begin : g_element_digits
    assign e_one[c] = element_digits[24*c +: 8];
    assign e_two[c] = element_digits[24*c+8 +: 8];
    assign e_negative[c] = element_digits[24*c+16 +: 8];
  end

  ahm_dot_product #(
    .TERMS(2), .A_WIDTH(16), .DIGITS(8), .WIDTH(40), .EXTRA(1), .EXTRA_MASK('0)
  ) u_projection_i (
    .multiplicand(projection_multiplicand),
    .one('{e_one[0], e_one[1]}),
    .two('{e_two[0], e_two[1]}),
    .negative('{e_negative[0], e_negative[1]}),
    .negate('{1'b0, 1'b0}),
    .extra('{40'd0}),
    .result(projection_rows_i)
  );

  ahm_dot_product #(
    .TERMS(2), .A_WIDTH(16), .DIGITS(8), .WIDTH(40), .EXTRA(1), .EXTRA_MASK('0)
  ) u_projection_q (
    .multiplicand(projection_multiplicand),
    .one('{e_one[1], e_one[0]}),
    .two('{e_two[1], e_two[0]}),
    .negative('{e_negative[1], e_negative[0]}),
    .negate('{1'b0, 1'b1}),
    .extra('{40'd0}),
    .result(projection_rows_q)
  );

  always_ff @(posedge clk) begin
    projection_sum_i <= projection_rows_i;
    projection_sum_q <= projection_rows_q;
  end

  // stage 14: projection sums as row pairs, one a rank, rounding constant
  // preloaded; the carry out of the rounded-off bits goes on to stage 15
  logic [39:0] accumulator_i [4][2];
  logic [39:0] accumulator_q [4][2];
  logic [39:0] accumulated_i [2];
  logic [39:0] accumulated_q [2];
  logic [21:0] latest_i [2];
  logic [21:0] latest_q [2];
  logic        latest_carry_i;
  logic        latest_carry_q;
  logic [1:0]  accumulate_rank;
  logic        first_element;

  assign accumulate_rank = row_index[13][1:0];
  assign first_element = (row_index[13][7:2] == 6'd0);

  ahm_csa_tree #(.ROWS(4), .WIDTH(40)) u_projection_level_i (
    .rows('{first_element ? 40'h2_0000 : accumulator_i[accumulate_rank][0],
            first_element ? 40'd0 : accumulator_i[accumulate_rank][1],
            projection_sum_i[0], projection_sum_i[1]}),
    .result(accumulated_i)
  );

  ahm_csa_tree #(.ROWS(4), .WIDTH(40)) u_projection_level_q (
    .rows('{first_element ? 40'h2_0000 : accumulator_q[accumulate_rank][0],
            first_element ? 40'd0 : accumulator_q[accumulate_rank][1],
            projection_sum_q[0], projection_sum_q[1]}),
    .result(accumulated_q)
  );

  always_ff @(posedge clk) begin
    if (row_project[13]) begin
      accumulator_i[accumulate_rank] <= accumulated_i;
      accumulator_q[accumulate_rank] <= accumulated_q;
    end
  end

  always_ff @(posedge clk) begin
    latest_i <= '{accumulated_i[0][39:18], accumulated_i[1][39:18]};
    latest_q <= '{accumulated_q[0][39:18], accumulated_q[1][39:18]};
    latest_carry_i <= low_carry(64'(accumulated_i[0][17:0]), 64'(accumulated_i[1][17:0]), 18);
    latest_carry_q <= low_carry(64'(accumulated_q[0][17:0]), 64'(accumulated_q[1][17:0]), 18);
  end

  // stage 15: y of a rank after its last element
  logic        last_element;
  logic [1:0]  final_rank;
  logic [21:0] sum_i;
  logic [21:0] sum_q;
  logic [15:0] y_i;
  logic [15:0] y_q;
  logic [7:0]  yi_one;
  logic [7:0]  yi_two;
  logic [7:0]  yi_negative;
  logic [7:0]  yq_one;
  logic [7:0]  yq_two;
  logic [7:0]  yq_negative;
  logic [47:0] y_digits;

  assign last_element = row_project[14] && (row_index[14][7:2] == 6'd63);
  assign final_rank = row_index[14][1:0];
  assign sum_i = latest_i[0] + latest_i[1] + 22'(latest_carry_i);
  assign sum_q = latest_q[0] + latest_q[1] + 22'(latest_carry_q);
  assign y_i = saturate16(64'($signed(sum_i)));
  assign y_q = saturate16(64'($signed(sum_q)));

  ahm_booth_encode #(.WIDTH(16)) u_yi_encode (.value(y_i), .one(yi_one), .two(yi_two), .negative(yi_negative));
  ahm_booth_encode #(.WIDTH(16)) u_yq_encode (.value(y_q), .one(yq_one), .two(yq_two), .negative(yq_negative));

  assign y_digits = {pack_digits(yq_one, yq_two, yq_negative), pack_digits(yi_one, yi_two, yi_negative)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      projection_valid <= 1'b0;
    end else begin
      projection_valid <= last_element;
    end
  end

  always_ff @(posedge clk) begin
    if (last_element) begin
      projection_digits[final_rank] <= y_digits;
      column_digits <= y_digits;
      projection_rank <= final_rank;
    end
  end

  // stage 13: |W'|^2 as carry-save rows
  logic [15:0] leverage_multiplicand [2];
  logic [33:0] leverage_rows [2];
  logic [33:0] leverage_sum [2];

  assign leverage_multiplicand[0] = new_weight_i;
  assign leverage_multiplicand[1] = new_weight_q;

  ahm_dot_product #(
    .TERMS(2), .A_WIDTH(16), .DIGITS(8), .WIDTH(34), .EXTRA(1), .EXTRA_MASK('0)
  ) u_leverage (
    .multiplicand(leverage_multiplicand),
    .one('{new_digits_i[7:0], new_digits_q[7:0]}),
    .two('{new_digits_i[15:8], new_digits_q[15:8]}),
    .negative('{new_digits_i[23:16], new_digits_q[23:16]}),
    .negate('{1'b0, 1'b0}),
    .extra('{34'd0}),
    .result(leverage_rows)
  );

  always_ff @(posedge clk) begin
    leverage_sum <= leverage_rows;
  end

  // stage 14: leverage of the element over its four ranks, as a row pair
  logic [33:0] leverage [2];
  logic [33:0] leverage_next [2];

  ahm_csa_tree #(.ROWS(4), .WIDTH(34)) u_leverage_level (
    .rows('{row_index[13][1:0] == 2'd0 ? 34'd0 : leverage[0], row_index[13][1:0] == 2'd0 ? 34'd0 : leverage[1],
            leverage_sum[0], leverage_sum[1]}),
    .result(leverage_next)
  );

  always_ff @(posedge clk) begin
    leverage <= leverage_next;
  end

  // element stages 10 to 12: |e|^2, residual energy
  logic [7:0]  ei_one;
  logic [7:0]  ei_two;
  logic [7:0]  ei_negative;
  logic [7:0]  eq_one;
  logic [7:0]  eq_two;
  logic [7:0]  eq_negative;
  logic [33:0] error_rows [2];
  logic [33:0] error_sum [2];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] error_power;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0] residual_power;
  logic [23:0] residual_power_held;

  ahm_booth_encode #(.WIDTH(16)) u_ei_encode (.value(error_i), .one(ei_one), .two(ei_two), .negative(ei_negative));
  ahm_booth_encode #(.WIDTH(16)) u_eq_encode (.value(error_q), .one(eq_one), .two(eq_two), .negative(eq_negative));

  ahm_dot_product #(
    .TERMS(2), .A_WIDTH(16), .DIGITS(8), .WIDTH(34), .EXTRA(1), .EXTRA_MASK('0)
  ) u_error_power (
    .multiplicand(error_multiplicand),
    .one('{ei_one, eq_one}),
    .two('{ei_two, eq_two}),
    .negative('{ei_negative, eq_negative}),
    .negate('{1'b0, 1'b0}),
    .extra('{34'd0}),
    .result(error_rows)
  );

  assign error_power = error_sum[0] + error_sum[1];

  always_ff @(posedge clk) begin
    error_sum <= error_rows;
    residual_power <= error_power[31:8];
    if (row_update[11] && row_index[11][1:0] == 2'd0) begin
      residual_energy <= (row_index[11][7:2] == 6'd0 ? 32'd0 : residual_energy) + {8'd0, residual_power};
    end
    if (row_update[14] && row_index[14][1:0] == 2'd0) begin
      residual_power_held <= residual_power;
    end
  end

  // health read-modify-write of the element
  logic        health_add_valid;
  logic [5:0]  health_add_element;
  logic [63:0] health_sum;
  logic [25:0] leverage_total;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] leverage_sum_total;
  /* verilator lint_on UNUSEDSIGNAL */

  assign health_read_enable = row_update[15] && row_index[15][1:0] == 2'd0;
  assign health_read_address = row_index[15][7:2];
  assign leverage_sum_total = leverage[0] + leverage[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      health_add_valid <= 1'b0;
    end else begin
      health_add_valid <= row_update[18] && row_index[18][1:0] == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    leverage_total <= leverage_sum_total[33:8];
    health_add_element <= row_index[18][7:2];
    health_sum <= {add_saturate32(health_read_data[63:32], {8'd0, residual_power_held}),
                   add_saturate32(health_read_data[31:0], {6'd0, leverage_total})};
  end

  assign health_write_enable = health_add_valid;
  assign health_write_address = health_add_element;
  assign health_write_data = health_sum;

endmodule
