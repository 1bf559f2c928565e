// Assertions bound into the RTL from the testbench, so that synthesis never sees them

// The histogram's register file returns unknown data for a read of the word being
// written. The ports of its wrapper carry every access, the scrub's included.
module itm_histogram_check (
  input logic       clk,
  input logic       rst_n,
  input logic       read,
  input logic [6:0] read_address,
  input logic       write,
  input logic [6:0] write_address
);

  // Armed by the first reset, because rst_n is a register that can start released
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (armed && rst_n) begin
      assert (!(read && write && read_address == write_address))
        else $error("itm_histogram: read and write of bin %0d in one clock", read_address);
    end
  end

endmodule

// The two RGB macros share one address, so a line buffer read and write never fall in
// one clock
module itm_rgb_linebuf_check (
  input logic clk,
  input logic rst_n,
  input logic write_command,
  input logic read_command
);

  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (armed && rst_n) begin
      assert (!(write_command && read_command))
        else $error("itm_rgb_linebuf: read and write in one clock");
    end
  end

endmodule

// A scrub step may write a word only if nothing else has written it since the step's
// read. A write in the clock of that read counts too, since the read then returns no
// usable word.
module itm_scrub_check #(
  parameter string NAME = "scrub",
  parameter int ADDRESS_BITS = 7
) (
  input logic                    clk,
  input logic                    rst_n,
  input logic                    scrub_read,
  input logic                    scrub_write,
  input logic [ADDRESS_BITS-1:0] scrub_address,
  input logic                    ram_write,
  input logic [ADDRESS_BITS-1:0] ram_write_address
);

  logic armed = 1'b0;
  logic [2**ADDRESS_BITS-1:0] written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (armed && rst_n) begin
      assert (!(scrub_write && written[scrub_address]))
        else $error("%s: scrub write of word %0d, written since the step's read", NAME, scrub_address);
    end
    if (scrub_read) begin
      written[scrub_address] <= 1'b0;
    end
    if (ram_write && !scrub_write) begin
      written[ram_write_address] <= 1'b1;
    end
  end

endmodule

// Binds
bind itm_histogram itm_histogram_check u_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .read          (u_sram.read),
  .read_address  (u_sram.read_address),
  .write         (u_sram.write),
  .write_address (u_sram.write_address)
);

bind itm_rgb_linebuf itm_rgb_linebuf_check u_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .write_command (write_command),
  .read_command  (read_command)
);

bind itm_histogram itm_scrub_check #(
  .NAME         ("itm_histogram"),
  .ADDRESS_BITS (7)
) u_scrub_check (
  .clk               (clk),
  .rst_n             (rst_n),
  .scrub_read        (u_scrub.read),
  .scrub_write       (u_scrub.write),
  .scrub_address     (u_scrub.address),
  .ram_write         (u_sram.write),
  .ram_write_address (u_sram.write_address)
);

bind itm_zone_stats itm_scrub_check #(
  .NAME         ("itm_zone_stats"),
  .ADDRESS_BITS (8)
) u_scrub_check (
  .clk               (clk),
  .rst_n             (rst_n),
  .scrub_read        (u_scrub.read),
  .scrub_write       (u_scrub.write),
  .scrub_address     (u_scrub.address),
  .ram_write         (u_sram.enable & u_sram.write),
  .ram_write_address (u_sram.address)
);
