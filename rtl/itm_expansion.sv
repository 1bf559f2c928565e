// Curve gain, saturation compensation and highlight boost on a block floating point pixel.
// The curve word for the pixel's luma segment is read while the saturation track waits and
// then works on the linear mantissas. Gain and boost are multiplied into one normalized
// 12-bit factor, and since saturation compensation is homogeneous in the pixel value we apply
// that factor once, after it, to all three channels. Products are summed in carry-save form
// and resolved one stage later.
module itm_expansion
  import itm_arith_pkg::*;
#(
  parameter int LINEAR_BITS = 16
) (
  input  logic                        clk,
  input  logic [EXP_BITS-1:0]         in_exponent,
  input  logic [2:0][LINEAR_BITS-1:0] in_mantissa,
  input  logic [11:0]                 y12,
  input  logic [7:0]                  mask8,
  input  logic [7:0]                  saturation,
  input  logic [7:0]                  highlight_strength,
  output logic [7:0]                  curve_index,
  input  logic [31:0]                 curve_word,
  output logic [EXP_BITS-1:0]         out_exponent,
  output logic [2:0][LINEAR_BITS-1:0] out_mantissa
);

  localparam int L = LINEAR_BITS;
  localparam int COMPENSATED_BITS = L + 2;
  localparam int PRODUCT_BITS = COMPENSATED_BITS + FACTOR_BITS;
  localparam int LUMA_SUM_BITS = L + 13;
  localparam int WEIGHTED_BITS = L + 10;
  localparam int SATURATION_ROWS = bit_count(SATURATION_WEIGHT_R) + bit_count(SATURATION_WEIGHT_G)
                                   + bit_count(SATURATION_WEIGHT_B) + 1;
  localparam int WEIGHT [3] = '{SATURATION_WEIGHT_R, SATURATION_WEIGHT_G, SATURATION_WEIGHT_B};
  localparam int FIRST_ROW [3] = '{0, bit_count(SATURATION_WEIGHT_R),
                                   bit_count(SATURATION_WEIGHT_R) + bit_count(SATURATION_WEIGHT_G)};

  // Exponent and mantissas wait for the curve word
  logic [10:1][EXP_BITS-1:0] exponent_delay;
  logic [5:1][2:0][L-1:0] mantissa_delay;

  always_ff @(posedge clk) begin
    exponent_delay[1] <= in_exponent;
    mantissa_delay[1] <= in_mantissa;
    for (int k = 2; k <= 10; k++) begin
      exponent_delay[k] <= exponent_delay[k-1];
    end
    for (int k = 2; k <= 5; k++) begin
      mantissa_delay[k] <= mantissa_delay[k-1];
    end
  end

  // Curve read and highlight boost, 1 + mask8 * strength / 2^14
  logic [3:0] fraction_1;
  logic [3:0] fraction_2;
  logic [3:0] fraction_3;
  logic [8:0][16:0] boost_rows;
  logic [16:0] boost_sum;
  logic [16:0] boost_carry;
  logic [16:0] boost_sum_1;
  logic [16:0] boost_carry_1;
  logic [16:0] boost_2;
  logic [16:0] boost_3;
  logic [16:0] boost_4;
  logic [16:0] boost_5;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      boost_rows[i] = highlight_strength[i] ? 17'(mask8) << i : '0;
    end
    boost_rows[8] = 17'h4000;
  end

  itm_compressor #(
    .ROWS(9),
    .BITS(17)
  ) boost_compressor (
    .rows(boost_rows),
    .sum(boost_sum),
    .carry(boost_carry)
  );

  always_ff @(posedge clk) begin
    curve_index <= y12[11:4];
    fraction_1 <= y12[3:0];
    fraction_2 <= fraction_1;
    fraction_3 <= fraction_2;
    boost_sum_1 <= boost_sum;
    boost_carry_1 <= boost_carry;
    boost_2 <= boost_sum_1 + boost_carry_1;
    boost_3 <= boost_2;
    boost_4 <= boost_3;
    boost_5 <= boost_4;
  end

  // Gain interpolated inside the segment, value * 16 + slope * fraction, clamped to 16 bits
  logic [4:0][21:0] gain_rows;
  logic [21:0] gain_sum;
  logic [21:0] gain_carry;
  logic [21:0] gain_sum_4;
  logic [21:0] gain_carry_4;
  logic signed [21:0] gain_total;
  logic [15:0] gain_5;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      gain_rows[i] = fraction_3[i] ? 22'($signed(curve_word[15:0])) << i : '0;
    end
    gain_rows[4] = 22'(curve_word[31:16]) << 4;
  end

  itm_compressor #(
    .ROWS(5),
    .BITS(22)
  ) gain_compressor (
    .rows(gain_rows),
    .sum(gain_sum),
    .carry(gain_carry)
  );

  always_ff @(posedge clk) begin
    gain_sum_4 <= gain_sum;
    gain_carry_4 <= gain_carry;
  end

  assign gain_total = gain_sum_4 + gain_carry_4;

  always_ff @(posedge clk) begin
    if (gain_total < 0) begin
      gain_5 <= 16'd0;
    end else if (gain_total[21:4] > 18'd65535) begin
      gain_5 <= 16'hffff;
    end else begin
      gain_5 <= gain_total[19:4];
    end
  end

  // Gain times boost, normalized
  logic [16:0][32:0] scale_rows;
  logic [32:0] scale_sum;
  logic [32:0] scale_carry;
  logic [32:0] scale_sum_6;
  logic [32:0] scale_carry_6;
  logic [32:0] scale_7;
  logic [6:0] scale_leading;
  logic [32:0] scale_normal;
  logic [FACTOR_BITS-1:0] factor_8;
  logic [5:0] factor_leading_8;
  logic [5:0] factor_leading_9;
  logic [5:0] factor_leading_10;

  always_comb begin
    for (int i = 0; i < 17; i++) begin
      scale_rows[i] = boost_5[i] ? 33'(gain_5) << i : '0;
    end
  end

  itm_compressor #(
    .ROWS(17),
    .BITS(33)
  ) scale_compressor (
    .rows(scale_rows),
    .sum(scale_sum),
    .carry(scale_carry)
  );

  always_ff @(posedge clk) begin
    scale_sum_6 <= scale_sum;
    scale_carry_6 <= scale_carry;
    scale_7 <= scale_sum_6 + scale_carry_6;
  end

  always_comb begin
    scale_leading = leading_zeros({scale_7, 31'd0});
    scale_normal = scale_7 << scale_leading;
  end

  always_ff @(posedge clk) begin
    factor_8 <= scale_normal[32 -: FACTOR_BITS];
    factor_leading_8 <= scale_leading[5:0];
    factor_leading_9 <= factor_leading_8;
    factor_leading_10 <= factor_leading_9;
  end

  // Saturation luma, rounded to the mantissa scale
  logic [SATURATION_ROWS-1:0][LUMA_SUM_BITS-1:0] luma_rows;
  logic [LUMA_SUM_BITS-1:0] luma_sum;
  logic [LUMA_SUM_BITS-1:0] luma_carry;
  logic [LUMA_SUM_BITS-1:0] luma_sum_4;
  logic [LUMA_SUM_BITS-1:0] luma_carry_4;
  logic [LUMA_SUM_BITS-1:0] luma_total;
  logic [L-1:0] luma_5;
  logic [L-1:0] luma_6;

  for (genvar c = 0; c < 3; c++) begin : luma_channel
    for (genvar t = 0; t < bit_count(WEIGHT[c]); t++) begin : term
      assign luma_rows[FIRST_ROW[c] + t] = LUMA_SUM_BITS'(mantissa_delay[3][c]) << set_bit_position(WEIGHT[c], t);
    end
  end
  assign luma_rows[SATURATION_ROWS-1] = LUMA_SUM_BITS'(2048);

  itm_compressor #(
    .ROWS(SATURATION_ROWS),
    .BITS(LUMA_SUM_BITS)
  ) luma_compressor (
    .rows(luma_rows),
    .sum(luma_sum),
    .carry(luma_carry)
  );

  assign luma_total = luma_sum_4 + luma_carry_4;

  always_ff @(posedge clk) begin
    luma_sum_4 <= luma_sum;
    luma_carry_4 <= luma_carry;
    luma_5 <= luma_total[12 +: L];
    luma_6 <= luma_5;
  end

  // Saturation compensation, Y * 64 + (c - Y) * saturation, clamped at zero and scaled back
  logic [2:0][L:0] difference_6;
  logic [2:0][WEIGHTED_BITS-1:0] weighted_sum_7;
  logic [2:0][WEIGHTED_BITS-1:0] weighted_carry_7;
  logic [2:0][COMPENSATED_BITS-1:0] compensated_8;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      difference_6[c] <= {1'b0, mantissa_delay[5][c]} - {1'b0, luma_5};
    end
  end

  for (genvar c = 0; c < 3; c++) begin : compensation
    logic [8:0][WEIGHTED_BITS-1:0] rows;
    logic [WEIGHTED_BITS-1:0] sum;
    logic [WEIGHTED_BITS-1:0] carry;
    logic signed [WEIGHTED_BITS-1:0] weighted;

    always_comb begin
      for (int i = 0; i < 8; i++) begin
        rows[i] = saturation[i] ? WEIGHTED_BITS'($signed(difference_6[c])) << i : '0;
      end
      rows[8] = WEIGHTED_BITS'(luma_6) << 6;
    end

    itm_compressor #(
      .ROWS(9),
      .BITS(WEIGHTED_BITS)
    ) compressor (
      .rows(rows),
      .sum(sum),
      .carry(carry)
    );

    assign weighted = weighted_sum_7[c] + weighted_carry_7[c];

    always_ff @(posedge clk) begin
      weighted_sum_7[c] <= sum;
      weighted_carry_7[c] <= carry;
      if (weighted < 0) begin
        compensated_8[c] <= '0;
      end else begin
        compensated_8[c] <= COMPENSATED_BITS'(weighted >> 6);
      end
    end
  end

  // One factor for all channels
  logic [2:0][PRODUCT_BITS-1:0] product_sum_9;
  logic [2:0][PRODUCT_BITS-1:0] product_carry_9;
  logic [2:0][PRODUCT_BITS-1:0] product_10;

  for (genvar c = 0; c < 3; c++) begin : scaling
    logic [FACTOR_BITS-1:0][PRODUCT_BITS-1:0] rows;
    logic [PRODUCT_BITS-1:0] sum;
    logic [PRODUCT_BITS-1:0] carry;

    always_comb begin
      for (int i = 0; i < FACTOR_BITS; i++) begin
        rows[i] = factor_8[i] ? PRODUCT_BITS'(compensated_8[c]) << i : '0;
      end
    end

    itm_compressor #(
      .ROWS(FACTOR_BITS),
      .BITS(PRODUCT_BITS)
    ) compressor (
      .rows(rows),
      .sum(sum),
      .carry(carry)
    );

    always_ff @(posedge clk) begin
      product_sum_9[c] <= sum;
      product_carry_9[c] <= carry;
      product_10[c] <= product_sum_9[c] + product_carry_9[c];
    end
  end

  // Normalize the block
  logic [PRODUCT_BITS-1:0] combined;
  logic [6:0] leading;
  logic [7:0] exponent_sum;

  always_comb begin
    combined = product_10[0] | product_10[1] | product_10[2];
    leading = leading_zeros(64'(combined) << (64 - PRODUCT_BITS));
    exponent_sum = 8'(exponent_delay[10]) + 8'(factor_leading_10) + 8'(leading) - 8'd11;
  end

  always_ff @(posedge clk) begin
    if (combined == '0 || exponent_sum > 8'(EXP_ZERO)) begin
      out_exponent <= EXP_ZERO;
      out_mantissa <= '0;
    end else begin
      out_exponent <= exponent_sum[EXP_BITS-1:0];
      for (int c = 0; c < 3; c++) begin
        out_mantissa[c] <= L'((product_10[c] << leading) >> (FACTOR_BITS + 2));
      end
    end
  end

endmodule
