// Carry-save adder tree: reduces ROWS addends to a sum and a carry word whose total equals the
// total of the rows modulo 2^BITS. The final carry-propagate add is left to the next pipeline
// stage, which keeps multipliers and multi-operand adds to a few full-adder levels per clock.
module itm_compressor #(
  parameter int ROWS = 3,
  parameter int BITS = 16
) (
  input  logic [ROWS-1:0][BITS-1:0] rows,
  output logic [BITS-1:0]           sum,
  output logic [BITS-1:0]           carry
);

  // Rows left after a number of 3:2 levels
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int k = 0; k < levels; k++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = (count / 3) * 2 + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar k = 0; k <= LEVELS; k++) begin : level
    localparam int COUNT = rows_after(k);
    logic [COUNT-1:0][BITS-1:0] value;

    if (k == 0) begin : first
      assign value = rows;
    end else begin : reduce
      localparam int PREVIOUS = rows_after(k - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : adders
        logic [BITS-1:0] a;
        logic [BITS-1:0] b;
        logic [BITS-1:0] c;
        assign a = level[k-1].value[3*g];
        assign b = level[k-1].value[3*g+1];
        assign c = level[k-1].value[3*g+2];
        assign value[2*g] = a ^ b ^ c;
        assign value[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 0; r < PREVIOUS % 3; r++) begin : passed
        assign value[2*GROUPS+r] = level[k-1].value[3*GROUPS+r];
      end
    end
  end

  if (ROWS == 1) begin : single
    assign sum = level[LEVELS].value[0];
    assign carry = '0;
  end else begin : pair
    assign sum = level[LEVELS].value[0];
    assign carry = level[LEVELS].value[1];
  end

endmodule
