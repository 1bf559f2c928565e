// No channel reaches the PQ encoder as a mantissa of exactly 1. The expansion leaves a
// normalized block or zeros, and every row of the color matrix takes at least 187/16384
// of the largest channel.
module pq_input_check #(
  parameter int LINEAR_BITS = 14
) (
  input  logic                                       clk,
  input  logic [itm_arith_pkg::EXP_BITS-1:0]         in_exponent,
  input  logic [2:0][LINEAR_BITS-1:0]                in_mantissa,
  input  logic [11:0]                                y12,
  input  logic [7:0]                                 mask8,
  input  logic [7:0]                                 saturation,
  input  logic [7:0]                                 highlight_strength,
  input  logic [31:0]                                curve_word
);

  logic [itm_arith_pkg::EXP_BITS-1:0] gain_exponent;
  logic [2:0][LINEAR_BITS-1:0]        gain_mantissa;
  logic [itm_arith_pkg::EXP_BITS-1:0] wide_exponent;
  logic [2:0][LINEAR_BITS-1:0]        wide_mantissa;

  itm_expansion #(
    .LINEAR_BITS (LINEAR_BITS)
  ) u_expansion (
    .clk                (clk),
    .in_exponent        (in_exponent),
    .in_mantissa        (in_mantissa),
    .y12                (y12),
    .mask8              (mask8),
    .saturation         (saturation),
    .highlight_strength (highlight_strength),
    .curve_index        (),
    .curve_word         (curve_word),
    .out_exponent       (gain_exponent),
    .out_mantissa       (gain_mantissa)
  );

  itm_color_matrix #(
    .LINEAR_BITS (LINEAR_BITS)
  ) u_matrix (
    .clk          (clk),
    .in_exponent  (gain_exponent),
    .in_mantissa  (gain_mantissa),
    .out_exponent (wide_exponent),
    .out_mantissa (wide_mantissa)
  );

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      assert (wide_mantissa[c] != LINEAR_BITS'(1));
    end
  end

endmodule
