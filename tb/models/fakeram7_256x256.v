// Behavioural model of the 256x256 single-port RAM macro
module fakeram7_256x256 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [255:0] wd_in,
  output reg  [255:0] rd_out
);

  reg [255:0] mem [0:255];

  // A write replaces the word. One port serves a read or a write, so the read data is
  // unknown after a write or an idle cycle.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {256{1'bx}};
    end
    else if (ce_in) begin
      rd_out <= mem[addr_in];
    end
    else begin
      rd_out <= {256{1'bx}};
    end
  end

  // Unknown control while enabled would corrupt the array
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      assert (^{we_in, addr_in} !== 1'bx)
        else $error("fakeram7_256x256: unknown we_in or addr_in while enabled");
    end
  end

endmodule
