// Curve RAM shared by the expansion lookup and the curve generator
module itm_curve_ram (
  input  logic        clk,

  // Expansion lookup, word registered two clocks after the index
  input  logic        curve_read,
  input  logic [7:0]  curve_index,
  output logic [31:0] curve_word,

  // Generator, served only in cycles without a lookup
  input  logic        gen_request,
  input  logic        gen_write,
  input  logic [7:0]  gen_address,
  input  logic [31:0] gen_write_word,
  output logic        gen_grant
);

  assign gen_grant = gen_request & ~curve_read;

  itm_sram_256x32 u_sram (
    .clk        (clk),
    .enable     (curve_read | gen_request),
    .write      (gen_write & ~curve_read),
    .address    (curve_read ? curve_index : gen_address),
    .write_data (gen_write_word),
    .read_data  (curve_word)
  );

endmodule
