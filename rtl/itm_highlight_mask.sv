// Highlight mask: 3x3 local maximum and radius-1 self-guided filter on the luma columns
//
// Sums, sums of squares and maxima are formed once per column and then combined over
// three columns, with the edge column repeated at the start and end of a line. The
// variance is kept scaled by 81 (9 * sum of squares - sum^2), so the coefficient
// a = var / (var + eps) needs no division by 9, and both divider operands are cut to
// 24 bits by dropping five low bits. The filtered value q = mean + a * (I - mean) / 256
// and the maximum give the mask above the knee.
module itm_highlight_mask (
  input  logic        clk,

  input  logic [15:0] epsilon,
  input  logic [11:0] knee,
  input  logic [7:0]  strength,

  input  logic        column_valid,
  input  logic        column_sol,
  input  logic [11:0] column_top,
  input  logic [11:0] column_middle,
  input  logic [11:0] column_bottom,

  output logic [11:0] center,
  output logic [7:0]  mask
);

  localparam int DIVIDER_STAGES = 8;

  // Epsilon scaled by 81 and rounded up to a multiple of 32
  logic [15:0] epsilon_clamped;
  logic [22:0] epsilon_81;
  logic [22:0] epsilon_scaled;

  always_ff @(posedge clk) begin
    epsilon_clamped <= (epsilon == 16'd0) ? 16'd1 : epsilon;
    epsilon_81 <= {epsilon_clamped, 6'd0} + {2'd0, epsilon_clamped, 4'd0} + {7'd0, epsilon_clamped};
    epsilon_scaled <= (epsilon_81 + 23'd31) & ~23'd31;
  end

  // Column stage 1: partial squares, sum, first maximum
  logic [11:0] row [3];
  logic [11:0] square_high [3];
  logic [11:0] square_cross [3];
  logic [11:0] square_low [3];
  logic [13:0] sum_1;
  logic [11:0] max_1;
  logic [11:0] bottom_1;
  logic [11:0] middle_1;
  logic        valid_1;
  logic        sol_1;

  assign row[0] = column_top;
  assign row[1] = column_middle;
  assign row[2] = column_bottom;

  for (genvar r = 0; r < 3; r++) begin : g_row
    always_ff @(posedge clk) begin
      square_high[r] <= row[r][11:6] * row[r][11:6];
      square_cross[r] <= row[r][11:6] * row[r][5:0];
      square_low[r] <= row[r][5:0] * row[r][5:0];
    end
  end

  always_ff @(posedge clk) begin
    sum_1 <= {2'd0, column_top} + {2'd0, column_middle} + {2'd0, column_bottom};
    max_1 <= (column_top > column_middle) ? column_top : column_middle;
    bottom_1 <= column_bottom;
    middle_1 <= column_middle;
    valid_1 <= column_valid;
    sol_1 <= column_sol;
  end

  // Column stage 2: squares, maximum
  logic [23:0] square [3];
  logic [13:0] sum_2;
  logic [11:0] max_2;
  logic [11:0] middle_2;
  logic        valid_2;
  logic        sol_2;

  for (genvar r = 0; r < 3; r++) begin : g_square
    always_ff @(posedge clk) begin
      square[r] <= {square_high[r], square_low[r]} + {5'd0, square_cross[r], 7'd0};
    end
  end

  always_ff @(posedge clk) begin
    sum_2 <= sum_1;
    max_2 <= (max_1 > bottom_1) ? max_1 : bottom_1;
    middle_2 <= middle_1;
    valid_2 <= valid_1;
    sol_2 <= sol_1;
  end

  // Column stage 3: sum of squares
  logic [25:0] squares_3;
  logic [13:0] sum_3;
  logic [11:0] max_3;
  logic [11:0] middle_3;
  logic        sol_3;
  logic        continues_3;

  always_ff @(posedge clk) begin
    squares_3 <= {2'd0, square[0]} + {2'd0, square[1]} + {2'd0, square[2]};
    sum_3 <= sum_2;
    max_3 <= max_2;
    middle_3 <= middle_2;
    sol_3 <= sol_2;
    continues_3 <= valid_2 & ~sol_2;
  end

  // West and center columns summed while the east column is still in flight. The
  // center column stands in for a missing neighbour at either end of a line.
  logic [25:0] squares_center;
  logic [13:0] sum_center;
  logic [11:0] max_center;
  logic [11:0] middle_center;
  logic [25:0] squares_west;
  logic [13:0] sum_west;
  logic [11:0] max_west;
  logic [26:0] pair_squares;
  logic [14:0] pair_sum;
  logic [11:0] pair_max;

  assign squares_west = sol_3 ? squares_3 : squares_center;
  assign sum_west = sol_3 ? sum_3 : sum_center;
  assign max_west = sol_3 ? max_3 : max_center;

  always_ff @(posedge clk) begin
    squares_center <= squares_3;
    sum_center <= sum_3;
    max_center <= max_3;
    middle_center <= middle_3;
    pair_squares <= {1'b0, squares_west} + {1'b0, squares_3};
    pair_sum <= {1'b0, sum_west} + {1'b0, sum_3};
    pair_max <= (max_west > max_3) ? max_west : max_3;
  end

  // Window: east column added
  logic [25:0] squares_east;
  logic [13:0] sum_east;
  logic [11:0] max_east;
  logic [27:0] window_squares;
  logic [15:0] window_sum;
  logic [11:0] window_max_west;
  logic [11:0] window_max_east;
  logic [11:0] window_middle;

  assign squares_east = continues_3 ? squares_3 : squares_center;
  assign sum_east = continues_3 ? sum_3 : sum_center;
  assign max_east = continues_3 ? max_3 : max_center;

  always_ff @(posedge clk) begin
    window_squares <= {1'b0, pair_squares} + {2'd0, squares_east};
    window_sum <= {1'b0, pair_sum} + {2'd0, sum_east};
    window_max_west <= pair_max;
    window_max_east <= max_east;
    window_middle <= middle_center;
  end

  // 9 * sum of squares, partial sum^2, partial mean
  logic [30:0] nine_squares;
  logic [15:0] sum_high_high;
  logic [15:0] sum_high_low;
  logic [15:0] sum_low_low;
  logic [18:0] sum_times_7;
  logic [22:0] sum_times_114;
  logic [11:0] max_a;
  logic [11:0] middle_a;

  always_ff @(posedge clk) begin
    nine_squares <= {window_squares, 3'd0} + {3'd0, window_squares};
    sum_high_high <= window_sum[15:8] * window_sum[15:8];
    sum_high_low <= window_sum[15:8] * window_sum[7:0];
    sum_low_low <= window_sum[7:0] * window_sum[7:0];
    sum_times_7 <= {window_sum, 3'd0} - {3'd0, window_sum};
    sum_times_114 <= {window_sum, 7'd0} - {3'd0, window_sum, 4'd0} + {6'd0, window_sum, 1'd0};
    max_a <= (window_max_west > window_max_east) ? window_max_west : window_max_east;
    middle_a <= window_middle;
  end

  // sum^2, mean = sum * 7282 >> 16
  logic [31:0] sum_squared;
  logic [30:0] nine_squares_b;
  logic [30:0] nine_squares_epsilon;
  logic [28:0] mean_product;
  logic [11:0] mean_b;
  logic [11:0] max_b;
  logic [11:0] middle_b;

  assign mean_product = {sum_times_7, 10'd0} + {6'd0, sum_times_114};

  always_ff @(posedge clk) begin
    sum_squared <= {sum_high_high, sum_low_low} + {7'd0, sum_high_low, 9'd0};
    nine_squares_b <= nine_squares;
    nine_squares_epsilon <= nine_squares + {8'd0, epsilon_scaled};
    mean_b <= mean_product[27:16];
    max_b <= max_a;
    middle_b <= middle_a;
  end

  // Divider operands, center minus mean, mask offset
  logic [30:0] numerator_full;
  logic [30:0] denominator_full;
  logic [23:0] numerator;
  logic [23:0] denominator;
  logic signed [12:0] difference_c;
  logic signed [14:0] offset_c;
  logic [11:0] middle_c;

  assign numerator_full = nine_squares_b - sum_squared[30:0];
  assign denominator_full = nine_squares_epsilon - sum_squared[30:0];

  always_ff @(posedge clk) begin
    numerator <= numerator_full[28:5];
    denominator <= denominator_full[28:5];
    difference_c <= $signed({1'b0, middle_b}) - $signed({1'b0, mean_b});
    offset_c <= $signed({3'd0, mean_b}) + $signed({3'd0, max_b}) - $signed({2'd0, knee, 1'b0});
    middle_c <= middle_b;
  end

  // Coefficient a, with the other terms carried alongside
  logic [7:0] coefficient;
  logic signed [12:0] difference_d [DIVIDER_STAGES];
  logic signed [14:0] offset_d [DIVIDER_STAGES];
  logic [11:0] middle_d [DIVIDER_STAGES];

  itm_divider #(
    .WIDTH         (24),
    .QUOTIENT_BITS (DIVIDER_STAGES)
  ) u_divider (
    .clk         (clk),
    .numerator   (numerator),
    .denominator (denominator),
    .quotient    (coefficient)
  );

  always_ff @(posedge clk) begin
    difference_d[0] <= difference_c;
    offset_d[0] <= offset_c;
    middle_d[0] <= middle_c;
    for (int i = 1; i < DIVIDER_STAGES; i++) begin
      difference_d[i] <= difference_d[i-1];
      offset_d[i] <= offset_d[i-1];
      middle_d[i] <= middle_d[i-1];
    end
  end

  // a * (I - mean), split in two partial products
  logic signed [14:0] product_high;
  logic [13:0] product_low;
  logic signed [14:0] offset_e;
  logic [11:0] middle_e;
  logic signed [20:0] product_f;
  logic signed [14:0] offset_f;
  logic [11:0] middle_f;

  always_ff @(posedge clk) begin
    product_high <= $signed({1'b0, coefficient}) * $signed(difference_d[DIVIDER_STAGES-1][12:6]);
    product_low <= coefficient * difference_d[DIVIDER_STAGES-1][5:0];
    offset_e <= offset_d[DIVIDER_STAGES-1];
    middle_e <= middle_d[DIVIDER_STAGES-1];
  end

  always_ff @(posedge clk) begin
    product_f <= (21'(product_high) <<< 6) + $signed({7'd0, product_low});
    offset_f <= offset_e;
    middle_f <= middle_e;
  end

  // (q + max) / 2 - knee, clamped at zero
  logic signed [14:0] level;
  logic [11:0] excess_g;
  logic [11:0] middle_g;

  assign level = offset_f + 15'(product_f >>> 8);

  always_ff @(posedge clk) begin
    excess_g <= level[14] ? 12'd0 : level[12:1];
    middle_g <= middle_f;
  end

  // Strength, split in two partial products, then the 8-bit clamp
  logic [13:0] scaled_high;
  logic [13:0] scaled_low;
  logic [11:0] middle_h;
  logic [19:0] scaled;

  always_ff @(posedge clk) begin
    scaled_high <= excess_g[11:6] * strength;
    scaled_low <= excess_g[5:0] * strength;
    middle_h <= middle_g;
  end

  assign scaled = {scaled_high, 6'd0} + {6'd0, scaled_low};

  always_ff @(posedge clk) begin
    mask <= (scaled[19:16] != 4'd0) ? 8'd255 : scaled[15:8];
    center <= middle_h;
  end

endmodule
