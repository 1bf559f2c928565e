// Gamma-2.4 EOTF of three 10-bit codes into block floating point. Each code is left-aligned
// on its leading one, which gives the octave, a sub-segment from the next bits and the
// interpolation fraction below them. The interpolated values are then shifted in one step to
// the exponent of the largest, which normalizes it and aligns the other two.
module itm_linearizer
  import itm_arith_pkg::*;
  import itm_tables_pkg::*;
#(
  parameter int LINEAR_BITS = 16
) (
  input  logic                        clk,
  input  logic [2:0][9:0]             in_code,
  output logic [EXP_BITS-1:0]         out_exponent,
  output logic [2:0][LINEAR_BITS-1:0] out_mantissa
);

  localparam int BASE_BITS = LINEAR_BITS + LIN_GUARD_BITS;
  localparam int DELTA_BITS = lin_delta_bits(LINEAR_BITS);

  // Octave, sub-segment and table entry
  logic [2:0][3:0] octave;
  logic [2:0][9:0] aligned;
  logic [2:0][LIN_ENTRY_BITS-1:0] entry;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      octave[c] = 4'd0;
      for (int i = 1; i < 10; i++) begin
        if (in_code[c][i]) begin
          octave[c] = 4'(i);
        end
      end
      aligned[c] = in_code[c] << (4'd9 - octave[c]);
      entry[c] = lin_entry(LINEAR_BITS, {octave[c], aligned[c][8 -: LIN_SUBSEGMENT_BITS]});
    end
  end

  logic [2:0][BASE_BITS-1:0] base_1;
  logic [2:0][DELTA_BITS-1:0] delta_1;
  logic [2:0][LIN_FRACTION_BITS-1:0] fraction_1;
  logic [2:0][3:0] octave_1;
  logic [2:0] zero_1;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      base_1[c] <= entry[c][DELTA_BITS +: BASE_BITS];
      delta_1[c] <= entry[c][DELTA_BITS-1:0];
      fraction_1[c] <= aligned[c][LIN_FRACTION_BITS-1:0];
      octave_1[c] <= octave[c];
      zero_1[c] <= in_code[c] == 10'd0;
    end
  end

  // Interpolation in carry-save form, base included
  localparam int SUM_BITS = BASE_BITS + LIN_FRACTION_BITS;

  logic [2:0][SUM_BITS-1:0] sum_2;
  logic [2:0][SUM_BITS-1:0] carry_2;
  logic [2:0][3:0] octave_2;
  logic [2:0] zero_2;

  for (genvar c = 0; c < 3; c++) begin : interpolation
    logic [LIN_FRACTION_BITS:0][SUM_BITS-1:0] rows;
    logic [SUM_BITS-1:0] sum;
    logic [SUM_BITS-1:0] carry;

    always_comb begin
      for (int i = 0; i < LIN_FRACTION_BITS; i++) begin
        rows[i] = fraction_1[c][i] ? SUM_BITS'(delta_1[c]) << i : '0;
      end
      rows[LIN_FRACTION_BITS] = SUM_BITS'(base_1[c]) << LIN_FRACTION_BITS;
    end

    itm_compressor #(
      .ROWS(LIN_FRACTION_BITS + 1),
      .BITS(SUM_BITS)
    ) compressor (
      .rows(rows),
      .sum(sum),
      .carry(carry)
    );

    always_ff @(posedge clk) begin
      sum_2[c] <= sum;
      carry_2[c] <= carry;
      octave_2[c] <= octave_1[c];
      zero_2[c] <= zero_1[c];
    end
  end

  // Interpolated value at the octave's scale
  logic [2:0][BASE_BITS-1:0] value_3;
  logic [2:0][EXP_BITS-1:0] octave_exponent_3;
  logic [2:0] zero_3;
  logic [2:0][SUM_BITS-1:0] total;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      total[c] = sum_2[c] + carry_2[c];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      value_3[c] <= total[c][SUM_BITS-1:LIN_FRACTION_BITS];
      octave_exponent_3[c] <= lin_octave_exponent(octave_2[c]);
      zero_3[c] <= zero_2[c];
    end
  end

  // Shared exponent and per-channel shifts
  logic [2:0][EXP_BITS-1:0] channel_exponent;
  logic [EXP_BITS-1:0] exponent;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      if (zero_3[c]) begin
        channel_exponent[c] = EXP_ZERO;
      end else if (value_3[c][BASE_BITS-1]) begin
        channel_exponent[c] = octave_exponent_3[c];
      end else if (value_3[c][BASE_BITS-2]) begin
        channel_exponent[c] = octave_exponent_3[c] + 6'd1;
      end else if (value_3[c][BASE_BITS-3]) begin
        channel_exponent[c] = octave_exponent_3[c] + 6'd2;
      end else begin
        channel_exponent[c] = octave_exponent_3[c] + 6'd3;
      end
    end
    if (channel_exponent[0] <= channel_exponent[1] && channel_exponent[0] <= channel_exponent[2]) begin
      exponent = channel_exponent[0];
    end else if (channel_exponent[1] <= channel_exponent[2]) begin
      exponent = channel_exponent[1];
    end else begin
      exponent = channel_exponent[2];
    end
  end

  logic [2:0][BASE_BITS-1:0] value_4;
  logic [2:0][EXP_BITS-1:0] octave_exponent_4;
  logic [2:0] zero_4;
  logic [EXP_BITS-1:0] exponent_4;

  always_ff @(posedge clk) begin
    value_4 <= value_3;
    octave_exponent_4 <= octave_exponent_3;
    zero_4 <= zero_3;
    exponent_4 <= exponent;
  end

  // Normalize and align
  logic [2:0][EXP_BITS-1:0] shift;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      shift[c] = 6'(LIN_GUARD_BITS) + octave_exponent_4[c] - exponent_4;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (zero_4[c]) begin
        out_mantissa[c] <= '0;
      end else begin
        out_mantissa[c] <= LINEAR_BITS'(value_4[c] >> shift[c]);
      end
    end
    out_exponent <= exponent_4;
  end

endmodule
