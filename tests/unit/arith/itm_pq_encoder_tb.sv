// PQ encoder against model vectors
module itm_pq_encoder_tb;
  import itm_arith_pkg::*;

  parameter int LINEAR_BITS = 16;
  localparam int L = LINEAR_BITS;
  localparam int BLOCK_BITS = EXP_BITS + 3 * L;
  localparam int WIDTH = BLOCK_BITS + 36;
  localparam int MAX_VECTORS = 65536;

  logic clk = 1'b0;
  logic [EXP_BITS-1:0] in_exponent;
  logic [2:0][L-1:0] in_mantissa;
  logic [2:0][11:0] out_code;
  logic [WIDTH-1:0] vectors [MAX_VECTORS];

  itm_pq_encoder #(.LINEAR_BITS(L)) dut (
    .clk(clk),
    .in_exponent(in_exponent),
    .in_mantissa(in_mantissa),
    .out_code(out_code)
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
    $readmemh({directory, "/pq.hex"}, vectors);
    count = int'(vectors[0]);
    if (count < 1 || count >= MAX_VECTORS) begin
      $fatal(1, "bad vector count %0d", count);
    end
    errors = 0;
    checked = 0;

    for (int cycle = 0; cycle < count + PQ_DEPTH; cycle++) begin
      @(negedge clk);
      if (cycle >= PQ_DEPTH) begin
        expected = vectors[cycle - PQ_DEPTH + 1];
        checked++;
        if ({out_code[0], out_code[1], out_code[2]} != expected[35:0]) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH vector %0d input %h: got %h %h %h expected %h", cycle - PQ_DEPTH,
                     expected[WIDTH-1:36], out_code[0], out_code[1], out_code[2], expected[35:0]);
          end
        end
      end
      if (cycle < count) begin
        {in_exponent, in_mantissa[0], in_mantissa[1], in_mantissa[2]} = vectors[cycle + 1][WIDTH-1:36];
      end
    end

    $display("itm_pq_encoder LINEAR_BITS=%0d: %0d vectors, %0d mismatches", L, checked, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
