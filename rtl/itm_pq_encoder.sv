// PQ inverse EOTF of a block floating point pixel to 12-bit codes. Each channel is normalized
// on its own, so its exponent selects an octave of the table and the bits below the leading
// one select a sub-segment, interpolated by the bits after them.
module itm_pq_encoder
  import itm_arith_pkg::*;
  import itm_tables_pkg::*;
#(
  parameter int LINEAR_BITS = 16
) (
  input  logic                        clk,
  input  logic [EXP_BITS-1:0]         in_exponent,
  input  logic [2:0][LINEAR_BITS-1:0] in_mantissa,
  output logic [2:0][11:0]            out_code
);

  localparam int L = LINEAR_BITS;
  localparam int FRACTION_TOP = L - 2 - PQ_SUBSEGMENT_BITS;

  // Normalize each channel
  logic [2:0][6:0] leading;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      leading[c] = leading_zeros(64'(in_mantissa[c]) << (64 - L));
    end
  end

  logic [2:0][L-1:0] normal_1;
  logic [2:0][6:0] exponent_1;
  logic [2:0] zero_1;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      normal_1[c] <= in_mantissa[c] << leading[c];
      exponent_1[c] <= {1'b0, in_exponent} + leading[c];
      zero_1[c] <= in_mantissa[c] == '0;
    end
  end

  // Table entry by exponent and sub-segment
  logic [2:0][PQ_ENTRY_BITS-1:0] entry;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      entry[c] = pq_entry({exponent_1[c][5:0], normal_1[c][L-2 -: PQ_SUBSEGMENT_BITS]});
    end
  end

  logic [2:0][PQ_VALUE_BITS-1:0] value_2;
  logic [2:0][PQ_SLOPE_BITS-1:0] slope_2;
  logic [2:0][PQ_FRACTION_BITS-1:0] fraction_2;
  logic [2:0] white_2;
  logic [2:0] black_2;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      value_2[c] <= entry[c][PQ_SLOPE_BITS +: PQ_VALUE_BITS];
      slope_2[c] <= entry[c][PQ_SLOPE_BITS-1:0];
      fraction_2[c] <= normal_1[c][FRACTION_TOP -: PQ_FRACTION_BITS];
      white_2[c] <= exponent_1[c] < 7'(PQ_FIRST_EXPONENT);
      black_2[c] <= zero_1[c] || exponent_1[c] > 7'(PQ_LAST_EXPONENT);
    end
  end

  // Interpolation in carry-save form, with the value and the rounding constant
  localparam int ROWS = PQ_FRACTION_BITS + 2;
  localparam int SHIFT = PQ_FRACTION_BITS + PQ_VALUE_FRACTION;
  localparam int SUM_BITS = PQ_VALUE_BITS + PQ_FRACTION_BITS + 1;

  logic [2:0][SUM_BITS-1:0] sum_3;
  logic [2:0][SUM_BITS-1:0] carry_3;
  logic [2:0] white_3;
  logic [2:0] black_3;

  for (genvar c = 0; c < 3; c++) begin : interpolation
    logic [ROWS-1:0][SUM_BITS-1:0] rows;
    logic [SUM_BITS-1:0] sum;
    logic [SUM_BITS-1:0] carry;

    always_comb begin
      for (int i = 0; i < PQ_FRACTION_BITS; i++) begin
        rows[i] = fraction_2[c][i] ? SUM_BITS'(slope_2[c]) << i : '0;
      end
      rows[PQ_FRACTION_BITS] = SUM_BITS'(value_2[c]) << PQ_FRACTION_BITS;
      rows[PQ_FRACTION_BITS+1] = SUM_BITS'(1) << (SHIFT - 1);
    end

    itm_compressor #(
      .ROWS(ROWS),
      .BITS(SUM_BITS)
    ) compressor (
      .rows(rows),
      .sum(sum),
      .carry(carry)
    );

    always_ff @(posedge clk) begin
      sum_3[c] <= sum;
      carry_3[c] <= carry;
      white_3[c] <= white_2[c];
      black_3[c] <= black_2[c];
    end
  end

  // Rounded code, clamped
  logic [2:0][SUM_BITS-1:0] total;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      total[c] = sum_3[c] + carry_3[c];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (black_3[c]) begin
        out_code[c] <= 12'd0;
      end else if (white_3[c] || (total[c] >> SHIFT) > 4095) begin
        out_code[c] <= 12'd4095;
      end else begin
        out_code[c] <= total[c][SHIFT +: 12];
      end
    end
  end

endmodule
