// Clock domain crossing synchronizer for one bit
module itm_sync #(
  parameter int STAGES      = 2,
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic              first_stage;
  logic [STAGES-2:0] later_stages;

  // First stage samples the foreign signal and may go metastable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage <= RESET_VALUE;
    end else begin
      first_stage <= data_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      later_stages <= {(STAGES-1){RESET_VALUE}};
    end else begin
      later_stages[0] <= first_stage;
      for (int i = 1; i < STAGES - 1; i++) begin
        later_stages[i] <= later_stages[i-1];
      end
    end
  end

  assign data_out = later_stages[STAGES-2];

endmodule
