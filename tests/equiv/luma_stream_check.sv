// The first valid pixel of the luma tap after power-up starts a line, for every input
// at the video pins. The reset tree gives the video input and the timing equal copies
// of the pixel reset.
module luma_stream_check (
  input  logic clk,
  input  logic rst_n,
  input  logic vi_valid,
  input  logic vi_sol,
  input  logic vi_sof
);

  logic window_valid;
  logic window_sol;
  logic window_first;
  logic window_synth;
  logic window_top;
  logic window_last;
  logic luma_valid;
  logic luma_sol;
  logic started;

  itm_video_in u_video_in (
    .clk           (clk),
    .rst_n         (rst_n),
    .vi_valid      (vi_valid),
    .vi_sol        (vi_sol),
    .vi_sof        (vi_sof),
    .vi_r          (10'd0),
    .vi_g          (10'd0),
    .vi_b          (10'd0),
    .in_valid      (),
    .in_sol        (),
    .in_sof        (),
    .in_r          (),
    .in_g          (),
    .in_b          (),
    .in_x          (),
    .in_y          (),
    .line_period   (),
    .sof_accepted  (),
    .in_frame_done (),
    .window_valid  (window_valid),
    .window_sol    (window_sol),
    .window_first  (window_first),
    .window_synth  (window_synth),
    .window_top    (window_top),
    .window_last   (window_last)
  );

  itm_video_timing #(
    .LUMA_DELAY (itm_arith_pkg::LUMA_DEPTH - 1)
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
    .luma_synth     (),
    .luma_top       (),
    .read_valid     (),
    .read_sol       (),
    .read_sof       (),
    .out_valid      (),
    .out_sol        (),
    .out_sof        (),
    .out_frame_done ()
  );

  always_ff @(posedge clk) begin
    if (luma_valid) begin
      started <= 1'b1;
    end
  end

  always_comb begin
    if (!started && luma_valid) begin
      assert (luma_sol);
    end
  end

endmodule
