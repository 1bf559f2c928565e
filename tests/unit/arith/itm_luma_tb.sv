// Input-side luma against model vectors
module itm_luma_tb;
  import itm_arith_pkg::*;

  localparam int WIDTH = 30 + 12;
  localparam int MAX_VECTORS = 65536;

  logic clk = 1'b0;
  logic [2:0][9:0] in_code;
  logic [11:0] y12;
  logic [WIDTH-1:0] vectors [MAX_VECTORS];

  itm_luma dut (
    .clk(clk),
    .in_code(in_code),
    .y12(y12)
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
    $readmemh({directory, "/luma.hex"}, vectors);
    count = int'(vectors[0]);
    if (count < 1 || count >= MAX_VECTORS) begin
      $fatal(1, "bad vector count %0d", count);
    end
    errors = 0;
    checked = 0;

    for (int cycle = 0; cycle < count + LUMA_DEPTH; cycle++) begin
      @(negedge clk);
      if (cycle >= LUMA_DEPTH) begin
        expected = vectors[cycle - LUMA_DEPTH + 1];
        checked++;
        if (y12 != expected[11:0]) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH vector %0d input %h: got %h expected %h", cycle - LUMA_DEPTH,
                     expected[WIDTH-1:12], y12, expected[11:0]);
          end
        end
      end
      if (cycle < count) begin
        {in_code[0], in_code[1], in_code[2]} = vectors[cycle + 1][WIDTH-1:12];
      end
    end

    $display("itm_luma: %0d vectors, %0d mismatches", checked, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
