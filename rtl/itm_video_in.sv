// Video input: pin registers, frame acceptance, line timing and the window line stream
//
// The vi_* pins pass two registers, and the frame logic gates them in the second, so the
// in_* stream only carries accepted frames. A line timer restarts at every accepted sol
// and, when no line follows one period later, ends the frame and emits a synthetic line
// of the last line's width for the bottom row of the window. The window stream (one
// register later) carries every accepted line and the synthetic line to the line buffers
// and the output timing.
module itm_video_in (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        vi_valid,
  input  logic        vi_sol,
  input  logic        vi_sof,
  input  logic [9:0]  vi_r,
  input  logic [9:0]  vi_g,
  input  logic [9:0]  vi_b,

  output logic        in_valid,
  output logic        in_sol,
  output logic        in_sof,
  output logic [9:0]  in_r,
  output logic [9:0]  in_g,
  output logic [9:0]  in_b,
  output logic [11:0] in_x,
  output logic [11:0] in_y,

  output logic [11:0] line_period,
  output logic        sof_accepted,
  output logic        in_frame_done,

  output logic        window_valid,
  output logic        window_sol,
  output logic        window_first,
  output logic        window_synth,
  output logic        window_top,
  output logic        window_last
);

  localparam logic [11:0] DEFAULT_PERIOD = 12'(itm_pkg::DEFAULT_LINE_PERIOD);
  localparam int WINDOW_BITS = $clog2(itm_pkg::POST_RESET_CLOCKS) + 1;

  // Clocks after the synthetic line in which a new frame is still refused
  localparam logic [11:0] GUARD = 12'd64;

  typedef enum logic [1:0] {
    IDLE,
    ACTIVE,
    ENDING,
    SYNTH
  } state_t;

  // Pin registers
  logic       pin_valid;
  logic       pin_sol;
  logic       pin_sof;
  logic [9:0] pin_r;
  logic [9:0] pin_g;
  logic [9:0] pin_b;

  logic       video_valid;
  logic       video_sol;
  logic       video_sof;

  always_ff @(posedge clk) begin
    pin_valid <= vi_valid;
    pin_sol <= vi_sol;
    pin_sof <= vi_sof;
    pin_r <= vi_r;
    pin_g <= vi_g;
    pin_b <= vi_b;
  end

  always_ff @(posedge clk) begin
    video_valid <= pin_valid;
    video_sol <= pin_sol;
    video_sof <= pin_sof;
    in_r <= pin_r;
    in_g <= pin_g;
    in_b <= pin_b;
  end

  // Frame state
  state_t                 state;
  logic [WINDOW_BITS-1:0] reset_count;
  logic                   window_open;
  logic                   in_line;
  logic                   first_line;
  logic                   second_line;
  logic [11:0]            timer;
  logic [11:0]            limit;
  logic [11:0]            column;
  logic [11:0]            row;
  logic [11:0]            synth_count;

  // Acceptance
  logic line_start;
  logic sof_ok;
  logic line_ok;
  logic start;
  logic take;
  logic expired;
  logic synth_pixel;
  logic current_first;
  logic current_second;

  assign window_open = ~reset_count[WINDOW_BITS-1];
  assign line_start = video_valid & video_sol;
  assign sof_ok = line_start & video_sof & (state == IDLE) & ~window_open;
  assign line_ok = line_start & ~video_sof & (state == ACTIVE);
  assign start = sof_ok | line_ok;
  assign take = video_valid & (start | (in_line & ~video_sol));
  assign expired = ((state == ACTIVE) | (state == ENDING)) & ~line_ok & (timer == limit);
  assign synth_pixel = (state == SYNTH) & (synth_count >= GUARD);
  assign current_first = sof_ok | (first_line & ~line_ok);
  assign current_second = (line_ok & first_line) | (second_line & ~line_ok);

  assign in_valid = take;
  assign in_sol = start;
  assign in_sof = sof_ok;
  assign in_x = start ? 12'd0 : column;
  assign in_y = sof_ok ? 12'd0 : (line_ok ? row + 12'd1 : row);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_count <= '0;
    end
    else if (window_open) begin
      reset_count <= reset_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end
    else if (expired) begin
      state <= SYNTH;
    end
    else if ((state == ACTIVE) & line_start & video_sof) begin
      state <= ENDING;
    end
    else if (sof_ok) begin
      state <= ACTIVE;
    end
    else if ((state == SYNTH) & (synth_count == 12'd0)) begin
      state <= IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_line <= 1'b0;
      first_line <= 1'b0;
      second_line <= 1'b0;
    end
    else begin
      in_line <= take;
      if (start) begin
        first_line <= current_first;
        second_line <= current_second;
      end
    end
  end

  // Line period: measured from the first two lines. Line 1 is awaited for the default
  // period, which also places the synthetic line of a one-line frame.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_period <= DEFAULT_PERIOD;
      limit <= DEFAULT_PERIOD;
    end
    else if (line_ok & first_line) begin
      line_period <= timer;
      limit <= timer;
    end
    else if (sof_ok) begin
      limit <= DEFAULT_PERIOD;
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (start) begin
      timer <= 12'd1;
    end
    else begin
      timer <= timer + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      column <= in_x + 12'd1;
    end
    if (start) begin
      row <= in_y;
    end
  end

  // Synthetic line, then the guard, counted down
  always_ff @(posedge clk) begin
    if (expired) begin
      synth_count <= column + GUARD - 12'd2;
    end
    else if (state == SYNTH) begin
      synth_count <= synth_count - 12'd1;
    end
  end

  // Events and the window stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sof_accepted <= 1'b0;
      in_frame_done <= 1'b0;
      window_valid <= 1'b0;
      window_sol <= 1'b0;
      window_first <= 1'b0;
      window_synth <= 1'b0;
      window_top <= 1'b0;
      window_last <= 1'b0;
    end
    else begin
      sof_accepted <= sof_ok;
      in_frame_done <= expired;
      window_valid <= take | expired | synth_pixel;
      window_sol <= expired | (start & ~synth_pixel);
      window_first <= take & current_first & ~expired & ~synth_pixel;
      window_synth <= expired | synth_pixel;
      window_top <= (expired | synth_pixel) ? first_line : current_second;
      window_last <= synth_pixel & (synth_count == GUARD);
    end
  end

endmodule
