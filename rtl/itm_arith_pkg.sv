// Pipeline depths, constants and helpers of the pixel arithmetic
package itm_arith_pkg;

  // Block floating point: value = mantissa * 2^(16 - LINEAR_BITS - exponent)
  localparam int EXP_BITS = 6;
  localparam logic [EXP_BITS-1:0] EXP_ZERO = 6'd63;

  // Clocks from a unit's input ports to its registered outputs
  localparam int LIN_DEPTH = 5;
  localparam int LUMA_DEPTH = 3;
  localparam int EXPANSION_DEPTH = 11;
  localparam int MATRIX_DEPTH = 3;
  localparam int PQ_DEPTH = 4;

  // Curve word arrives this many clocks after curve_index
  localparam int CURVE_READ_LATENCY = 2;

  // Saturation luma, BT.709 weights in units of 2^-12
  localparam int SATURATION_WEIGHT_R = 871;
  localparam int SATURATION_WEIGHT_G = 2929;
  localparam int SATURATION_WEIGHT_B = 296;

  // Gain times boost, normalized to this many bits
  localparam int FACTOR_BITS = 12;

  // BT.709 to BT.2020 in units of 2^-14, rows sum to 2^14
  localparam int MATRIX_RR = 10279;
  localparam int MATRIX_RG = 5395;
  localparam int MATRIX_RB = 710;
  localparam int MATRIX_GR = 1132;
  localparam int MATRIX_GG = 15065;
  localparam int MATRIX_GB = 187;
  localparam int MATRIX_BR = 269;
  localparam int MATRIX_BG = 1442;
  localparam int MATRIX_BB = 14673;

  // Set bits of a constant multiplier, so that only its partial products are built
  function automatic int bit_count(int value);
    int count;
    count = 0;
    for (int i = 0; i < 31; i++) begin
      count += (value >> i) & 1;
    end
    return count;
  endfunction

  function automatic int set_bit_position(int value, int n);
    int seen;
    seen = 0;
    for (int i = 0; i < 31; i++) begin
      if (((value >> i) & 1) != 0) begin
        if (seen == n) begin
          return i;
        end
        seen++;
      end
    end
    return 0;
  endfunction

  // Leading zeros of a left-aligned 64-bit word, 64 when zero
  function automatic logic [6:0] leading_zeros(logic [63:0] value);
    logic [6:0] count;
    count = 7'd64;
    for (int i = 0; i < 64; i++) begin
      if (value[i]) begin
        count = 7'(63 - i);
      end
    end
    return count;
  endfunction

endpackage
