// Color matrix against model vectors
module itm_color_matrix_tb;
  import itm_arith_pkg::*;

  parameter int LINEAR_BITS = 16;
  localparam int L = LINEAR_BITS;
  localparam int BLOCK_BITS = EXP_BITS + 3 * L;
  localparam int WIDTH = 2 * BLOCK_BITS;
  localparam int MAX_VECTORS = 65536;

  logic clk = 1'b0;
  logic [EXP_BITS-1:0] in_exponent;
  logic [2:0][L-1:0] in_mantissa;
  logic [EXP_BITS-1:0] out_exponent;
  logic [2:0][L-1:0] out_mantissa;
  logic [WIDTH-1:0] vectors [MAX_VECTORS];

  itm_color_matrix #(.LINEAR_BITS(L)) dut (
    .clk(clk),
    .in_exponent(in_exponent),
    .in_mantissa(in_mantissa),
    .out_exponent(out_exponent),
    .out_mantissa(out_mantissa)
  );

  always #1 clk = ~clk;

  initial begin
    string directory;
    int count;
    int errors;
    int checked;
    logic [WIDTH-1:0] expected;

    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors= directory");
    end
    $readmemh({directory, "/matrix.hex"}, vectors);
    count = int'(vectors[0]);
    if (count < 1 || count >= MAX_VECTORS) begin
      $fatal(1, "bad vector count %0d", count);
    end
    errors = 0;
    checked = 0;

    for (int cycle = 0; cycle < count + MATRIX_DEPTH; cycle++) begin
      @(negedge clk);
      if (cycle >= MATRIX_DEPTH) begin
        expected = vectors[cycle - MATRIX_DEPTH + 1];
        checked++;
        if ({out_exponent, out_mantissa[0], out_mantissa[1], out_mantissa[2]} != expected[BLOCK_BITS-1:0]) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH vector %0d input %h: got %h %h %h %h expected %h", cycle - MATRIX_DEPTH,
                     expected[WIDTH-1:BLOCK_BITS], out_exponent, out_mantissa[0], out_mantissa[1],
                     out_mantissa[2], expected[BLOCK_BITS-1:0]);
          end
        end
      end
      if (cycle < count) begin
        {in_exponent, in_mantissa[0], in_mantissa[1], in_mantissa[2]} = vectors[cycle + 1][WIDTH-1:BLOCK_BITS];
      end
    end

    $display("itm_color_matrix LINEAR_BITS=%0d: %0d vectors, %0d mismatches", L, checked, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
