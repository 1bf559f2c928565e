// Expansion against model vectors, with the curve RAM's two-clock read
module itm_expansion_tb;
  import itm_arith_pkg::*;

  parameter int LINEAR_BITS = 16;
  localparam int L = LINEAR_BITS;
  localparam int BLOCK_BITS = EXP_BITS + 3 * L;
  localparam int CONTROL_BITS = 1 + 8 + 8 + 12 + 8;
  localparam int WIDTH = CONTROL_BITS + 2 * BLOCK_BITS;
  localparam int MAX_VECTORS = 65536;

  logic clk = 1'b0;
  logic [EXP_BITS-1:0] in_exponent;
  logic [2:0][L-1:0] in_mantissa;
  logic [11:0] y12;
  logic [7:0] mask8;
  logic [7:0] saturation;
  logic [7:0] highlight_strength;
  logic [7:0] curve_index;
  logic [31:0] curve_word;
  logic [EXP_BITS-1:0] out_exponent;
  logic [2:0][L-1:0] out_mantissa;
  logic [WIDTH-1:0] vectors [MAX_VECTORS];
  logic [31:0] curve [256];
  logic [31:0] curve_read;
  logic check;

  itm_expansion #(.LINEAR_BITS(L)) dut (
    .clk(clk),
    .in_exponent(in_exponent),
    .in_mantissa(in_mantissa),
    .y12(y12),
    .mask8(mask8),
    .saturation(saturation),
    .highlight_strength(highlight_strength),
    .curve_index(curve_index),
    .curve_word(curve_word),
    .out_exponent(out_exponent),
    .out_mantissa(out_mantissa)
  );

  always #1 clk = ~clk;

  // Curve RAM and its output register
  always_ff @(posedge clk) begin
    curve_read <= curve[curve_index];
    curve_word <= curve_read;
  end

  initial begin
    string directory;
    int count;
    int errors;
    int checked;
    logic [WIDTH-1:0] expected;

    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors= directory");
    end
    $readmemh({directory, "/expansion.hex"}, vectors);
    $readmemh({directory, "/curve.hex"}, curve);
    count = int'(vectors[0]);
    if (count < 1 || count >= MAX_VECTORS) begin
      $fatal(1, "bad vector count %0d", count);
    end
    errors = 0;
    checked = 0;

    for (int cycle = 0; cycle < count + EXPANSION_DEPTH; cycle++) begin
      @(negedge clk);
      if (cycle >= EXPANSION_DEPTH) begin
        expected = vectors[cycle - EXPANSION_DEPTH + 1];
        check = expected[WIDTH-1];
        if (check) begin
          checked++;
          if ({out_exponent, out_mantissa[0], out_mantissa[1], out_mantissa[2]} != expected[BLOCK_BITS-1:0]) begin
            errors++;
            if (errors <= 10) begin
              $display("MISMATCH vector %0d input %h: got %h %h %h %h expected %h", cycle - EXPANSION_DEPTH,
                       expected[WIDTH-1:BLOCK_BITS], out_exponent, out_mantissa[0], out_mantissa[1],
                       out_mantissa[2], expected[BLOCK_BITS-1:0]);
            end
          end
        end
      end
      if (cycle < count) begin
        {saturation, highlight_strength, y12, mask8, in_exponent, in_mantissa[0], in_mantissa[1],
         in_mantissa[2]} = vectors[cycle + 1][WIDTH-2:BLOCK_BITS];
      end
    end

    $display("itm_expansion LINEAR_BITS=%0d: %0d vectors checked, %0d mismatches", L, checked, errors);
    if (errors != 0 || checked < count - 100) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
