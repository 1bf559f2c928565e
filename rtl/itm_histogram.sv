// Luma histogram of 128 bins of Y12[11:5] in the register file. Every valid pixel
// reads its bin, adds one two clocks later and writes it back in the next clock, with
// the three newer counts in flight forwarded, so a read of a bin written in the same
// clock is skipped. A word whose tag is not the frame tag counts as zero, and a scrub
// in idle clocks keeps old tags from wrapping.
module itm_histogram (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        luma_valid,
  input  logic [11:0] luma,
  input  logic [7:0]  frame_tag,

  input  logic        port_select,
  input  logic        port_read,
  input  logic [6:0]  port_read_bin,
  input  logic        port_write,
  input  logic [6:0]  port_write_bin,
  input  logic [63:0] port_write_word,
  output logic [63:0] bin_word
);

  logic        read_valid;
  logic        read_enable;
  logic [6:0]  read_bin;
  logic        data_valid;
  logic [6:0]  data_bin;
  logic        add_valid;
  logic [6:0]  add_bin;
  logic        hit_write;
  logic        hit_written;
  logic        hit_oldest;
  logic        write_valid;
  logic [6:0]  write_bin;
  logic [23:0] write_count;
  logic        written_valid;
  logic [6:0]  written_bin;
  logic [23:0] written_count;
  logic [23:0] oldest_count;
  logic [23:0] stored_count;
  logic [23:0] current_count;

  // Read stage, skipping the read of the bin written in the same clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_enable <= 1'b0;
    end
    else begin
      read_valid <= luma_valid;
      read_enable <= luma_valid & ~(add_valid & add_bin == luma[11:5]);
    end
    read_bin <= luma[11:5];
  end

  // Macro output stage, matched against the counts in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      add_valid <= 1'b0;
    end
    else begin
      data_valid <= read_valid;
      add_valid <= data_valid;
    end
    data_bin <= read_bin;
    add_bin <= data_bin;
    hit_write <= add_valid & add_bin == data_bin;
    hit_written <= write_valid & write_bin == data_bin;
    hit_oldest <= written_valid & written_bin == data_bin;
  end

  // Increment of the newest count of the bin
  assign stored_count = bin_word[63:56] == frame_tag ? bin_word[55:32] : 24'd0;

  always_comb begin
    if (hit_write) begin
      current_count = write_count;
    end
    else if (hit_written) begin
      current_count = written_count;
    end
    else if (hit_oldest) begin
      current_count = oldest_count;
    end
    else begin
      current_count = stored_count;
    end
  end

  // Write stage and the two counts kept for forwarding
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      written_valid <= 1'b0;
    end
    else begin
      write_valid <= add_valid;
      written_valid <= write_valid;
    end
    write_bin <= add_bin;
    write_count <= current_count + 24'd1;
    written_bin <= write_bin;
    written_count <= write_count;
    oldest_count <= written_count;
  end

  logic       macro_read;
  logic [6:0] macro_read_bin;
  logic       macro_write;
  logic [6:0] macro_write_bin;

  assign macro_read = port_select ? port_read : read_enable;
  assign macro_read_bin = port_select ? port_read_bin : read_bin;
  assign macro_write = port_select ? port_write : write_valid;
  assign macro_write_bin = port_select ? port_write_bin : write_bin;

  logic [63:0] macro_write_data;

  assign macro_write_data = port_select ? port_write_word : {frame_tag, write_count, 32'd0};

  // Frame-tag scrub. Idle needs the whole pipeline empty, because a scrub read in a
  // pixel's write clock returns unusable data and no count may be forwarded across a step.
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
    .word_tag  (bin_word[63:56]),
    .read      (scrub_read),
    .write     (scrub_write),
    .address   (scrub_address),
    .tag       (scrub_tag)
  );

  // Register file ports
  logic        ram_read;
  logic [6:0]  ram_read_address;
  logic        ram_write;
  logic [6:0]  ram_write_address;
  logic [63:0] ram_write_data;

  assign ram_read = macro_read | scrub_read;
  assign ram_read_address = scrub_read ? scrub_address : macro_read_bin;
  assign ram_write = macro_write | scrub_write;
  assign ram_write_address = scrub_write ? scrub_address : macro_write_bin;
  assign ram_write_data = {scrub_write ? scrub_tag : macro_write_data[63:56], macro_write_data[55:0]};

  itm_sram_128x64_rf u_sram (
    .clk           (clk),
    .read          (ram_read),
    .read_address  (ram_read_address),
    .write         (ram_write),
    .write_address (ram_write_address),
    .write_data    (ram_write_data),
    .read_data     (bin_word)
  );

endmodule
