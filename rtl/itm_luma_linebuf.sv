// Luma line buffer: two line memories and the three-row column stream of the 3x3 window
//
// Each 256x256 macro holds one line of Y12 values, 16 to a word. While line y+1 streams
// in, both macros are read one word ahead at the same address, and line y+1 overwrites
// the older line word by word after that word has been read. The macros swap roles at
// the end of every written line. Rows are replicated for the first output line (top) and
// for the synthetic line (bottom), which is read from the memories alone.
module itm_luma_linebuf (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        luma_valid,
  input  logic        luma_sol,
  input  logic        luma_synth,
  input  logic        luma_top,
  input  logic [11:0] luma,

  output logic        column_valid,
  output logic        column_sol,
  output logic [11:0] column_top,
  output logic [11:0] column_middle,
  output logic [11:0] column_bottom
);

  // Input stage
  logic        valid_1;
  logic        sol_1;
  logic        synth_1;
  logic        top_1;
  logic [11:0] luma_1;
  logic [11:0] column_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end
    else begin
      valid_1 <= luma_valid;
    end
  end

  always_ff @(posedge clk) begin
    sol_1 <= luma_sol;
    synth_1 <= luma_synth;
    top_1 <= luma_top;
    luma_1 <= luma;
    if (luma_valid) begin
      column_1 <= luma_sol ? 12'd0 : column_1 + 12'd1;
    end
  end

  // Second stage
  logic        valid_2;
  logic        sol_2;
  logic        synth_2;
  logic        top_2;
  logic [11:0] luma_2;
  logic        write_bank_2;
  logic [11:0] slot_0;
  logic [11:0] slot_1;

  // Memory commands
  logic         write_bank;
  logic         read_command;
  logic         write_command;
  logic         prefetch_command;
  logic [7:0]   command_address;
  logic [1:0]   enable;
  logic         write;
  logic [7:0]   address;
  logic [11:0]  write_word [16];
  logic [255:0] write_data;
  logic [255:0] read_data [2];

  // Word k+1 is read three pixels before it is needed, word k is written right after
  // its last pixel, and word 0 of the next line is fetched once a line has ended. The
  // three land on different clocks of the 16-clock word period.
  assign read_command = valid_1 & (column_1[3:0] == 4'd13);
  assign write_command = valid_1 & ~synth_1 & (column_1[3:0] == 4'd15);
  assign prefetch_command = ~valid_1 & valid_2;

  always_comb begin
    if (read_command) begin
      command_address = column_1[11:4] + 8'd1;
    end
    else if (write_command) begin
      command_address = column_1[11:4];
    end
    else begin
      command_address = 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 2'b00;
      write <= 1'b0;
      write_bank <= 1'b0;
    end
    else begin
      enable[0] <= read_command | prefetch_command | (write_command & ~write_bank);
      enable[1] <= read_command | prefetch_command | (write_command & write_bank);
      write <= write_command;
      if (prefetch_command & ~synth_2) begin
        write_bank <= ~write_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    address <= command_address;
  end

  // Write word assembly
  always_ff @(posedge clk) begin
    if (valid_1 & ~synth_1) begin
      write_word[column_1[3:0]] <= luma_1;
    end
  end

  for (genvar slot = 0; slot < 16; slot++) begin : g_word
    assign write_data[16*slot +: 16] = {4'b0000, write_word[slot]};
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    itm_sram_256x256 u_line (
      .clk        (clk),
      .enable     (enable[bank]),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data[bank])
    );
  end

  // Pixel of each line from the held words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end
    else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    sol_2 <= sol_1;
    synth_2 <= synth_1;
    top_2 <= top_1;
    luma_2 <= luma_1;
    write_bank_2 <= write_bank;
    slot_0 <= read_data[0][16*column_1[3:0] +: 12];
    slot_1 <= read_data[1][16*column_1[3:0] +: 12];
  end

  // Rows: the line being overwritten is the top, the other the middle
  logic [11:0] middle;
  logic [11:0] older;

  assign middle = write_bank_2 ? slot_0 : slot_1;
  assign older = write_bank_2 ? slot_1 : slot_0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
    end
    else begin
      column_valid <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    column_sol <= sol_2;
    column_middle <= middle;
    column_top <= top_2 ? middle : older;
    column_bottom <= synth_2 ? middle : luma_2;
  end

endmodule
