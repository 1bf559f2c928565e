// RGB line buffer: one line of 10-bit RGB plus slack, as a 512-word circular buffer
//
// Two 256x256 macros form one ring of 512 words with 8 pixels a word. Input lines are
// written to consecutive words, and output line y is read on the timing of input line
// y+1, one word per 8 pixels, trailing the writes by one line. Reads and writes fall on
// different clocks of the 8-clock word period. The read is late enough to meet the mask,
// so the ring keeps up to 32 words of slack beyond a 3840-pixel line.
module itm_rgb_linebuf #(
  parameter int DEPTH = 30
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       in_valid,
  input  logic       in_sol,
  input  logic       in_sof,
  input  logic [9:0] in_r,
  input  logic [9:0] in_g,
  input  logic [9:0] in_b,

  input  logic       read_valid,
  input  logic       read_sol,
  input  logic       read_sof,

  output logic [9:0] out_r,
  output logic [9:0] out_g,
  output logic [9:0] out_b
);

  // The macro samples a read DEPTH - 3 clocks after the input pixel and a write
  // 9 + WRITE_DELAY clocks after it, counted from the start of one line. Writes are
  // delayed when needed so that the two never share a clock, and so that the reads of a
  // line end before the writes of the line two later begin (16 clocks of blanking).
  function automatic int write_delay(int depth);
    int gap;
    for (int delay = 0; delay < 64; delay++) begin
      gap = depth - 3 - 9 - delay;
      if ((gap <= 23) && (gap >= -23) && ((gap % 8) != 0)) begin
        return delay;
      end
    end
    return 0;
  endfunction

  localparam int WRITE_DELAY = write_delay(DEPTH);

  // Write stream, delayed to its slot
  logic       delayed_valid;
  logic       delayed_sol;
  logic       delayed_sof;
  logic [29:0] delayed_pixel;

  itm_flag_delay #(
    .WIDTH (3),
    .DEPTH (WRITE_DELAY)
  ) u_write_flags (
    .clk       (clk),
    .rst_n     (rst_n),
    .flags_in  ({in_valid, in_sol, in_sof}),
    .flags_out ({delayed_valid, delayed_sol, delayed_sof})
  );

  if (WRITE_DELAY == 0) begin : g_no_delay
    assign delayed_pixel = {in_r, in_g, in_b};
  end
  else begin : g_delay
    logic [29:0] pixel_stage [WRITE_DELAY];

    always_ff @(posedge clk) begin
      pixel_stage[0] <= {in_r, in_g, in_b};
      for (int i = 1; i < WRITE_DELAY; i++) begin
        pixel_stage[i] <= pixel_stage[i-1];
      end
    end

    assign delayed_pixel = pixel_stage[WRITE_DELAY-1];
  end

  // Write side
  logic        write_valid;
  logic        write_sof;
  logic [2:0]  write_slot;
  logic [29:0] write_pixel;
  logic [8:0]  write_pointer;
  logic [29:0] write_word [8];
  logic [255:0] write_data;
  logic        write_command;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end
    else begin
      write_valid <= delayed_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_sof <= delayed_sof;
    write_pixel <= delayed_pixel;
    if (delayed_valid) begin
      write_slot <= delayed_sol ? 3'd0 : write_slot + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      write_word[write_slot] <= write_pixel;
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_word
    assign write_data[32*slot +: 32] = {2'b00, write_word[slot]};
  end

  assign write_command = write_valid & (write_slot == 3'd7);

  always_ff @(posedge clk) begin
    if (write_valid & write_sof) begin
      write_pointer <= 9'd0;
    end
    else if (write_command) begin
      write_pointer <= write_pointer + 9'd1;
    end
  end

  // Read side
  logic       valid_1;
  logic       sof_1;
  logic [2:0] slot_1;
  logic [8:0] read_pointer;
  logic [8:0] read_address;
  logic       read_command;
  logic       word_bank;
  logic       bank_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end
    else begin
      valid_1 <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    sof_1 <= read_sof;
    if (read_valid) begin
      slot_1 <= read_sol ? 3'd0 : slot_1 + 3'd1;
    end
  end

  assign read_command = valid_1 & (slot_1 == 3'd0);
  assign read_address = sof_1 ? 9'd0 : read_pointer;
  assign bank_1 = read_command ? read_address[8] : word_bank;

  always_ff @(posedge clk) begin
    if (read_command) begin
      read_pointer <= read_address + 9'd1;
    end
    word_bank <= bank_1;
  end

  // Memory commands
  logic [1:0]   enable;
  logic         write;
  logic [7:0]   address;
  logic [255:0] read_data [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 2'b00;
      write <= 1'b0;
    end
    else begin
      enable[0] <= (write_command & ~write_pointer[8]) | (read_command & ~read_address[8]);
      enable[1] <= (write_command & write_pointer[8]) | (read_command & read_address[8]);
      write <= write_command;
    end
  end

  always_ff @(posedge clk) begin
    address <= write_command ? write_pointer[7:0] : read_address[7:0];
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    itm_sram_256x256 u_ring (
      .clk        (clk),
      .enable     (enable[bank]),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data[bank])
    );
  end

  // Pixel select once the word is held
  logic [2:0] slot_2;
  logic [2:0] slot_3;
  logic [2:0] slot_4;
  logic       bank_2;
  logic       bank_3;
  logic       bank_4;
  logic [29:0] pixel_0;
  logic [29:0] pixel_1;

  always_ff @(posedge clk) begin
    slot_2 <= slot_1;
    slot_3 <= slot_2;
    slot_4 <= slot_3;
    bank_2 <= bank_1;
    bank_3 <= bank_2;
    bank_4 <= bank_3;
  end

  assign pixel_0 = read_data[0][32*slot_4 +: 30];
  assign pixel_1 = read_data[1][32*slot_4 +: 30];

  always_ff @(posedge clk) begin
    {out_r, out_g, out_b} <= bank_4 ? pixel_1 : pixel_0;
  end

endmodule
