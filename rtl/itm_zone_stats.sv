// Sum and maximum of luma in a 16 x 8 grid of zones, for this frame and the last.
// Each line is cut into runs at the zone borders, and every finished run is added
// to its zone word by one read-modify-write of the zone RAM, whose top address
// bit is the frame parity. A zone word whose tag differs from the frame tag
// counts as zero. The curve generator owns the RAM in blanking, and a scrub in idle
// clocks keeps old tags from wrapping.
module itm_zone_stats (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        luma_valid,
  input  logic        luma_sol,
  input  logic        luma_sof,
  input  logic [11:0] luma,
  input  logic [11:0] zone_width,
  input  logic [11:0] zone_height,
  input  logic [7:0]  frame_tag,
  output logic [23:0] frame_pixels,

  input  logic        port_select,
  input  logic        port_enable,
  input  logic        port_write,
  input  logic [7:0]  port_address,
  input  logic [63:0] port_write_word,
  output logic [63:0] zone_word
);

  localparam logic [3:0] LAST_COLUMN = 4'd15;
  localparam logic [2:0] LAST_ROW = 3'd7;

  logic [11:0] width_last;
  logic [11:0] height_last;
  logic [11:0] column_count;
  logic [3:0]  column;
  logic [11:0] line_count;
  logic [2:0]  row;
  logic        previous_valid;
  logic        run_open;
  logic [23:0] run_sum;
  logic [11:0] run_max;
  logic [11:0] position;
  logic [3:0]  pixel_column;
  logic [23:0] pixel_sum;
  logic [11:0] pixel_max;
  logic        crossing;
  logic        line_end;

  logic        job_pending;
  logic [23:0] job_sum;
  logic [11:0] job_max;
  logic [6:0]  job_zone;
  logic        issue;
  logic        read_valid;
  logic [23:0] read_sum;
  logic [11:0] read_max;
  logic [7:0]  read_address;
  logic        merge_valid;
  logic [23:0] merge_sum;
  logic [11:0] merge_max;
  logic [7:0]  merge_address;
  logic        add_valid;
  logic [43:0] add_stored_sum;
  logic [11:0] add_stored_max;
  logic [23:0] add_sum;
  logic [11:0] add_max;
  logic [7:0]  add_address;
  logic [44:0] add_total;
  logic        write_valid;
  logic [63:0] write_word;
  logic [7:0]  write_address;

  // Clamped geometry
  always_ff @(posedge clk) begin
    width_last <= zone_width < 12'd8 ? 12'd7 : zone_width - 12'd1;
    height_last <= zone_height == 12'd0 ? 12'd0 : zone_height - 12'd1;
  end

  // Run of the current zone on this line
  assign position = luma_sol ? 12'd0 : column_count;
  assign pixel_column = luma_sol ? 4'd0 : column;
  assign pixel_sum = (luma_sol ? 24'd0 : run_sum) + {12'd0, luma};
  assign pixel_max = !luma_sol && run_max > luma ? run_max : luma;
  assign crossing = luma_valid & position == width_last & pixel_column != LAST_COLUMN;
  assign line_end = previous_valid & ~luma_valid & run_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
      run_open <= 1'b0;
    end
    else begin
      previous_valid <= luma_valid;
      if (luma_valid) begin
        run_open <= ~crossing;
      end
      else if (line_end) begin
        run_open <= 1'b0;
      end
    end
    if (luma_valid) begin
      run_sum <= crossing ? 24'd0 : pixel_sum;
      run_max <= crossing ? 12'd0 : pixel_max;
      column_count <= crossing ? 12'd0 : position + 12'd1;
      column <= crossing ? pixel_column + 4'd1 : pixel_column;
    end
  end

  // Zone row, counted at the start of each line
  always_ff @(posedge clk) begin
    if (luma_valid && luma_sol) begin
      if (luma_sof) begin
        line_count <= 12'd0;
        row <= 3'd0;
      end
      else if (line_count == height_last) begin
        line_count <= 12'd0;
        row <= row == LAST_ROW ? LAST_ROW : row + 3'd1;
      end
      else begin
        line_count <= line_count + 12'd1;
      end
    end
  end

  // Pixels of the frame
  always_ff @(posedge clk) begin
    if (luma_valid) begin
      frame_pixels <= luma_sof ? 24'd1 : frame_pixels + 24'd1;
    end
  end

  // Finished runs. Two runs can end one clock apart at the end of a line, and the
  // run after those ends at least 23 clocks later, so one job register is enough
  // while a read waits one clock for a write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_pending <= 1'b0;
    end
    else if (crossing || line_end) begin
      job_pending <= 1'b1;
    end
    else if (issue || port_select) begin
      job_pending <= 1'b0;
    end
    if (crossing) begin
      job_sum <= pixel_sum;
      job_max <= pixel_max;
      job_zone <= {row, pixel_column};
    end
    else if (line_end) begin
      job_sum <= run_sum;
      job_max <= run_max;
      job_zone <= {row, column};
    end
  end

  // Read-modify-write, read at the issue clock and write four clocks later
  assign issue = job_pending & ~write_valid & ~port_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      merge_valid <= 1'b0;
      add_valid <= 1'b0;
      write_valid <= 1'b0;
    end
    else begin
      read_valid <= issue;
      merge_valid <= read_valid;
      add_valid <= merge_valid;
      write_valid <= add_valid & ~port_select;
    end
    read_sum <= job_sum;
    read_max <= job_max;
    read_address <= {frame_tag[0], job_zone};
    merge_sum <= read_sum;
    merge_max <= read_max;
    merge_address <= read_address;
    add_stored_sum <= zone_word[63:56] == frame_tag ? zone_word[43:0] : 44'd0;
    add_stored_max <= zone_word[63:56] == frame_tag ? zone_word[55:44] : 12'd0;
    add_sum <= merge_sum;
    add_max <= merge_max;
    add_address <= merge_address;
    write_word[63:56] <= frame_tag;
    write_word[55:44] <= add_stored_max > add_max ? add_stored_max : add_max;
    write_word[43:0] <= add_total[44] ? {44{1'b1}} : add_total[43:0];
    write_address <= add_address;
  end

  assign add_total = {1'b0, add_stored_sum} + {21'd0, add_sum};

  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [63:0] macro_write_data;

  assign macro_enable = port_select ? port_enable : issue | write_valid;
  assign macro_write = port_select ? port_write : write_valid;
  assign macro_address = port_select ? port_address : issue ? {frame_tag[0], job_zone} : write_address;
  assign macro_write_data = port_select ? port_write_word : write_word;

  // Frame-tag scrub. Idle also needs no pixel in the clock before, since that pixel can
  // still end a run whose job issues in the next clock.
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
    .word_tag  (zone_word[63:56]),
    .read      (scrub_read),
    .write     (scrub_write),
    .address   (scrub_address),
    .tag       (scrub_tag)
  );

  // Zone RAM port
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_write_data;

  assign ram_enable = macro_enable | scrub_access;
  assign ram_write = macro_write | scrub_write;
  assign ram_address = scrub_access ? scrub_address : macro_address;
  assign ram_write_data = {scrub_write ? scrub_tag : macro_write_data[63:56], macro_write_data[55:0]};

  itm_sram_256x64 u_sram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (zone_word)
  );

endmodule
