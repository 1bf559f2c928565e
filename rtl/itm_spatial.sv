// Spatial path: luma window, highlight mask, RGB line buffer and output timing
//
// The window stream from the video input drives both line buffers and the output flags.
// For output pixel (x, y) the RGB, the center Y12 and the mask leave together, DEPTH
// clocks after input pixel (x, y+1) appeared on the in_* stream.
module itm_spatial #(
  parameter int LUMA_LATENCY = itm_arith_pkg::LUMA_DEPTH,
  parameter int POST_DEPTH = itm_arith_pkg::LIN_DEPTH + itm_arith_pkg::EXPANSION_DEPTH
                           + itm_arith_pkg::MATRIX_DEPTH + itm_arith_pkg::PQ_DEPTH + 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] epsilon,
  input  logic [11:0] highlight_knee,
  input  logic [7:0]  highlight_strength,

  input  logic        in_valid,
  input  logic        in_sol,
  input  logic        in_sof,
  input  logic [9:0]  in_r,
  input  logic [9:0]  in_g,
  input  logic [9:0]  in_b,

  input  logic        window_valid,
  input  logic        window_sol,
  input  logic        window_first,
  input  logic        window_synth,
  input  logic        window_top,
  input  logic        window_last,

  input  logic [11:0] luma,

  output logic        out_valid,
  output logic        out_sol,
  output logic        out_sof,
  output logic [9:0]  out_r,
  output logic [9:0]  out_g,
  output logic [9:0]  out_b,
  output logic [11:0] out_luma,
  output logic [7:0]  out_mask,
  output logic        out_frame_done
);

  localparam int LINEBUF_DEPTH = 3;
  localparam int MASK_DEPTH = 21;
  localparam int DEPTH = LUMA_LATENCY + LINEBUF_DEPTH + MASK_DEPTH;

  // The RGB read starts 5 clocks before the output, and the window stream is one clock
  // behind the in_* stream.
  localparam int READ_TO_OUTPUT = 5;

  logic        luma_valid;
  logic        luma_sol;
  logic        luma_synth;
  logic        luma_top;
  logic        read_valid;
  logic        read_sol;
  logic        read_sof;
  logic        column_valid;
  logic        column_sol;
  logic [11:0] column_top;
  logic [11:0] column_middle;
  logic [11:0] column_bottom;

  itm_video_timing #(
    .LUMA_DELAY     (LUMA_LATENCY - 1),
    .READ_DELAY     (DEPTH - READ_TO_OUTPUT - 1),
    .READ_TO_OUTPUT (READ_TO_OUTPUT),
    .POST_DEPTH     (POST_DEPTH)
  ) u_timing (
    .clk            (clk),
    .rst_n          (rst_n),
    .window_valid   (window_valid),
    .window_sol     (window_sol),
    .window_first   (window_first),
    .window_synth   (window_synth),
    .window_top     (window_top),
    .window_last    (window_last),
    .luma_valid     (luma_valid),
    .luma_sol       (luma_sol),
    .luma_synth     (luma_synth),
    .luma_top       (luma_top),
    .read_valid     (read_valid),
    .read_sol       (read_sol),
    .read_sof       (read_sof),
    .out_valid      (out_valid),
    .out_sol        (out_sol),
    .out_sof        (out_sof),
    .out_frame_done (out_frame_done)
  );

  itm_luma_linebuf u_luma_linebuf (
    .clk           (clk),
    .rst_n         (rst_n),
    .luma_valid    (luma_valid),
    .luma_sol      (luma_sol),
    .luma_synth    (luma_synth),
    .luma_top      (luma_top),
    .luma          (luma),
    .column_valid  (column_valid),
    .column_sol    (column_sol),
    .column_top    (column_top),
    .column_middle (column_middle),
    .column_bottom (column_bottom)
  );

  itm_highlight_mask u_mask (
    .clk           (clk),
    .epsilon       (epsilon),
    .knee          (highlight_knee),
    .strength      (highlight_strength),
    .column_valid  (column_valid),
    .column_sol    (column_sol),
    .column_top    (column_top),
    .column_middle (column_middle),
    .column_bottom (column_bottom),
    .center        (out_luma),
    .mask          (out_mask)
  );

  itm_rgb_linebuf #(
    .DEPTH (DEPTH)
  ) u_rgb_linebuf (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_sol     (in_sol),
    .in_sof     (in_sof),
    .in_r       (in_r),
    .in_g       (in_g),
    .in_b       (in_b),
    .read_valid (read_valid),
    .read_sol   (read_sol),
    .read_sof   (read_sof),
    .out_r      (out_r),
    .out_g      (out_g),
    .out_b      (out_b)
  );

endmodule
