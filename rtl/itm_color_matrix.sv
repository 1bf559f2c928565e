// BT.709 to BT.2020 primaries on the mantissas of a block floating point pixel. Every row
// sums to one, so each output is its own input plus two weighted channel differences, which
// needs six small constant multipliers instead of nine. Outputs stay below the largest input,
// so the exponent holds.
module itm_color_matrix
  import itm_arith_pkg::*;
#(
  parameter int LINEAR_BITS = 16
) (
  input  logic                        clk,
  input  logic [EXP_BITS-1:0]         in_exponent,
  input  logic [2:0][LINEAR_BITS-1:0] in_mantissa,
  output logic [EXP_BITS-1:0]         out_exponent,
  output logic [2:0][LINEAR_BITS-1:0] out_mantissa
);

  localparam int L = LINEAR_BITS;
  localparam int SUM_BITS = L + 16;

  // Differences green-red, blue-red, blue-green, and the two each output row uses
  localparam int FIRST_COEFFICIENT [3] = '{MATRIX_RG, MATRIX_GR, MATRIX_BR};
  localparam int FIRST_DIFFERENCE [3] = '{0, 0, 1};
  localparam bit FIRST_NEGATED [3] = '{1'b0, 1'b1, 1'b1};
  localparam int SECOND_COEFFICIENT [3] = '{MATRIX_RB, MATRIX_GB, MATRIX_BG};
  localparam int SECOND_DIFFERENCE [3] = '{1, 2, 2};
  localparam bit SECOND_NEGATED [3] = '{1'b0, 1'b0, 1'b1};

  // Channel differences
  logic [2:0][L:0] difference_1;
  logic [2:0][L-1:0] mantissa_1;
  logic [EXP_BITS-1:0] exponent_1;

  always_ff @(posedge clk) begin
    difference_1[0] <= {1'b0, in_mantissa[1]} - {1'b0, in_mantissa[0]};
    difference_1[1] <= {1'b0, in_mantissa[2]} - {1'b0, in_mantissa[0]};
    difference_1[2] <= {1'b0, in_mantissa[2]} - {1'b0, in_mantissa[1]};
    mantissa_1 <= in_mantissa;
    exponent_1 <= in_exponent;
  end

  // Weighted sums in carry-save form. A subtracted product is built from the inverted
  // difference, and the coefficient itself goes into the constant row.
  logic [2:0][SUM_BITS-1:0] sum_2;
  logic [2:0][SUM_BITS-1:0] carry_2;
  logic [EXP_BITS-1:0] exponent_2;

  for (genvar o = 0; o < 3; o++) begin : row
    localparam int FIRST_TERMS = bit_count(FIRST_COEFFICIENT[o]);
    localparam int SECOND_TERMS = bit_count(SECOND_COEFFICIENT[o]);
    localparam int ROWS = FIRST_TERMS + SECOND_TERMS + 2;
    localparam int CONSTANT = 8192 + (FIRST_NEGATED[o] ? FIRST_COEFFICIENT[o] : 0)
                              + (SECOND_NEGATED[o] ? SECOND_COEFFICIENT[o] : 0);

    logic [SUM_BITS-1:0] first;
    logic [SUM_BITS-1:0] second;
    logic [ROWS-1:0][SUM_BITS-1:0] rows;
    logic [SUM_BITS-1:0] sum;
    logic [SUM_BITS-1:0] carry;

    assign first = SUM_BITS'($signed(FIRST_NEGATED[o] ? ~difference_1[FIRST_DIFFERENCE[o]] : difference_1[FIRST_DIFFERENCE[o]]));
    assign second = SUM_BITS'($signed(SECOND_NEGATED[o] ? ~difference_1[SECOND_DIFFERENCE[o]] : difference_1[SECOND_DIFFERENCE[o]]));

    for (genvar t = 0; t < FIRST_TERMS; t++) begin : first_terms
      assign rows[t] = first << set_bit_position(FIRST_COEFFICIENT[o], t);
    end
    for (genvar t = 0; t < SECOND_TERMS; t++) begin : second_terms
      assign rows[FIRST_TERMS + t] = second << set_bit_position(SECOND_COEFFICIENT[o], t);
    end
    assign rows[ROWS-2] = SUM_BITS'(mantissa_1[o]) << 14;
    assign rows[ROWS-1] = SUM_BITS'(CONSTANT);

    itm_compressor #(
      .ROWS(ROWS),
      .BITS(SUM_BITS)
    ) compressor (
      .rows(rows),
      .sum(sum),
      .carry(carry)
    );

    always_ff @(posedge clk) begin
      sum_2[o] <= sum;
      carry_2[o] <= carry;
    end
  end

  always_ff @(posedge clk) begin
    exponent_2 <= exponent_1;
  end

  // Rounded row sums
  logic [2:0][SUM_BITS-1:0] total;

  always_comb begin
    for (int o = 0; o < 3; o++) begin
      total[o] = sum_2[o] + carry_2[o];
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < 3; o++) begin
      out_mantissa[o] <= total[o][L+13:14];
    end
    out_exponent <= exponent_2;
  end

endmodule
