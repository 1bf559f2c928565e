// 12-bit linear luma of 10-bit RGB. Each channel's weighted share of the luma is read from its
// own table by the top six code bits and interpolated by the low four, so no weight multiply
// and no floating point is needed for a value of 12-bit absolute precision.
module itm_luma
  import itm_tables_pkg::*;
(
  input  logic            clk,
  input  logic [2:0][9:0] in_code,
  output logic [11:0]     y12
);

  localparam int SUM_BITS = LUMA_BASE_BITS + LUMA_FRACTION_BITS + 2;

  // Table entries
  logic [2:0][LUMA_ENTRY_BITS-1:0] entry;

  always_comb begin
    entry[0] = luma_entry_red(in_code[0][9 -: LUMA_SEGMENT_BITS]);
    entry[1] = luma_entry_green(in_code[1][9 -: LUMA_SEGMENT_BITS]);
    entry[2] = luma_entry_blue(in_code[2][9 -: LUMA_SEGMENT_BITS]);
  end

  logic [2:0][LUMA_BASE_BITS-1:0] base_1;
  logic [2:0][LUMA_DELTA_BITS-1:0] delta_1;
  logic [2:0][LUMA_FRACTION_BITS-1:0] fraction_1;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      base_1[c] <= entry[c][LUMA_DELTA_BITS +: LUMA_BASE_BITS];
      delta_1[c] <= entry[c][LUMA_DELTA_BITS-1:0];
      fraction_1[c] <= in_code[c][LUMA_FRACTION_BITS-1:0];
    end
  end

  // Shares and their interpolation in carry-save form, with the rounding constant
  localparam int ROWS = 3 * (LUMA_FRACTION_BITS + 1) + 1;
  localparam int SHIFT = LUMA_FRACTION_BITS + LUMA_VALUE_FRACTION;

  logic [ROWS-1:0][SUM_BITS-1:0] rows;
  logic [SUM_BITS-1:0] sum;
  logic [SUM_BITS-1:0] carry;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int i = 0; i < LUMA_FRACTION_BITS; i++) begin
        rows[c * (LUMA_FRACTION_BITS + 1) + i] = fraction_1[c][i] ? SUM_BITS'(delta_1[c]) << i : '0;
      end
      rows[c * (LUMA_FRACTION_BITS + 1) + LUMA_FRACTION_BITS] = SUM_BITS'(base_1[c]) << LUMA_FRACTION_BITS;
    end
    rows[ROWS-1] = SUM_BITS'(1) << (SHIFT - 1);
  end

  itm_compressor #(
    .ROWS(ROWS),
    .BITS(SUM_BITS)
  ) compressor (
    .rows(rows),
    .sum(sum),
    .carry(carry)
  );

  logic [SUM_BITS-1:0] sum_2;
  logic [SUM_BITS-1:0] carry_2;
  logic [SUM_BITS-1:0] total;

  always_ff @(posedge clk) begin
    sum_2 <= sum;
    carry_2 <= carry;
  end

  // Rounded sum; the tables keep it below 4095.5
  assign total = sum_2 + carry_2;

  always_ff @(posedge clk) begin
    y12 <= total[SHIFT +: 12];
  end

endmodule
