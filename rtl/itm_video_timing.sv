// Output-side timing: window stream taps for the line buffers and the aligned output flags
//
// Output line y takes the timing of input line y+1 (or of the synthetic line), so the
// output flags are the window stream flags with line 0 of each frame removed, delayed to
// the end of the spatial pipeline. out_frame_done follows the frame's last output pixel
// by POST_DEPTH clocks, the depth of the units after this point.
module itm_video_timing #(
  parameter int LUMA_DELAY = 5,
  parameter int READ_DELAY = 25,
  parameter int READ_TO_OUTPUT = 5,
  parameter int POST_DEPTH = 26
) (
  input  logic clk,
  input  logic rst_n,

  input  logic window_valid,
  input  logic window_sol,
  input  logic window_first,
  input  logic window_synth,
  input  logic window_top,
  input  logic window_last,

  output logic luma_valid,
  output logic luma_sol,
  output logic luma_synth,
  output logic luma_top,

  output logic read_valid,
  output logic read_sol,
  output logic read_sof,

  output logic out_valid,
  output logic out_sol,
  output logic out_sof,
  output logic out_frame_done
);

  localparam int COUNT_BITS = $clog2(POST_DEPTH + 2);

  logic output_valid;
  logic output_sol;
  logic output_sof;
  logic read_last;
  logic out_last;

  assign output_valid = window_valid & ~window_first;
  assign output_sol = window_sol & ~window_first;
  assign output_sof = window_sol & window_top & ~window_first;

  // Line buffer tap
  itm_flag_delay #(
    .WIDTH (4),
    .DEPTH (LUMA_DELAY)
  ) u_luma_delay (
    .clk       (clk),
    .rst_n     (rst_n),
    .flags_in  ({window_valid, window_sol, window_synth, window_top}),
    .flags_out ({luma_valid, luma_sol, luma_synth, luma_top})
  );

  // RGB read tap, then the output
  itm_flag_delay #(
    .WIDTH (4),
    .DEPTH (READ_DELAY)
  ) u_read_delay (
    .clk       (clk),
    .rst_n     (rst_n),
    .flags_in  ({output_valid, output_sol, output_sof, window_last}),
    .flags_out ({read_valid, read_sol, read_sof, read_last})
  );

  itm_flag_delay #(
    .WIDTH (4),
    .DEPTH (READ_TO_OUTPUT)
  ) u_output_delay (
    .clk       (clk),
    .rst_n     (rst_n),
    .flags_in  ({read_valid, read_sol, read_sof, read_last}),
    .flags_out ({out_valid, out_sol, out_sof, out_last})
  );

  // Frame end after the downstream depth
  if (POST_DEPTH == 0) begin : g_no_post
    assign out_frame_done = out_last;
  end
  else begin : g_post
    logic [COUNT_BITS-1:0] post_count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        post_count <= '0;
      end
      else if (out_last) begin
        post_count <= COUNT_BITS'(POST_DEPTH);
      end
      else if (post_count != '0) begin
        post_count <= post_count - 1'b1;
      end
    end

    assign out_frame_done = (post_count == COUNT_BITS'(1));
  end

endmodule
