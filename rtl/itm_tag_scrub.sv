// Frame-tag scrub of one statistics RAM, which walks the words in address order. A step
// takes three consecutive idle clocks: the read, the clock in which the word passes the
// RAM wrapper's output register, and the age test with its write. A word two or more
// frames old gets the frame tag minus 2, so it still counts as zero. A clock that is not
// idle abandons the step, which starts again from its read.
module itm_tag_scrub #(
  parameter int ADDRESS_BITS = 7
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    idle,
  input  logic [7:0]              frame_tag,
  input  logic [7:0]              word_tag,

  output logic                    read,
  output logic                    write,
  output logic [ADDRESS_BITS-1:0] address,
  output logic [7:0]              tag
);

  logic [ADDRESS_BITS-1:0] pointer;
  logic                    waiting;
  logic                    ready;
  logic [7:0]              age;

  // Step control
  assign age = frame_tag - word_tag;
  assign read = idle & ~waiting & ~ready;
  assign write = idle & ready & age >= 8'd2;
  assign address = pointer;
  assign tag = frame_tag - 8'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      waiting <= 1'b0;
      ready <= 1'b0;
    end
    else begin
      waiting <= read;
      ready <= idle & waiting;
      if (idle && ready) begin
        pointer <= pointer + ADDRESS_BITS'(1);
      end
    end
  end

endmodule
