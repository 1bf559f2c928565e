// Histogram's share of release 1.1: the frame-tag scrub and the register file inputs
// that it joins. Every old input carries release 1.0's value of the same pin.
module itm_eco1_histogram (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] frame_tag,
  input  logic       port_select,
  input  logic       luma_valid,
  input  logic       read_valid,
  input  logic       data_valid,
  input  logic       add_valid,
  input  logic       write_valid,
  input  logic [7:0] bin_tag,

  input  logic       old_read,
  input  logic [6:0] old_read_address,
  input  logic       old_write,
  input  logic [6:0] old_write_address,
  input  logic [7:0] old_write_tag,
  input  logic       old_read_issued_next,

  output logic       ram_read,
  output logic [6:0] ram_read_address,
  output logic       ram_write,
  output logic [6:0] ram_write_address,
  output logic [7:0] ram_write_tag,
  output logic       read_issued_next
);

  // Frame-tag scrub
  logic       scrub_idle;
  logic       scrub_read;
  logic       scrub_write;
  logic [6:0] scrub_address;
  logic [7:0] scrub_tag;

  assign scrub_idle = ~port_select & ~luma_valid & ~read_valid & ~data_valid & ~add_valid & ~write_valid;

  itm_tag_scrub #(
    .ADDRESS_BITS (7)
  ) u_scrub (
    .clk       (clk),
    .rst_n     (rst_n),
    .idle      (scrub_idle),
    .frame_tag (frame_tag),
    .word_tag  (bin_tag),
    .read      (scrub_read),
    .write     (scrub_write),
    .address   (scrub_address),
    .tag       (scrub_tag)
  );

  // Register file inputs
  assign ram_read = old_read | scrub_read;
  assign ram_read_address = scrub_read ? scrub_address : old_read_address;
  assign ram_write = old_write | scrub_write;
  assign ram_write_address = scrub_write ? scrub_address : old_write_address;
  assign ram_write_tag = scrub_write ? scrub_tag : old_write_tag;
  assign read_issued_next = old_read_issued_next | scrub_read;

endmodule
