// Linearizer against model vectors
module itm_linearizer_tb;
  import itm_arith_pkg::*;

  parameter int LINEAR_BITS = 16;
  localparam int L = LINEAR_BITS;
  localparam int WIDTH = 30 + EXP_BITS + 3 * L;
  localparam int MAX_VECTORS = 65536;

  logic clk = 1'b0;
  logic [2:0][9:0] in_code;
  logic [EXP_BITS-1:0] out_exponent;
  logic [2:0][L-1:0] out_mantissa;
  logic [WIDTH-1:0] vectors [MAX_VECTORS];

  itm_linearizer #(.LINEAR_BITS(L)) dut (
    .clk(clk),
    .in_code(in_code),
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
    $readmemh({directory, "/linearizer.hex"}, vectors);
    count = int'(vectors[0]);
    if (count < 1 || count >= MAX_VECTORS) begin
      $fatal(1, "bad vector count %0d", count);
    end
    errors = 0;
    checked = 0;

    for (int cycle = 0; cycle < count + LIN_DEPTH; cycle++) begin
      @(negedge clk);
      if (cycle >= LIN_DEPTH) begin
        expected = vectors[cycle - LIN_DEPTH + 1];
        checked++;
        if ({out_exponent, out_mantissa[0], out_mantissa[1], out_mantissa[2]} != expected[EXP_BITS + 3 * L - 1:0]) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH vector %0d codes %h: got %h %h %h %h expected %h", cycle - LIN_DEPTH,
                     expected[WIDTH-1 -: 30], out_exponent, out_mantissa[0], out_mantissa[1], out_mantissa[2],
                     expected[EXP_BITS + 3 * L - 1:0]);
          end
        end
      end
      if (cycle < count) begin
        {in_code[0], in_code[1], in_code[2]} = vectors[cycle + 1][WIDTH-1 -: 30];
      end
    end

    $display("itm_linearizer LINEAR_BITS=%0d: %0d vectors, %0d mismatches", L, checked, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
