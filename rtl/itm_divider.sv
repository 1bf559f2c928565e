// Pipelined restoring divider: quotient = floor(2^QUOTIENT_BITS * numerator / denominator)
// for numerator <= denominator, one quotient bit per stage
module itm_divider #(
  parameter int WIDTH = 24,
  parameter int QUOTIENT_BITS = 8
) (
  input  logic                     clk,
  input  logic [WIDTH-1:0]         numerator,
  input  logic [WIDTH-1:0]         denominator,
  output logic [QUOTIENT_BITS-1:0] quotient
);

  for (genvar step = 0; step < QUOTIENT_BITS; step++) begin : g_step
    logic [WIDTH-1:0]         remainder_in;
    logic [WIDTH-1:0]         divisor_in;
    logic [QUOTIENT_BITS-1:0] bits_in;
    logic [WIDTH:0]           doubled;
    logic [WIDTH+1:0]         trial;
    logic                     fits;
    logic [WIDTH-1:0]         remainder;
    logic [WIDTH-1:0]         divisor;
    logic [QUOTIENT_BITS-1:0] bits;

    if (step == 0) begin : g_first
      assign remainder_in = numerator;
      assign divisor_in = denominator;
      assign bits_in = '0;
    end
    else begin : g_next
      assign remainder_in = g_step[step-1].remainder;
      assign divisor_in = g_step[step-1].divisor;
      assign bits_in = g_step[step-1].bits;
    end

    assign doubled = {remainder_in, 1'b0};
    assign trial = {1'b0, doubled} - {2'b00, divisor_in};
    assign fits = ~trial[WIDTH+1];

    always_ff @(posedge clk) begin
      remainder <= fits ? trial[WIDTH-1:0] : doubled[WIDTH-1:0];
      divisor <= divisor_in;
      bits <= {bits_in[QUOTIENT_BITS-2:0], fits};
    end
  end

  assign quotient = g_step[QUOTIENT_BITS-1].bits;

endmodule
