// Pin register and one fan-out stage for an active-low synchronous reset
module itm_reset_tree #(
  parameter int COPIES = 4
) (
  input  logic              clk,
  input  logic              rst_pin_n,
  output logic [COPIES-1:0] rst_n
);

  logic pin_register;

  always_ff @(posedge clk) begin
    pin_register <= rst_pin_n;
  end

  always_ff @(posedge clk) begin
    rst_n <= {COPIES{pin_register}};
  end

endmodule
