// Histogram register file with its read data register
module itm_sram_128x64_rf (
  input  logic        clk,
  input  logic        read,
  input  logic [6:0]  read_address,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;
  logic        read_issued;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (read_address),
    .rdata_out (macro_data),
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

  always_ff @(posedge clk) begin
    read_issued <= read;
    if (read_issued) begin
      read_data <= macro_data;
    end
  end

endmodule
