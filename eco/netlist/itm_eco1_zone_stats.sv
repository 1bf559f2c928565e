// Zone statistics' share of release 1.1: the frame-tag scrub and the zone RAM inputs
// that it joins. Every old input carries release 1.0's value of the same pin.
module itm_eco1_zone_stats (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] frame_tag,
  input  logic       port_select,
  input  logic       luma_valid,
  input  logic       previous_valid,
  input  logic       job_pending,
  input  logic       read_valid,
  input  logic       merge_valid,
  input  logic       add_valid,
  input  logic       write_valid,
  input  logic [7:0] zone_tag,

  input  logic       old_enable,
  input  logic       old_write,
  input  logic [7:0] old_address,
  input  logic [7:0] old_write_tag,

  output logic       ram_enable,
  output logic       ram_write,
  output logic [7:0] ram_address,
  output logic [7:0] ram_write_tag,
  output logic       read_issued_next
);

  // Frame-tag scrub
  logic       scrub_idle;
  logic       scrub_read;
  logic       scrub_write;
  logic       scrub_access;
  logic [7:0] scrub_address;
  logic [7:0] scrub_tag;

  assign scrub_idle = ~port_select & ~luma_valid & ~previous_valid & ~job_pending & ~read_valid & ~merge_valid & ~add_valid & ~write_valid;
  assign scrub_access = scrub_read | scrub_write;

  itm_tag_scrub #(
    .ADDRESS_BITS (8)
  ) u_scrub (
    .clk       (clk),
    .rst_n     (rst_n),
    .idle      (scrub_idle),
    .frame_tag (frame_tag),
    .word_tag  (zone_tag),
    .read      (scrub_read),
    .write     (scrub_write),
    .address   (scrub_address),
    .tag       (scrub_tag)
  );

  // Zone RAM inputs, and the wrapper's read flag that follows them
  assign ram_enable = old_enable | scrub_access;
  assign ram_write = old_write | scrub_write;
  assign ram_address = scrub_access ? scrub_address : old_address;
  assign ram_write_tag = scrub_write ? scrub_tag : old_write_tag;
  assign read_issued_next = ram_enable & ~ram_write;

endmodule
