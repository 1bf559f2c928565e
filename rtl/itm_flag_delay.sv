// Delay line for control flags, cleared by reset
module itm_flag_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] flags_in,
  output logic [WIDTH-1:0] flags_out
);

  if (DEPTH == 0) begin : g_wire
    assign flags_out = flags_in;
  end
  else begin : g_stages
    logic [WIDTH-1:0] stage [DEPTH];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int i = 0; i < DEPTH; i++) begin
          stage[i] <= '0;
        end
      end
      else begin
        stage[0] <= flags_in;
        for (int i = 1; i < DEPTH; i++) begin
          stage[i] <= stage[i-1];
        end
      end
    end

    assign flags_out = stage[DEPTH-1];
  end

endmodule
